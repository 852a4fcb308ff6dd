.. ===========================================================================
.. integration.rst : datasheet for chip integration
.. ===========================================================================

=================================
Parana-RPD integration datasheet
=================================

Parana-RPD is delivered as a hard block, ``parana_rpd``, that holds four
placements of the hardened vote partition ``rpd_part``. The SoC places the
top level, connects its ports, supplies and clocks, and times it through its
Liberty views or through its netlist and parasitics. The ports, registers and
behaviour seen at them are specified in the interface datasheet.

Figures that depend on the layout carry the name of the run that measured
them, whose record is among the run records. Release 1.6 comes from run
release-1.6, which built both levels from an empty build folder. ECO 2,
which makes result bit 16 ``edge``, is not part of release 1.6, because
its routes on this top ended with two spacing violations (section 7). The
views of release 1.6 are those that ``make handoff`` wrote from the base
top of run release-1.6, in which bit 16 is 0, against that top's sign-off
report. They pass the read-back at every corner (section 1.3), and the
hand-off wrote its manifest. Figures read from the views and from the
checks come from run release-1.6. Section 1.8 lists how the views differ
from release 1.5's.

1. Views
========

1.1 Delivered files
-------------------

``make handoff`` writes every view of both levels into ``build/handoff/``,
after ``make signoff`` has built and judged both levels. The views are built
and never committed. Each is listed below, with LEVEL standing for
``parana_rpd`` or ``rpd_part``, CORNER for ``slow``, ``typ`` or ``fast`` and
MODE for ``func`` or ``shift``.

============================  =================================================================
File                          Content and how it is made
============================  =================================================================
LEVEL.gds                     the final layout, as streamed by the flow
LEVEL.lef                     abstract: signal pins with their antenna figures (section 1.4),
                              supply pins, and a blockage over every layer that the level
                              uses, notched around each signal pin
LEVEL_CORNER.lib              timing model, written from the final database and its extraction
                              in an OpenROAD session with that corner alone loaded; the top's
                              arcs carry the derates (section 1.3)
parana_rpd_CORNER_early.lib   the top's minimum-delay model, the same as parana_rpd_CORNER.lib
                              but for the early clock-to-output tables (section 1.3)
LEVEL_CORNER.spef             extraction of the final database, scaled for the corner
LEVEL.v, LEVEL.pg.v           final netlist without and with supply pins
LEVEL.MODE.CORNER.sdc         constraints of each mode, with port budgets resolved to numbers
approved_cells.txt            the yield-approved cell list derived from the installed kit
cell_list_report.txt          every removed cell with the rule that removed it
cell_list.py                  the script that derives the list and counts off-list cells
off_list_count.txt            off-list count of every delivered netlist and GDS file
readback.log                  the read-back of the top's views (section 1.3)
clock_views.log               the check of the views' clock-tree paths (section 2.3)
manifest.txt                  SHA-256 of each file, the commit, and the run it comes from
============================  =================================================================

The partition's LEF, Liberty and SPEF are the views that the top level was
built and signed off against. The top's views are written from its final
database in the same way, one corner a session, because a timing model
written with several corners loaded takes the slow corner's clock-to-output
delays at every corner. Every ``set_driving_cell`` of the SDC is left out
while a model is written, since the timer would count the clock port's
driving cell into every arc. The top's arcs are then timed again with the
cell's slew but without its delay (section 1.3). The parasitics come from
the kit's extraction rules, with the capacitance scaled by 1.12 for the
slow corner and by 0.88 for the fast one, as in sign-off. The LEF states
``SYMMETRY X Y``. The off-list count is 0 in every delivered netlist and
GDS file of both levels (``off_list_count.txt`` of run release-1.6).

1.2 Constraints
---------------

The committed constraints count each port budget from the clock arrival at
the register nearest the mean arrival of its clock, a pin that the SoC does
not see. The hand-off SDC replaces that reference with its arrival on the
final layout: each input delay adds it and each output delay subtracts it,
the early arrival for ``-min`` and the late one for ``-max``. The arrival
differs by corner, so there is one SDC for each mode and corner. Each names
only ports and clocks, propagates the clocks, sets on-chip variation, and
sources no other file. Section 3.2 gives the arrivals.

1.3 Read-back
-------------

``make handoff`` fails unless the views read back. The top's netlist, SPEF
and SDC are timed by OpenSTA in each mode and corner, and their worst setup
and hold slack must come within 2% of the 8.333 ns period of the sign-off
run's figures. The top's LEF and its late and early Liberty models are
then read by OpenROAD in a generated wrapper design that instantiates
``parana_rpd``. Its LEF pins, the pins of both models and the netlist's
ports must be the same set, and its supply pins must lie on TopMetal2. Its
boundary paths are timed through the Liberty with the functional SDC and a
derate of 1.0 on the block's instance. For each clock, their worst setup
and hold, and the worst setup and hold at each output, must come within 2%
of that clock's period of the netlist's (0.167 ns for ``clk``, 0.800 ns for
``ring_clk``) and never be more than 0.03 ns more optimistic. The manifest
is written only when every recorded digest of the sign-off report still
matches the delivered layout, views and committed constraints.

