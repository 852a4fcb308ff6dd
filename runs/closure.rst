.. ===========================================================================
.. closure.rst : closure pass, one make signoff from a clean checkout
.. ===========================================================================

=========================
Closure pass, run closure
=========================

Run closure is one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a
fresh clone of commit 386a1df, with ``build/`` a new link to an empty folder.
It built both levels from the RTL to GDS and the partition's views, ran the
sign-off command on the partition beside the top's build and then on the
top, and then every own check and the checks of the checks, in 1 hour
17 minutes. Its logs were ``signoff_rpd_part.txt`` and
``signoff_parana_rpd.txt`` beside this record as of commit 7dc4e3b; they
now hold run release's logs (the Release 1.0 record), whose recorded
figures ``signoff.csv`` and layout pictures ``rpd_part_routed.png`` and
``parana_rpd_routed.png`` are byte for byte this run's. Two trials that
decided the flow ran before it on the same scripts in the working build:
closure-trial (the top with the clock tap, before the FIFO pins' trim) and
closure-west (the west-strip layout). Timing is in mode ``func`` at the slow
corner for setup and the fast corner for hold unless stated, with 5% OCV and
the specification's uncertainty.

1. Verdicts
===========

==========  ============  ==============================================
Level       Verdict       Checks
==========  ============  ==============================================
rpd_part    SIGNOFF PASS  28 passed; 6 not applicable
parana_rpd  SIGNOFF PASS  30 passed, levels among them; 4 not applicable
==========  ============  ==============================================

The sign-off figures of both levels are below.

====================================  =============================  =============================
Figure (sign-off)                     rpd_part                       parana_rpd
====================================  =============================  =============================
Setup, func, slow / typ / fast        +0.077 / +1.615 / +2.194 ns    +0.173 / +3.064 / +3.337 ns
Hold, func, slow / typ / fast         +0.189 / +0.113 / +0.079 ns    +0.232 / +0.161 / +0.095 ns
Setup, shift, slow / typ / fast       +13.222 / +14.282 / +14.861    +21.605 / +22.403 / +22.845
Hold, shift, slow / typ / fast        +0.189 / +0.113 / +0.079 ns    +0.232 / +0.161 / +0.095 ns
Clock latency, own registers (slow)   1.740 ns                       2.961 ns
Clock skew, own registers (slow)      0.320 ns                       0.415 ns
Port skew                             0.158 ns                       0.187 ns
Power on the workload                 39.4 mW                        173.1 mW
Static IR drop, worst rail            0.059%                         0.102%
DRC markers                           0                              0
Die                                   1274.88 x 1062.18 um           2776.32 x 2313.36 um
Die area                              1,354,152 um2                  6,422,628 um2
Synthesized cells                     22,988                         12,174
Logic cells without buffers and ties  21,323                         11,181
Placed cells, fill aside              29,037                         17,733
Cell area, fill aside                 480,268 um2                    338,340 um2
Mutants caught, all / control         28 of 30 / 17 of 20            29 of 30 / 19 of 20
Coverage, lines / branches            99.68% / 99.21%                99.68% / 99.17%
====================================  =============================  =============================

2. One-bin peak report
======================

Design review L8 found that ranks 1 to 3 of each partition's four-entry peak
list reached no output. Each partition now keeps one best bin per bank while
the scan reads the banks, merges the four in four cycles by count and then
by the lowest global bin index, and sends one PEAK response. The merge
counts a partition complete after its one peak. The cells by unit below come
from ``scripts/unit_cells.tcl``, which maps the RTL with the synthesis
script's cell list and ABC script while keeping the hierarchy, before (RTL
of commit e9e2a5e) and after (commit 0509943). Its totals differ from the
flat synthesis, which optimizes across units.

======================  ======  ===============  ===============
Unit                    Copies  Cells before     Cells after
======================  ======  ===============  ===============
``rpd_lane``            4       10,644           10,750
``rpd_peak_scan``       1       8,701            1,737
``rpd_bank``            4       4,804            4,804
``rpd_arbiter``         1       3,623            3,623
``rpd_part_ctrl``       1       2,137            1,923
``rpd_cmd_queue``       1       1,074            1,033
ring node and link      1       1,171            1,171
other                           196              176
Total, by unit                  32,330           25,217
Flat synthesis                  34,544           22,988
Flat, no buffers, ties          26,873           21,323
======================  ======  ===============  ===============

The partition has 21,323 logic cells against the planned 16,000, 33% over,
down from 68% over. The lanes and banks now make up most of it.

3. Partition
============

