.. ===========================================================================
.. release_1_6.rst : release 1.6, clock loads, ECO 2 reach, early views
.. ===========================================================================

==============================
Release 1.6, run release-1.6
==============================

Run release-1.6 is one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at
commit 525f86e in a fresh clone of main, with ``build/`` a new link to a
folder that was empty when the clone's first ``make`` started (04:50).
The RTL is the freeze's (0509943) and the testbench the locked one. Two
earlier starts in the same clone built layouts that the recorded start
found up to date by their content stamps:

- at commit 7f3635e (04:50): the partition to its views; stopped at the
  top's tree stage, once a development build had shown that commit's leaf
  power recovery to be unsound (section 2);
- at commit ee919dd (05:46): the partition's sign-off run, the base top to
  GDS and its sign-off run, and ECO 2's stages up to the third route
  round, which ended with two Metal2 spacing violations that no net could
  be released for (section 1); stopped in its checks.

The recorded start, at 525f86e (07:13), rebuilt ECO 2 from its
assignment on and ran every sign-off run and check again. It ended FAIL at 08:36, because ECO 2's route stage stopped (section 1) and every check of ECO 2's layout then had no input.
``make handoff`` then ran in the same clone at the same commit, the
base top's views alone (section 5). The logs of the sign-off runs are
``signoff_rpd_part.txt`` and ``signoff_parana_rpd.txt`` beside this
record, and the recorded figures ``signoff.csv``.

1. Causes and fixes
===================

**Bank SRAM lag.** The partition's route repair delays a bank SRAM's clock
leaf only where the leaf drives that SRAM alone, and since release 1.5 the
antenna diodes beside the SRAM's two clock pins hang on the same leaf. The
tree's procedures now count a net's loads without cells of class ``CORE
ANTENNACELL`` (``tree_sinks`` in ``flow/openroad/fanout_tree.tcl``), which
every test of a leaf's loads reads. The route repair's log:

.. code-block:: text

   clk SRAM lag on the extraction, pass 1: u_bank0.u_sram.u_macro 0.068 ns against 0.096, u_bank1.u_sram.u_macro 0.080 ns against 0.096, u_bank2.u_sram.u_macro 0.083 ns against 0.081, u_bank3.u_sram.u_macro 0.084 ns against 0.080; 2 delay buffers
   clk SRAM lag on the extraction, pass 2: u_bank0.u_sram.u_macro 0.172 ns against 0.096, u_bank1.u_sram.u_macro 0.186 ns against 0.096, u_bank2.u_sram.u_macro 0.083 ns against 0.081, u_bank3.u_sram.u_macro 0.084 ns against 0.080; 0 delay buffers

The own check ``sram-lag`` on the final views:

.. code-block:: text

   u_part0: 3084 flip-flops, mean 3.234 ns, bank SRAMs lag by 0.172, 0.180, 0.082, 0.083 ns
   sram_lag func slow: 16 banks in 4 partitions against release 1.1's 0.091, 0.091, 0.076, 0.075 ns, 0 under: PASS

**ECO 2's routes.** The cause recorded in release 1.5 for ECO 2's slew
misses, far spare diodes, was wrong: the four diodes stood 8 to 54 um from
their pins and added a few percent of each net's load. The assignment
places the change's gates for the least wire alone, so drive-1 gates drive
300 to 615 um between clusters. An assignment by each spare's drive reach,
with spare buffers and inverter pairs on long wires, cleared the
electrical check on release 1.5's top (run record ECO 2 slew, commit
7ea171d). On this release's top it ended its third route round with two
Metal2 spacing violations that name no net that may be released, and a
further round with the router's 64 iterations, tried on a copy of the
folder, kept both. Commit 525f86e took release 1.5's assignment back,
which ended its third round with the same two places:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:eco2_net_43 net:eco2_net_45
   	bbox = (1376.1450, 1158.8100) - (1376.2600, 1158.8450) on Layer Metal2
   violation type: Metal Spacing
   	srcs: net:_08853_ net:clktree_gate12_1_0_net2941
   	bbox = (2729.9600, 897.6200) - (2730.1400, 897.6400) on Layer Metal2