The read-back of release 1.6's views passes every line (``readback.log``
of run release-1.6). The netlist's worst slack in each mode and corner is
given below against the base top's sign-off report.

======  ======  ===================  ===================  ==================  ==================  ====================
Mode    Corner  Read-back setup ns   Sign-off setup ns    Read-back hold ns   Sign-off hold ns    Run
======  ======  ===================  ===================  ==================  ==================  ====================
func    slow    +0.368               +0.368               +0.323              +0.323              release-1.6
func    typ     +2.765               +2.765               +0.192              +0.192              release-1.6
func    fast    +3.153               +3.153               +0.104              +0.104              release-1.6
shift   slow    +21.586              +21.586              +0.323              +0.323              release-1.6
shift   typ     +22.422              +22.422              +0.192              +0.192              release-1.6
shift   fast    +22.882              +22.883              +0.104              +0.104              release-1.6
======  ======  ===================  ===================  ==================  ==================  ====================

The boundary paths of each clock, from the inputs and to the outputs in
functional mode, read as below on the netlist and through the late and
early Liberty models.

======  ========  =================  =================  ================  ================  =========  ====================
Corner  Clock     Setup, netlist ns  Setup, Liberty ns  Hold, netlist ns  Hold, Liberty ns  Read-back  Run
======  ========  =================  =================  ================  ================  =========  ====================
slow    clk       +2.081             +2.081             +0.343            +0.343            pass       release-1.6
slow    ring_clk  +20.053            +20.053            +0.480            +0.480            pass       release-1.6
typ     clk       +2.765             +2.765             +0.201            +0.201            pass       release-1.6
typ     ring_clk  +20.720            +20.720            +0.274            +0.273            pass       release-1.6
fast    clk       +3.153             +3.153             +0.118            +0.118            pass       release-1.6
fast    ring_clk  +21.096            +21.096            +0.158            +0.158            pass       release-1.6
======  ========  =================  =================  ================  ================  =========  ====================

At each of the 69 outputs timed by ``clk`` and the 15 timed by
``ring_clk``, setup and hold through the Liberty differ from the
netlist's by at most 0.001 ns at every corner, so no output lies outside
the read-back's bounds.

The top's Liberty carries the block's 5% derates. The timing-model writer
leaves them out, so the views stage times every check and clock-to-output
arc again as sign-off does and writes that figure: data late and the
capture clock early for setup and recovery, data early and the capture
clock late for hold and removal, and launch clock and data late to the
outputs. Each input is timed at the slew that the SDC's driving cell
(``sg13g2_buf_4``) gives it, without that cell's own delay, which the SoC
counts itself. The recovery arcs of ``rst_n`` and ``ring_rst_n`` hold the
reset's delay and the recovery time without clock latency, because the SDC
bounds the resets with ``set_max_delay -ignore_clock_latency``. Before it
writes a check's figure, the stage times the same arc without derates or
driving cell and stops unless that equals the writer's own figure within
1 ps.
The clock-tree paths of section 2.3 carry no derates, and neither do the
partition's views, which the top's flow derates itself.

The SoC must therefore not derate the block's model again. Where the SoC
sets global derates, it sets 1.0 on the block's instance, as the
read-back does:

.. code-block:: tcl

   set block [get_cells -hierarchical -filter "ref_name == parana_rpd"]
   set_timing_derate -early 1.0 -cell_delay $block
   set_timing_derate -late  1.0 -cell_delay $block

A derate on the model cannot stand in for the block's own. An input's
setup arc is the data delay less the capture clock's insertion, -1.401 ns
for a rising ``plane_ready`` at slow, and a late derate makes that negative
figure more negative, which is optimistic. The derates move the 238 check
arcs of each corner by +0.044 to +2.962 ns at slow, +0.030 to +1.868 ns
typical and +0.022 to +1.259 ns fast over the timing-model writer's
figures (views stage of run release-1.6).

Each clock-to-output table is timed with the port's load set to each of
the seven loads of the writer's template, the inner one nearest the
design's load of 0.020 pF being replaced by that load. A timer reads such
a table at the external load plus the output pin's own capacitance, which
is the block's wire on the port's net (0.0009 to 0.0202 pF at slow), so
each index point is that sum. The slow index of ``plane_data[50]``, whose
pin carries 0.0018 pF, is 0.0028, 0.0218, 0.0798, 0.1314, 0.2178, 0.3618
and 0.6018 pF. The views stage stops unless every delay table rises with
the load, every early table lies at or below its late one, and both give
the arrival timed at the design's load within 1 ps.

A hold check at an output reads the clock-to-output arc, so the top has a
second model for hold. ``parana_rpd_CORNER_early.lib`` is the late model
under the library name ``parana_rpd_CORNER_early``, except that every
clock-to-output table holds launch clock and data early. The SoC reads the
late model as its maximum library and the early one as its minimum
library, as the read-back does:

.. code-block:: tcl

   read_liberty -max parana_rpd_slow.lib
   read_liberty -min parana_rpd_slow_early.lib