The new netlist puts 384,987 um2 of cells at the floorplan. At 53% beside
the banks the core is 1052.60 um tall before rounding, 13.52 um above the
bank column's 1039.08 um, so the utilization sets the outline, which is
1274.88 x 1062.18 um (1,354,152 um2) at 52.6% (floorplan document, section
1.1). The chains end on ``u_cmd_queue.entries[224]`` (clk) and
``u_ring_node.u_link.beat_data[3]`` (ring_clk), both reset, with cones that
reach no SRAM output. A first rule, which asked only for a reset, ended the
clk chain on a register of SRAM read data, and the four-state simulation
still found ``scan_out`` unknown in 100 of 100 samples (review L9).

4. Top layouts
==============

The three placements of the FIFO give the bounds of the floorplan document,
section 2.5. The spine and the west strip were built with the new partition.
The first two columns are from stages 1 to 10 with the first full pass's
clock tree (floorplan document, section 2.6); the last two are from runs
closure (spine) and closure-west, which took both layouts through routing
with the new clock tree.

======================================  ============  ============  ============  ============
Figure                                  Spine, GR     West, GR      Spine,        West,
                                        (old tree)    (old tree)    closure       closure-west
======================================  ============  ============  ============  ============
Die area                                6,422,628     6,380,610     6,422,628     6,380,610
Starting utilization                    29.1%         30.5%         29.1%         30.5%
Global-route overflow                   0             0             0             0
Setup at global route, after repair     +0.213 ns     +0.312 ns     +0.236 ns     +0.268 ns
Hold at global route, fast              +0.067 ns     +0.049 ns     +0.109 ns     +0.094 ns
Flat setup / hold after route repair    --            --            +0.077 /      +0.077 /
                                                                    +0.074 ns     +0.075 ns
Flat clk skew, slow / fast              --            --            0.606 /       **0.825** /
                                                                    0.221 ns      0.372 ns
======================================  ============  ============  ============  ============

The west strip's die is 0.65% smaller and routes without overflow, but its
clock tree misses the flat window: its free leaves' delay buffers overshot
by enough that the trim took 138 of them off 149 groups, and its top
registers start at 2.647 ns against 2.913 ns in the spine. The spine layout
is therefore kept, and the 52% starting utilization stays a listed miss at
29.1% (signoff/pending, top_start_utilization_pct). The south band is
derived only, because the north partitions' 208 port nets would cross the
array through plain channels of 40 um or less, without buffers.

5. Top clock tree
=================

The four partition clock pins meet at the die center and now leave the tree
builder's tree. A trunk of five ``sg13g2_buf_16`` runs from the ``clk`` port
along the spine's north edge to one driver at the center, and delay buffers
before that driver set the pins at the top registers' mean arrival less the
partition's mean inner insertion from its slow view (1.541 ns). The top's
free leaves get delay buffers up to its gated registers' mean, as before.
The route repair then trims both on the routed stage's extraction. The
clock stage's report and the trim read:

.. code-block:: text

   partition tap: top registers' mean 3.088 ns, partition inner insertion 1.541 ns, target 1.547 ns at the slow corner
   partition tap: 5 trunk buffers, 1 delay buffers, pins u_part0/clk 1.481, u_part1/clk 1.493, ...
   clock trim: undelayed registers' mean 3.103 ns, 3 delay buffers taken off 78 free groups, new mean 3.107 ns
   clock trim: partition pins at 1.704 ns against 1.565 ns, tap delay buffers 1 taken off, 0 added
   clock trim: delay buffers added before the tree's root 0, before FIFO clock pins 2

Three faults were found on the way. With the trunk along the spine's
middle, its first span crossed the wiring at the FIFO's pins and came out at
0.38 pF once routed, so the pins arrived 0.6 ns late (review L10). The trim
first edited the clock nets through the database, which left the resizer's
parasitics inconsistent (EST-0104), and the resizer's first inserted buffer
crashed its legalizer until a legalization had run (review L12). In
closure-trial the FIFO's A_CLK, on its nearest register leaf, led the flat
flip-flop mean by 0.216 ns at the slow corner (review L11); the trim now
delays it, and the lead is 0.056 ns.

The top's hold margin is 0.12 ns, 0.04 ns above the partition's, because the
partition's views read about 0.04 ns more hold slack on boundary paths than
its flat netlist (review C2). The repair reads the views with that margin.
The flat timing check runs in the flow after the top's route repair and
stops it on a miss; in run closure it gave:

.. code-block:: text

   flat_timing func slow: setup WNS 0.077 ns TNS 0.000 ns, hold WNS 0.194 ns TNS 0.000 ns, ... PASS
   flat_timing func fast: setup WNS 3.343 ns TNS 0.000 ns, hold WNS 0.074 ns TNS 0.000 ns, ... PASS
   clock_tree func slow: 14074 flip-flops and 34 SRAM pins, insertion 2.913 to 3.519 ns, skew 0.606 ns, ... SRAM lead 0.056 ns ... PASS
   clock_tree func fast: 14074 flip-flops and 34 SRAM pins, insertion 1.286 to 1.507 ns, skew 0.221 ns, ... SRAM lead -0.022 ns ... PASS

