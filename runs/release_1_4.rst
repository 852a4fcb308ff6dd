.. ===========================================================================
.. release_1_4.rst : release 1.4, spare cells and ECO 2
.. ===========================================================================

==============================
Release 1.4, run release-1.4
==============================

Run release-1.4 is one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at
commit 18b883e in a fresh clone, with ``build/`` a new link to a folder
that was empty when the clone's first ``make`` started. The RTL is the
freeze's (0509943) and the base's testbench the locked one. Both levels
carry spare cells in their base layers (design specification, section 8),
and ECO 2 makes result bit 16, ``edge``, on the top's routed database in
Metal1 to Metal4 alone, with its own configuration
``signoff/parana_rpd_eco2.toml``.

The base layouts in that folder were built first by ``make THREADS=8
route-rpd_part views-rpd_part route-parana_rpd`` at commit a7a23f5, from
20:42 to 21:36 (3,210 s). The commits from a7a23f5 to 18b883e change ECO
2's stage, the hand-off's top source, ``make signoff``'s ECO step and two
comments, and none of the base's stage inputs, so ``make signoff`` at
18b883e found every base stage up to date by its content stamps and built
no base layout again. Three earlier ``make signoff`` starts in the same
folder did not finish: one was stopped at 21:59, because ECO 2's antenna
step looped over ever farther spare diodes (commit 7c71730 fixed it), one
at 22:27, because ECO 2's sign-off run found no design file (commit
18b883e), and the third stopped by itself two minutes in (``make: ***
wait: No child processes``) while the kernel's out-of-memory killer
stopped another run's DRC on the machine. The run
recorded here started at 22:40:36 and ended FAIL at 23:43:41, after 3,785 s. ``make handoff
THREADS=4 HANDOFF_RUN=release-1.4`` then wrote the views from ECO 2's top,
and ``signoff run signoff/NAME.toml --release`` ran on the three
configurations in the same clone, each with its own ``--out``. The logs of
the three sign-off runs are ``signoff_rpd_part.txt``,
``signoff_parana_rpd.txt`` and ``signoff_parana_rpd_eco2.txt``, and the
recorded figures ``signoff.csv``, as they stand at commit 959fd2e in the
history; release 1.5 replaced the files beside this record.

1. Verdicts
===========

``make signoff`` ended as below (the last lines of its log), FAIL on ECO
2's configuration, on ECO 2's flat timing and on one test of a check.

.. code-block:: text

   make signoff, logs in build/checks/signoff
     rpd_part               pass  SIGNOFF PASS
     parana_rpd             OPEN, on signoff/pending SIGNOFF OPEN
     parana_rpd_eco2        FAIL  SIGNOFF FAIL
     xcheck-rtl             pass
     xcheck-netlist         pass
     scan-shift             pass
     flat-timing            pass
     clock-tree             pass
     utilization            MISS, on signoff/pending
     tm2-spacing            pass
     cell-list-final        pass
     ir-share               pass
     hold-buffers           pass
     skew-loss              MISS, on signoff/pending
     sram-lag               pass
     power-breakdown        pass
     test-checks            FAIL
     eco2-xcheck-netlist    pass
     eco2-scan-shift        pass
     eco2-flat-timing       FAIL
     eco2-clock-tree        pass
     eco2-cell-list-final   pass
     eco2-tm2-spacing       pass
     eco2-ir-share          pass
     eco2-hold-buffers      pass
     eco2-skew-loss         MISS, on signoff/pending
     eco2-power-breakdown   pass
   make signoff: FAIL (parana_rpd_eco2 test-checks eco2-flat-timing)
   exit 2 after 3785 s