At the design's load the early clock-to-output figures lie 0.209 to
0.503 ns below the late ones at slow, 0.130 to 0.312 ns typical and 0.085
to 0.205 ns fast (views stage of run release-1.6).

The views of release 1.3 carry no derates, fail this read-back at slow and
have no manifest. Those of release 1.5 have no early model, so that hold at
the outputs reads up to 0.358 ns optimistic through them at slow (run
release-1.5), and have no manifest. Neither is to be used.

1.4 Antenna figures
-------------------

OpenROAD's ``write_abstract_lef`` writes no antenna figures, so a tool that
reads only the abstract sees no gate behind an input pin and no diffusion
behind an output pin. ``flow/openroad/antenna_lef.py`` adds them to each
signal pin of both levels' LEFs, from the level's routed database and the
cells' LEF, as follows:

=============================  ====================================================================
Statement                      Content
=============================  ====================================================================
ANTENNAGATEAREA                the gate area of every cell input on the pin's net inside the
                               level (``ANTENNAMODEL OXIDE1``), stated on the pin's layer
ANTENNADIFFAREA                the diffusion of every driver and antenna diode on that net, on the
                               pin's layer
ANTENNAPARTIALMETALAREA        the area of the net's wires and via pads inside the level, on each
                               routing layer
ANTENNAPARTIALCUTAREA          the area of the net's via cuts, on each cut layer
=============================  ====================================================================

At the top, a partition pin on a pin's net would add the partition's own
figures; no top pin's net reaches a partition pin directly in this layout,
since every port has a buffer or register of the top. The figures leave out
side-wall areas (``ANTENNAPARTIALMETALSIDEAREA``), a second oxide model,
and the cumulative ratio that the level's own wiring already reaches on the
net (``ANTENNAMAXAREACAR``). The partial areas are the whole net's area on
each layer, whether or not that layer's part joins the pin below the layer,
so they are an upper bound. OpenROAD's ``check_antennas`` reads the gate and
diffusion areas but not the partial areas (the same report with and without
them, run record Release 1.1, section 2), and it counts only the reading
level's own wiring against the gate area.

The SoC's own antenna check must therefore still cover the ratio that its
wiring and the block's wiring reach together on each net across the
block's edge: the kit's antenna deck on the chip's GDS with the block in
place does that, while a check on the abstract counts the SoC's wiring
alone. Inside the block, the top reads the partition's annotated abstract
from its floorplan on. At both levels the flow puts a diode within 40 um of
every input pin of an SRAM or a partition, clock pins included, and of
every gate input that such a block's output drives (a tied pin's own tie
cell within 40 um stands in), and again after each repair that buffers;
each level's last stage stops unless every such pin has one, and the top's
also unless ``check_antennas`` lists no net. The own check ``antenna-gds``
runs the kit's antenna deck on each level's whole GDS with drivers and
diodes counted only from the metal that joins them (design specification,
section 5). In run release-1.6 ``antenna-gds`` finds no item on either
level. At the top, 19 of the 741 such pins have a diode of their own only
44.4 to 113.0 um away, all of them inputs of the FIFO and of its read-data
capture registers (final stage of the top in run release-1.6).

1.5 Changes from release 1.2
----------------------------

``make compare-views`` compared the hand-off folder of run release-1.2 with
that of run release-1.3 pin by pin and arc by arc. No pin of either level
was added, removed or moved, every pin kept its layer, shapes, direction
and use, and the outlines are the same. The partition's LEF and Liberty are
unchanged at every corner, clock-tree paths included. The top's
differences are given below, with what the SoC must do about each.

=================================  ==========================================  ==========================================
Item                               Release 1.2 to release 1.3                  For the SoC
=================================  ==========================================  ==========================================
Top ``clk`` pin, cells             two ``sg13g2_buf_16`` to one, with an       recheck the antenna ratio of its own
                                   antenna diode                               ``clk`` net with the new figures
Top ``clk`` antenna figures        ``ANTENNAGATEAREA`` 2.9016 to 1.4508 um2,   as above
                                   ``ANTENNADIFFAREA`` none to 2.0154 um2 on
                                   Metal3
Top ``clk`` pin capacitance        0.0552 to 0.0213 pF at slow (0.0220         re-time the driver of ``clk``
                                   typical, 0.0228 fast)
Top ``ring_clk`` pin               the same change of cells and gate area,     as for ``clk``
                                   capacitance 0.0370 to 0.0239 pF at slow
Top clock-tree paths, ``clk``      now the flat earliest and latest arrival    balance to the flat mean of section 2.2,
                                   behind the pin (section 2.3): rise 2.896    and take these as the spread around it
                                   to 3.181 ns at slow (was 2.619 to 3.031),
                                   fall 2.702 to 3.031 ns (was 1.338 to
                                   3.053)
