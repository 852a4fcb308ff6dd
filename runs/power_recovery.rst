.. ===========================================================================
.. power_recovery.rst : clock power of release 1.1, ahead of release 1.2
.. ===========================================================================

==============
Power recovery
==============

Release 1.2 rebuilds the clock trees of both levels for power. This record
first measures the trees that release 1.1 delivers, from the outputs of run
release-1.1 (record Release 1.1): the routed partition, ECO 1's top, their
sign-off reports and power tables, and the hand-off views. Sections 1 to 8
build or change no layout, and every figure in them is run release-1.1's
unless stated. Sections 9 and 10 give the trees that were tried on the
development build and why release 1.2's were chosen; the record Release 1.2
gives that release's own figures against these. Section 11 gives the top's
trees tried for release 1.3.

1. Clock trees of release 1.1
=============================

Both levels build their trees in the tree stage (``flow/openroad/cts.tcl``)
with the same builder settings: ``sg13g2_buf_16`` at the root and along the
trunk, ``sg13g2_buf_8`` at the leaves, buffers from ``buf_4`` to ``buf_16``,
leaf clusters of at most 8 sinks within 60 um, a trunk buffer every 100 um
and no dummy loads. ``repair_clock_nets`` follows the builder. The top adds
``-balance_levels`` and its own steps from ``flow/parana_rpd.cfg.tcl``: the
FIFO SRAM's clock pins hang on register leaves, leaves that clock only free
registers get ``buf_4`` delay buffers up to the gated registers' arrival, a
``buf_16`` trunk from the ``clk`` port feeds one driver for the four
partition ``clk`` pins, and the route repair trims these delays on the
extracted layout.

The builder splits each clock net by its loads. In the partition it made
one net for the SRAMs and clock gates (29 sinks), one for the free
registers (1,606 sinks), one for each of the 21 gated register groups (20
to 155 sinks) and one for ``ring_clk`` (169 sinks). Only the first two got
sink clusters and leaves; the gated groups and ``ring_clk`` got H-trees
whose last ``buf_16`` stage drives the flip-flops directly. In the
partition's gated branches 417 ``buf_16`` clock 1,446 flip-flops, 3.5 each.

The top delivered by release 1.1 is ECO 1's. Its tree cells are those of
the top before the ECO, name for name and master for master (the inventory
below was also run on ``parana_rpd/final/parana_rpd.odb``), and its tree
nets carry eight of the ECO's diodes.

2. Power on the workload
========================

The sign-off power check's own figures, on the workload at the typical
corner (``report.json`` of each level), in mW:

======================  ========  ===============
Figure                  rpd_part  parana_rpd_eco1
======================  ========  ===============
power_mw                39.434    173.152
internal_power_mw       31.342    11.336
switching_power_mw      8.083     4.076
leakage_power_mw        0.008     0.005
clock_power_mw          12.902    8.772
sequential_power_mw     12.584    5.738
combinational_power_mw  4.979     0.696
macro_power_mw          8.968     157.946
======================  ========  ===============

The top's ``power_mw`` counts each of the four partitions at the 39.434 mW
of the partition's own run, within ``macro_power_mw`` beside the FIFO
SRAM's 0.211 mW. Its ``power/instances.tsv`` holds the top's own cells,
15.417 mW in all, with zero for each partition instance.

3. Tree cells by origin
=======================

``scripts/clock_inventory.tcl`` walks both trees from the ``clk`` and
``ring_clk`` ports through buffers, inverters and clock gates to the sinks
and names each cell's origin from its instance name. The builder's names
are ``clkbuf_<level>_<index>_...`` (its H-tree trunk and repeaters, with
``_f_`` in the last stage), ``clkbuf_leaf_*`` (sink clusters),
``clkbuf_regs_*`` (the root of the register net) and ``delaybuf_*``
(latency balancing between the register tree and the gated trees).
``repair_clock_nets`` names its buffers ``wire<n>``: the top's tree stage
log reports ``Found 8 long wires`` and ``Inserted 8 buffers in 8 nets`` at
its 1,435 um limit, and the partition's found none. ``repair_design`` uses
the same names on signal nets, which the walk never reaches. The clock
gates are the RTL's ``*_gate.u_cell`` instances. The top's own steps give
``clk_tap_trunk_*``, ``clk_tap_driver``, ``clk_sram_trim_*`` and the
free-leaf padding ``clkbuf_*_delay_*``. No ``clk_tap_delay_*``,
``clk_tap_trim_*``, ``clk_root_delay_*`` or ``clk_root_trim_*`` cell is
left in the delivered top.

