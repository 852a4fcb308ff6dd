.. ===========================================================================
.. release_1_3.rst : release 1.3, the top's trees and clock views
.. ===========================================================================

==============================
Release 1.3, run release-1.3
==============================

Run release-1.3 is one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in
a fresh clone of commit ba5dc06, with ``build/`` a new link to an empty
folder. The RTL is the freeze's (0509943) and the testbench the locked
one. Against release 1.2 (commit 10fe3d1, run release-1.2) only the top's
tree stage, its route repair's clock steps, the views stage and the checks
change. The top builds both its trees with the partition's builder
(``flow/openroad/fanout_tree.tcl``), puts the ``clk`` delay into one chain
ahead of the split into the partition tap and its tree, and balances its
leaves again on the route repair's extraction. The views stage writes the
top's clock-tree-path figures from the flat tree. The design
specification, sections 3.1, 3.5 and 3.6, gives the trees and targets, and
the record Power recovery, section 11, the trees that were tried.

The run started at 15:03:41 and ended OPEN at 16:18:04, after 4,463 s (1
hour 14 minutes). The partition reached its views after 26 minutes and its
sign-off run took 12 minutes beside the top's build. The top reached its
GDS 20 minutes after the partition's views, its sign-off run took 12
minutes, and the own checks with their tests 16. The partition's views
came out byte for byte as release 1.2's. ``make handoff THREADS=4
HANDOFF_RUN=release-1.3`` then wrote the views in 281 s and stopped at its
read-back (section 4), and ``make -k handoff`` with the same settings
finished every other part in 262 s. Beside it, ``signoff run
signoff/NAME.toml --release`` ran on ``rpd_part`` and ``parana_rpd`` in
the same clone, each with its own ``--out``. The logs of the two sign-off runs of ``make signoff`` are
``signoff_rpd_part.txt`` and ``signoff_parana_rpd.txt`` beside this record,
and the recorded figures ``signoff.csv``. Timing is in mode ``func`` at the
slow corner for setup and the fast corner for hold unless stated, with 5%
OCV and the specification's uncertainty.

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
     hold-buffers           pass
     skew-loss              MISS, on signoff/pending
     sram-lag               MISS, on signoff/pending
     test-checks            pass
   make signoff: OPEN, every miss is on signoff/pending (parana_rpd utilization skew-loss sram-lag)

The top's sign-off run ends ``SIGNOFF OPEN parana_rpd (not signed off): 29
passed; open: goals``, with 4 of its 5 goals met:

.. code-block:: text

   OPEN  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 6.4226e+06 (at most 6.0505e+06) [open: ...]
   figures: ... power_mw=132.2 period_ns=8.333 setup_slack_ns=0.30646 hold_slack_ns=0.10189 ...

The power goal of 133.5 mW and the setup goal of +0.173 ns are met. The
partition's run ends ``SIGNOFF PASS rpd_part: 29 passed``. The release
runs, ``signoff run signoff/NAME.toml --release`` with their own ``--out``,
ended ``SIGNOFF PASS rpd_part: 30 passed`` (335 s) and ``SIGNOFF FAIL
parana_rpd (not signed off): 30 passed; failed: goals`` (567 s), on the
die-area goal alone, since a release run admits nothing open.

2. Before and after
===================

The table gives run release-1.3's figures against run release-1.2's. Power
is the sign-off check's on the workload at the typical corner, the top's
own cells being the block less four partitions. The trees' cells and power
are ``make power-breakdown`` on each run's final databases and power
tables, and the hold buffers the own check's count. Flat figures are the
own clock-tree and timing checks, the worst clock slew at any tree pin of
both levels. Slack, cell area and wire length are the sign-off command's.

===========================================  ==========================  ==========================
Figure                                       Run release-1.2             Run release-1.3
===========================================  ==========================  ==========================
Block power, mW                              137.893                     132.196
  top's own cells (FIFO included)            15.504                      9.807
  top's clock / sequential / combinational   8.872 / 5.734 / 0.688       3.285 / 5.672 / 0.639