Top clock-tree paths,              rise 1.093 to 1.290 ns at slow (was 0.974   as for ``clk``
``ring_clk``                       to 0.649, minimum over maximum)
Top input arcs, ``clk``            setup and hold of ``disp_*`` up to 0.89 ns  re-time the boundary with the new Liberty
                                   later at slow (the input registers are no
                                   longer ahead of the tree), ``rst_n`` 0.62
                                   ns, ``test_mode`` and ``scan_en`` up to
                                   0.47 ns, ``scan_in`` within 0.25 ns,
                                   ``plane_ready`` 0.03 ns
Top output arcs, ``clk``           clock to output 0.23 ns later for           re-time the boundary with the new Liberty
                                   ``plane_data`` and 0.07 ns for
                                   ``disp_ready`` at slow
Top ``ring_clk`` arcs              ``ring_in_*`` setup and hold within         re-time
                                   0.16 ns
Top other pins                     capacitance of 142 pins at slow             re-time with the new Liberty
Top LEF antenna figures            138 pins changed                            recheck the ratios across the edge
=================================  ==========================================  ==========================================

The port's own net is now one buffer and a diode beside the pin, so the
pin carries less capacitance and gate area than in release 1.2. The flat
mean ``clk`` insertion is 3.265 ns at slow, 0.106 ns over release 1.2's and
0.048 ns over release 1.1's 3.217 ns, within the 0.1 ns that the
specification allows against release 1.1. A SoC tree balanced to release
1.2's mean needs 0.11 ns more delay at slow, and one balanced to release
1.1's needs none within that tolerance. The input registers that the
``disp_*`` pins reach were clocked up to 0.6 ns early in release 1.2's
tree; they now fall with the rest, which moves the setup and hold arcs of
those pins later by the same amount.

1.6 Changes from release 1.3
----------------------------

``make compare-views`` compared the hand-off folder of run release-1.3
with that of run release-1.4, whose top is the base top of that run (the
views of ECO 2's top were not written, see below). No pin of either level
was added, removed or moved, and every pin kept its layer, shapes,
direction and use. Both levels were rebuilt with spare cells, so every
arc changed by a little. The differences are given below, with what the
SoC must do about each.

==============================  ==========================================  ==========================================
Item                            Release 1.3 to release 1.4                  For the SoC
==============================  ==========================================  ==========================================
Top Liberty, all arcs           boundary checks and clock-to-output arcs    time the block with derates of 1.0 on its
                                now carry the block's 5% derates (data      instance (section 1.3) and never derate
                                late, clocks early); 406 arcs at slow       the model again
Top clock-tree paths, ``clk``   rise at slow 0.030 ns (minimum) and 0.004   balance to the flat mean of section 2.2
                                ns (maximum) earlier than release 1.3's
                                2.896 and 3.181 ns (section 2.3); the flat
                                mean of section 2.2 0.033 ns earlier than
                                release 1.3's
Top ``ring_clk`` paths          rise at slow 0.002 and 0.028 ns later than  as for ``clk``
                                release 1.3's 1.093 and 1.290 ns
Top pins                        capacitance of 129 pins at slow, ``clk``    re-time with the new Liberty
                                0.0214 pF, ``ring_clk`` 0.0244 pF
Top LEF antenna figures         93 pins changed                             recheck the ratios across the edge
Partition Liberty               160 arcs, 97 pin capacitances and the 4     nothing: the partition is inside the
                                clock-tree paths at slow changed            block's GDS
Partition LEF antenna figures   94 pins changed                             nothing, as above
Clock arrival references        release 1.3's slow ``clk`` 2.941 / 3.250    take the new hand-off SDC, whose port
                                ns and ``ring_clk`` 1.141 / 1.262 ns        delays carry them (section 3.2)
                                changed (section 3.2)
Scan chain lengths              release 1.3's top 1,866 (``clk``) and 743   shift each chain for its new length
                                (``ring_clk``), partition 3,052 and 169,    (section 6.2)
                                longer by the spare flip-flops (section
                                6.2)
``plane_data[16]``              0 in every result (both releases'           ECO 2 makes it ``edge`` (interface
                                delivered top)                              datasheet, section 6.1), with a new
                                                                            clock-to-output arc, in a later hand-off
==============================  ==========================================  ==========================================

ECO 2 changes the masks Metal1 to Metal4 and Via1 to Via3 of the top, and
keeps every base layer and Via4 to TopMetal2 (record Release 1.4). Its
views were not delivered with release 1.4: the views stage stopped at its
own check, which times every arc of the Liberty again and found the
timing-model writer's clock-to-output arc of ``plane_data[16]`` at 3.881
ns against 3.954 ns timed directly at 0.02 pF, and ECO 2's top fails its
antenna, routing, parasitics and electrical checks.

1.7 Changes from release 1.4
----------------------------

``make compare-views`` was not run for release 1.5, because release 1.4's
hand-off folder is not on the machine that built release 1.5, so the
differences below follow from what run release-1.5 rebuilt. Release 1.5
changed no stage before global route, and both levels were routed again
from global route on, with 359 block diodes in the partition and 481 at
the top (section 1.4). The top's ECO stage also sized two cells up on its
worst setup path. The table gives what the SoC must do about each
difference.