The partition's run ends ``SIGNOFF PASS rpd_part: 29 passed`` and the base
top's ``SIGNOFF OPEN parana_rpd (not signed off): 29 passed; open:
goals``, on the die-area goal alone (6,422,628 against 6,050,509 um2),
with power 132.60 mW against 133.5 mW and setup +0.281 ns against +0.173
ns. ECO 2's run ends:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 25 s
           fail nets: 4 nets break an antenna rule: u_readback.height_face on Metal3 at spare_15_nor2_1/B (ratio 603.11, at most 200.00), u_readback.pitch_face on Metal3 at spare_15_nor2_0/A (ratio 218.59, at most 200.00), frame_tracked on Metal3 at spare_15_inv_1/A (ratio 220.07, at most 200.00) and 1 more
   FAIL  parasitics   0 of 3 items passed, 57 s
           fail slow_1p08V_125C: 2 of 16708 loaded nets have no or partial parasitics (unrouted or open?): net1586, net1587
   FAIL  electrical   11 of 19 items passed, 60 s
           fail slew/func/slow_1p08V_125C: 13 pins over; worst spare_15_aoi21_0/A1 1.238 ns (at most 1), spare_09_oai21_0/A1 1.237 ns (at most 1)
           fail fanout/func/slow_1p08V_125C: 5 pins over; worst peak_index[12]$_DFFE_PN0P_/Q 10 (at most 8), peak_index[1]$_DFFE_PN0P_/Q 10 (at most 8)
   PASS  frozen       12 of 12 items passed, 71 s
   FAIL  routing      5 of 6 items passed, 357 s
           fail rules/Cut_Short/Via1: 4 in .../routing/violations.txt: _06968_ at 988.800 1162.140 um, net1586 at 1437.600 1136.100 um, net1587 at 1415.520 1120.980 um and 1 more
   OPEN  goals        8 of 9 items passed, 0 s
   SIGNOFF FAIL parana_rpd_eco2 (not signed off): 26 passed; failed: routing, antenna, parasitics, electrical; open: goals

Every other check of ECO 2 passes: equivalence with the patched RTL (6 of
6), the patched testbench on RTL and netlist, slack in both modes at every
corner (setup +0.267 ns, hold +0.110 ns), DRC, LVS, grid, IR, power
(132.60 mW) and the cell goals (0 added, removed, moved or resized). The
four failures are ECO 2's own and stood in no pending row at commit
18b883e; they are listed now. ``eco2-flat-timing`` fails because the flat
session finds the drivers of net1586 and net1587 unannotated, the nets of
the parasitics failure; its paths meet (setup +0.267 ns, hold +0.071 ns).
``test-checks`` failed on ``test-sram-lag`` alone: its planted fault moved
bank 2's clock onto bank 0's leaf, which the route repair now delays, so
the check read 0.159 ns and passed it; commit 52a7886 plants the fault
one buffer ahead of that leaf, and on this run's netlists the check fails
it (0.064 ns against 0.076 ns).

The release runs, ``signoff run signoff/NAME.toml --release`` in the same
clone with their own ``--out``, ended ``SIGNOFF FAIL parana_rpd_eco2 (not
signed off): 27 passed; failed: routing, antenna, parasitics, electrical,
goals``, the goals on the die area, since a release run admits nothing
open. The partition's ended ``SIGNOFF PASS rpd_part: 30 passed`` and the base
top's ``SIGNOFF FAIL parana_rpd (not signed off): 30 passed; failed:
goals``, on the die-area goal alone. The first starts of the partition's
and the top's release runs were made by mistake in another checkout's
folder and were stopped; the runs above are the ones in the release
clone.

2. Spare cells
==============

``flow/openroad/spares.tcl`` placed the clusters at the start of each
level's scan-stitch stage. Its reports:

.. code-block:: text

   rpd_part: clusters 18, spare cells dff 32, nand2 32, nor2 32, inv 32, mux2 18, diode 18, tie 64, and2 14, or2 14, xor2 14, aoi21 14, oai21 14, buf 14, ring_dff 3
   rpd_part: spare area 4710 um2, 1.21% of the standard-cell area
   rpd_part: farthest logic cell _35247_, 173.3 um from a cluster (at most 200)
   parana_rpd: clusters 20, spare cells dff 40, nand2 40, nor2 40, inv 40, and2 20, or2 20, mux2 20, xor2 20, aoi21 20, oai21 20, buf 20, diode 20, tie 87, ring_dff 7, hold_dff 7
   parana_rpd: spare area 6699 um2, 2.59% of the standard-cell area
   parana_rpd: farthest logic cell _16109_, 169.1 um from a cluster (at most 200)