6. Own checks
=============

``make signoff`` ran the project's checks on both levels' final views after
the two sign-off runs. Each passed but the utilization check, whose top
figure is on ``signoff/pending``:

.. code-block:: text

   xcheck parana_rpd netlist: clear after 521 cycles, 0 unknown in 662 control samples from reset, 0 unknown in 100 samples of every output after the clear: PASS
   xcheck rpd_part netlist: clear after 525 cycles, 0 unknown in 666 control samples from reset, 0 unknown in 100 samples of every output after the clear: PASS
   scan_shift parana_rpd: 10 chains, 0 missed: PASS
   flat_timing func fast: setup WNS 3.343 ns TNS 0.000 ns, hold WNS 0.074 ns TNS 0.000 ns, 0 loaded drivers unannotated, 0 lines from check_setup: PASS
   clock_tree func slow: 14074 flip-flops and 34 SRAM pins, insertion 2.913 to 3.519 ns, skew 0.606 ns, flip-flop mean 3.204 ns, SRAM lead 0.056 ns, no clock-path slew limit in either SDC: PASS
   kit cell instances 256997, off-list 0, macros 17, unknown 0
   tm2_spacing parana_rpd.gds: 4340 TopMetal2 polygons on 134/0, 77 parts wider than 5 um, 0 places under 5 um over a run of more than 50 um: PASS
   ir_share: 0 rails missed: PASS
   utilization parana_rpd: 1 missed: FAIL

Every check also failed once on its planted fault (``test-checks``), the new
FIFO read-data register fault of the floorplan check among them. The run
ended:

.. code-block:: text

   make signoff, logs in build/checks/signoff
     rpd_part               pass  SIGNOFF PASS
     parana_rpd             pass  SIGNOFF PASS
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
   make signoff: OPEN, every miss is on signoff/pending (utilization)

``make handoff THREADS=4 HANDOFF_RUN=closure`` then wrote both levels' views
in 1 minute 34 seconds, and its read-back reproduced every sign-off figure
of the top exactly (for example func fast: setup +3.337 ns, hold +0.095 ns,
against the same in sign-off); through the Liberty in a wrapper design the
boundary paths read within 0.102 ns of the netlist, inside the 0.167 ns
allowed.

7. Before and after
===================

The table below sets run closure against the first full pass.

=========================================  =======================  =======================
Figure                                     full-pass                closure
=========================================  =======================  =======================
Partition synthesized cells                34,544                   22,988
Partition logic cells                      26,873                   21,323
Partition die                              1338.24 x 1115.10 um     1274.88 x 1062.18 um
Partition die area                         1,492,271 um2            1,354,152 um2
Partition starting utilization             52.4%                    52.6%
Partition setup / hold (sign-off)          +0.104 / +0.073 ns       +0.077 / +0.079 ns
Top die                                    2903.04 x 2419.20 um     2776.32 x 2313.36 um
Top die area                               7,023,034 um2            6,422,628 um2
Top starting utilization                   27.7%                    29.1%
Top setup / hold (sign-off)                +0.011 / +0.068 ns       +0.173 / +0.095 ns
Flat setup, slow / hold, fast              +0.011 / +0.027 ns       +0.077 / +0.074 ns
Flat clk insertion, slow                   3.326 to 4.150 ns        2.913 to 3.519 ns
Flat clk skew, slow / fast                 **0.825** / 0.317 ns     0.606 / 0.221 ns
SRAM lead, slow                            0.029 ns                 0.056 ns
scan_out after reset, four-state netlists  **unknown**              known
Power, partition / top                     40.9 / 182.1 mW          39.4 / 173.1 mW
IR drop, partition / top                   0.058% / 0.096%          0.059% / 0.102%
Mutants, top draw                          28 of 30, 18 of 20       29 of 30, 19 of 20
Mutants, partition draw                    26 of 30, 16 of 20       28 of 30, 17 of 20
Bench runs, simulation together            12, about 40 s           12, about 20 s
make signoff                               run in parts             one command, OPEN
=========================================  =======================  =======================

8. Not run or open
==================

Before it, the same command ran in another fresh clone at commit 578902e,
which built everything and ended FAIL on the utilization miss alone, since
no pending row listed it yet, and again at commit bbdf09c, which added the
row and reused every stage. Run closure at commit 386a1df, which changes no
input of any stage since, gave the same figures in every check. The west
strip was taken through routing and the flat checks in run closure-west but
not through sign-off. The top's hold repair reads the
partition's views with 0.04 ns of margin, not the flat netlist, and the flat
check judges the result. The die-area goals of both levels are not yet in
the locked limits.