==============================  ==========================================  ==========================================
Item                            Release 1.4 to release 1.5                  For the SoC
==============================  ==========================================  ==========================================
Liberty of both levels          every arc timed again on the new routes;    re-time the block with the new Liberty,
                                the top's derated arcs now +0.044 to        and time hold at the outputs on the
                                +3.022 ns at slow over the writer's         netlist and SPEF (section 1.3)
                                figures (was +0.044 to +2.873 ns)
Partition LEF antenna figures   the pins whose nets now carry a block       nothing: the partition is inside the
                                diode gain its diffusion, and the partial   block's GDS
                                areas follow the new routes
Top LEF antenna figures         written again from the new routes           recheck the ratios across the edge
Top pin capacitances            re-extracted, ``clk`` 0.0210 pF and         re-time with the new Liberty
                                ``ring_clk`` 0.0242 pF at slow (was
                                0.0214 and 0.0244 pF)
Top clock-tree paths            ``clk`` rise at slow 2.800 to 3.137 ns      balance to the flat mean of section 2.2
                                (was 2.866 to 3.177 ns), ``ring_clk``
                                rise 1.078 to 1.321 ns (was 1.095 to
                                1.318 ns), section 2.3
Clock arrival references        slow ``clk`` 2.834 / 3.132 ns (was 2.882 /  take the new hand-off SDC, whose port
                                3.186 ns), ``ring_clk`` 1.145 / 1.266 ns    delays carry them (section 3.2)
                                (was 1.154 / 1.275 ns), section 3.2
Pins                            none added, removed or moved, since the     nothing
                                floorplan stages were not changed
==============================  ==========================================  ==========================================

The scan chains keep release 1.4's lengths (section 6.2).

1.8 Changes from release 1.5
----------------------------

``make compare-views`` was not run for release 1.6. The differences below
follow from what run release-1.6 rebuilt and from the views of runs
release-1.5 and release-1.6, read file by file. Both levels were built
again from an empty folder. The clock-tree procedures no longer count
antenna diodes among a leaf's loads, so the partition's route repair again
delays the clock leaves of the bank 0 and 1 SRAMs, and the top's timing
model became a late and an early model. No pin of either level was added,
removed or moved, every pin kept its layer, shapes, direction and use, and
the outlines are the same. The table gives what the SoC must do about each
difference.

==============================  ==========================================  ==========================================
Item                            Release 1.5 to release 1.6                  For the SoC
==============================  ==========================================  ==========================================
Top timing model                one model a corner, whose clock-to-output   read the late model as the maximum
                                arcs held the late figure for hold as       library and the early one as the minimum
                                well, to a late model                       library (section 1.3)
                                ``parana_rpd_CORNER.lib`` and an early
                                model ``parana_rpd_CORNER_early.lib``
Top clock-to-output tables      the writer's tables scaled by the derates   nothing beyond the new Liberty
                                to tables timed at the template's seven
                                loads, the design's 0.020 pF in place of
                                the nearest inner one (section 1.3)
Liberty of both levels          every arc timed again on the new routes;    re-time the block with the new Liberty
                                the top's 238 check arcs +0.044 to +2.962
                                ns at slow over the writer's figures
Top pin capacitances            122 of the 147 signal pins at slow,         re-time with the new Liberty
                                ``clk`` 0.0212 pF and ``ring_clk`` 0.0244
                                pF (was 0.0210 and 0.0242 pF)
Top LEF antenna figures         86 pins changed                             recheck the ratios across the edge
Top clock-tree paths            ``clk`` rise at slow 2.839 to 3.196 ns      balance to the flat mean of section 2.2
                                (was 2.800 to 3.137 ns), ``ring_clk``
                                rise 1.068 to 1.290 ns (was 1.078 to
                                1.321 ns), section 2.3
Clock arrival references        slow ``clk`` 2.848 / 3.148 ns (was 2.834 /  take the new hand-off SDC, whose port
                                3.132 ns), ``ring_clk`` 1.125 / 1.243 ns    delays carry them (section 3.2)
                                (was 1.145 / 1.266 ns), section 3.2
Partition views                 59 pin capacitances at slow, the            nothing: the partition is inside the
                                clock-tree paths (``clk`` rise at slow      block's GDS
                                1.191 to 1.528 ns, was 1.168 to 1.501
                                ns) and 12 pins' antenna figures; the
                                bank 0 and 1 SRAMs lag the partition's
                                flip-flop mean by 0.172 and 0.180 ns at
                                slow (was 0.068 and 0.082 ns)
Manifest                        none to ``manifest.txt``, which names run   check the delivered files against its
                                release-1.6                                 digests
==============================  ==========================================  ==========================================

The scan chains keep release 1.5's lengths (section 6.2), and
``plane_data[16]`` is 0 in every result, as in release 1.5.

2. Clocks
=========

2.1 Clock ports
---------------

The block has two clocks, asynchronous to each other. They are given below.

==========  ======  ======================  ===============================================
Port        Edge    Functional period       Notes
==========  ======  ======================  ===============================================
clk         west    8.333 ns (120 MHz)      setup uncertainty 0.25 ns, hold 0.05 ns
ring_clk    east    40 ns (25 MHz)          asynchronous to ``clk``; runs at 10 to 25 MHz
==========  ======  ======================  ===============================================