The partition's trees, with the sum of the cells' input capacitance at the
typical corner, the routed length of their output nets and the power from
section 4:

========  =============  ==============  =====  ========  =======  ======  =================================
Clock     Origin         Master          Cells  Input fF  Wire um  mW      Made by
========  =============  ==============  =====  ========  =======  ======  =================================
clk       trunk          sg13g2_buf_16   555    9,621.5   71,765   7.772   builder, a buffer every 100 um
clk       leaf           sg13g2_buf_8    271    2,360.1   20,787   3.835   builder, clusters of 8 in 60 um
clk       balance        sg13g2_buf_16   41     710.8     3,576    0.934   builder's latency balancing
clk       register_root  sg13g2_buf_16   1      17.3      7        0.021   builder
clk       clock_gate     sg13g2_slgcp_1  21     105.9     349      0.058   RTL
ring_clk  trunk          sg13g2_buf_16   55     953.5     5,567    0.283   builder, a buffer every 100 um
total                                    944    13,769.1  102,051  12.902
========  =============  ==============  =====  ========  =======  ======  =================================

The top's trees, in the same columns:

========  ================  ==============  =====  ========  =======  =====  ===============================
Clock     Origin            Master          Cells  Input fF  Wire um  mW     Made by
========  ================  ==============  =====  ========  =======  =====  ===============================
clk       trunk             sg13g2_buf_16   458    7,939.9   82,470   3.808  builder, a buffer every 100 um
clk       leaf              sg13g2_buf_8    141    1,228.0   10,812   1.845  builder, clusters of 8 in 60 um
clk       leaf_padding      sg13g2_buf_4    136    524.8     11,182   1.227  free-leaf delay, route trim
clk       balance           sg13g2_buf_16   24     416.1     2,467    0.566  builder's latency balancing
clk       clock_net_repair  sg13g2_buf_16   8      138.7     8,073    0.405  ``repair_clock_nets``
clk       tap_trunk         sg13g2_buf_16   5      86.7      1,621    0.155  partition tap
clk       tap_driver        sg13g2_buf_16   1      17.3      433      0.128  partition tap
clk       sram_trim         sg13g2_buf_4    2      7.7       27       0.011  route trim of the FIFO pins
clk       register_root     sg13g2_buf_16   1      17.3      10       0.021  builder
clk       clock_gate        sg13g2_slgcp_1  14     70.6      618      0.027  RTL
ring_clk  trunk             sg13g2_buf_16   36     624.1     7,875    0.241  builder, a buffer every 100 um
ring_clk  leaf              sg13g2_buf_8    99     862.2     11,701   0.333  builder, clusters of 8 in 60 um
ring_clk  register_root     sg13g2_buf_16   1      17.3      26       0.005  builder
total                                       926    11,950.7  137,316  8.772
========  ================  ==============  =====  ========  =======  =====  ===============================

The partition's ``clk`` tree is 15 cells deep and its ``ring_clk`` tree 5;
the top's are 20 and 8. The nets from the ports to the first cells add 980
and 356 um in the partition, 1,121 and 1,466 um at the top. The trees reach
every flip-flop of each level (3,221 and 2,609), all 8 and 2 SRAM clock
pins, and at the top the four partitions' ``clk`` and ``ring_clk`` pins.
The wire length is the centerline length of each net's routed segments,
without vias and the router's patches, which puts it up to 2% below
OpenROAD's own figure for the same wire.

4. Tree power
=============

