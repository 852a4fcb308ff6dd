.. ===========================================================================
.. release.rst : release 1.0, one make signoff with the die-area goals
.. ===========================================================================

==========================
Release 1.0, run release
==========================

Run release is one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a
fresh clone of commit 438b2b6, with ``build/`` a new link to an empty folder.
That commit adds the specification's die-area goals of both levels to the
locked limits, lists the top's goal on ``signoff/pending`` beside the own
utilization row, and makes ``make signoff`` count a level's SIGNOFF OPEN as
a listed miss rather than a pass. No input of any build stage changed since
run closure (RTL of the freeze at 0509943). The run built both levels from
the RTL to GDS and the partition's views, judged both with the sign-off
command, ran every own check and the checks of the checks, and ended OPEN
after 4,813 s (1 hour 20 minutes): the partition reached its views after
32 minutes, its sign-off run took 14 minutes beside the top's build, the
top reached its GDS 25 minutes after the partition's views, its sign-off
run took 12 minutes and the own checks 11.

``make handoff THREADS=4 HANDOFF_RUN=release`` then wrote the views from
that run in 157 s, and ``signoff run signoff/NAME.toml --release`` ran on
each level in the same clone, each with its own ``--out``. The logs of the
two sign-off runs are ``signoff_rpd_part.txt`` and ``signoff_parana_rpd.txt``
beside this record, the recorded figures ``signoff.csv``, and the layout
pictures ``rpd_part_routed.png`` and ``parana_rpd_routed.png`` (drawn by
``flow/openroad/image.tcl`` from the ECO stage's database). The two logs
and ``signoff.csv`` now hold run release-1.1's (record Release 1.1), whose
figures for these two configurations are the same; run release's own are
those of commit 04e712f. Timing is in
mode ``func`` at the slow corner for setup and the fast corner for hold
unless stated, with 5% OCV and the specification's uncertainty.

1. Verdicts
===========

The last lines of the four runs:

.. code-block:: text

   SIGNOFF PASS rpd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN parana_rpd (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   make signoff: OPEN, every miss is on signoff/pending (parana_rpd utilization)

   signoff run signoff/rpd_part.toml --release:
   SIGNOFF PASS rpd_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/parana_rpd.toml --release:
   SIGNOFF FAIL parana_rpd (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The top's only open item in ``make signoff``, and its only failure in the
release run, is the die-area goal:

.. code-block:: text

   fail die_area_um2: 6.4226e+06 (at most 6.0505e+06) [open: ...]

The partition's goal passed (1,354,152 um2 against at most 1,354,153 um2).
The release runs reported nothing else: every other check passed or was
not applicable with the reasons above (no frozen configuration, no rebuilt
view, no hardened block in the partition, no planted sign-off fault), and
``record`` passed in the release runs with 19 of 19 recorded figures equal.
``make signoff`` ended:

.. code-block:: text

   make signoff, logs in build/checks/signoff
     rpd_part               pass  SIGNOFF PASS
     parana_rpd             OPEN, on signoff/pending SIGNOFF OPEN
     xcheck-rtl             pass
     xcheck-netlist         pass
     scan-shift             pass
     flat-timing            pass
     clock-tree             pass
     utilization            MISS, on signoff/pending
     tm2-spacing            pass
     cell-list-final        pass
     ir-share               pass
     test-checks            pass
   make signoff: OPEN, every miss is on signoff/pending (parana_rpd utilization)

2. Figures
==========

Worst slack of the sign-off runs, extracted, in ns:

======  ======  ======================  ======================
Mode    Corner  rpd_part setup / hold   parana_rpd setup / hold
======  ======  ======================  ======================
func    slow    +0.077 / +0.189         +0.173 / +0.232
func    typ     +1.615 / +0.113         +3.064 / +0.161
func    fast    +2.194 / +0.079         +3.337 / +0.095
shift   slow    +13.222 / +0.189        +21.605 / +0.232
shift   typ     +14.282 / +0.113        +22.403 / +0.161
shift   fast    +14.861 / +0.079        +22.845 / +0.095
======  ======  ======================  ======================

The own checks gave:

.. code-block:: text

   flat_timing func slow: setup WNS 0.077 ns TNS 0.000 ns, hold WNS 0.194 ns TNS 0.000 ns, 0 loaded drivers unannotated, 0 lines from check_setup: PASS
   flat_timing func fast: setup WNS 3.343 ns TNS 0.000 ns, hold WNS 0.074 ns TNS 0.000 ns, 0 loaded drivers unannotated, 0 lines from check_setup: PASS
   flat_timing shift slow: setup WNS 21.443 ns TNS 0.000 ns, hold WNS 0.194 ns TNS 0.000 ns, 0 loaded drivers unannotated, 0 lines from check_setup: PASS
   flat_timing shift fast: setup WNS 22.823 ns TNS 0.000 ns, hold WNS 0.074 ns TNS 0.000 ns, 0 loaded drivers unannotated, 0 lines from check_setup: PASS
   clock_tree func slow: 14074 flip-flops and 34 SRAM pins, insertion 2.913 to 3.519 ns, skew 0.606 ns, flip-flop mean 3.204 ns, SRAM lead 0.056 ns, no clock-path slew limit in either SDC: PASS
   clock_tree func fast: 14074 flip-flops and 34 SRAM pins, insertion 1.286 to 1.507 ns, skew 0.221 ns, flip-flop mean 1.368 ns, SRAM lead -0.022 ns, no clock-path slew limit in either SDC: PASS
   utilization parana_rpd: core 6379503 um2, macros 5512875 um2, cells 251801 um2, fill, tap and decap 0 um2
     MISS  starting utilization 29.1% without fill, tap and decap, 29.1% with them (target 52% within 1 point)

The typical corner is not part of ``make signoff``. The same clock-tree
check, run afterwards on the run's layouts with ``CORNER=typ``, gave:

.. code-block:: text

   clock_tree func typ: 14074 flip-flops and 34 SRAM pins, insertion 1.889 to 2.217 ns, skew 0.328 ns, flip-flop mean 2.021 ns, SRAM lead 0.005 ns, no clock-path slew limit in either SDC: PASS

The hand-off's read-back gave, for example:

.. code-block:: text

   handoff_timing func slow: setup +0.173 ns (sign-off +0.173), hold +0.232 ns (sign-off +0.232), allowed difference 0.167 ns: PASS
   handoff_timing func fast: setup +3.337 ns (sign-off +3.337), hold +0.095 ns (sign-off +0.095), allowed difference 0.167 ns: PASS
   handoff_wrapper slow: 147 signal pins, supplies on TopMetal2; boundary through the Liberty setup +2.662 ns (netlist +2.596), hold +0.438 ns (netlist +0.355), allowed difference 0.167 ns: PASS
   handoff_wrapper fast: 147 signal pins, supplies on TopMetal2; boundary through the Liberty setup +3.424 ns (netlist +3.337), hold +0.162 ns (netlist +0.130), allowed difference 0.167 ns: PASS

and its manifest names commit 438b2b61247d45e2f2031a9f76aa1a638ccbcd93 and
run release, with the partition's report at verdict PASS and the top's at
OPEN, every recorded digest matching.

3. Before and after
===================

Run closure (commit 386a1df) against run release (commit 438b2b6):

=========================================  =======================  =======================
Figure                                     closure                  release
=========================================  =======================  =======================
rpd_part verdict                           SIGNOFF PASS (28)        SIGNOFF PASS (29)
parana_rpd verdict                         SIGNOFF PASS (30)        SIGNOFF OPEN (29), goals
rpd_part die area / goal                   1,354,152 um2 / none     1,354,152 / 1,354,153 um2
parana_rpd die area / goal                 6,422,628 um2 / none     6,422,628 / 6,050,509 um2
make signoff                               OPEN (utilization)       OPEN (parana_rpd,
                                                                    utilization)
Setup / hold, every mode and corner        as in section 2          the same to the last
                                                                    digit of the reports
Flat setup, slow / hold, fast              +0.077 / +0.074 ns       +0.077 / +0.074 ns
Flat clk insertion, slow                   2.913 to 3.519 ns        2.913 to 3.519 ns
Flat clk skew, slow / typ / fast           0.606 / 0.328 / 0.221    0.606 / 0.328 / 0.221
Top starting utilization                   29.1%                    29.1%
Power, partition / top                     39.4 / 173.1 mW          39.4 / 173.1 mW
IR drop, partition / top                   0.059% / 0.102%          0.059% / 0.102%
Mutants, top draw / partition draw         29/30, 19/20 / 28/30,    the same
                                           17/20
make signoff wall time                     1 h 17 min               1 h 20 min
Release runs                               not run                  rpd_part PASS;
                                                                    parana_rpd FAIL, goals
=========================================  =======================  =======================

The check counts differ because the partition's goals check now has a
bound to judge (run closure gave it "not applicable: no [[goal]] has a
bound") and the top's goals check is open. ``record`` writes the figures
without comparing them in a ``--record`` run, and compares them in a
release run. ``runs/signoff.csv`` came out
byte for byte as run closure wrote it. Of the hand-off views, the
Liberty, LEF, netlists and SDCs are byte for byte those of run closure;
the SPEFs differ in their ``*DATE`` line alone and the GDS files in the
dates of their library and structure headers alone (every other record
equal), which is what the flow's determinism at a fixed thread count
predicts.

4. Not run or open
==================

- The top's outline stays a listed miss, measured twice: the die-area goal
  (6,422,628 against 6,050,509 um2, 6.1% over) and the own starting
  utilization (29.1% against 52%). The two bounds added to the floorplan
  document (section 2.5) are derived, not built.
- The top's boundary hold is repaired on the partition's views with
  0.04 ns of extra margin, not in a flat session; the flat check judges it.
- Seven mutants change no top-level output (run record Tests for surviving
  mutants).
- Antennas beyond the sign-off command: after the run, the kit's antenna
  deck and a stricter copy of it were run by hand in KLayout on the final
  GDS files of run release (6 threads each; the copy is not committed). The
  copy counts a net as protected only by a diode on it, and gives no credit
  for a driver that only a higher metal joins. The kit's deck found 0
  markers on the top (596 s). The stricter copy found 0 on the partition
  (271 s) and one net on the top (486 s): ``clk_tap_driver_net``, from the
  partition tap's ``sg13g2_buf_16`` at the die center to the four partition
  ``clk`` pins, marked at a clock input gate of ``u_part2`` beside its pin,
  with a cumulative ratio of 220.3 up to Metal5 and 290.0 with TopMetal1
  and TopMetal2, against 200. The top's flow puts a diode beside each
  partition input before global routing but leaves clock nets out, and the
  partition's own antenna repair cannot see the top's wiring. This is a
  weakness of the release and is not repaired in it: the release changes
  no flow script that the release run did not fail on. The repair is a
  diode beside each partition ``clk`` pin on the tap net, in the top's
  global-route stage.
- The west strip and the vertical spine were not rebuilt for this release.
