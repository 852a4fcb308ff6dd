.. ===========================================================================
.. release_1_2.rst : release 1.2, both clock trees rebuilt for power
.. ===========================================================================

==============================
Release 1.2, run release-1.2
==============================

Run release-1.2 is one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in
a fresh clone of commit 10fe3d1, with ``build/`` a new link to an empty
folder. The RTL is the freeze's (0509943) and the testbench the locked one
of commit 801ccc6. Against release 1.1 (commit f869014, run release-1.1)
the flow changes in four places. The partition builds its clock trees with
the project's own builder (``flow/openroad/fanout_tree.tcl``). The top's
clock ports get a buffer beside each pin, its tap is sized for its loads,
and its route repair keeps the flat mean insertion. Both levels'
constraints limit the clock slew to 0.5 ns. The top reads the partition's
abstract with antenna figures from its floorplan on and places the
partition pins' diodes in its own flow, which absorbs ECO 1. The design
specification, section 3, gives the trees, and the record Power recovery
the trees that were tried and why these were chosen.

The run started at 10:31:03 and ended OPEN at 11:55:44, after 5,081 s (1
hour 25 minutes). The partition reached its views after 30 minutes and its
sign-off run took 14 minutes beside the top's build. The top reached its
GDS 25 minutes after the partition's views, its sign-off run took 15
minutes, and the own checks with their tests 14. ``make handoff THREADS=4
HANDOFF_RUN=release-1.2`` then wrote the views in 161 s, and ``signoff run
signoff/NAME.toml --release`` ran on ``rpd_part`` and ``parana_rpd`` in
the same clone, each with its own ``--out``. The logs of the two sign-off
runs of ``make signoff`` are ``signoff_rpd_part.txt`` and
``signoff_parana_rpd.txt`` beside this record, and the recorded figures
``signoff.csv``; release 1.1's ECO rows were taken out of that file, since
the configuration is gone. Timing is in mode ``func`` at the slow corner
for setup and the fast corner for hold unless stated, with 5% OCV and the
specification's uncertainty.

1. Verdicts
===========

``make signoff`` ended as below (the last lines of its log).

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
     hold-buffers           MISS, on signoff/pending
     test-checks            pass
   make signoff: OPEN, every miss is on signoff/pending (parana_rpd utilization hold-buffers)

The sign-off command's own lines:

.. code-block:: text

   SIGNOFF PASS rpd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 6.4226e+06 (at most 6.0505e+06) [open: ...]
   SIGNOFF OPEN parana_rpd (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

Both power goals passed: 30.597 mW against 31.5 for the partition and
137.893 mW against 141.5 for the block. The own check ``hold-buffers``
read:

.. code-block:: text

   hold_buffers rpd_part: 1707 hold buffers (1707 sg13g2_buf_2), limit 1803: PASS
   hold_buffers parana_rpd: 2370 hold buffers (2369 sg13g2_buf_2, 1 sg13g2_buf_4), limit 2087: FAIL

The release runs, ``signoff run signoff/NAME.toml --release`` with their
own ``--out``, took about 13 and 14 minutes side by side and ended:

.. code-block:: text

   SIGNOFF PASS rpd_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL parana_rpd (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The top's release run fails on the die-area goal alone, since a release
run admits nothing open; its power goal passed. The ``record`` check
passed in both, 19 of 19 figures each.

2. Before and after
===================

The table gives run release-1.2's figures against run release-1.1's, the
top's there from ECO 1's top. Power is the sign-off check's on the workload
at the typical corner. The trees' cells and power are ``make
power-breakdown`` on each run's final databases and power tables, and the
hold buffers the own check's count. Flat figures are the own clock-tree and
timing checks at the slow corner unless stated. Slack, cell area and wire
length are the sign-off command's.

===========================================  ==========================  ==========================
Figure                                       Run release-1.1             Run release-1.2
===========================================  ==========================  ==========================
Partition power, mW                          39.434                      30.597
  clock / sequential / combinational         12.902 / 12.584 / 4.979     4.420 / 12.380 / 4.830
  macro / leakage                            8.968 / 0.008               8.968 / 0.007
  internal / switching                       31.342 / 8.083              24.091 / 6.498
Block power, mW                              173.152                     137.893
  top's own cells (FIFO included)            15.417                      15.504
  top's clock / sequential / combinational   8.772 / 5.738 / 0.696       8.872 / 5.734 / 0.688
Partition tree cells                         944: 652 buf_16, 271 buf_8  627: 4 buf_16, 38 buf_8,
                                             21 gates                    102 buf_4, 462 buf_2, 21
                                                                         gates
  input capacitance, wire                    13,769 fF, 102.1 mm         2,130 fF, 91.4 mm
Top tree cells                               926: 534 buf_16, 240        964: 532 buf_16, 245
                                             buf_8, 138 buf_4, 14 gates  buf_8, 173 buf_4, 14 gates
Hold buffers, partition / top                1,803 / 2,087               1,707 / **2,370**
Flat clk insertion, slow                     2.913 to 3.538, mean 3.217  2.885 to 3.317, mean 3.159
Flat clk skew, slow / typ / fast             0.625 / 0.341 / 0.224       0.433 / 0.268 / 0.237
Worst clock slew, slow / typ / fast          0.546 / 0.358 / 0.256       0.337 / 0.278 / 0.233
Flat SRAM lead, slow / typ / fast            0.067 / 0.012 / -0.019      0.043 / -0.026 / -0.019
Bank SRAM lag behind the partition's mean,   0.091, 0.091, 0.076, 0.075  **0.037, 0.050**, 0.085,
banks 0 to 3, slow                                                       0.086
Partition setup, hold                        +0.077, +0.079              +0.325, +0.079
Top setup, hold                              +0.173, +0.095              +0.055, +0.093
Flat setup, hold (func)                      +0.077, +0.074              +0.055, +0.079
Cell area, partition / top, um2              480,268 / 338,574           449,343 / 340,307
Wire length, partition / top, mm             1,404.7 / 1,188.3           1,315.6 / 1,189.1
Static IR drop, partition / top              0.059% / 0.102%             0.035% / 0.103%
===========================================  ==========================  ==========================

The partition's power fell by 8.84 mW, 22%, and 8.48 mW of that is its
clock trees: 627 cells with 2,130 fF of inputs in place of 944 with
13,769 fF. Its sequential power fell by 0.20 mW and its combinational
power by 0.15 mW, of which 0.10 mW is the 96 fewer hold buffers. The block
fell by 35.26 mW, four times the partition's saving less the top's own
rise of 0.087 mW. At the top the free leaves took 169 padding buffers in
place of 136 (1.556 mW against 1.227 mW), the sized tap drew 0.12 mW less,
the new port buffers 0.07 mW more, and the leaves 0.15 mW less. The top's
hold buffers, 283 more, draw 0.159 mW against 0.160 mW.

The partition's setup slack rose to +0.325 ns and every SRAM input path
gained slack (port A inputs +0.630 to +0.646 ns against +0.388 to +0.567
ns). The bank SRAMs' lag behind the partition's register mean, read with
the sign-off extraction at slow, stayed above release 1.1's for banks 2
and 3 and fell below it for banks 0 and 1, by up to 0.054 ns: the tree
stage had set all four 0.12 to 0.16 ns behind, and routing brought banks
0 and 1 forward. The top's setup slack fell to +0.055 ns, on a path of the
top's own (``u_ingress.buffer_read[0]`` to ``u_window.held_keep``) whose
capture clock arrives 0.30 ns before its launch clock in the top's tree.

3. Clock trees
==============

The partition's ``clk`` tree is nine cells deep from the pin (release 1.1:
15), with 601 cells, and ``ring_clk`` three (5), with 26. After the tree
stage it read, at slow with placement parasitics:

.. code-block:: text

   clk: 128 sinks on kept leaves, 1478 on sized leaves, top clktree_clk_5_05154
   ring_clk: 0 sinks on kept leaves, 169 on sized leaves, top clktree_ring_clk_2_05180
   balance pass 1: register mean 1.655 ns, latest group 1.948 ns, 84 delay buffers
   balance pass 2: register mean 1.726 ns, latest group 1.937 ns, 12 delay buffers
   balance pass 3: register mean 1.733 ns, latest group 1.937 ns, 12 delay buffers
   clock clk: 3052 flip-flops, insertion 1.609 to 1.929 ns, skew 0.320 ns, flip-flop mean 1.727 ns, 8 SRAM pins at 1.845 to 1.882 ns, SRAM lead -0.118 ns
   after legal placement, setup at slow in func mode: worst slack 0.270 ns, WNS 0.000 ns, TNS 0.000 ns

The top's tree stage and route repair read:

.. code-block:: text

   clk_port_clk_02801 beside the clk pin drives wire2793
   clk_port_ring_clk_02802 beside the ring_clk pin drives clkbuf_regs_1_ring_clk
   clk_port_ring_clk_12803 beside the ring_clk pin drives clkbuf_0_ring_clk
   free register groups 139, buffers added 171, gated registers' mean 3.028 ns
   partition tap: top registers' mean 3.129 ns, partition inner insertion 1.407 ns, target 1.722 ns at the slow corner
   clock trim: undelayed registers' mean 2.954 ns, 2 delay buffers taken off 101 free groups, new mean 3.086 ns
   clock trim: partition pins at 1.902 ns against 1.679 ns, tap delay buffers 2 taken off, 0 added
   clock trim: delay buffers added before the tree's root 1 for the mean insertion, 0 for the tap, before FIFO clock pins 0

The flat clock-tree check, in each mode at each corner (the shift mode's
lines equal the functional ones):

.. code-block:: text

   clock_tree func slow: 14074 flip-flops and 34 SRAM pins, insertion 2.885 to 3.317 ns, skew 0.433 ns, flip-flop mean 3.159 ns, SRAM lead 0.043 ns, clock-path slew 0.337 ns at clkbuf_0_ring_clk/A over 22487 pins (limit 0.500): PASS
   clock_tree func typ: 14074 flip-flops and 34 SRAM pins, insertion 1.882 to 2.150 ns, skew 0.268 ns, flip-flop mean 1.991 ns, SRAM lead -0.026 ns, clock-path slew 0.278 ns at clkbuf_0_ring_clk/A over 22487 pins (limit 0.500): PASS
   clock_tree func fast: 14074 flip-flops and 34 SRAM pins, insertion 1.250 to 1.487 ns, skew 0.237 ns, flip-flop mean 1.325 ns, SRAM lead -0.019 ns, clock-path slew 0.233 ns at clkbuf_0_ring_clk/A over 22487 pins (limit 0.500): PASS

Every partition input pin has a diode on its top net: the top's global
route placed 224, the later passes none, and its last stage reported
``partition pins with a gate area 56, nets listed by check_antennas 0,
partition input pins 224, without a diode on their net 0``.

4. Views for the SoC
====================

``make compare-views`` read release 1.1's hand-off folder against this
run's. Its summary lines:

.. code-block:: text

   compare_views rpd_part.lef: 106 pins compared, 0 added, 0 removed, 0 with other shapes, 0 direction or use changes, 104 with other antenna figures, 427 differences
   compare_views rpd_part_slow.lib: 106 pins compared, 0 added, 0 removed, 104 capacitance changes; 164 arcs, 0 added, 0 removed, 164 changed; new clk 0.0174 pF, ring_clk 0.0117 pF; 523 differences
   compare_views rpd_part_typ.lib: 106 pins compared, 0 added, 0 removed, 103 capacitance changes; 164 arcs, 0 added, 0 removed, 164 changed; new clk 0.0184 pF, ring_clk 0.0118 pF; 522 differences
   compare_views rpd_part_fast.lib: 106 pins compared, 0 added, 0 removed, 104 capacitance changes; 164 arcs, 0 added, 0 removed, 164 changed; new clk 0.0196 pF, ring_clk 0.0121 pF; 523 differences
   compare_views parana_rpd.lef: 149 pins compared, 0 added, 0 removed, 0 with other shapes, 0 direction or use changes, 115 with other antenna figures, 375 differences
   compare_views parana_rpd_slow.lib: 149 pins compared, 0 added, 0 removed, 141 capacitance changes; 208 arcs, 0 added, 0 removed, 208 changed; new clk 0.0552 pF, ring_clk 0.0370 pF; 723 differences
   compare_views parana_rpd_typ.lib: 149 pins compared, 0 added, 0 removed, 140 capacitance changes; 208 arcs, 0 added, 0 removed, 208 changed; new clk 0.0550 pF, ring_clk 0.0387 pF; 722 differences
   compare_views parana_rpd_fast.lib: 149 pins compared, 0 added, 0 removed, 143 capacitance changes; 208 arcs, 0 added, 0 removed, 208 changed; new clk 0.0552 pF, ring_clk 0.0408 pF; 722 differences

No pin moved or changed layer, shape, direction or use, and the outlines
are the same. The differences and what the SoC must do about each are in
the integration datasheet, section 1.5. The read-back of the top's views
matched the sign-off figures in every mode and corner (integration
datasheet, section 1.3). The manifest names commit 10fe3d1 and run
release-1.2, marked dirty because ``--record`` wrote the run's rows into
the clone's ``runs/signoff.csv``.

5. Layout
=========

The routed partition, ``rpd_part_routed_1_2.png``, and the routed top,
``parana_rpd_routed_1_2.png``, beside this record, are drawn by
``flow/openroad/image.tcl`` from each level's final database.

6. Not run
==========

The stricter antenna deck was not run. Power was measured on the workload
alone. The partition's per-bank SRAM lag was read by a scratch script on
the sign-off extraction, not by an own check, and no own check holds the
top's own power to release 1.1's. The dirty marker of the manifest
comes from ``runs/signoff.csv`` only.