``scripts/power_breakdown.py`` sums each tree cell's row of the sign-off
power table. The trees' total equals the check's ``clock_power_mw`` at both
levels to the last digit (12.902 and 8.772 mW), so that figure covers
exactly the tree cells listed here. The buffers alone (clock gates left
out) draw 12.844 mW in the partition, 32.6% of its 39.434 mW, and
8.745 mW at the top, 56.7% of the top's own 15.417 mW and 5.05% of its
``power_mw``.

A branch is gated when a clock gate lies between the port and the cell.
The trees by branch, in mW:

==========  ========  ======  ==============  =====  ========  =========  =====
Level       Clock     Branch  Master          Cells  Internal  Switching  Total
==========  ========  ======  ==============  =====  ========  =========  =====
rpd_part    clk       free    sg13g2_buf_16   180    3.154     1.711      4.865
rpd_part    clk       free    sg13g2_buf_8    271    2.391     1.443      3.835
rpd_part    clk       free    sg13g2_slgcp_1  21     0.046     0.012      0.058
rpd_part    clk       gated   sg13g2_buf_16   417    2.684     1.177      3.862
rpd_part    ring_clk  free    sg13g2_buf_16   55     0.200     0.083      0.283
parana_rpd  clk       free    sg13g2_buf_16   169    2.972     2.036      5.009
parana_rpd  clk       free    sg13g2_buf_8    141    1.232     0.614      1.845
parana_rpd  clk       free    sg13g2_buf_4    138    0.611     0.627      1.238
parana_rpd  clk       free    sg13g2_slgcp_1  14     0.027     0.001      0.027
parana_rpd  clk       gated   sg13g2_buf_16   328    0.050     0.023      0.074
parana_rpd  ring_clk  free    sg13g2_buf_16   37     0.136     0.109      0.245
parana_rpd  ring_clk  free    sg13g2_buf_8    99     0.183     0.150      0.333
==========  ========  ======  ==============  =====  ========  =========  =====

Per clock cycle at 120 MHz, a free ``buf_16`` in the partition takes
0.146 pJ of internal energy, a gated one 0.054 pJ and a leaf ``buf_8``
0.074 pJ. The gated branches therefore switch on about a third of the
cycles of the workload in the partition, and hardly at all at the top.

The flip-flops draw 12.584 mW in the partition (3,221 ``sg13g2_sdfrbpq_2``)
and 5.738 mW at the top (2,609), which is the check's
``sequential_power_mw``, and the SRAMs 8.968 and 0.211 mW.

5. Hold buffers
===============

The ``hold*`` instances of the power tables:

==========  =====  ==================================  =====  ========================
Level       Count  Masters                             mW     Share
==========  =====  ==================================  =====  ========================
rpd_part    1,803  1,803 ``buf_2``                     0.612  1.55% of 39.434 mW
parana_rpd  2,087  2,085 ``buf_2``, 1 ``buf_4``,       0.160  1.04% of the top's own
                   1 ``buf_8``                                15.417 mW
==========  =====  ==================================  =====  ========================

6. The plan's estimate
======================

The plan for release 1.2 counted 611 ``buf_16`` and 271 ``buf_8`` in the
partition's trees and estimated that they draw about 15 mW, about 40% of
39.43 mW. The trees hold 652 ``buf_16`` and 271 ``buf_8``; 611 is the
count without the 41 ``delaybuf_*``. The estimate against the measurement:

=====================================  =================  ===========================
Figure                                 Plan               Run release-1.1
=====================================  =================  ===========================
``buf_16`` / ``buf_8``                 611 / 271          652 / 271
Internal energy per cycle, ``buf_16``  0.14 to 0.16 pJ    0.146 pJ free, 0.054 gated
Internal energy per cycle, ``buf_8``   0.08 pJ            0.074 pJ
Internal power                         about 13 mW        8.43 mW
Switching power                        about 2 mW         4.41 mW
Total, share of 39.43 mW               about 15 mW, 40%   12.84 mW, 32.6%
=====================================  =================  ===========================

The total is 17% high (26% against the 611 and 271 that the plan counted,
11.91 mW), but both of its parts are far off. Its per-cycle energies are
right for a buffer that switches every cycle, but 417 of the ``buf_16`` sit
behind clock gates and switch on about a third of the cycles, so the
internal power is 8.43 mW, not 13. The switching power is twice the
estimate because it also charges the wires (102 mm) and the sinks' clock
pins, not only the buffers' inputs.