Every path between the two clocks enters a two-flop synchronizer or carries
data that a synchronized handshake holds stable, so the SoC needs no phase
relation between them. The block bounds those paths itself. In scan shift
both clocks run at 40 ns.

2.2 Main clock insertion and skew
---------------------------------

The ``clk`` tree runs from the west pin along the spine to the top's
registers, the FIFO SRAM and the four partition clock pins, behind which
each partition has its own tree. The figures below are the late arrival of
the rising edge at every flip-flop and SRAM clock pin of both levels, read
flat with the 5% derates, from the ``clk`` port driven by ``sg13g2_buf_4``,
by the flat clock-tree check of the run at each corner. The
specification's limits are an insertion of 5.1 ns and a skew of 0.7 ns.
The skew and SRAM lead at the slow corner are also kept at most release
1.1's (0.625 and 0.067 ns) and the mean within 0.1 ns of its 3.217 ns,
because the SoC balances its own tree to this insertion.

======  ==============  ==============  =======  =======  ============  ====================
Corner  Insertion min   Insertion max   Mean     Skew     SRAM lead     Run
        ns              ns              ns       ns       ns
======  ==============  ==============  =======  =======  ============  ====================
slow    3.044           3.419           3.225    0.375    -0.091        release-1.6
typ     1.907           2.153           2.023    0.246    -0.055        release-1.6
fast    1.263           1.446           1.347    0.183    -0.022        release-1.6
======  ==============  ==============  =======  =======  ============  ====================

The SRAM lead is the flip-flops' mean arrival less the earliest SRAM clock
pin's; at a negative lead every SRAM clock pin sees the edge after that
mean.

One ``sg13g2_buf_16`` beside the pin drives a chain of buffers along the
spine to the die center, where the top's tree and the buffer that drives
the four partition clock pins split, so that the partitions' registers
fall amid the top's. Every pin of both levels' trees stays under the
0.5 ns clock slew limit: the worst is 0.346 ns at slow, 0.266 ns typical
and 0.213 ns fast, at the input of one buffer of the top's tree. The flat
check reads ``ring_clk``'s tree in the same way, with no limit of its own:
its 1,438 flip-flops see it at 1.191 to 1.424 ns at slow (mean 1.295 ns),
0.757 to 0.915 ns typical and 0.505 to 0.615 ns fast (run release-1.6).
Section 3.2 gives the arrival of its reference register at the top.

2.3 Clock-tree paths of the views
---------------------------------

Each level's Liberty view gives its ``clk`` and ``ring_clk`` pins a
``min_clock_tree_path`` and a ``max_clock_tree_path``, with a rise and a
fall figure. They are the earliest and the latest arrival, counted from
that edge at the pin, at every flip-flop and SRAM clock pin behind the
pin, without derates, with the pin switching in no time and no driver.
The top's figures are read flat over both levels' netlists and
parasitics, the partition's over the partition alone. The hand-off
compares every figure with the flat clock-tree check's within 10 ps, and
requires the minimum at most the maximum, the slow corner above the
typical above the fast, and the top's early models to carry the same
figures as its late models.

The SoC balances its tree to the flat mean of section 2.2, from which the
port budgets count, and takes these figures as the spread around it, with
its own driver's delay and derates added. The top's figures at the slow
corner are given below, from release 1.6's Liberty.

==========  ====  ==================  ==================  ====================
Pin         Edge  Minimum ns          Maximum ns          Run
==========  ====  ==================  ==================  ====================
clk         rise  2.839               3.196               release-1.6
clk         fall  2.623               3.075               release-1.6
ring_clk    rise  1.068               1.290               release-1.6
ring_clk    fall  0.996               1.224               release-1.6
==========  ====  ==================  ==================  ====================

In run release-1.6 the hand-off's check (``clock_views.log``) compared
the 24 minimum and maximum pairs of both levels, and the top's early
models with its late ones, and found no miss. Every figure of the views
equals the flat tree's to the picosecond.

The top's views of release 1.2 and earlier carry figures that stop at a
partition's pin, and are not to be used.

3. Port budgets
===============

3.1 Budgets by mode
-------------------

Each budget counts from the mean clock arrival at the block's registers,
so the SoC balances the matcher and the interconnect bridge against that
mean. Every input is assumed driven by ``sg13g2_buf_4``, clocks included,
and every output loaded with 20 fF. Minimum delays are 0 ns from the same
reference. The budgets are given below.

==================================================  ========  =================  =================
Ports                                               Clock     func in / out ns   shift in / out ns
==================================================  ========  =================  =================
disp_valid, disp_last, disp_data / disp_ready       clk       3.3 / 3.3          16 / 16
plane_ready / plane_valid, plane_data               clk       4.2 / 4.2          16 / 16
ring_in_* / ring_out_*                              ring_clk  18 / 18            16 / 16
test_mode, scan_en                                  clk       held at 0          16 / --
scan_in, scan_out, even bits                        clk       3.3 / 3.3          16 / 16
scan_in, scan_out, odd bits                         ring_clk  3.3 / 3.3          16 / 16
rst_n, ring_rst_n                                   none      asynchronous       asynchronous
==================================================  ========  =================  =================

