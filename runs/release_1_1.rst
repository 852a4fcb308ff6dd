.. ===========================================================================
.. release_1_1.rst : release 1.1, release 1.0 with ECO 1
.. ===========================================================================

==============================
Release 1.1, run release-1.1
==============================

Run release-1.1 is one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in
a fresh clone of commit f869014, with ``build/`` a new link to an empty
folder. Since run release (commit 438b2b6) no input of release 1.0's build
changed: the RTL is the freeze's (0509943) and the flow scripts that build
both levels are release 1.0's. The commits between add ECO 1
(``flow/eco1.mk``): the partition's abstract with antenna figures, the ECO
stage on the top's final database in ``build/parana_rpd_eco1``, its
sign-off configuration ``signoff/parana_rpd_eco1.toml`` and its row on
``signoff/pending``; ``make signoff`` runs the ECO after the top and judges
its top as a third configuration; the own checks and ``make handoff`` read
the ECO's top.

The run started at 05:19:41 and ended OPEN at 06:44:48, after 5,107 s (1
hour 25 minutes). The partition reached its views after 31 minutes and its
sign-off run took 14 minutes beside the top's build; the top reached its GDS
25 minutes after the partition's views; the ECO took 4 minutes from the
partition's annotated abstract to its picture (its own stage 144 s), while
the top's sign-off run (15 minutes on 6 threads) went alongside; the ECO's
sign-off run took 14 minutes and the own checks with their tests 11.5.