This matters for the partition's target of 31.5 mW, which takes 7.93 mW
off the partition. If only the tree changes, the tree must fall from
12.90 to 4.97 mW. Of its 4.43 mW of switching power, the tree cells' own
inputs account for at most 2.4 mW (13.8 pF at 1.2 V and 120 MHz, every net
switching every cycle). The rest charges sink pins and wire, which a new
tree keeps. The buffers' internal power and the switching at their own
inputs must therefore fit in about 3 mW, against 8.43 mW and up to 2.4 mW
now. This estimate rests on the measured power, so it already counts the
gated branches' low activity. The plan's 4 to 5 mW for the new tree leaves
little margin, and the free branches (451 buffers, 8.70 mW) hold most of
what can be recovered.

At the top the trees draw 8.772 of the top's own 15.417 mW, and the gated
branches only 0.074 mW of that. The free ``clk`` branches, with 136 padding
``buf_4`` at 1.227 mW, are where the top's own power can fall.

7. Hand-off views, release 1.0 against release 1.1
==================================================

``scripts/compare_views.py`` compared release 1.0's hand-off folder with
run release-1.1's (``make compare-views``). Its summary lines:

.. code-block:: text

   compare_views rpd_part.lef: 106 pins compared, 0 added, 0 removed, 0 with other shapes, 0 direction or use changes, 104 with other antenna figures, 944 differences
   compare_views rpd_part_slow.lib: 106 pins compared, 0 added, 0 removed, 0 capacitance changes; 164 arcs, 0 added, 0 removed, 0 changed; new clk 0.1492 pF, ring_clk 0.0684 pF; 0 differences
   compare_views rpd_part_typ.lib: 106 pins compared, 0 added, 0 removed, 0 capacitance changes; 164 arcs, 0 added, 0 removed, 0 changed; new clk 0.1389 pF, ring_clk 0.0639 pF; 0 differences
   compare_views rpd_part_fast.lib: 106 pins compared, 0 added, 0 removed, 0 capacitance changes; 164 arcs, 0 added, 0 removed, 0 changed; new clk 0.1289 pF, ring_clk 0.0596 pF; 0 differences
   compare_views parana_rpd.lef: 149 pins compared, 0 added, 0 removed, 0 with other shapes, 0 direction or use changes, 147 with other antenna figures, 1015 differences
   compare_views parana_rpd_slow.lib: 149 pins compared, 0 added, 0 removed, 0 capacitance changes; 208 arcs, 0 added, 0 removed, 201 changed; new clk 0.3138 pF, ring_clk 0.2990 pF; 388 differences
   compare_views parana_rpd_typ.lib: 149 pins compared, 0 added, 0 removed, 0 capacitance changes; 208 arcs, 0 added, 0 removed, 195 changed; new clk 0.2859 pF, ring_clk 0.2727 pF; 376 differences
   compare_views parana_rpd_fast.lib: 149 pins compared, 0 added, 0 removed, 0 capacitance changes; 208 arcs, 0 added, 0 removed, 198 changed; new clk 0.2583 pF, ring_clk 0.2467 pF; 382 differences

Every LEF difference is an antenna figure that ECO 1 added; no pin moved,
and every pin kept its direction and use. The partition's Liberty did not
change. Apart from the clock pins' own figures (section 8), the top's arcs
moved by at most 14, 9 and 6 ps at the slow, typical and fast corners
(``scan_out[4]``, clock to output), and its cell area rose by 4.5 um2. Its
``clk`` insertion (``max_clock_tree_path``, rise) went from 1.009 to
1.023 ns at the slow corner, the diodes' load on the tap net. The clock
pins' figures below are release 1.2's reference for the views that the SoC
reads:

==========  ========  ===================  =======================
Level       Pin       Capacitance, pF      ANTENNAGATEAREA, um2
                      slow / typ / fast
==========  ========  ===================  =======================
rpd_part    clk       0.1492 / 0.1389 /    2.9016 (Metal4)
                      0.1289