The first lies between two of the change's nets beside the inputs of
``spare_02_aoi21_0``. The second lies between a base net that ECO 2 taps,
``_08853_`` at ``_13845_`` beside ``spare_01_mux2_0``, and a clock net
beside the route repair's delay buffer ``clktree_clk_rebalance_25_04834``;
ECO 2 may not route a clock net again. Both come from this top's
placement, not from either assignment, so the withdrawal of the
drive-reach assignment rested on a wrong reading. ECO 2 has no layout in
this release (section 3).

**Hold at the top's outputs.** The top's timing model gave each output one
clock-to-output arc, which held the late figure, so the SoC's hold check
at an output read it too. Each corner now has a late model and an early
model (``parana_rpd_CORNER_early.lib``), the same but for the
clock-to-output tables, which hold the arrival timed with launch clock and
data early. Both are timed at each of the template's loads, the inner one
nearest the design's own 0.020 pF replaced by it, rather than scaled from
the writer's table. The read-back reads the late model as maximum and the
early one as minimum, and compares setup and hold at each output as well
as the worst boundary path. On release 1.5's views the per-output
comparison fails at every corner, for example:

.. code-block:: text

   handoff_wrapper slow clk outputs: 69 ports, Liberty less netlist setup -0.000 to +0.001 ns, hold +0.358 to +0.490 ns, worst scan_out[4] hold +2.287 ns (netlist +1.797), allowed difference 0.167 ns, at most 0.030 ns more optimistic: 69 over: FAIL

The manifest script required a report's name to be the level, so ECO 2's
top, the default hand-off, could never write one. It now matches a report
to the level by the cell that it judged and to its build folder by the
configuration's name.

**The top's own power and skew loss.** Neither has a fix in this release.
The tree stage balances the top's leaves on placement estimates, which put
their mean arrivals 0.107 ns (one standard deviation) off the detailed
route's extraction at slow on release 1.5's top, gated groups late and far
leaves early. The route repair balances the leaves again on the
extraction and repairs pairs in steps of 0.12 ns, but each net that it
changes is timed on global-route estimates in that session and routed
again afterwards: between the detailed route and the route repair the
leaves' means moved by -0.21 to +0.19 ns (development build of commit
2f94124, whose top is this release's). Tops built by the same steps
therefore end far apart. Release 1.5's left 197 pairs over 0.1 ns, and
this one, whose partitions differ only in the bank 0 and 1 SRAM leaves,
1,055, worst 0.207 ns. The partitions' pins arrive at 1.767 ns after the route
repair's trim against release 1.5's 1.992 ns, so the tap, the chain and
every later clock edit of the top differ. The top's own power follows the
same trees: its flip-flops draw 5.67 mW and its clock trees 3.205 mW, and its own share is 9.964 mW against 9.9 mW. The diodes at the hardened-block pins account for
0.002 mW of pin load (release 1.5's top timed with them disconnected).

2. Attempts withdrawn
=====================

Each was built on a development copy of run release-1.5's folder at 8
threads, from the top's floorplan on, with the partition of this release.
The pairs over 0.1 ns were counted with ``skew_loss.tcl``'s procedure on
the route repair's or the final extraction, in the top's own session.

================================================  ===========  ==========  ===========================
Attempt                                           Pairs over   Own power   Outcome
================================================  ===========  ==========  ===========================
Pair repair leaves a capture from an SRAM alone   1,055        9.964 mW    the same layout as this
up to the 0.1 ns window (2f94124)                                          release: no pair met the
                                                                           condition
Leaf buffers sized down after the pair repair     1,180        9.938 mW    no slew check, and the
where their pairs allow (7f3635e)                                          repair after it sized 23
                                                                           cells for slew
Tree stage on wire figures fitted to the routed   not routed   not run     the global route's estimate
clock nets (0.75 ohm and 0.166 fF per um)                                  read hold at -0.400 ns, and
                                                                           the repair overflowed it
================================================  ===========  ==========  ===========================

The fit put the tree stage's leaf means within 0.030 ns (one standard
deviation) of the detailed route's extraction, against 0.107 ns with the
kit's figures, but only the tree stage used it, so every later estimate
disagreed with the tree.

3. Verdicts
===========

``make signoff`` ended:

.. code-block:: text

   make signoff, logs in build/checks/signoff
     rpd_part               pass  SIGNOFF PASS
     parana_rpd             OPEN, on signoff/pending SIGNOFF OPEN
     parana_rpd_eco2        FAIL  no verdict
     xcheck-rtl             pass
     xcheck-netlist         pass
     scan-shift             pass
     flat-timing            pass
     clock-tree             pass
     utilization            MISS reported, on signoff/pending as top-utilization
     tm2-spacing            pass
     antenna-gds            pass
     cell-list-final        pass
     ir-share               pass
     hold-buffers           pass
     skew-loss              MISS, on signoff/pending
     sram-lag               pass
     power-breakdown        MISS, on signoff/pending
     test-checks            pass
     eco2-xcheck-netlist    FAIL
     eco2-scan-shift        FAIL
     eco2-flat-timing       FAIL
     eco2-clock-tree        FAIL
     eco2-cell-list-final   FAIL
     eco2-tm2-spacing       FAIL
     eco2-ir-share          FAIL
     eco2-hold-buffers      FAIL
     eco2-skew-loss         MISS, on signoff/pending
     eco2-power-breakdown   MISS, on signoff/pending
   make signoff: FAIL (route-parana_rpd_eco2 parana_rpd_eco2 eco2-xcheck-netlist eco2-scan-shift eco2-flat-timing eco2-clock-tree eco2-cell-list-final eco2-tm2-spacing eco2-ir-share eco2-hold-buffers)

Every ECO 2 step failed on a missing input (ECO 2's two listed steps
among them), since its layout was not written. The partition's run ends
``SIGNOFF PASS rpd_part: 29 passed``, with 30.688 mW against 30.9 mW,
setup +0.288 ns and hold +0.069 ns. The base top's ends ``SIGNOFF OPEN
parana_rpd (not signed off): 29 passed; open: goals``, on the die-area
goal alone, with 132.715 mW against 133.5 mW, setup +0.368 ns against
+0.173 ns and hold +0.104 ns. The top's pending rows were rewritten for
this run after it, and the row ``sram-lag`` removed. The own checks that
judge the base:

.. code-block:: text

   skew_loss func slow: 34552 pairs, worst loss 0.207 ns from u_ingress.u_sram.u_macro/A_CLK to u_ingress.read_capture[17]$_DFF_PN0_/CLK, 1055 over 0.100 ns: FAIL
   power_breakdown parana_rpd: own share 9.964 mW, limit 9.900 mW: FAIL
   hold_buffers rpd_part: 1492 hold buffers (1492 sg13g2_buf_2), limit 1741, spare buffers apart (14 sg13g2_buf_2): PASS
   hold_buffers parana_rpd: 1100 hold buffers (1100 sg13g2_buf_2), limit 1722, spare buffers apart (20 sg13g2_buf_2): PASS
   antenna_gds rpd_part: 31 rules of the stricter deck on build/rpd_part/final/rpd_part.gds, 0 items, 0 gates over a ratio limit, 0 of them within 1.10 times it, 0 items of other rules
   antenna_gds parana_rpd: 31 rules of the stricter deck on build/parana_rpd/final/parana_rpd.gds, 0 items, 0 gates over a ratio limit, 0 of them within 1.10 times it, 0 items of other rules
   pass  VDD: partition 0.035% (share 2), top 0.067% (share 1), sum 0.101% (budget 3)
   pass  VSS: partition 0.034% (share 2), top 0.054% (share 1), sum 0.088% (budget 3)

The release runs (``signoff run --release``) were not run for this
release.

4. Release 1.6 against release 1.5
==================================

The table gives both levels' bases in the two runs. Power is the sign-off
check's on the workload at the typical corner, the top's own cells being
the block less four partitions.

=============================================  ==========================  ==========================
Figure                                         Run release-1.5             Run release-1.6
=============================================  ==========================  ==========================
Bank SRAM lag, banks 0 to 3, slow              0.068, 0.082, 0.083, 0.084  0.172, 0.180, 0.082, 0.083
Block power / partition / top's own, mW        132.652 / 30.670 / 9.972    132.715 / 30.688 / 9.964
Partition setup, hold                          +0.259, +0.080              +0.288, +0.069
Top setup, hold                                +0.375, +0.103              +0.368, +0.104
Flat setup at slow, hold at fast (func)        +0.259, +0.080              +0.288, +0.069
Flat clk insertion, slow                       3.002 to 3.356, mean 3.193  3.044 to 3.419, mean 3.225
Flat clk skew, slow / typ / fast               0.354 / 0.223 / 0.170       0.375 / 0.246 / 0.183
Worst clock slew, slow / typ / fast            0.364 / 0.286 / 0.232       0.346 / 0.266 / 0.213
Flat SRAM lead, slow / fast                    -0.063 / +0.011             -0.091 / -0.022
Hold buffers, partition / top                  1,474 / 1,080               1,492 / 1,100
Pairs over 0.1 ns of skew loss, worst          197, 0.197 ns               1,055, 0.207 ns
Static IR drop, partition / top (VDD)          0.035% / 0.072%             0.035% / 0.067%
Top pins with a diode only beyond 40 um        16 (41.9 to 104.8 um)       19 (44.4 to 113.0 um)
Cell area, partition / top, um2                453,299 / 313,517           453,475 / 313,488
ECO 2                                          routed, OPEN                not routed
=============================================  ==========================  ==========================