Partition power, mW                          30.597                      30.597
Top tree cells                               964: 532 buf_16, 245        783: 17 buf_16, 60 buf_8,
                                             buf_8, 173 buf_4, 14 gates  121 buf_4, 571 buf_2, 14
                                                                         gates
  by origin                                  OpenROAD's tree, 169 leaf   346 leaves, 63 stages, 349
                                             padding, tap and port       balance delays, chain of 4
                                             buffers                     and 5, port buffer, tap
                                                                         driver
Hold buffers, partition / top                1,707 / 2,370               1,707 / 1,688
Flat clk insertion, slow                     2.885 to 3.317, mean 3.159  3.104 to 3.403, mean 3.265
Flat clk insertion, typ                      1.882 to 2.150, mean 1.991  1.949 to 2.127, mean 2.047
Flat clk insertion, fast                     1.250 to 1.487, mean 1.325  1.285 to 1.430, mean 1.362
Flat clk skew, slow / typ / fast             0.433 / 0.268 / 0.237       0.299 / 0.178 / 0.145
Worst clock slew, slow / typ / fast          0.337 / 0.278 / 0.233       0.399 / 0.323 / 0.268
Flat SRAM lead, slow / typ / fast            0.043 / -0.026 / -0.019     0.014 / 0.026 / 0.013
Flat ring_clk insertion, slow                1.120 to 1.554              1.215 to 1.422, mean 1.304
Top setup, hold                              +0.055, +0.093              +0.306, +0.102
Flat setup, hold (func)                      +0.055, +0.079              +0.306, +0.079
Worst top path                               ``u_ingress.buffer_read[0]``  ``u_ingress.buffer_read[1]``
                                             to ``u_window.held_keep``,  to ``u_window.held_keep``,
                                             +0.055 ns                   +0.306 ns
  its skew loss (launch less capture)        0.015 ns                    0.045 ns
Pairs over 0.1 ns of skew loss, worst        4,600, 0.325 ns             **523, 0.169 ns**
Cell area, top, um2                          340,307                     310,761
Wire length, top, mm                         1,189.1                     1,065.2
Static IR drop, top                          0.103%                      0.068%
===========================================  ==========================  ==========================

Release 1.2's skew-loss figures are the check's on that run's exports,
read after the run. The top's own power fell by 5.70 mW, 5.59 mW of it in
its clock trees, which now draw 3.285 mW against 8.872 mW and the 4.44 mW
allowed. Most of the saving is the trunk: release 1.2's tree had a
``buf_16`` every 100 um along the spine and 532 of them in all, this one
17. The leaves, 346 of them and 222 ``buf_2``, draw 1.69 mW, and the
349 balance delays 0.66 mW. Ten cells switch on the shared trunk (the port
buffer, four trunk and five chain buffers) and draw 0.13 mW.
The hold buffers fell by 682 to 1,688, under release 1.1's 2,087, because
the top's leaves now scale like the partitions' between corners: the flat
skew at fast is 0.145 ns against 0.237 ns.

The worst path of the top is its own, from the ingress read pointer into
the window's hold flag, at +0.306 ns with 0.045 ns lost to skew; the path
of release 1.2's figure has 0.002 ns of gain. The skew-loss check still
finds 523 pairs over 0.1 ns: 288 setup pairs, mostly from registers that
launch into many (``u_ingress.read_capture[17]`` into the ingress buffer,
worst 0.143 ns), and 230 recovery pairs from the two reset synchronizers'
second stages into the reset pins, worst 0.169 ns
(``u_clk_reset_sync.sync_stage2`` into ``config_words[286]``). Those paths
have setup slack to spare (the recovery paths +2.916 ns or more), but the
target binds every pair, and it is a listed miss with its cause in
``signoff/pending``.

3. Clock trees
==============

The top's tree stage read, at slow with placement parasitics:

.. code-block:: text

   clk: 0 sinks on kept leaves, 988 on sized leaves, top clktree_clk_3_03092
   ring_clk: 0 sinks on kept leaves, 743 on sized leaves, top clktree_ring_clk_3_03201
   balance pass 1: register mean 2.214 ns, latest group 2.500 ns, 99 delay buffers
   balance pass 2: register mean 2.419 ns, latest group 2.507 ns, 82 delay buffers
   balance pass 3: register mean 2.458 ns, latest group 2.507 ns, 4 delay buffers
   pair repair pass 3: worst loss 0.127 ns, 1 leaves delayed, 22 held, 1 delay buffers removed, 5 leaves sized up
   clock alignment: top registers' mean 3.250 ns, partition inner insertion 1.407 ns, pins u_part0/clk 1.770, ...
   skew loss: worst 0.143 ns from u_ingress.u_sram.u_macro/A_CLK to u_ingress.read_capture[17]$_DFF_PN0_/CLK (clk), pairs over 0.100 ns: 164
   after legal placement, setup at slow in func mode: worst slack 0.453 ns, WNS 0.000 ns, TNS 0.000 ns

The alignment put five ``sg13g2_buf_4`` into the chain at the split and
none into the tap or before the tree's root, so the tap is its driver
alone. The route repair read, on the extraction:

.. code-block:: text

   clk on the extraction: 251 leaves from 2.809 to 3.308 ns, 98 delay buffers
   ring_clk on the extraction: 94 leaves from 1.143 to 1.331 ns, 19 delay buffers
   pair repair pass 1: worst loss 0.308 ns, 36 leaves delayed, 112 held, 11 delay buffers removed, 59 leaves sized up
   clock trim: partition pins 1.708 ns, tap delay buffers 0 taken off, 0 added, 0 before the tree's root
   clock trim: top mean 3.264 ns against 3.190, chain delay buffers 0 taken off, 0 added, before FIFO clock pins 0

The chain's last buffer is 0.16 ns at slow, so taking it off would have
left the mean 0.09 ns short of 3.19 ns, further than the 0.07 ns over it.
The flat mean is 3.265 ns, 0.048 ns over release 1.1's 3.217 ns. The top
path report of the final stage shows the chain's credit on a path from a
top register into a partition:

.. code-block:: text

   Startpoint: cmd_data[30]$_DFFE_PN0P_
   Endpoint: u_part0 (rising edge-triggered flip-flop clocked by clk)
      0.143    9.771   clock reconvergence pessimism

The flat clock-tree check, in each mode at each corner (the shift mode's
lines equal the functional ones), and ``ring_clk``'s line at slow:

.. code-block:: text

   clock_tree func slow: 14074 flip-flops and 34 SRAM pins, insertion 3.104 to 3.403 ns, skew 0.299 ns, flip-flop mean 3.265 ns, SRAM lead 0.014 ns, clock-path slew 0.399 ns at clktree_clk_rebalance_25_25306/A over 22140 pins (limit 0.500): PASS
   clock_tree func typ: 14074 flip-flops and 34 SRAM pins, insertion 1.949 to 2.127 ns, skew 0.178 ns, flip-flop mean 2.047 ns, SRAM lead 0.026 ns, clock-path slew 0.323 ns at clktree_clk_rebalance_25_25306/A over 22140 pins (limit 0.500): PASS
   clock_tree func fast: 14074 flip-flops and 34 SRAM pins, insertion 1.285 to 1.430 ns, skew 0.145 ns, flip-flop mean 1.362 ns, SRAM lead 0.013 ns, clock-path slew 0.268 ns at clktree_clk_rebalance_25_25306/A over 22140 pins (limit 0.500): PASS
     ring_clk: 1419 flip-flops, insertion 1.215 to 1.422 ns, spread 0.207 ns, mean 1.304 ns, clock-path slew 0.274 ns at clktree_ring_clk_2_03199/A over 1924 pins

The worst slew, 0.399 ns, is at the input of a delay buffer that the route
repair put before a leaf, on a net of the tree's upper stage. The bank
SRAMs' lag behind each partition's register mean is release 1.2's, 0.037,
0.050, 0.085 and 0.086 ns in every instance, so banks 0 and 1 stay a
listed miss (``sram-lag``). Every partition input pin has a diode on its
top net, and each clock port's net has its own.

4. Views for the SoC
====================