``make handoff THREADS=4 HANDOFF_RUN=release-1.1`` then wrote the views from
that run in 190 s, and ``signoff run signoff/NAME.toml --release`` ran on
``rpd_part`` and on ``parana_rpd_eco1`` in the same clone, each with its
own ``--out``. The logs of the three sign-off runs of ``make signoff`` are
``signoff_rpd_part.txt``, ``signoff_parana_rpd.txt`` and
``signoff_parana_rpd_eco1.txt`` beside this record, the recorded figures
``signoff.csv`` (the run added the ECO's rows and changed no other), and the
ECO's layout picture ``parana_rpd_eco1_routed.png`` (drawn by
``flow/openroad/image.tcl`` from the ECO's 14_eco database). Timing is in
mode ``func`` at the slow corner for setup and the fast corner for hold
unless stated, with 5% OCV and the specification's uncertainty.

1. Verdicts
===========

The last lines of the five runs:

.. code-block:: text

   SIGNOFF PASS rpd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN parana_rpd (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN parana_rpd_eco1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record
   make signoff: OPEN, every miss is on signoff/pending (parana_rpd parana_rpd_eco1 utilization)

   signoff run signoff/rpd_part.toml --release:
   SIGNOFF PASS rpd_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/parana_rpd_eco1.toml --release:
   SIGNOFF FAIL parana_rpd_eco1 (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

The release run of the ECO's top fails on its die-area goal alone, since a
release run admits nothing open; ``record`` passed in both release runs
with 19 of 19 recorded figures within 2%. The only open item of either top
in ``make signoff`` is the die-area goal, listed under both names:

.. code-block:: text

   fail die_area_um2: 6.4226e+06 (at most 6.0505e+06) [open: ...]

``make signoff`` ended:

.. code-block:: text

   make signoff, logs in build/checks/signoff
     rpd_part               pass  SIGNOFF PASS
     parana_rpd             OPEN, on signoff/pending SIGNOFF OPEN
     parana_rpd_eco1        OPEN, on signoff/pending SIGNOFF OPEN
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
   make signoff: OPEN, every miss is on signoff/pending (parana_rpd parana_rpd_eco1 utilization)

The ECO's frozen check, its targets and the antenna check, from its
``report.json``:

.. code-block:: text

   frozen: ports, logic, placement, pins, pin_order, outline, clock_tree: 0 changes each
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=25
   goals: cells_added 0 (at most 43), cells_removed 0 (at most 0), cells_moved 0 (at most 0),
          cells_resized 0 (at most 0), nets_rerouted 25 (at most 25)
   antenna: 0 nets break an antenna rule

No ``except`` was needed: the frozen check's ``clock_tree`` item did not
count the four diodes on the clock tap net or the four on the ``ring_clk``
nets as sinks. Its ``cells_added`` counts no antenna cell, as it counts no
filler, so it reads 0 for the 43 diodes and its goal cannot fail on them;
the project's count in section 4 stands beside it.

2. Antenna figures in the abstracts
===================================

``flow/openroad/antenna_lef.py`` wrote ``build/rpd_part/antenna/rpd_part.lef``
from the routed partition and its abstract: 104 signal pins annotated, 56
input pins with ``ANTENNAGATEAREA``. In the hand-off, the top's LEF got the
same for its 147 signal pins, 61 with ``ANTENNAGATEAREA``; no top pin's net
reaches a partition pin directly. The figures of one input and one output
pin of each level, checked against their loads and drivers as the final
netlists list them and against the cells' LEF:

.. code-block:: text

   rpd_part, build/rpd_part/final/rpd_part.v:
     net clk:          .A(clk) of sg13g2_buf_16 clkbuf_0_clk and sg13g2_buf_16 delaybuf_40_clk, no other pin
     net cmd_credit:   .X(cmd_credit) of sg13g2_buf_2 output1184, no other pin
   parana_rpd, build/signoff/parana_rpd_eco1/layout/final.v:
     net clk:          .A(clk) of sg13g2_buf_16 clk_tap_trunk_1 and sg13g2_buf_16 wire2797, no other pin
     net plane_valid:  .X(plane_valid) of sg13g2_buf_2 output699, no other pin
   sg13g2_stdcell.lef: sg13g2_buf_16 pin A  ANTENNAGATEAREA 1.4508 ; sg13g2_buf_2 pin X  ANTENNADIFFAREA 0.7068

   rpd_part.lef    PIN clk         ANTENNAGATEAREA 2.9016 LAYER Metal4 ;   (2 x 1.4508)
                   PIN cmd_credit  ANTENNADIFFAREA 0.7068 LAYER Metal4 ;
   parana_rpd.lef  PIN clk         ANTENNAGATEAREA 2.9016 LAYER Metal3 ;   (2 x 1.4508)
                   PIN plane_valid ANTENNADIFFAREA 0.7068 LAYER Metal3 ;

The partition's ``clk`` pin also carries its own wiring, for example
``ANTENNAPARTIALMETALAREA 84.8103 LAYER Metal4`` and ``112.5980 LAYER
Metal5``, the net's 983 um run from the north edge to the tree's root.

A probe on this run's start database (release 1.0's final top, rebuilt)
read the annotated LEF once as written and once with its 840 partial-area
lines taken out, each by ``flow/openroad/antenna_figures.tcl`` and then
``check_antennas``. The two reports were the same line for line (1 net, 1
pin each), so OpenROAD 26Q2 reads the gate and diffusion areas of a macro
pin and not its partial areas. The LEFs keep them for the SoC's tools.

3. check_antennas before and after
==================================

Before the ECO, on the start database with the partition's figures read,
``check_antennas`` listed one net. Its lines, from the probe above on the
same database and figures (the stage's own listing file was overwritten by
its later per-net calls; section 6), with the violation:

.. code-block:: text

   Net: net5270
     Pin:   u_part2/cmd_valid (rpd_part)
       Layer: Metal4
         Partial area ratio:   53.34
         Cumulative area ratio:   53.34
         Required ratio:  200.00 (Cumulative area)
       Layer: Metal5
         Partial area ratio:  220.32
         Cumulative area ratio:  273.66
         Required ratio:  200.00 (Cumulative area) (VIOLATED)
       Layer: TopMetal1
         Partial area ratio:  309.85
         Cumulative area ratio:  583.50
         Required ratio: 14136.00 (Cumulative area)
   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0001] Found 1 pin violations.

The stage's report states the same: ``listed before: net5270 at
u_part2/cmd_valid``. After the ECO's route it states ``check_antennas after
the change: 0 nets`` (``Found 0 net violations``), and the stage stops
unless that count is 0.

The clock tap net is not on the list. ``check_antennas`` counts only the
top's own wiring against the annotated gate area of each partition ``clk``
pin, and credits the diffusion of the tap's driver from the pin's layer up,
so it computes, before the ECO (``reports/12_eco1_clock_antennas_before.rpt``):

.. code-block:: text

   Net: clk_tap_driver_net
     Pin:   u_part0/clk (rpd_part)      (the same for u_part1, u_part2 and u_part3)
       Layer: Metal4
         Partial area ratio:    2.93
         Cumulative area ratio:    2.93
         Required ratio: 113088.00 (Cumulative area)

while the GDS of both levels together exceeded the limit on this net: release
1.0's probe with a stricter copy of the kit's deck read a ratio of 290
against 200 (220.3 up to Metal5) at a clock input of ``u_part2``. That
stricter deck is not run here, since the project copies none of the kit's
files. The ECO therefore places its diodes by query, not by the list. After
the ECO the same pins read a ratio of 3.82 at Metal4 against a required
234,012, the diode's diffusion added; the ``ring_clk`` pin of ``u_part1``
went from 13.10 against 200 to 16.46 against 80,616.

4. The ECO
==========

The stage's report (``build/parana_rpd_eco1/reports/12_eco1_diodes.rpt``):

.. code-block:: text

   partition input pins on nets without a diode: 43; pins that only the check lists: 0
   diodes placed 43, filler cells removed 49
   nets marked to route again 24
   route 1, violations after each iteration: 0:128, 1:3, 2:1, 3:0
   router violations 0, unrouted nets 0
   check_antennas after the change: 0 nets

The 43 pins are the four ``clk`` pins on the tap net, the four ``ring_clk``
pins (on ``clknet_1_0_0_ring_clk`` and ``clknet_1_1_0_ring_clk``), and 35
signal pins, ``cmd_valid`` and ``cmd_data`` bits of all four partitions on
21 nets, whose boundary diode from the top's global-route stage a later
repair buffer had left on the buffer's input net. Each diode took the free
run of three sites nearest its pin; the spine beside the pins is full of
the top's logic, so they lie 4.52 to 76.34 um from their pins (median
31.04 um). Each joins its net where the router connected it.