The partition has four small clusters in its bank pin channels, two in each
(``spare_00``, ``spare_07``, ``spare_03`` and ``spare_09``), and three
``ring_clk`` flip-flops near its ring node. The top's clusters lie along
the spine and in the strips west and east of the array, none within 150 um
of a clock pin, and the seven within 600 um of the ring registers' mean
carry a ``ring_clk`` flip-flop and a ``clk`` flip-flop with its reset tied
high. The top's share is above the plan's 2% because of these two
flip-flops and the tie cells.

Three faults of the first spare builds were found on the development build
and fixed before this run. Scan chains that walked between a clock gate's
registers and the free tree's needed about 400 hold buffers on scan data
pins of the partition with spares, so a chain now walks each gate's group
through (1,925 hold buffers at the tree stage before, 1,413 after). A top
cluster in the 99 um strip between the die's edge and the FIFO, beside the
``clk`` pin, sent the pin's net 900 um round the FIFO in global routing
(0.3 ns on every ``clk`` path), so clusters keep 150 um from clock pins.
And ``global_connect`` passed over the untouchable spare cells, so their
supplies are joined before they are marked (sign-off's grid check found
560 supply pins of the partition on no net). The top's clock trim also
needed two repairs (the incremental global router stopped on
``remove_buffers``, and the FIFO's trim buffers stood at the macro's
corner), which the run's stage reports show at work.

3. The base against release 1.3
===============================

The table gives the base of run release-1.4 against run release-1.3.
Power is the sign-off check's on the workload at the typical corner, the
top's own cells being the block less four partitions. Flat figures are the
own clock-tree and timing checks, and hold buffers the own check's count.

=============================================  ==========================  ==========================
Figure                                         Run release-1.3             Run release-1.4
=============================================  ==========================  ==========================
Spare cells, partition                         none                        18 clusters, 315 cells,
                                                                           4,710 um2 (1.21%)
Spare cells, top                               none                        20 clusters, 421 cells,
                                                                           6,699 um2 (2.59%)
Farthest logic cell from a cluster             --                          173.3 um partition, 169.1
                                                                           um top
Cell area, partition / top, um2                449,343 / 310,761           451,341 / 312,625
Block power, mW                                132.196                     132.596
  partition                                    30.597                      30.675
  top's own cells (FIFO included)              9.807                       9.897
  spare cells, partition / top                 -- / --                     0.171 / 0.248
  clock trees, partition / top                 4.42 / 3.285                4.328 / 3.154
Hold buffers, partition / top                  1,707 / 1,688               1,479 / 1,140
Partition setup, hold                          +0.325, +0.079              +0.306, +0.071
Top setup, hold                                +0.306, +0.102              +0.281, +0.110
Flat setup, hold (func)                        +0.306, +0.079              +0.281, +0.071
Flat clk insertion, slow                       3.104 to 3.403, mean 3.265  3.073 to 3.399, mean 3.232
Flat clk insertion, fast                       1.285 to 1.430, mean 1.362  1.282 to 1.442, mean 1.358
Flat clk skew, slow / typ / fast               0.299 / 0.178 / 0.145       0.326 / 0.209 / 0.160
Worst clock slew, slow / typ / fast            0.399 / 0.323 / 0.268       0.421 / 0.344 / 0.284
Flat SRAM lead, slow / fast                    0.014 / 0.013               -0.088 / -0.011
Bank SRAM lag, banks 0 to 3, slow              0.037, 0.050, 0.085, 0.086  0.159, 0.158, 0.083, 0.086
Pairs over 0.1 ns of skew loss, worst          523, 0.169 ns               148, 0.186 ns
Static IR drop, partition / top                0.035% / 0.068%             0.035% / 0.070%
=============================================  ==========================  ==========================

In the column of run release-1.4, the fast insertion, the fast SRAM lead
and the typical and fast worst clock slews equal ECO 2's top's figures as
run release-1.4-rejudged reads them, not the base top's, which that run
reads as 1.281 to 1.441 ns with mean 1.356 ns, -0.012 ns, and 0.339 and
0.279 ns (record Release 1.4 judged again, section 4).

The spares draw 0.171 mW in each partition and 0.248 mW at the top,
nearly all in their flip-flops' clock pins (``make power-breakdown``), and
the top's own share comes to 9.897 mW against the 9.9 mW allowed.

