.. ===========================================================================
.. release_1_4_rejudged.rst : release 1.4's build judged by the corrected steps
.. ===========================================================================

==================================================
Release 1.4 judged again, run release-1.4-rejudged
==================================================

``make signoff`` looked every failing step up in ``signoff/pending`` under
the check's base name, so a row excused any failure of its step, whatever
had failed: the row ``flat-timing`` (ECO 2's four unannotated drivers)
also excused the base top's flat timing, and the row ``utilization`` (the
top's starting utilization) also excused the partition's utilization, the
1.2:1 outline of both levels and the 40 um channels. Commit 15a6a40 looks
each step up under its own name (ECO 2's under ``eco2-NAME``) and runs the
utilization step with ``REPORT_ONLY=1``, whose reported top utilization is
a listed miss under the row ``top-utilization`` alone. This run judges
release 1.4's layouts with those steps. No design, constraint or flow
input changed.

1. What was run
===============

The machine that held run release-1.4's build folder was replaced, and the
folder with it, so the layouts were made again from the committed files:

- In a fresh clone at the release commit 18b883e, with ``build/`` a new
  link to an empty folder, ``make THREADS=8 route-rpd_part views-rpd_part
  route-parana_rpd`` built both base levels (07:39 to 09:57; the stages'
  wall times add up to 7,997 s). The release's base was built at a7a23f5,
  and no base stage input differs between the two commits.
- ``flow/checks.mk``, ``signoff/pending``, ``scripts/plant_faults.py`` (the
  fault of ``test-sram-lag`` from commit 52a7886) and ``runs/signoff.csv``
  (release 1.4's figures) were then taken from commit 15a6a40 with ``git
  show``, every other file staying at 18b883e, and ``make signoff
  THREADS=8`` ran from 09:57. It found every base stage up to date, made
  ECO 2 with 18b883e's stage, as release 1.4 did, ran the three sign-off
  configurations and every step.
- ``make handoff THREADS=4 HANDOFF_RUN=release-1.4-rejudged
  HANDOFF_DIR=build/handoff_base HANDOFF_TOP_SRC=build/parana_rpd
  HANDOFF_TOP_REPORT=build/signoff/parana_rpd/report.json`` wrote the base
  top's hand-off beside it (1,579 s), as release 1.4 delivered it.

The layouts are release 1.4's. Each of the 17 figures that
``runs/signoff.csv`` records for each configuration equals release 1.4's
to the file's six digits, in all three sign-off reports, and the sign-off
runs' failing items name the same nets, ratios, pins and places (ECO 2's
four Via1 cut shorts at the same coordinates, its four antenna nets with
ratios 603.11, 220.07 and 218.59, its 13 slew pins up to 1.238 ns). The
hand-off's read-back gives release 1.4's boundary figures, for example
setup +2.068 ns and hold +0.507 ns for ``clk`` at slow, through the
Liberty and on the netlist alike. The sign-off runs were made without
``--record``, so their record check compared the figures with release
1.4's and passed, which counts one check more than release 1.4's recorded
run (30 and 27 against 29 and 26).

2. Verdicts
===========

``make signoff`` ran from 09:57 to 13:09 (11,499 s, with ECO 2's
build and the three sign-off runs) and ended OPEN, every miss on the
pending list:

.. code-block:: text

   make signoff, logs in build/checks/signoff
     rpd_part               pass  SIGNOFF PASS
     parana_rpd             OPEN, on signoff/pending SIGNOFF OPEN
     parana_rpd_eco2        OPEN, on signoff/pending SIGNOFF OPEN
     xcheck-rtl             pass
     xcheck-netlist         pass
     scan-shift             pass
     flat-timing            pass
     clock-tree             pass
     utilization            MISS reported, on signoff/pending as top-utilization
     tm2-spacing            pass
     cell-list-final        pass
     ir-share               pass
     hold-buffers           pass
     skew-loss              MISS, on signoff/pending
     sram-lag               pass
     power-breakdown        pass
     test-checks            pass
     eco2-xcheck-netlist    pass
     eco2-scan-shift        pass
     eco2-flat-timing       MISS, on signoff/pending
     eco2-clock-tree        pass
     eco2-cell-list-final   pass
     eco2-tm2-spacing       pass
     eco2-ir-share          pass
     eco2-hold-buffers      pass
     eco2-skew-loss         MISS, on signoff/pending
     eco2-power-breakdown   pass
   make signoff: OPEN, every miss is on signoff/pending (parana_rpd parana_rpd_eco2 utilization skew-loss eco2-flat-timing eco2-skew-loss)
   exit 0 after 11499 s

The sign-off runs ended ``SIGNOFF PASS rpd_part: 30 passed``, ``SIGNOFF
OPEN parana_rpd (not signed off): 30 passed; open: goals`` (the die area)
and ``SIGNOFF OPEN parana_rpd_eco2 (not signed off): 27 passed; open:
routing, antenna, parasitics, electrical, goals``. ECO 2's configuration
ends OPEN where release 1.4's run ended FAIL because its four misses now
stand on the pending list (rows added after that run), not because any
figure changed.

The utilization step now judges the partition's utilization, both
outlines and the channels, and reports the top's starting utilization:

.. code-block:: text

   pass  starting utilization 52.6% without spares, fill, tap and decap, 52.6% with fill, tap and decap (target 53% within 1 point)
   pass  outline 1274.88 x 1062.18 um, 1.2002:1 (target 1.2:1 within 1%)
   MISS  starting utilization 29.1% without spares, fill, tap and decap, 29.1% with fill, tap and decap (target 52% within 1 point), reported only
   pass  outline 2776.32 x 2313.36 um, 1.2001:1 (target 1.2:1 within 1%)
   pass  column channel 19.20 um in the south row, u_part1 to u_part0 (at most 40)
   pass  column channel 19.20 um in the north row, u_part2 to u_part3 (at most 40)

The base top's flat timing passes with no row behind it (func setup
+0.281 ns at slow, hold +0.071 ns at fast; shift setup +21.585 ns, hold
+0.071 ns). ``skew-loss`` reads 148 of 34,552 pairs over 0.1 ns, worst
0.186 ns, on the base top, and ``eco2-skew-loss`` 138 of 34,596, worst
0.181 ns, on ECO 2's, each under its own row. ``eco2-flat-timing`` finds
ECO 2's four unannotated drivers at every mode and corner (func setup
+0.267 ns at slow, hold +0.071 ns at fast), under its own row.
``test-checks`` passes, ``test-sram-lag`` with it (bank 2 of ``u_part0``
at 0.064 ns against 0.076 ns on the planted netlist).