``flow/openroad/layout_changes.py``, start database against the ECO's final
database (``reports/eco1_changes.rpt``):

.. code-block:: text

   cells added: 43 other than filler (43 sg13g2_antennanp), 28 filler
   cells removed: 0 other than filler (none), 39 filler
   cells moved: 0 other than filler (none), 0 filler
   cells resized: 0 other than filler (none), 10 filler
   nets rerouted: 25, 24 with changed pins, 1 displaced by the router, 0 removed
     displaced: ring3_data\[5\]

The filler figures are the stage's 49 removed fillers and the flow's fill
stage closing the gaps again. The 25 rerouted nets equal the frozen check's
figure, and the goal of at most 25 is the 24 marked nets plus the one
displaced net counted here. The flow's ECO buffer stage found no net over a
slew or load limit after the ECO and changed nothing.

Timing at the top in the ECO stage, with the partitions' views, equalled
release 1.0's final stage: setup +0.173 ns, hold +0.095 ns. The rerouted
tap net carries the four diodes' wires, so the partitions' clock arrives
later: the flat clock tree below moved by up to 19 ps at the slow corner.

5. Figures
==========

Worst slack of the sign-off runs, extracted, in ns:

======  ======  ================  ================  ==================
Mode    Corner  rpd_part          parana_rpd        parana_rpd_eco1
                setup / hold      setup / hold      setup / hold
======  ======  ================  ================  ==================
func    slow    +0.077 / +0.189   +0.173 / +0.232   +0.173 / +0.232
func    typ     +1.615 / +0.113   +3.064 / +0.161   +3.064 / +0.162
func    fast    +2.194 / +0.079   +3.337 / +0.095   +3.337 / +0.095
shift   slow    +13.222 / +0.189  +21.605 / +0.232  +21.615 / +0.232
shift   typ     +14.282 / +0.113  +22.403 / +0.161  +22.409 / +0.162
shift   fast    +14.861 / +0.079  +22.845 / +0.095  +22.849 / +0.095
======  ======  ================  ================  ==================

The own checks, on the ECO's views, gave:

.. code-block:: text

   xcheck parana_rpd netlist: clear after 521 cycles, 0 unknown in 662 control samples from reset, 0 unknown in 100 samples of every output after the clear: PASS
   scan_shift parana_rpd: 10 chains, 0 missed: PASS
   flat_timing func slow: setup WNS 0.077 ns TNS 0.000 ns, hold WNS 0.193 ns TNS 0.000 ns, 0 loaded drivers unannotated, 0 lines from check_setup: PASS
   flat_timing func fast: setup WNS 3.339 ns TNS 0.000 ns, hold WNS 0.074 ns TNS 0.000 ns, 0 loaded drivers unannotated, 0 lines from check_setup: PASS
   flat_timing shift slow: setup WNS 21.440 ns TNS 0.000 ns, hold WNS 0.193 ns TNS 0.000 ns, 0 loaded drivers unannotated, 0 lines from check_setup: PASS
   flat_timing shift fast: setup WNS 22.823 ns TNS 0.000 ns, hold WNS 0.074 ns TNS 0.000 ns, 0 loaded drivers unannotated, 0 lines from check_setup: PASS
   clock_tree func slow: 14074 flip-flops and 34 SRAM pins, insertion 2.913 to 3.538 ns, skew 0.625 ns, flip-flop mean 3.217 ns, SRAM lead 0.067 ns, no clock-path slew limit in either SDC: PASS
   clock_tree func fast: 14074 flip-flops and 34 SRAM pins, insertion 1.292 to 1.515 ns, skew 0.224 ns, flip-flop mean 1.372 ns, SRAM lead -0.019 ns, no clock-path slew limit in either SDC: PASS
   tm2_spacing parana_rpd.gds: 4340 TopMetal2 polygons on 134/0, 77 parts wider than 5 um, 0 places under 5 um over a run of more than 50 um: PASS
   PASS: no off-list instance
   ir_share: 0 rails missed: PASS
   utilization parana_rpd: core 6379503 um2, macros 5512875 um2, cells 251801 um2, fill, tap and decap 0 um2
     MISS  starting utilization 29.1% without fill, tap and decap, 29.1% with them (target 52% within 1 point)

The typical corner is not part of ``make signoff``. The same clock-tree
check, run afterwards on the run's layouts with ``CORNER=typ``, gave:

.. code-block:: text

   clock_tree func typ: 14074 flip-flops and 34 SRAM pins, insertion 1.889 to 2.230 ns, skew 0.341 ns, flip-flop mean 2.029 ns, SRAM lead 0.012 ns, no clock-path slew limit in either SDC: PASS

Power and drop of the ECO's top are release 1.0's: 173.15 mW on the
workload, 0.102% static drop.

6. Before and after
===================

Run release (commit 438b2b6) against run release-1.1 (commit f869014); the
top of run release-1.1 is ``parana_rpd_eco1`` unless stated:

======================================  ========================  =============================
Figure                                  release                   release-1.1
======================================  ========================  =============================
rpd_part verdict                        SIGNOFF PASS (29)         SIGNOFF PASS (29)
parana_rpd verdict                      SIGNOFF OPEN (29), goals  SIGNOFF OPEN (29), goals
parana_rpd_eco1 verdict                 none                      SIGNOFF OPEN (30), goals
make signoff                            OPEN (parana_rpd,         OPEN (parana_rpd,
                                        utilization)              parana_rpd_eco1, utilization)
Partition input pins without a diode    43                        0
check_antennas at the top               0 nets, without figures   1 net before, 0 after
Antenna figures in the abstracts        none                      both levels' LEFs
Top setup / hold, func                  +0.173 / +0.095 ns        +0.173 / +0.095 ns
Top setup, shift, slow / typ / fast     +21.605 / +22.403 /       +21.615 / +22.409 /
                                        +22.845 ns                +22.849 ns
Top hold, typ                           +0.161 ns                 +0.162 ns
Flat setup, slow / hold, fast           +0.077 / +0.074 ns        +0.077 / +0.074 ns
Flat hold, slow                         +0.194 ns                 +0.193 ns
Flat clk insertion, slow                2.913 to 3.519 ns         2.913 to 3.538 ns
Flat clk skew, slow / typ / fast        0.606 / 0.328 / 0.221     0.625 / 0.341 / 0.224 ns
SRAM lead, slow / typ / fast            0.056 / 0.005 / -0.022    0.067 / 0.012 / -0.019 ns
Hand-off boundary setup, Liberty, slow  +2.662 ns                 +2.672 ns
Top placed cells (sign-off figure)      17,733                    17,776, 43 antenna diodes
Top starting utilization, die area      29.1%, 6,422,628 um2      29.1%, 6,422,628 um2
Power, partition / top                  39.43 / 173.14 mW         39.43 / 173.15 mW
IR drop, partition / top                0.059% / 0.102%           0.059% / 0.102%
======================================  ========================  =============================