rpd_part    ring_clk  0.0684 / 0.0639 /    1.4508 (Metal4)
                      0.0596
parana_rpd  clk       0.3138 / 0.2859 /    2.9016 (Metal3)
                      0.2583
parana_rpd  ring_clk  0.2990 / 0.2727 /    2.9016 (Metal3)
                      0.2467
==========  ========  ===================  =======================

8. How the figures were made, checks, and what was not run
==========================================================

With ``R`` run release-1.1's build folder, in the working checkout:

.. code-block:: text

   make power-breakdown POWER_DIR=build/power/release-1.1 \
       CLOCK_DATABASE_rpd_part=$R/rpd_part/final/rpd_part.odb \
       CLOCK_DATABASE_parana_rpd=$R/parana_rpd_eco1/final/parana_rpd.odb \
       PARTITION_LIBERTY_TYP=$R/rpd_part/views/rpd_part_typ.lib \
       POWER_REPORT_rpd_part=$R/signoff/rpd_part/report.json \
       POWER_REPORT_parana_rpd=$R/signoff/parana_rpd_eco1/report.json
   make compare-views POWER_DIR=build/power/release-1.1 OLD=<release 1.0's handoff> NEW=$R/handoff

The first runs ``make clock-inventory`` on both levels (about 2 s each),
then the breakdown. Cell input and sink pin capacitance come from the
kit's typical Liberty, the SRAMs' typical Liberty and the partition's
typical view; power comes from the check's own table, so no power was
computed here.

``make test-power``, with the same settings and release 1.1's hand-off
folder as the original, saw each script fail or report as it must:

.. code-block:: text

   build/power/release-1.1/faults/tree_name.odb: tree leaf clkbuf_leaf_107_clk_regs renamed spare_clock_buffer
   clock_inventory: FAIL, tree cell spare_clock_buffer (sg13g2_buf_8) matches no name rule
   build/power/release-1.1/faults/power_row/instances.tsv: row of clkbuf_leaf_107_clk_regs removed
   power_breakdown: FAIL, build/power/release-1.1/rpd_part/clock_inventory.tsv:711: clkbuf_leaf_107_clk_regs is not in build/power/release-1.1/faults/power_row/instances.tsv
   rpd_part.lef: pin clk Metal4 RECT 1265.180 1061.180 1265.380 1062.180 -> 1265.660 1061.180 1265.860 1062.180
   rpd_part.lef: pin clk ANTENNAGATEAREA OXIDE1 Metal4 2.9016 -> 1.4508
   compare_views: FAIL, build/power/release-1.1/faults/view_line/parana_rpd_typ.lib:81: unparsed line: capacitance 0.2859;

Found and not repaired: the top's views carry clock-tree-path figures that
do not agree with each other. At the fast corner ``ring_clk``'s
``max_clock_tree_path`` (0.258 and 0.261 ns) lies below its
``min_clock_tree_path`` (0.448 and 0.466 ns), and ``clk``'s (1.299 and
1.341 ns) lies above the slow corner's (1.023 and 1.034 ns), in release 1.0
as in release 1.1. At the typical corner ``ring_clk``'s maximum rise went
from 0.725 to 0.338 ns between the releases, below its minimum of
0.619 ns, while ECO 1 moved the slow and fast figures by 2 ps at most.
The views are written by ``flow/openroad/top_views.tcl``; the cause was not
looked for.

Not run for sections 1 to 8: no layout, sign-off run or power analysis of
any new tree, and no activity other than the workload's. The flat
clock-tree check with the new clock slew limit was run on release 1.1's
sign-off exports at the slow, typical and fast corners in both modes. At
the slow corner four pins are over the 0.5 ns limit, all on the top's port
nets, which run 1,121 and 1,466 um to the tree's first buffers: 0.546 ns
at ``wire2797/A`` and 0.504 ns at ``clk_tap_trunk_1/A`` on ``clk``, 0.539
and 0.508 ns at ``clkbuf_0_ring_clk/A`` and ``clkbuf_regs_1_ring_clk/A`` on
``ring_clk``. Every other pin is under 0.36 ns at slow: 0.359 ns at the
input of a partition's first tree buffer, 0.311 ns at the partitions'
``clk`` pins, 0.274 ns at the tap driver's output, 0.271 ns at a clock
gate's output and 0.161 ns at a flip-flop's clock pin. At the typical
corner the worst is 0.358 ns.