The partition's setup and hold are as before, and its hold buffers fell by
228 because the chains no longer step between clock groups. The bank SRAMs
now lag the partition's register mean by at least release 1.1's figure:
the route repair put one delay buffer before the leaves of banks 0 and 1
on the extraction (record SRAM lag). The top's hold buffers fell by 548,
for the same reason as the partition's. The flat ``clk`` tree is as
release 1.3's within 0.04 ns.

4. ECO 2
========

4.1 Function
------------

``make eco2-source`` applies ``eco/rtl.patch``, ``eco/model.patch`` and
``eco/tb.patch`` to a copy of ``rtl/``, ``model/`` and ``tb/``, and ``make
eco2-design`` writes the design file that names them. The patched
testbench checks bit 16 of every result and of RESULT_LOW against the
patched model, runs the new case ``tests/cases/eco2/edges`` (each face of
the accumulator, each edge of the tracked window, inside both, lost and
resync frames) and asserts ``rst_n``, then ``ring_rst_n``, in each cycle of
an edge frame's status transfer. CI runs it on the patched RTL (``signoff
run signoff/parana_rpd_eco2.toml --only lock,design,bench``: 16 of 16
items). On the base RTL the same testbench fails 7 of its 12 runs, each on
bit 16.

The RTL patch registers each face of the edge test on its own and the flag
a cycle later. The one-cycle form needed 39 gates on spare masters, which
the first assignment spread over five to eight clusters: on the
development top it read -0.549 ns of setup at slow with 15 pins over the
slew limit. The registered form has eight new flip-flops against the
plan's four, which the result takes long after the peak settles, and the
patched testbench passes on it.

4.2 Layout
----------

``make route-parana_rpd_eco2`` synthesizes the patched RTL, finds the
registers that the patched netlist adds (eight) and their fan-in cones,
maps the cones onto the spare masters (42 gates: 11 ``nor2``, 9
``nand2``, 5 ``and2``, 4 ``a21oi``, 4 ``o21ai``, 4 ``mux2``, 2 ``xor2``,
2 ``inv``, 1 ``or2``), places them on the nearest free spares, reconnects
data pins only, routes the change in a scratch session where every kept
wire is special, and splices the routes back. The stage's reports:

.. code-block:: text

   edge_flag: spare spare_13_dff_1
   u_readback.height_face: spare spare_18_dff_0
   u_readback.pitch_face: spare spare_14_dff_1
   u_readback.roll_face: spare spare_15_dff_0
   u_readback.window_edge: spare spare_15_dff_1
   u_result.result_edge: spare spare_13_dff_0
   u_ring_node.status_registers[117] (ring_clk): spare spare_11_ring_dff_0
   u_ring_node.u_status_handshake.hold_data[117] (reset tied high): spare spare_11_hold_dff_0
   connections 170, spare cells used 58
   round 3: 0 violations, 68 s
   released nets 10, routed nets 128
   antenna: 4 nets of the change break a ratio with no spare diode left near them
   masks that differ: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4
   frozen layers that differ: none

The layer-by-layer XOR of the base's and ECO 2's top GDS
(``flow/klayout/mask_xor.py``) finds 52 Metal1, 820 Metal2, 576 Metal3
and 90 Metal4 polygons and 169 Via1, 1,084 Via2 and 185 Via3 cuts
changed, between (700.7, 792.4) and (2763.0, 1389.5) um; Via4 and every
layer above, and the base layers, are unchanged. Ten nets of the base
were released and routed again on Metal1 to Metal4 where their wires
blocked the change.

The table gives ECO 2's top against its base in the same run.

=============================================  ==========================  ==========================
Figure                                         Base top                    ECO 2's top
=============================================  ==========================  ==========================
``[frozen]`` (base layers, clock trees,        --                          12 of 12 items
ports, pins, pin order, outline; Via4 to
TopMetal2)
Cells added, removed, moved, resized           --                          0, 0, 0, 0
Spare cells used                               --                          58: 8 flip-flops, 42 gates
                                                                           and 8 buffers