3. A failure that no row names
==============================

The base top's flat timing is the step that the row ``flat-timing`` used
to excuse. In a second work tree of the same clone, on the same build
folder, ``make signoff`` ran the flat-timing step alone on a copy of the
partition's parasitics at slow with one driver's parasitics removed
(``plant_faults.py spef-drop``, as ``test-flat-timing`` plants it), once
with ``flow/checks.mk`` and ``signoff/pending`` as they stood before the
change (commit 486ac0e) and once as commit 15a6a40 has them:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF=true SIGNOFF_CONFIGS= SIGNOFF_STEPS=flat-timing ECO2_STEPS= \
       FLAT_MODES=func FLAT_CORNERS=slow PARASITICS_rpd_part=build/demo/parasitics CHECKS_DIR=build/demo/before

``SIGNOFF=true`` stands in for the sign-off command, whose configurations
the empty ``SIGNOFF_CONFIGS`` leaves unjudged, so that the step alone
decides. Both runs found the four partitions' copies of the driver
unannotated and the step failed the same way:

.. code-block:: text

   flat_timing func slow: setup WNS 0.281 ns TNS 0.000 ns, hold WNS 0.263 ns TNS 0.000 ns, 4 loaded drivers unannotated, 0 lines from check_setup: FAIL

Before the change (``CHECKS_DIR=build/demo/before``):

.. code-block:: text

   make signoff, logs in build/demo/before/signoff
     flat-timing            MISS, on signoff/pending
   make signoff: OPEN, every miss is on signoff/pending (flat-timing)