9. Partition trees tried
========================

Each tree below was built on the partition's repaired placement of the
dev build (its ``7_repair.odb``, byte for byte release 1.1's) by the tree
stage, ``flow/openroad/cts.tcl`` with its setup and hold repair, run from a
scratch copy whose tree settings were overridden; the settings are given
in the table. Power is ``scripts/power_estimate.tcl`` on the stage's
database with placement parasitics and run release-1.1's workload
activity. On release 1.1's routed partition, with its own extraction, that
script gives 39.40 mW against the check's 39.43 mW, and on release 1.1's
tree stage 38.99 mW (trees 12.80 mW). Figures are at the slow corner after
the stage's legalization; the hold buffers are those of the stage, against
1,563 in release 1.1's.

=====  ==========================================  =======  =======  ========  ======  =====  ======
Trial  Tree                                        Skew ns  Mean ns  Setup ns  Hold    Trees  Total
                                                                               bufs.   mW     mW
=====  ==========================================  =======  =======  ========  ======  =====  ======
t1     OpenROAD's builder, ``buf_8`` root and      0.410    2.234    +0.228    1,635   7.96   34.06
       trunk, ``buf_4`` leaves
t2     ``buf_8`` root, ``buf_4`` trunk, ``buf_2``  0.525    2.733    -0.004    2,076   6.41   32.55
       leaves
t3     as t2, a trunk buffer every 300 um          0.511    2.430    +0.176    1,757   6.46   32.51
f2     own builder, gates joined by latency, no    0.484    2.005    +0.295    1,685   4.26   30.23
       balance
f3     f2 with delay balance (0.22 ns window) and  0.308    2.133    +0.231    1,553   4.66   30.61
       SRAM lag, a root buffer at the pin
=====  ==========================================  =======  =======  ========  ======  =====  ======

OpenROAD's builder keeps its H-tree with a buffer pair at each branch and
a buffer every 100 um, so even with ``buf_2`` leaves (t2) its 672 trunk
buffers draw 4.3 mW, and the trunk's depth adds 0.5 ns of insertion and
0.1 ns of skew. A longer buffer distance (t3) saved little. None of the
three can meet 31.5 mW once routed, since release 1.1's partition rose by
0.44 mW from the tree stage to the routed layout. The project's own
builder (``flow/openroad/fanout_tree.tcl``) builds stages of at most eight
loads from the sinks up, so a tree has about one buffer for each seven
sinks. Without balance (f2) the gated groups came 0.1 to 0.35 ns early and
the window was 0.48 ns. Balancing by ``buf_2`` delays to the latest group
less 0.22 ns (f3) took the window to 0.31 ns for 0.4 mW. The last change
placed the free tree's last buffer beside the clock pin in place of a
separate root buffer, which took one stage and about 0.4 ns out of the
partition's insertion.

10. Top trees tried
===================

The top keeps OpenROAD's tree builder and its own steps of release 1.1
(section 1). Four things changed around them. The tap's trunk buffers
after the first and its driver became ``sg13g2_buf_8``, sized for their
300 um spans and the four partition pins. The ``clk`` pin keeps its two
``sg13g2_buf_16``. The clock slew limit needed the port nets short. And
the leaner partitions moved the insertion at which the partitions' and the
top's registers meet. Each variant below was routed on the development
build from the top's floorplan, against the routed partition of release
1.2; r1 still had release 1.1's antenna steps, the others release 1.2's.
The flat figures are the flow's own flat clock-tree and timing check after
route repair at the slow corner. Hold buffers are counted on the route
repair's database, against release 1.1's 2,087; r1's database was
overwritten before it was counted (n. c.).

=======  =============================================  ======  =====  =======  ======  ======
Variant  Change                                         Window  Mean   FIFO     Setup   Hold
                                                        ns      ns     lead ns  ns      bufs.
=======  =============================================  ======  =====  =======  ======  ======
r1       port's buffers moved beside the pins           0.458   2.875  0.058    +0.156  n. c.
r2       r1 and three root delay buffers (aim 3.10)     0.382   3.326  -0.036   +0.023  3,084
r3       a new buffer beside each pin, tap 0.11 ns      0.566   3.299  0.161    +0.016  2,245
         behind its target, root aim 3.04
r4       r3 with the tap 0.17 ns behind                 0.815   3.540  0.374    +0.044  2,238
r5       r3 with the tap at its target, FIFO pins       0.433   3.160  0.043    +0.055  2,370
         0.10 ns behind the top's mean
=======  =============================================  ======  =====  =======  ======  ======

Release 1.1 read a 0.625 ns window, a 3.217 ns mean and a 0.067 ns lead.
Moving the tree's first buffer to the ``clk`` pin (r1) took the long wire
off the port, but the net from that buffer to the tree's two roots then
ran 1,700 um, the gated registers came 0.16 ns later against the free
ones, the free leaves took 173 padding buffers in place of 139, and the
top's registers ended 0.34 ns earlier than in release 1.1, whose port
driver alone had taken 0.419 ns into its 1,121 um net (0.078 ns now). The
route repair's clock trim then gained root delay buffers after the port's
buffer (r2), which brought the mean back but left 3,084 hold buffers. A new buffer of the
same master beside each pin, driving the tree's first buffer where the
builder left it (r3), keeps the tree as built.

The tree stage alone shows where the hold buffers come from. On the same
placement, with the tap at its target, moving the port's buffers took
2,820 hold buffers and leaving them 1,953, against release 1.1's 1,719;
with the tap 0.22 ns behind its target they took 2,170 and 1,648. The
partitions' own trees shrink more from the slow to the fast corner than
release 1.1's (slow insertion 2.35 times the fast, against 2.16), so
partitions aligned at slow run early at fast, and the boundary paths into
the top's response and ingress registers and the FIFO need more hold
delay. Routed, a tap 0.11 ns behind (r3) still left 2,245 hold buffers,
put the partitions' registers 0.255 ns behind the top's, led the FIFO's
clock pins 0.161 ns ahead of the flat mean and widened the window to
0.566 ns; 0.17 ns behind (r4) broke the window. Release 1.2 keeps the tap
at its target and sets the FIFO's pins 0.10 ns behind the top's mean
(r5, the flow of release 1.2), which meets the window, the mean and the
lead and leaves the hold-buffer count over release 1.1's, a listed miss.
Runs r1 to r4 used 6 or 8 threads and r5 6; the release's run uses 8, so
its figures differ in detail (record Release 1.2).

11. Top trees of release 1.3
============================

Release 1.3 builds the top's trees with the partition's builder and puts
the ``clk`` delay into one chain ahead of the split into the tap and the
top's tree (design specification, section 3.1). The trials below ran on
the development build, from the top's repaired placement of release 1.2
against the routed partition of release 1.2, the tree stage at 4 threads
and the routed runs at 8. Figures at the tree stage are on the placement's
estimate at slow; the routed ones are the flow's flat clock-tree check
after route repair and the skew-loss check on the final layout with the
flow's own extraction, at slow. Power is ``scripts/power_estimate.tcl`` on
the workload's recorded activity at typical with placement parasitics,
which gave 15.16 mW and 8.62 mW for release 1.2's routed top against the
sign-off check's 15.50 and 8.87 mW.

Tree stage
----------

The table gives the top's ``clk`` flip-flops' arrival range, the pairs of
the top's registers that lose more than 0.1 ns of setup to skew (of
34,505) and the worst loss.