The partition and release 1.0's top in run release-1.1 equal run release's
figures to the last digit of the reports.

7. Hand-off
===========

The read-back of the top's views from the ECO:

.. code-block:: text

   handoff_timing func slow: setup +0.173 ns (sign-off +0.173), hold +0.232 ns (sign-off +0.232), allowed difference 0.167 ns: PASS
   handoff_timing func fast: setup +3.337 ns (sign-off +3.337), hold +0.095 ns (sign-off +0.095), allowed difference 0.167 ns: PASS
   handoff_timing shift slow: setup +21.615 ns (sign-off +21.615), hold +0.232 ns (sign-off +0.232), allowed difference 0.167 ns: PASS
   handoff_wrapper slow: 147 signal pins, supplies on TopMetal2; boundary through the Liberty setup +2.672 ns (netlist +2.596), hold +0.438 ns (netlist +0.355), allowed difference 0.167 ns: PASS
   handoff_wrapper fast: 147 signal pins, supplies on TopMetal2; boundary through the Liberty setup +3.424 ns (netlist +3.337), hold +0.162 ns (netlist +0.130), allowed difference 0.167 ns: PASS

The manifest names commit f86901480e34f44433d191898af62e434202d520 and run
release-1.1, the partition's report at verdict PASS and the ECO's at OPEN,
with every recorded digest matching, the ECO's start database among them.
It marks the commit "dirty", because the run's ``--record`` had written the
ECO's rows into ``runs/signoff.csv`` of the clone; no other file of the
clone differed from the commit. ``rpd_part.lef`` is the partition's
annotated abstract; ``parana_rpd.lef`` carries the top's figures. Every
other partition view is release 1.0's.

8. Checks of the ECO's own checks, what was not run, and what is open
=====================================================================

The ECO stage's last check, that ``check_antennas`` lists no net after the
route, was seen to fail on a bad input. The stage ran by hand on the same
start database (in a scratch folder of the working checkout, 2 threads)
with a copy of the partition's annotated LEF whose gate areas were divided
by 1,000:

.. code-block:: text

   check_antennas before the change: 88 nets
   partition input pins on nets without a diode: 43; pins that only the check lists: 166
   diodes placed 209, filler cells removed 244
   route 1, violations after each iteration: 0:507, 1:44, 2:32, 3:0
   check_antennas after the change: 73 nets
   Error: eco1_diodes.tcl, 317 check_antennas still lists 73 nets

It stopped without writing its database.

Not run: the stricter copy of the kit's antenna deck (the project copies no
kit file, even for a probe); ``signoff run`` on ``parana_rpd`` with
``--release`` (release 1.1 delivers the ECO's top); the typical corner in
``make signoff`` (the clock-tree figure above was run afterwards).

Found by this run and not repaired in the release:

- The stage's file ``12_eco1_antennas_before.rpt`` does not keep the
  listing: ``check_antennas`` writes each later call to the last
  ``-report_file`` given, so the stage's per-net calls for the clock nets
  overwrote it, and ``12_eco1_antennas_after.rpt`` likewise. The stage's
  own report kept the parsed lists, and its counts were taken before the
  overwrite. A later commit gives those calls a scratch file; the
  database does not change (section 9).
- ``check_antennas`` with the annotated abstract is no complete check of
  nets that cross the partition's edge (section 3); the next full rebuild
  of the flow should read the annotated abstract at the top and let
  ``repair_antennas`` protect clock nets too. ECO 1 leaves the frozen flow
  as it is.
- The diodes lie up to 76 um from their pins, in the nearest free sites.

Open as before: the top's outline (die area and starting utilization, the
listed miss), the partition's size against the requirements' estimate, the
boundary hold repair on views with margin, seven mutants that no port
shows.

9. After the release
====================

The commit after the release gives the stage's per-net ``check_antennas``
calls a scratch report file of their own (section 8). The stage, run again
with it on the same start database in the working checkout
(``make THREADS=4 eco1``), wrote the same database: the fill stage's
content stamp did not change, so no later step ran again. Its
``12_eco1_antennas_before.rpt`` now holds the listing of ``net5270`` and
``12_eco1_antennas_after.rpt`` is empty (0 nets). The release's figures do
not depend on the change.