After it (``CHECKS_DIR=build/demo/after``):

.. code-block:: text

   make signoff, logs in build/demo/after/signoff
     flat-timing            FAIL
   make signoff: FAIL (flat-timing)

4. Figures read for the integration datasheet
=============================================

The delivered release's scan chains, from the scan-stitch reports and the
final netlists (``scan-shift`` traces the same lengths): the top's own
chains hold 1,913 (``clk``) and 750 (``ring_clk``) flip-flops, and each
partition's 3,084 and 172, the spare flip-flops included. The hand-off
SDC's clock references, the register nearest the mean arrival of each
clock, at early and late arrival:

.. code-block:: text

   slow  clk 2.882 / 3.186 ns   ring_clk 1.154 / 1.275 ns
   typ   clk 1.811 / 2.001 ns   ring_clk 0.735 / 0.812 ns
   fast  clk 1.214 / 1.342 ns   ring_clk 0.492 / 0.544 ns

The ``-max`` input delay of ``disp_data`` at slow is 3.3 + 3.186 = 6.486
ns in ``parana_rpd.func.slow.sdc``.

The hand-off's read-back (``readback.log``):

.. code-block:: text

   handoff_timing func slow: setup +0.281 ns (sign-off +0.281), hold +0.263 ns (sign-off +0.263), allowed difference 0.167 ns: PASS
   handoff_timing func typ: setup +2.768 ns (sign-off +2.768), hold +0.219 ns (sign-off +0.219), allowed difference 0.167 ns: PASS
   handoff_timing func fast: setup +3.159 ns (sign-off +3.159), hold +0.110 ns (sign-off +0.110), allowed difference 0.167 ns: PASS
   handoff_timing shift slow: setup +21.610 ns (sign-off +21.610), hold +0.264 ns (sign-off +0.264), allowed difference 0.167 ns: PASS
   handoff_timing shift typ: setup +22.449 ns (sign-off +22.449), hold +0.219 ns (sign-off +0.219), allowed difference 0.167 ns: PASS
   handoff_timing shift fast: setup +22.898 ns (sign-off +22.898), hold +0.110 ns (sign-off +0.110), allowed difference 0.167 ns: PASS
   handoff_wrapper slow clk: boundary through the Liberty setup +2.068 ns (netlist +2.068), hold +0.507 ns (netlist +0.507), ...: PASS
   handoff_wrapper slow ring_clk: boundary through the Liberty setup +20.097 ns (netlist +20.097), hold +0.477 ns (netlist +0.477), ...: PASS
   handoff_wrapper typ clk: boundary through the Liberty setup +2.768 ns (netlist +2.768), hold +0.307 ns (netlist +0.307), ...: PASS
   handoff_wrapper typ ring_clk: boundary through the Liberty setup +20.740 ns (netlist +20.739), hold +0.272 ns (netlist +0.273), ...: PASS
   handoff_wrapper fast clk: boundary through the Liberty setup +3.159 ns (netlist +3.159), hold +0.182 ns (netlist +0.182), ...: PASS
   handoff_wrapper fast ring_clk: boundary through the Liberty setup +21.105 ns (netlist +21.105), hold +0.155 ns (netlist +0.155), ...: PASS