=====  ==================================================  =============  =====  =====
Trial  Change                                              Range ns       Pairs  Worst
=====  ==================================================  =============  =====  =====
t1     gates as groups, shared delays, 0.40 ns a stage     3.052 - 3.531  n. c.  n. c.
t2     every leaf a group                                  3.165 - 3.307  101    0.128
t3     t2 with a 0.06 ns window                            3.140 - 3.344  203    0.166
t4     t2 with the pair repair                             n. c.          35     0.128
t5     t4 with leaves of at most 150 um                    3.163 - 3.363  173    0.180
=====  ==================================================  =============  =====  =====

A first build at the partition's 0.28 ns a stage joined the gates so
early that their registers came 0.2 to 0.7 ns before the free ones, since
the top's upper nets run up to 1.8 mm along the spine, and balancing each
leaf or gate on its own took 258 delay buffers. t1 joins the gates at
0.40 ns a stage and places a delay that all groups under a tree cell need
before that cell once (70 buffers), but balanced each gate's group as one,
so that ``u_fit``'s 161 registers spread 0.48 ns under their gate. t2
makes every leaf a group, gated or not: 136 ``clk`` delay buffers, and the
spread fell to 0.14 ns. A 0.06 ns window (t3) made the latest leaf move up
every pass and did worse. Most pairs over 0.1 ns came from a few
registers that launch into many (``u_fit.negative``, the ingress write
pointer); t4 delays a leaf that captures from a later one when its own
launches allow it, and takes a delay buffer from or sizes up a leaf that
launches into an earlier one. One of t4's leaves spanned 1,100 um, a gate's
register far from the rest, 0.09 ns behind its leaf; leaves are since split
at 150 um (t5), where the FIFO's leaf then led the worst pair until the
pair repair left SRAM leaves alone.