``make handoff`` wrote the top's clock-tree-path figures from the flat
tree, and its check read them back against the flat clock-tree check by the
same definition (no derates, no driver), with every pair equal:

.. code-block:: text

   parana_rpd clk rise slow: views 2.896 to 3.181 ns, flat 2.896 to 3.181 ns
   parana_rpd clk fall slow: views 2.702 to 3.031 ns, flat 2.702 to 3.031 ns
   parana_rpd ring_clk rise slow: views 1.093 to 1.290 ns, flat 1.093 to 1.290 ns
   rpd_part clk rise slow: views 1.265 to 1.548 ns, flat 1.265 to 1.548 ns
   check_clock_views: 24 minimum and maximum pairs of both levels against the flat tree within 10 ps, min at most max, slow over typical over fast: 0 misses: PASS

On release 1.2's views the same check finds 17 misses, all on the top
(``make test-clock-views``, on the committed excerpts). The timing
read-back of the top's netlist reproduced every sign-off figure (func slow
+0.306 / +0.311 ns, func fast +3.210 / +0.102 ns), but the read-back
through the top's Liberty in a wrapper missed at slow:

.. code-block:: text

   handoff_wrapper slow: 147 signal pins, supplies on TopMetal2; boundary through the Liberty setup +2.382 ns (netlist +2.196), hold +0.443 ns (netlist +0.446), allowed difference 0.167 ns: FAIL
   handoff_wrapper typ: ... setup +2.967 ns (netlist +2.848), hold +0.278 ns (netlist +0.261) ...: PASS
   handoff_wrapper fast: ... setup +3.292 ns (netlist +3.210), hold +0.180 ns (netlist +0.156) ...: PASS

The worst boundary path, ``plane_ready`` into ``plane_valid``, has a capture
clock 3.10 ns behind the pin, which the netlist derates by 5% (0.155 ns)
and the timing model does not, since the model writer leaves the SDC's
derates out (record Clock views); with the data path's derate the Liberty
reads 0.186 ns more slack than the netlist against the 0.167 ns allowed.
Release 1.2 read 0.141 ns on another path. So ``make handoff`` stops
before its manifest; every view is in ``build/handoff``, and the manifest
was not written. This is a miss of the hand-off, listed in the README.

``make compare-views`` read release 1.2's hand-off folder against this
run's. Its summary lines:

.. code-block:: text

   compare_views rpd_part.lef: 106 pins compared, 0 added, 0 removed, 0 with other shapes, 0 direction or use changes, 0 with other antenna figures, 0 differences
   compare_views rpd_part_slow.lib: 106 pins compared, 0 added, 0 removed, 0 capacitance changes; 160 arcs besides the clock-tree paths, 0 added, 0 removed, 0 changed; 4 clock-tree paths, 0 changed; new clk 0.0174 pF, ring_clk 0.0117 pF; 0 differences
   compare_views parana_rpd.lef: 149 pins compared, 0 added, 0 removed, 0 with other shapes, 0 direction or use changes, 138 with other antenna figures, 420 differences
   compare_views parana_rpd_slow.lib: 149 pins compared, 0 added, 0 removed, 142 capacitance changes; 204 arcs besides the clock-tree paths, 0 added, 0 removed, 204 changed; 4 clock-tree paths, 4 changed; new clk 0.0213 pF, ring_clk 0.0239 pF; 721 differences

The partition's views are unchanged at every corner. The top's
differences and what the SoC must do about each are in the integration
datasheet, section 1.5.

5. Layout
=========

The routed top, ``parana_rpd_routed_1_3.png``, beside this record, is
drawn by ``flow/openroad/image.tcl`` from its final database. The
partition's picture is release 1.2's, ``rpd_part_routed_1_2.png``, which
this run's drawing equals byte for byte.

6. Not run
==========

The stricter antenna deck was not run. Power was measured on the workload
alone. The skew-loss check counts launch less capture arrival without the
derates' share; the derates' effect on each pair was not read. Each tree
trial of the record Power recovery, section 11, was judged on the flow's
own extraction, not by a sign-off run.