The views stage's derated arcs (its logs) and the top's clock-tree paths
in the delivered Liberty at slow (``clock_views.log``, the same figures as
the Liberty's ``min_clock_tree_path`` and ``max_clock_tree_path``):

.. code-block:: text

   top_views slow: 406 arcs derated, +0.044 to +2.873 ns at the design's load
   top_views typ: 406 arcs derated, +0.030 to +1.823 ns at the design's load
   top_views fast: 406 arcs derated, +0.022 to +1.238 ns at the design's load
   parana_rpd clk rise slow: views 2.866 to 3.177 ns, flat 2.866 to 3.177 ns
   parana_rpd clk fall slow: views 2.689 to 3.058 ns, flat 2.689 to 3.058 ns
   parana_rpd ring_clk rise slow: views 1.095 to 1.318 ns, flat 1.095 to 1.318 ns
   parana_rpd ring_clk fall slow: views 1.016 to 1.253 ns, flat 1.016 to 1.253 ns

The delivered slow Liberty's setup arc of a rising ``plane_ready`` is
-1.418 ns. The flat clock-tree check of the base top (``make signoff``'s
``clock-tree`` step), in functional mode, each corner's ``ring_clk`` line
before its ``clk`` line:

.. code-block:: text

   ring_clk: 1438 flip-flops, insertion 1.219 to 1.453 ns, spread 0.233 ns, mean 1.327 ns, clock-path slew 0.273 ns at clktree_ring_clk_2_03225/A over 1965 pins
   clock_tree func slow: 14249 flip-flops and 34 SRAM pins, insertion 3.073 to 3.399 ns, skew 0.326 ns, flip-flop mean 3.232 ns, SRAM lead -0.088 ns, clock-path slew 0.421 ns at clktree_clk_rebalance_16_14842/A over 21699 pins (limit 0.500): PASS
   ring_clk: 1438 flip-flops, insertion 0.776 to 0.938 ns, spread 0.161 ns, mean 0.851 ns, clock-path slew 0.223 ns at clktree_ring_clk_2_03225/A over 1965 pins
   clock_tree func typ: 14249 flip-flops and 34 SRAM pins, insertion 1.934 to 2.143 ns, skew 0.209 ns, flip-flop mean 2.032 ns, SRAM lead -0.035 ns, clock-path slew 0.339 ns at clktree_clk_rebalance_16_14842/A over 21699 pins (limit 0.500): PASS
   ring_clk: 1438 flip-flops, insertion 0.517 to 0.636 ns, spread 0.119 ns, mean 0.573 ns, clock-path slew 0.187 ns at clktree_ring_clk_2_03225/A over 1965 pins
   clock_tree func fast: 14249 flip-flops and 34 SRAM pins, insertion 1.281 to 1.441 ns, skew 0.160 ns, flip-flop mean 1.356 ns, SRAM lead -0.012 ns, clock-path slew 0.279 ns at clktree_clk_rebalance_16_14842/A over 21699 pins (limit 0.500): PASS

The same check on ECO 2's top reads, at typical and fast, a worst clock
slew of 0.344 and 0.284 ns, and at fast an insertion of 1.282 to 1.442 ns,
mean 1.358 ns, SRAM lead -0.011 ns. Record Release 1.4 gives these as the
base's figures in its table of the base against release 1.3, beside the
base's own figures at slow; the base's are those above.

The IR step (``ir-share``) reads the static drop of each rail from the
sign-off reports: partition VDD 0.034% and VSS 0.035%, top VDD 0.070% and
VSS 0.056%, with 30.675 mW a partition and 132.596 mW in all.

The hold at the outputs, which the read-back does not compare, was timed
after the run on the hand-off folder at each corner, in two sessions that
read the views as the read-back does: OpenROAD with the wrapper, the LEF
and the Liberty (the reading part of ``scripts/handoff_wrapper.tcl``, with
a derate of 1.0 on the block), and OpenSTA with the netlist, the SPEF and
the hand-off SDC (that of ``scripts/handoff_timing.tcl``). Each then took
the worst slack of each clock over ``find_timing_paths -to [all_outputs]
-path_delay min``, and over the paths from the inputs, which equal the
read-back's. The worst hold at the outputs, in ns:

======  ========  ================  ================
Corner  Clock     Through Liberty   On netlist
======  ========  ================  ================
slow    clk       +0.919            +0.555
slow    ring_clk  +1.044            +0.833
typ     clk       +0.567            +0.338
typ     ring_clk  +0.614            +0.483
fast    clk       +0.367            +0.213
fast    ring_clk  +0.374            +0.288
======  ========  ================  ================

5. Not run
==========

ECO 2's stage of commit 0e68e4d (the splice's via fix and the 400 um diode
search) was not run: the judged ECO 2 is release 1.4's, made by 18b883e's
stage. No release run (``--release``) and no stricter antenna deck were
run. The build folder of this run is /var/cache on the machine that ran
it, outside the repository.