The resets have no budget. The block bounds each from its port to its reset
synchronizers and the partitions' reset pins within one period of its own
clock. The partitions' own budgets lie inside the block.

3.2 Clock arrival
-----------------

The budgets above resolve into the hand-off SDC by the arrivals below, read
from the SDC that ``make handoff`` wrote. The reference is the top's register
nearest the mean arrival of its clock, at its early and late arrival.

======  =====================  =====================  ====================
Corner  clk reference ns       ring_clk reference ns  Run
======  =====================  =====================  ====================
slow    2.848 / 3.148          1.125 / 1.243          release-1.6
typ     1.779 / 1.966          0.716 / 0.791          release-1.6
fast    1.186 / 1.311          0.479 / 0.529          release-1.6
======  =====================  =====================  ====================

Times count from the ``clk`` edge at the input of the driver of the
``clk`` port. At the slow corner, for example, the input of the driver of
``disp_data`` may switch up to 3.3 + 3.148 = 6.448 ns after that edge, the
-max input delay of the hand-off SDC.

4. Resets and start-up
======================

4.1 Each reset alone
--------------------

Both resets are active low, asserted asynchronously and released through a
reset synchronizer in each level. The interface datasheet, section 9, gives
their full behaviour, and the summary below gives what integration needs.

=============  ===============  ==========================================  ======================================
Reset          Minimum length   Clears                                      After its release
=============  ===============  ==========================================  ======================================
rst_n          2 ``clk``        every ``clk``-domain register of both       the banks clear in about 520 cycles,
               cycles           levels, the FIFO, the tracker and an        a configuration copy comes from the
                                unaccepted result; not the ring domain      ring domain, and ``disp_ready`` rises
                                                                            after both; the first frame is
                                                                            discarded with ``resync`` set
ring_rst_n     2 ``ring_clk``   every ring-domain register of both levels;  the defaults are launched at least 4
               cycles           the staging set returns to its defaults;    cycles later and apply from the next
                                not the ``clk`` domain                      frame start; the first start of packet
                                                                            may enter on the 5th ``ring_clk`` edge
=============  ===============  ==========================================  ======================================

Either reset alone ends a transfer between the clocks cleanly. While
``rst_n`` is low, ``disp_ready`` and ``plane_valid`` are low. After a ring
reset every ring node forwards beats unchanged, and acts on none, until the
first start of packet.

4.2 Start-up
------------

Both resets must be low at power-up, because the launch and status hold
registers have no reset and are first loaded after a ring reset. A typical
start runs in this order:

1. Hold ``rst_n`` and ``ring_rst_n`` low while both clocks run for at least
   2 cycles of each.
2. Release ``ring_rst_n``. The defaults are launched at least 4
   ``ring_clk`` cycles later.
3. From the 5th ``ring_clk`` edge after the release, write the configuration
   registers over the ring and then COMMIT.
4. Release ``rst_n``. The partitions clear their banks and the ``clk``
   domain requests a copy of the last committed set. ``ring_clk`` must run
   and ``ring_rst_n`` must be high until the copy has landed.
5. ``disp_ready`` rises. The first frame is discarded, and the matcher can
   end it at once with one zero-disparity beat carrying ``disp_last``.

5. Power
========

5.1 Supply pins
---------------

The block has one supply pair, VDD and VSS. The top's supply pins are its
TopMetal2 straps, which run east to west across the die and end 4.8 um
inside its west and east edges. The partitions' TopMetal1 straps are joined
to them inside the block and are not pins of the top. The straps of both
levels are given below.

==========  =========  ========  ==============  ===========  ===========  ===================
Level       Layer      Width um  Pitch a net um  VDD to VSS   Direction    Straps a net
==========  =========  ========  ==============  ===========  ===========  ===================
parana_rpd  TopMetal2  6.0       60              24 um        horizontal   40, the top's pins
rpd_part    TopMetal1  3.0       50.4            25.2 um      vertical     26 VDD, 27 VSS
==========  =========  ========  ==============  ===========  ===========  ===================

5.2 IR-drop share
-----------------

The specification allows 3% static drop per rail inside the block, shared
as 2.0% in a partition and 1.0% at the top. The drops add, so the SoC's own
drop to the TopMetal2 pins comes on top of the block's. The figures below
are static, with the workload's power and ideal supplies at each level's
pins, in percent of 1.2 V.

==========  ==========  ==========  ==========  =================  ====================
Level       Share       VDD         VSS         Power, workload    Run
==========  ==========  ==========  ==========  =================  ====================
rpd_part    2.0%        0.035%      0.034%      30.688 mW each     release-1.6
parana_rpd  1.0%        0.067%      0.054%      132.715 mW in all  release-1.6
==========  ==========  ==========  ==========  =================  ====================

6. Test
=======

6.1 Test mode and shift
-----------------------