5. Hand-off
===========

``make handoff THREADS=4 HANDOFF_RUN=release-1.6
HANDOFF_TOP_SRC=build/parana_rpd
HANDOFF_TOP_REPORT=build/signoff/parana_rpd/report.json`` wrote the base
top's views into ``build/handoff`` and its manifest; ECO 2's top had no
layout. The read-back:

.. code-block:: text

   handoff_timing func slow: setup +0.368 ns (sign-off +0.368), hold +0.323 ns (sign-off +0.323), allowed difference 0.167 ns: PASS
   handoff_timing func typ: setup +2.765 ns (sign-off +2.765), hold +0.192 ns (sign-off +0.192), allowed difference 0.167 ns: PASS
   handoff_timing func fast: setup +3.153 ns (sign-off +3.153), hold +0.104 ns (sign-off +0.104), allowed difference 0.167 ns: PASS
   handoff_timing shift slow: setup +21.586 ns (sign-off +21.586), hold +0.323 ns (sign-off +0.323), allowed difference 0.167 ns: PASS
   handoff_timing shift typ: setup +22.422 ns (sign-off +22.422), hold +0.192 ns (sign-off +0.192), allowed difference 0.167 ns: PASS
   handoff_timing shift fast: setup +22.882 ns (sign-off +22.883), hold +0.104 ns (sign-off +0.104), allowed difference 0.167 ns: PASS
   handoff_wrapper slow clk: boundary through the Liberty setup +2.081 ns (netlist +2.081), hold +0.343 ns (netlist +0.343), allowed difference 0.167 ns, at most 0.030 ns more optimistic: PASS
   handoff_wrapper slow clk outputs: 69 ports, Liberty less netlist setup -0.001 to -0.000 ns, hold -0.000 to +0.000 ns, worst scan_out[6] hold +1.836 ns (netlist +1.836), allowed difference 0.167 ns, at most 0.030 ns more optimistic: 0 over: PASS
   handoff_wrapper slow ring_clk: boundary through the Liberty setup +20.053 ns (netlist +20.053), hold +0.480 ns (netlist +0.480), allowed difference 0.800 ns, at most 0.030 ns more optimistic: PASS
   handoff_wrapper slow ring_clk outputs: 15 ports, Liberty less netlist setup -0.000 to -0.000 ns, hold +0.000 to +0.000 ns, worst ring_out_data[0] hold +1.430 ns (netlist +1.430), allowed difference 0.800 ns, at most 0.030 ns more optimistic: 0 over: PASS
   handoff_wrapper typ clk: boundary through the Liberty setup +2.765 ns (netlist +2.765), hold +0.201 ns (netlist +0.201), allowed difference 0.167 ns, at most 0.030 ns more optimistic: PASS
   handoff_wrapper typ ring_clk: boundary through the Liberty setup +20.720 ns (netlist +20.720), hold +0.273 ns (netlist +0.274), allowed difference 0.800 ns, at most 0.030 ns more optimistic: PASS
   handoff_wrapper fast clk: boundary through the Liberty setup +3.153 ns (netlist +3.153), hold +0.118 ns (netlist +0.118), allowed difference 0.167 ns, at most 0.030 ns more optimistic: PASS
   handoff_wrapper fast ring_clk: boundary through the Liberty setup +21.096 ns (netlist +21.096), hold +0.158 ns (netlist +0.158), allowed difference 0.800 ns, at most 0.030 ns more optimistic: PASS

The per-output lines at typical and fast, not quoted, also pass with 0
ports over. The views stage and the clock-view check:

.. code-block:: text

   top_views slow: 84 clock-to-output groups timed at 7 loads, early 0.209 to 0.503 ns below late at the design's load; writer's tables -0.001 to -0.000 ns from the arrival timed as the writer times, most at plane_data[59]
   top_views typ: 84 clock-to-output groups timed at 7 loads, early 0.130 to 0.312 ns below late at the design's load; writer's tables -0.001 to -0.000 ns from the arrival timed as the writer times, most at ring_out_valid
   top_views fast: 84 clock-to-output groups timed at 7 loads, early 0.085 to 0.205 ns below late at the design's load; writer's tables -0.001 to -0.000 ns from the arrival timed as the writer times, most at ring_out_valid
   clock_views parana_rpd slow: clk rise 2.839 to 3.196, fall 2.623 to 3.075 ns; ring_clk rise 1.068 to 1.290, fall 0.996 to 1.224 ns
   clock_views parana_rpd typ: clk rise 1.780 to 2.015, fall 1.657 to 1.966 ns; ring_clk rise 0.682 to 0.833, fall 0.636 to 0.791 ns
   clock_views parana_rpd fast: clk rise 1.181 to 1.356, fall 1.098 to 1.323 ns; ring_clk rise 0.457 to 0.563, fall 0.428 to 0.539 ns
   check_clock_views: 24 minimum and maximum pairs of both levels against the flat tree within 10 ps, min at most max, slow over typical over fast, the top's early models equal to its late ones: 0 misses: PASS
   PASS: no off-list instance

The manifest names commit 525f86e as dirty, since ``runs/signoff.csv``
held the sign-off runs' figures.

6. Figures read for the integration datasheet
=============================================

The flat-timing check (``make signoff``'s ``flat-timing`` step):

.. code-block:: text

   flat_timing func slow: setup WNS 0.288 ns TNS 0.000 ns, hold WNS 0.259 ns TNS 0.000 ns, 0 loaded drivers unannotated, 0 lines from check_setup: PASS
   flat_timing func fast: setup WNS 3.116 ns TNS 0.000 ns, hold WNS 0.069 ns TNS 0.000 ns, 0 loaded drivers unannotated, 0 lines from check_setup: PASS
   flat_timing shift slow: setup WNS 21.528 ns TNS 0.000 ns, hold WNS 0.260 ns TNS 0.000 ns, 0 loaded drivers unannotated, 0 lines from check_setup: PASS
   flat_timing shift fast: setup WNS 22.843 ns TNS 0.000 ns, hold WNS 0.069 ns TNS 0.000 ns, 0 loaded drivers unannotated, 0 lines from check_setup: PASS

The flat clock tree at slow and the scan chains:

.. code-block:: text

   clock_tree func slow: 14249 flip-flops and 34 SRAM pins, insertion 3.044 to 3.419 ns, skew 0.375 ns, flip-flop mean 3.225 ns, SRAM lead -0.091 ns, clock-path slew 0.346 ns at clktree_clk_rebalance_13_14823/A over 21685 pins (limit 0.500): PASS
   clock_tree func typ: 14249 flip-flops and 34 SRAM pins, insertion 1.907 to 2.153 ns, skew 0.246 ns, flip-flop mean 2.023 ns, SRAM lead -0.055 ns, clock-path slew 0.266 ns at clktree_clk_rebalance_13_14823/A over 21685 pins (limit 0.500): PASS
   clock_tree func fast: 14249 flip-flops and 34 SRAM pins, insertion 1.263 to 1.446 ns, skew 0.183 ns, flip-flop mean 1.347 ns, SRAM lead -0.022 ns, clock-path slew 0.213 ns at clktree_clk_rebalance_13_14823/A over 21685 pins (limit 0.500): PASS
   scan_shift parana_rpd: traced chain lengths 0: 1913, 1: 750, 2: 3084, 3: 172, 4: 3084, 5: 172, 6: 3084, 7: 172, 8: 3084, 9: 172
   scan_shift parana_rpd: 10 chains, 0 missed: PASS

7. Not run
==========

The release runs were not run. ECO 2 has no layout in this run, so its
sign-off run, its own checks and its hand-off did not run, and
``signoff.csv``'s ``parana_rpd_eco2`` rows and ``signoff_parana_rpd_eco2.txt``
are release 1.5's. ``make compare-views`` against release 1.5 was not run.
The three attempts of section 2 were judged on development builds alone.

