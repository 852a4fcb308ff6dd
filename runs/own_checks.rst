.. ===========================================================================
.. own_checks.rst : project checks on the routed partition
.. ===========================================================================

===================================
Project checks on the routed views
===================================

The project's own checks (``flow/checks.mk``) were run on a routed
partition of the previous flow version, frozen in ``build/snap/rpd_part``
(final database, GDS and chain file), and on the exports of a sign-off run
on it (``signoff run --only logic,layout,timing,decks``, written to
``build/snap/signoff_part``), which gave the final netlist ``layout/final.v``
and one SPEF per corner. That run itself ended in SIGNOFF FAIL, with setup
at -0.311 ns in ``func`` at the slow corner and 44 pins over the slew limit.
The top level had no routed database yet, so no figure below is claimed for
it.

1. Faults found and fixed
=========================

The cell-list check read the kit's SRAM Liberty views wrongly. Their timing
groups leave out the semicolon after ``when`` and ``sdf_cond``, so the value
ran on into the next group and the reader stopped with ``unbalanced '}'``.
A simple attribute now also ends at the end of its line. The derived cell
list is unchanged, file for file. The check itself passed every cell that
was not a kit cell as "not a standard cell", among them the 4 SRAMs and the
cells inside their layouts. It now reads the SRAM views given
with ``--macro`` and walks the GDS from its top cell, counting each
reference as often as the hierarchy places it. The walk passes through the
design's own blocks (the partition inside the top), stops at kit cells and
macros, and accepts a leaf cell only when it holds metal and vias alone, as
the router's via cells do. Any other cell, or a view that can't be read,
fails the check.

The flat session takes each level's parasitics as a folder of corners
(``PARASITICS_rpd_part``, ``PARASITICS_parana_rpd``), and the clock-path
slew limit comes from both levels' SDCs. Every target now runs both levels
before it fails. ``make signoff`` was added, and ``test-cell-list-final``
plants a drive-1 buffer in copies of the final netlist and GDS.

2. Partition results
====================

The results on the snapshot are listed below. Times are at 4 threads.

==================  ==========================================  ==============================================  ======
Check               Input                                       Result                                          Time
==================  ==========================================  ==============================================  ======
xcheck-netlist      ``signoff_part/layout/final.v``             clear after 525 cycles, 0 unknown in 666        6 s
                                                                control and 100 output samples, PASS
scan-shift          the same, with ``5_scan_stitch.chains``     chains of 3,310 and 169 flip-flops, each        21 s
                                                                pattern out after exactly that many cycles,
                                                                order as in the chain file, PASS
cell-list-final     the same and ``final/rpd_part.gds``         33,260 kit cells in the netlist, 61,316 kit     2 s
                                                                cell references in the GDS (fill and decap
                                                                included), 4 SRAMs in each, 0 off-list, PASS
tm2-spacing         ``final/rpd_part.gds``                      no TopMetal2 shape, as planned, PASS            1 s
ir-share            ``signoff_part/report.json``                FAIL, the ir check did not run                  --
ir-share            a power and ir run of the same layout       partition 0.059% on VDD, 0.063% on VSS, read    --
                                                                against a scratch top report, PASS
xcheck-rtl          ``rtl/``                                    both levels clear (525 and 521 cycles), PASS    1 s
==================  ==========================================  ==============================================  ======

The flow's own netlist ``final/rpd_part.v``, which keeps the fill cells,
gave the same scan and reset figures.

The snapshot's sign-off run read a design file without a testbench, so its
power and ir checks stopped with "the design's bench needs "top" and
"files"". With the current design file, which names the top's testbench,
``signoff run --only power,ir`` on the same layout then stopped because the
testbench could not be built ("Cannot find file containing module:
'RM_IHPSG13_2P_256x32_c2_bm_bist' (a macro needs its [[macro]] entry ...)").
The top's FIFO SRAM is part of that testbench, so the partition's
configuration needs a ``[[macro]]`` entry for it too. With that entry added
to a scratch copy of the configuration, the workload gave 39.7 mW and the
static drop, fed over the 26 TopMetal1 pin shapes of each rail, was
0.059% on VDD and 0.063% on VSS (0.71 and 0.76 mV), against the
partition's share of 2%. ``ir_share.py`` read that report as it stands.
The top's drops are not known, so the sum per rail is not measured.

``utilization`` does not read the snapshot. On the current global placement
of each level it gave 52.6% for the partition (PASS) and 28.2% for the top
against 52%, the known miss that the floorplan document explains.

3. Top-level parts, tried on a placed top
=========================================

The top-level parts were tried on a placed top from the repair stage of a
trial build on the snapshot's views, without its clock tree, with
placement-estimated parasitics of the slow corner read at both corners.
These runs show that the scripts read both levels, not that the top meets
anything.

- scan-shift: 10 chains (1,874, 743, and 3,310 and 169 in each partition),
  all out after their length, PASS in 94 s.
- xcheck-netlist: clear after 521 cycles, no unknown control output, PASS.
- flat-timing and clock-tree: all four sessions of each loaded both
  netlists, the top's parasitics and the partition's on each of its four
  instances, with no loaded driver unannotated and no line from
  ``check_setup``. Without a tree they fail as expected (``func`` slow:
  insertion 2.70 to 28.12 ns over 15,114 flip-flops and 34 SRAM pins).
- cell-list-final: the top netlist (14,054 kit cells, 1 SRAM, 4 partitions)
  with the partition's, 0 off-list. A GDS with four copies of the partition
  counted 245,264 kit cell references and 16 SRAMs, four times the
  partition's.

4. Tests of the checks
======================

Every test target was run, each on the input named below, and each check
rejected its planted fault.

====================  ======================================  =========================================
Target                Input                                   Failure seen
====================  ======================================  =========================================
test-cell-list        ``tests/cell_list``                     ``sg13g2_nand4_1`` OFF-LIST
test-cell-list-final  snapshot netlist and GDS                one ``sg13g2_buf_1`` in each, 2 off-list
test-xcheck           ``rtl/`` without ``plane_valid`` reset  662 of 662 control samples unknown
test-scan-shift       snapshot netlist                        52 flip-flops left out; pattern never out
test-flat-timing      placed top, snapshot SPEF               4 loaded drivers unannotated
test-clock-tree       placed top, func SDC                    MISS clock-path slew over 0.001 ns
test-utilization      top global placement                    MISS starting utilization
test-tm2-spacing      drawn pair of lines                     1 place under 5 um over 60 um
test-ir-share         partition ir run, scratch top report    MISS VSS, 3.05% in all
====================  ======================================  =========================================

5. Not run
==========

Nothing was run on a routed top, so every top-level check, the top's
``tm2-spacing`` (which requires TopMetal2 shapes) and ``ir-share`` on real
drops of both levels are still to be run. The top report that the share
was tried against held drops written for the test (0.62% and 0.55%), so
it gives no figure. ``make signoff`` was not run end to end. Its step loop
was tried with the build and the sign-off command left out.