In functional mode ``test_mode`` and ``scan_en`` must be tied to 0. With
``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n`` and
``ring_rst_n`` drive every register's reset directly. With ``scan_en`` also
at 1 every clock gate is open and the chains shift on the rising edge of
their clock at up to 25 MHz, with both clocks at 40 ns. A chain never mixes
clocks. A reset may change in shift mode only while the clocks are
stopped, which the shift constraints assume. Capture has no timing mode of
its own and is not timed separately.

6.2 Scan chains
---------------

The block has ten chains, two of the top level and two in each partition,
which the partitions' RTL joins to the top's scan ports. They are listed
below.

==================  ==================  ========  ============  ====================
Ports               Registers           Clock     Length        Run
==================  ==================  ========  ============  ====================
scan_in/out[0]      top level           clk       1,913         release-1.6
scan_in/out[1]      top level           ring_clk  750           release-1.6
scan_in/out[2+2i]   partition i         clk       3,084         release-1.6
scan_in/out[3+2i]   partition i         ring_clk  172           release-1.6
==================  ==================  ========  ============  ====================

The lengths count the spare flip-flops, which stand in their clock's chain:
40 on ``clk`` with a reset, 7 on ``clk`` with their reset tied high and 7
on ``ring_clk`` at the top, and 32 on ``clk`` and 3 on ``ring_clk`` in each
partition.

The shift simulation of the final netlists of both levels passed every
chain, and the flat timing of both levels closes shift mode with
+21.528 ns of setup slack at the slow corner and +0.069 ns of hold slack
at the fast corner (run release-1.6). Each chain ends on a
flip-flop with a reset whose value is known after reset, so ``scan_out``
is known in functional mode.

7. Open misses
==============

The block is not signed off. In run release-1.6 ``rpd_part`` gives
SIGNOFF PASS and the base top SIGNOFF OPEN on the die-area goal alone.
ECO 2's routes ended their third round with two Metal2 spacing
violations, one between two of its own nets (``eco2_net_43`` and
``eco2_net_45``) and one between the base net ``_08853_`` and the clock
net ``clktree_gate12_1_0_net2941``. ECO 2's top therefore has no layout
or sign-off run in run release-1.6, its own checks found no layout to
read, and ``make signoff`` ended FAIL. The project's checks report the top's starting utilization, the
setup lost to skew between the top's registers and the top's own power as
misses. The table below has five rows. The limits of the first four are
the specification's, and the pending list carries those four misses. The
limit of the last is that of ECO 2's routing stage, and no pending row
lists it.

==========================================  ==================  =================  ===========
Target                                      Limit               Measured           Run
==========================================  ==================  =================  ===========
Top-level die area                          6,050,509 um2 max   6,422,628 um2      release-1.6
Top-level starting utilization              52%                 29.1%              release-1.6
Setup lost to skew, top pairs at slow       0.1 ns at most      0.207 ns, 1,055    release-1.6
                                                                of 34,552 pairs
                                                                over
Top's own power on the workload             9.9 mW max          9.964 mW           release-1.6
ECO 2's routes                              no violation        2 Metal2 spacing   release-1.6
                                                                violations
==========================================  ==================  =================  ===========

The pending list also keeps ECO 2's rows. Those of its skew loss, own
power and electrical check give the figures of run release-1.5, since
ECO 2 has no layout in run release-1.6, and that of its die area gives
the base top's die. In run release-1.5 ECO 2's electrical check failed
with 15 pins over the 1 ns slew limit at slow, worst 1.766 ns, and 4
``peak_index`` register outputs at a fanout of 10 against 8.

The outline miss follows from the FIFO macro's 136.97 um short side under
the 1.2:1 ratio, and makes the block 6.1% larger than the specification's
outline. The floorplan document, section 2.5, gives the bound of every FIFO
placement, a vertical spine (6,291,490 um2 at 34.2% at the FIFO's width,
where the estimated final cells would fill 84.5% of the area within reach
of the spine; 6,483,123 um2 at 27.2% with them at 65%), and a bound
independent of placement (6,103,606 um2 and 45.9%). None of these was
built for the release.

The worst pair of the skew loss launches at the FIFO SRAM's clock pin
``A_CLK`` and captures in ``u_ingress.read_capture[17]``, the FIFO's
read-data capture register. The top's worst setup path is +0.368 ns at
slow, against the sign-off goal of +0.173 ns. The top's own cells draw
9.964 mW against 9.9 mW, 0.248 mW of it in the spare cells (run
release-1.6).

The top's boundary hold was repaired on the partition's timing views with
0.04 ns of extra margin, not in a session that reads the partition flat as
the plan says. Flat hold at the fast corner is +0.069 ns with the 0.05 ns
hold uncertainty, against +0.104 ns for the top with the partitions'
timing views (run release-1.6). The partition has 21,323 logic cells after
synthesis, without buffers and ties (run closure; its RTL is unchanged
since), against the requirements' estimate of 16,000, at LANES 4; its
outline follows the measured size. Seven mutants of the two mutant draws
change no top-level output; the run record Mutant tests gives each reason.