Nets rerouted (sign-off figure)                --                          139
Masks that differ                              --                          Metal1 to Metal4, Via1 to
                                                                           Via3
Cells after synthesis                          12,174                      12,339
Setup, hold                                    +0.281, +0.110              +0.267, +0.110
Flat setup, hold (func)                        +0.281, +0.071              +0.267, +0.071 (4 drivers
                                                                           unannotated)
Block power, mW / top's own                    132.596 / 9.897             132.597 / 9.898
Wire length, mm                                1,083.7                     1,103.1
Pairs over 0.1 ns of skew loss, worst          148, 0.186 ns               138, 0.181 ns
Antenna, routing, parasitics, electrical       pass                        **fail**: 4 nets, 4 Via1
                                                                           cut shorts, 2 nets, 13 slew
                                                                           and 5 fanout pins
=============================================  ==========================  ==========================

The slew and fanout misses come from the spare cells' spacing: the change's
gates lie on clusters 250 to 350 um apart, driven by drive-1 spares, and
four ``peak_index`` registers that already fed seven or eight loads take
the faces' gates as well. The antenna misses come from the same long nets
on Metal3 with no free spare diode within 150 um of the gate. After the
run, trial eco2-trial-1 ran the stage on a copy of this run's base with
the splice's via fix and a 400 um diode search (commit 0e68e4d): routing
and parasitics passed, and two nets stayed over an antenna ratio and the
slew and fanout misses stayed.

5. Hand-off
===========

``make handoff THREADS=4 HANDOFF_RUN=release-1.4`` took the top from ECO
2's folder, as the flow now delivers it, and stopped in the top's views
stage at its own check, which times every arc of the written Liberty again
before the derates go in:

.. code-block:: text

   Error: top_views.tcl, 314 the rising_edge cell_rise arc of pin plane_data[16]: the writer gives 3.88063 ns at 0.019999999728949457 pF, timed here 3.95448 ns

The arc is ECO 2's new output, driven through the change's long nets with
their slew above the limit, where the model writer's table and the path
disagree by 0.074 ns. The same command with
``HANDOFF_DIR=build/handoff_base HANDOFF_TOP_SRC=build/parana_rpd
HANDOFF_TOP_REPORT=build/signoff/parana_rpd/report.json`` wrote the views
of the base top and passed every read-back, so it wrote its manifest (46
files, origin release-1.4). Through the Liberty, with no derate on the
model, every boundary figure equals the netlist's within 1 ps:

.. code-block:: text

   top_views slow: 406 arcs derated, +0.044 to +2.873 ns at the design's load
   handoff_wrapper slow clk: boundary through the Liberty setup +2.068 ns (netlist +2.068), hold +0.507 ns (netlist +0.507), allowed difference 0.167 ns, at most 0.030 ns more optimistic: PASS
   handoff_wrapper slow ring_clk: boundary through the Liberty setup +20.097 ns (netlist +20.097), hold +0.477 ns (netlist +0.477), allowed difference 0.800 ns, at most 0.030 ns more optimistic: PASS
   handoff_wrapper typ clk: boundary through the Liberty setup +2.768 ns (netlist +2.768), hold +0.307 ns (netlist +0.307), ...: PASS
   handoff_wrapper fast clk: boundary through the Liberty setup +3.159 ns (netlist +3.159), hold +0.182 ns (netlist +0.182), ...: PASS
   check_clock_views: 24 minimum and maximum pairs of both levels against the flat tree within 10 ps, min at most max, slow over typical over fast: 0 misses: PASS

Release 1.3 read +2.382 ns through the Liberty against +2.196 ns on the
netlist at slow (0.186 ns optimistic), and wrote no manifest. ``make
compare-views`` against release 1.3's hand-off finds no pin added,
removed or moved at either level and every arc changed by the rebuild;
the integration datasheet, section 1.6, lists the differences. The
delivered hand-off of release 1.4 is therefore the base top's, and ECO 2's
views are a miss.

6. Not run
==========

The stricter antenna deck was not run. Power was measured on the workload
alone. ECO 2's coverage and mutants were not read beyond the sign-off
run's. A diode search radius of 400 um for ECO 2 was tried once on a copy
of the development base after the run (two nets still over a ratio); it
was not carried into the release.