Routed
------

======  ===========================================  ======  =====  =====  ======  =====  =====  ======
Run     Tree                                         Window  Mean   FIFO   Setup   Hold   Pairs  Worst
                                                     ns      ns     lead   ns      bufs.         ns
======  ===========================================  ======  =====  =====  ======  =====  =====  ======
top2    t2                                           0.437   3.227  0.111  +0.312  1,452  3,443  0.298
top3    t5, clock nets on Metal4 and above           0.539   3.354  -0.003 n. c.   n. c.  n. c.  n. c.
top4    t5, leaves balanced again on the extraction  0.301   3.256  0.035  +0.365  1,872  913    0.140
top6    top4 and one pass of the pair repair there   0.299   3.265  0.016  +0.306  1,688  523    0.169
======  ===========================================  ======  =====  =====  ======  =====  =====  ======

The routed tree spread its registers about twice as far as the estimate
(top2: the top's ``clk`` registers 3.09 to 3.39 ns against 3.165 to 3.307
at the tree stage), and the route repair's trim then read the FIFO's pins
after its own root delay buffer and left them 0.111 ns ahead of the flat
mean; the trim now reads them first. The cause of the spread is the long
upper nets: with the platform's wire estimate, about Metal2's, against
Metal5's, the top's registers move by 0.49 to 0.90 ns, a spread of 0.41 ns
(the partition's: 0.29 ns). Routing the clock nets on Metal4 and above and
estimating them there (top3) gave a good tree stage (6 pairs over, worst
0.111 ns) but routed worse: a net over the FIFO's west end reached 0.47 ns
of slew, the window 0.539 ns, the mean 3.354 ns and flat hold -0.080 ns at
fast, so it was dropped. Repeaters every 400 um on the tree's nets
(``repair_clock_nets``) cut that spread to 0.25 ns, but the balance then
chased the latest leaf up by 0.5 ns a pass and the builder lost its root,
so it was dropped too. Balancing the leaves once more on the extraction
(top4) and one pass of the pair repair there (top6) gave the best routed
figures: the window, the mean, the lead, setup and hold all met, 1,688
hold buffers against release 1.1's 2,087, but 523 pairs still over
0.1 ns. Those are mostly registers that launch into many: the ``clk``
reset synchronizer's second stage into reset pins (200 pairs, recovery),
``u_fit.weight`` (122) and ``readback_index`` (75). The route repair's
incremental routes move the balanced leaves again by up to 0.05 ns, and
the 0.12 ns step of a delay buffer leaves no room for that. Release 1.3
builds top6's tree; the skew-loss check stays a listed miss with run
release-1.3's figure. top6's trees read 3.28 mW and the top 9.68 mW on the
estimate.
