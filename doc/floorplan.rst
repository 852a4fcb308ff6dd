.. ===========================================================================
.. floorplan.rst : partition and top-level floorplans
.. ===========================================================================

====================
Parana-RPD floorplan
====================

The vote partition ``rpd_part`` is a 1.2:1 block with its four bank SRAMs in
one column on the west edge and its logic in a column east of them. The top
level ``parana_rpd`` places four copies of it in a 2x2 array around a
horizontal spine that holds the top's own logic and the FIFO SRAM. The
outlines follow from the starting utilizations of the design specification
(53% in the partition, 52% at the top) and the 1.2:1 ratio. The OpenROAD
stages in ``flow/openroad`` build both floorplans from the settings in
``flow/rpd_part.cfg.tcl`` and ``flow/parana_rpd.cfg.tcl``, and find every
macro, register and port by query. The figures below come from the netlists
of the current RTL and change with it.

Utilization is the standard-cell area over the core area less the macro
footprints (SRAMs and, at the top, partitions). The starting figure counts
the synthesized cells without the synthesis buffers, with every flip-flop as
its scan twin and with one tie cell for each tied pin, because that is the
netlist that the floorplan and scan swap hand to placement.

1. Partition
============

1.1 Outline
-----------

The core holds the cells at 53% beside the four bank footprints. The die is
1.2 times as wide as it is tall and is the core plus a margin of 4.80 um on
the sides and 3.78 um (one row) at the south and north edges. The die height
H therefore solves (1.2 H - 9.60)(H - 7.56) = core area. The core height is
the larger of H - 7.56 and the bank column's 1039.08 um (section 1.2),
rounded up to whole rows of 3.78 um, and the die width is 1.2 times the die
height rounded up to whole sites of 0.48 um. The table gives the derivation
for the netlist of the one-bin peak report.

======================================  ==================
Figure                                  Value
======================================  ==================
Synthesized cells (with buffers)        22,988, 346,544 um2
Cell area at the floorplan              384,987 um2
Bank footprints, 4 x 685.49 x 219.77    602,601 um2
Core area at 53%                        1,328,991 um2
Die height H from the quadratic         1060.155 um
Core height, H - 7.56 = 1052.595 um     1054.62 um (279 rows)
Die                                     1274.88 x 1062.18 um
Core                                    1265.28 x 1054.62 um
Die area                                1,354,152 um2
Ratio                                   1.2002
Starting utilization                    52.6%
======================================  ==================

The 53% core is 1052.60 um tall before rounding, 13.52 um more than the bank
column, so the utilization and not the column sets the height, and the
rounding to whole rows and sites leaves the utilization at 52.6%. The
peak scan that reported four bins per partition made the netlist 34,544
cells and the die 1338.24 x 1115.10 um (1,492,271 um2) in run full-pass.

1.2 Bank column and pin channels
--------------------------------

The banks stand on the west core edge, from south to north as FS, N, FS and
N, so that banks 0 and 1 face each other across one pin channel and banks 2
and 3 across the other. Each bank has all its pins on one long edge. A
channel is 80 um tall, so the column needs 4 x 219.77 + 2 x 80 = 1039.08 um.
The lower pair sits on the south core edge and the upper pair on the north
one, and the 15.54 um left between the backs of the pairs holds no rows.

The height comes from global routing. About 180 nets leave each channel
through its mouth: the read data of its two banks, their write data,
addresses and controls. They run on the horizontal layers, Metal3 and
Metal5, because the global router finds no Metal5 track over a bank: it
blocks Metal5 wherever the bank's Metal4 obstructions cross a gcell edge,
although the bank obstructs nothing on Metal5. With 60 um channels the last
100 um before each mouth overflowed, and the nets that did not fit detoured
over the banks' few open gcells and along the die's west and south margins
(465 gcell overflows, 288 of them on Metal5). At 80 um no gcell overflows.
The Metal5 straps over the banks play no part: without them the router
sees the same capacity there.

Each channel is an exclusive placement region over its whole rows. It holds
the 64 ``A_DOUT`` capture registers of its two banks, the tie cells of their
pins, the buffers that the electrical repair puts on their pins, and small
spare clusters (design specification, section 8). A channel's capture
registers and hold buffers lie up to about 690 um from the logic column,
beyond the 200 um that a spare cluster may be from the logic it serves, so
the spare script places clusters in the outer part of each channel, where
its cover of the placed cells asks for them (two a channel in the
development build). A capture
register is the flip-flop whose D pin ``A_DOUT`` drives directly. The
``A_DOUT`` pins are 17.68 um apart and a scan flip-flop is 17.28 um wide, so
each register is fixed in the channel row next to its bank, centered on its
pin, before placement. The rest of each bank pipeline lies in the logic
column at the channel's mouth. The hold buffers of the SRAM inputs, which the
later timing repair adds, belong in the same regions.

1.3 Pins
--------

The 104 signal ports lie on the north edge, which faces the top's spine, on
Metal4 at a pitch of 2.88 um. They start 9.60 um west of the north-east
corner with ``clk``, followed by the reset, command, response, identity and
test ports and then the ring ports, and end 306 um west of the corner, east
of the bank column.

1.4 Power grid
--------------

The grid is on Metal5 and TopMetal1, with its supply pins on TopMetal1 for
the top. Metal1 rails under the cells are joined to TopMetal1 straps 3.0 um
wide, with VDD and VSS alternating every 25.2 um. The banks bring their
supplies (VDD!, VDDARRAY! and VSS!) up on Metal4 only, so a macro grid of
Metal5 straps, 2.0 um wide at a pitch of 16.8 um, crosses those pins on each
bank and joins the TopMetal1 straps.

2. Top level
============

2.1 Outline
-----------

The two partition rows and the spine set the core height, and the 1.2:1
ratio then sets the width. The FIFO SRAM is 702.83 x 136.97 um with every
pin on one long edge, so it needs 136.97 um of height in the spine or of
width in a strip beside the array. Two layouts are built from the same
scripts, and the setting ``top_layout`` in ``flow/parana_rpd.cfg.tcl``
selects one of them. The spine layout is the default.

In the spine layout the FIFO lies at the spine's west end. The spine holds
the macro, its halo, the row of its read-data registers and the rows of its
tie cells and pin access, so it is 181.44 um (48 rows). The vertical channel
between the partition columns is plain and 19.20 um wide, within the
specification's 40 um. What the width leaves beside the array forms two
strips of 98.88 um, which hold the port registers next to the pins. Cells
may use a strip only within 300 um of the spine.

In the west layout the FIFO stands turned in a west strip beside the
disparity pins, with a corridor of at least 45 um between its pin edge and
the south-west partition. The east partitions stand on the core's east edge,
the column channel is 20.16 um, and the west strip takes the rest of the
width, which makes the corridor 50.71 um. The strip needs 136.97 + 45 =
181.97 um, so the array and the strip need a die 2761.33 um wide, whose
1.2:1 height leaves a spine of at least 169.19 um, or 170.10 um (45 rows) in
whole rows. The spine then grows by rows until the area near it holds the
estimated final cell area at 65% or less, which adds one row.

The final cell area is estimated from the first full pass. Its cells grew
from 252,886 um2 at the floorplan to 351,977 um2 after the clock tree and
the route repair, a factor of 1.392, and it routed without overflow with
that area at 64.4% of the area near the spine. The area near the spine is
the core width times the spine height, plus both strips within 300 um
above and below the spine, less the FIFO's footprint in that region. The
current netlist has 251,801 um2 of cells at the floorplan, so its final
cells are estimated at 350,506 um2. At 170.10 um the west layout's area
near the spine is 537,354 um2 and would be filled to 65.2%, so the spine
is 173.88 um.

The table below gives both outlines for the current netlist and the
partition's views of 1274.88 x 1062.18 um. The die width is 1.2 times the
die height rounded up to whole sites of 0.48 um, and every die adds margins
of 4.80 um at the sides and 3.78 um at the south and north edges.

======================================  ==================  ==================
Figure                                  Spine layout        West layout
======================================  ==================  ==================
Spine height                            181.44 um           173.88 um
Core height, 2 x 1062.18 + spine        2305.80 um          2298.24 um
Die                                     2776.32 x 2313.36   2767.20 x 2305.80
Die area                                6,422,628 um2       6,380,610 um2
Ratio                                   1.2001              1.2001
Core                                    2766.72 x 2305.80   2757.60 x 2298.24
Partitions and FIFO                     5,512,875 um2       5,512,875 um2
Free core                               866,628 um2         824,752 um2
Cell area at the floorplan              251,801 um2         251,801 um2
Starting utilization                    29.1%               30.5%
Area near the spine                     523,903 um2         551,104 um2
Estimated final cells near the spine    66.9%               63.6%
======================================  ==================  ==================

The spine layout's spine is set by the FIFO and not by the estimate, which
would ask for 189.00 um at 65%. After the global-route stage its cells
(339,612 um2) fill 64.8% of the area near the spine, and the west layout's
(349,029 um2) fill 63.3%, and neither overflows (section 2.6).

2.2 Partition array and FIFO
----------------------------

Each partition is mirrored so that its bank column lies on the die's west
or east side and its port edge faces the spine. The register ring runs from
the east end of the spine through u_part0 to u_part3 and back east.

=========  ========  =====  ===========
Instance   Column    Row    Orientation
=========  ========  =====  ===========
u_part0    east      south  MY
u_part1    west      south  N (R0)
u_part2    west      north  FS (MX)
u_part3    east      north  S (R180)
=========  ========  =====  ===========

In the spine layout the FIFO SRAM lies at the spine's west end, just above
the south-west partition, as FS with its pins facing north into the spine.
In the west layout it stands on the core's west edge as R90, with its pins
facing east across the corridor and its north end one halo (3.78 um) below
the spine. It lies south of the spine and not across it, because the global
router finds no horizontal track over an SRAM (section 1.2), and a FIFO
across the spine would cut the west pins off from the logic. Cells may use
the corridor over the FIFO's whole length.

The disparity ports, ``clk`` and ``rst_n`` lie on the west edge and the
result, ring and test ports on the east edge, all on Metal3 at a pitch of
1.68 um and centered on the spine.

2.3 FIFO read-data registers and tie cells
------------------------------------------

A read-data register is a flip-flop whose D pin the FIFO's ``A_DOUT``
drives directly (the 32 data bits of ``read_capture`` in ``rpd_ingress``).
As the partition's capture registers are, each is fixed before placement in
the first row or site column clear of the FIFO's halo at its pin edge,
centered on its pin, at the width of its scan twin. The ``A_DOUT`` pins are
17.68 um apart and the twin is 17.28 um wide, so along the spine layout's
north pin edge the 32 registers share one row without overlap, and along
the west layout's east pin edge each takes the row level with its pin. The
repair of the FIFO's outputs then finds room beside the pins, which the
layout review asked for after one output was left over its load limit.

In the west layout the registers run 700 um down the corridor, so their
clock gate is fixed at the corridor's end next to the spine. Placed by the
placer midway down the corridor, it took its clock over a leaf wire of
1.1 mm, and the placement estimate put the registers' clock 0.6 ns later
than the global routes did. The hold repair after the tree worked on that
estimate, and on the global routes the paths from the read-data registers
failed hold by up to 0.43 ns. With the gate fixed, its leaf wire runs
660 um along the spine, and the west layout's first route fails hold by
0.236 ns at most, on other paths (section 2.6).

The FIFO has 254 tied inputs (bit masks, the unused port's data and the
test inputs), each with its own tie cell. These are fixed at the floorplan
too, each in the free site nearest its pin within 40 um. Global placement
pulls a tie cell only toward its one pin, and along the west layout's
corridor it took them about 250 um from their pins, so that their wires ran
along the corridor and overflowed it at the repair stage of a first trial (a
total overflow of 103). Fixed, the farthest tie lies 15.3 um from its pin in
the spine layout and 12.5 um in the west layout, and the corridor does not
overflow.

2.4 Power grid
--------------

The top's grid ends in TopMetal2 straps 6.0 um wide at a pitch of 60 um,
which carry its supply pins. VDD and VSS straps are 24 um apart, above the
5 um that the kit requires between TopMetal2 lines wider than 5 um running
side by side for over 50 um. Over each partition a macro grid joins these
straps to the partition's TopMetal1 pins by vias alone. In the spine and the
strips, Metal1 rails join TopMetal1 straps 2.2 um wide at a pitch of 50.4 um.
An upright FIFO gets the same Metal5 macro grid as the banks. The turned
FIFO's Metal4 supply pins run along x, parallel to Metal5, so its macro grid
is TopMetal1 straps 2.2 um wide at a pitch of 25.2 um instead, which cross
those pins through stacked vias and join the TopMetal2 straps. The core's
TopMetal1 straps stop at the FIFO's halo.

2.5 Bounds by FIFO placement
----------------------------

The FIFO's short side of 136.97 um must fit across the spine, a side strip
or a band, and the 1.2:1 ratio turns that into a die. Every placement
shares the cell area at the floorplan (251,801 um2), the four partitions
(4 x 1274.88 x 1062.18 = 5,416,608 um2), the FIFO (702.83 x 136.97 =
96,267 um2), the margins, rows of 3.78 um and sites of 0.48 um. The table
below gives each placement's binding size, die and best starting
utilization.

==========================  =====================  =====================  =====================
Figure                      Spine                  West strip             South band
==========================  =====================  =====================  =====================
Binding size                spine 181.44 um        strip 181.97 um        band 181.44 um
Reason                      FIFO, halo, register   FIFO and 45 um         as the spine
                            row, ties, pin access  corridor
Smallest spine or band      181.44 um (48 rows)    173.88 um (46 rows)    181.44 um
Die height                  2313.36 um             2305.80 um             2313.36 um or more
Die width, sites rounded    2776.32 um             2767.20 um             2776.32 um or more
Die area                    6,422,628 um2          6,380,610 um2          6,422,628 um2 or more
Free core                   866,628 um2            824,752 um2            866,628 um2 or less
Starting utilization        29.1%                  30.5%                  29.1% or less
Built                       placed, routed         placed, routed         derived only
                            globally               globally
==========================  =====================  =====================  =====================

In the spine the FIFO needs 136.97 um, a halo of 3.78 um below it, the
halo and the register row above it and rows for its 254 tie cells and the
escape of about 100 signal nets, which the 181.44 um spine gives. In the
west strip the width bound alone (170.10 um) would give a die of
2762.88 x 2302.02 um (6,360,205 um2) and 31.3%, but its area near the spine
would be filled to 65.2% by the estimate. One trial at that spine routed
without overflow, but its global-route stage ended at -0.919 ns of setup
and -2.010 ns of hold: after the final repair the ``clk`` port's unbuffered
wire to the root of the clock-gate tree at the die center was routed at
0.751 pF and arrived 2.16 ns late. That fault lies in the clock tree and
not in the outline, and the trial was not repeated.

A south band must be as tall as the spine, for the same FIFO and pin
access, and the partition rows then stand together above it, so the die is
at least the spine layout's. The north partitions' 208 port nets would have
to reach the band through a plain channel of 40 um or less, which holds no
buffer. Their vertical layers offer at most 184 tracks in 40 um (Metal2 and
Metal4 at 0.48 um, TopMetal1 at 2.28 um), and 115 after the global router's
adjustments, for 208 nets over more than 1,062 um. The south band is
therefore not built.

No placement reaches the specification's 52%. At 52% the cells need
484,233 um2 of free core, a core of 5,997,108 um2 with the macros, and at
1.2:1 a die of 2691.97 x 2243.31 um. That die leaves a spine of 111.39 um,
less than the FIFO's 136.97 um, and a core 2682.37 um wide, less than the
2751.73 um that the partition array and the west strip need. The best
starting utilization of a built layout is 30.5%, in the west layout, and
31.3% at the west strip's width bound alone. The miss is caused by the
FIFO's short side under the fixed ratio, and the bound independent of
placement below shows that the growth of the top's cells caps the start
below 52% as well.

The two bounds below are derived and not built. ``scripts/outline_bounds.py``
computes them from the figures of this document, and with ``--check`` it
exits with 1 unless it reproduces the figures quoted here.

**Vertical spine.** The partitions stand in two columns with a vertical
spine between them. Each partition's port edge is then its east short side
(mirrored for the east column), opposite its bank column, and the channel
between the partition rows is plain. The partitions' pins would move from
the north edge to that short side, so the partition's pin plan changes too.
Without a spine the array is 2549.76 x 2143.56 um (ratio 1.1895, with the
19.20 um row channel), close to 1.2:1, so the spine's width sets the die
width and the ratio then sets a die height above the array's. The rows left
over form a band across the die at its south edge. The FIFO stands turned
(R90) in the spine with its pins facing a corridor, as in the west layout:
a halo of 5.0 um against the west partitions, 136.97 um of macro and a
corridor of 45 um, 187.20 um in whole sites. The area within reach of the
spine is the spine over the core's height plus the band within 300 um on
either side of it, less the FIFO's footprint, as in section 2.1.

======================================  =====================  =====================
Figure                                  At the FIFO's width    At 65% within reach
======================================  =====================  =====================
Spine width                             187.20 um              229.44 um
Die                                     2746.56 x 2290.68 um   2788.80 x 2324.70 um
Die area                                6,291,490 um2          6,483,123 um2
Ratio                                   1.1990                 1.1996
South band                              139.56 um              173.58 um
Area within reach of the spine          414,869 um2            539,526 um2
Estimated final cells within reach      84.5%                  65.0%
Free core                               735,933 um2            926,921 um2
Starting utilization                    34.2%                  27.2%
======================================  =====================  =====================

At the FIFO's width the die is 2.0% smaller than the kept layout's and
starts at 34.2%, but the estimated final cells would fill 84.5% of the area
within reach, against the 65% at which the first full pass routed. Holding
them at 65% takes a spine of 229.44 um, and the die then grows to
6,483,123 um2 at 27.2%, 1.9 points below the kept layout. Even at the
kept layout's own estimate of 66.9% (section 2.1) it needs 224.16 um, a die
of 6,460,327 um2 and 27.8%. The vertical
spine runs along the die's shorter side (a core 2283.12 um tall at the
FIFO's width, against the horizontal spine's 2766.72 um length), so at the
same thickness it holds less, and the FIFO takes a larger share of it. The
vertical spine therefore does not beat the kept layout with the logic
within reach.

The west ports (``clk``, ``rst_n`` and the disparity stream) and the east
ports (result, ring and test) would lie on their edges within the south
band's rows and run about 1275 um along the band to the spine, with their
port registers beside the pins and buffers in the band's rows, as the
strips hold them in the kept layout. The plain channel between the rows
could carry them too, but it is 19.20 um wide and holds no buffer, and the
``clk`` wire from the west edge would then run 1275 um unbuffered to the
tree's root, the fault recorded above for the west strip's narrowest
trial. The ``clk`` trunk would run along the band and up the
spine to the four partition clock pins at the spine's middle.

**Bound independent of placement.** Take every um2 of free core as within
reach of the logic. The core must hold the four partitions
(5,416,608 um2), the FIFO with its halo and its register row
(712.83 x 148.31 um = 105,720 um2) and the estimated final cells at 65%
(539,240 um2), 6,061,568 um2 together. At 1.2:1 that is a die of
2706.35 x 2255.29 um (6,103,606 um2), and in whole rows and sites
2708.16 x 2256.66 um (6,111,396 um2). Its starting utilization is 45.9%
(45.3% in whole rows and sites), 16.8 points above the kept layout and
6.1 points below the specification's 52%. At 52% the final cells would
fill 72.4% of the free core, because the top's cells grew by a factor of
1.392 from the floorplan to the route repair in the first full pass. The
65% limit is the project's own, from that pass, which routed without
overflow at 64.4%; a die at 52% was not tried. No outline that holds the
final cells at 65% meets the die-area goal of 6,050,509 um2, whatever the
placement: this bound's die is 0.9% over it.

2.6 Results at global route
---------------------------

Both layouts were placed and globally routed with the partition's current
views (1274.88 x 1062.18 um) and the same flow, through the clock tree, the
shift-mode hold repair and the global-route stage with its timing repair.
The clock tree and its settings were those of the first full pass.
The figures below are from the global-route stage's report, at the slow
corner for setup and at both corners for hold, with parasitics estimated
from the global routes.

======================================  ===============  ===============
Figure                                  Spine layout     West layout
======================================  ===============  ===============
Die area                                6,422,628 um2    6,380,610 um2
Starting utilization                    29.1%            30.5%
Cell area after the stage               339,612 um2      349,029 um2
Utilization after the stage             39.2%            42.3%
Global-route overflow                   0                0
Setup worst slack, first route          -0.327 ns        -0.477 ns
Hold worst slack, first route           -0.052 ns        -0.236 ns
Setup worst slack after repair          +0.213 ns        +0.312 ns
Hold worst slack after repair, fast     +0.067 ns        +0.049 ns
Hold worst slack after repair, slow     +0.153 ns        +0.191 ns
Stage run time, 4 threads               330 s            675 s
======================================  ===============  ===============

Both layouts route globally without overflow and close setup and hold at
the end of the stage. The west layout's die is 42,018 um2 (0.65%) smaller,
and it starts at 30.5% against 29.1%, so it is the smaller die that routes
and closes timing at global route. The spine layout stays the default
setting until the west layout has been taken through detailed routing and
sign-off.

The west layout's first route has more hold to repair, and its stage takes
twice as long (570 s of its 675 s go to the two repair rounds, against
210 s of 330 s in the spine layout). Its failing hold paths are scan
hops spread over the ring node, the fit, the broadcast register, the window
and the ingress, whose clock arrivals on the global routes differ from the
placement estimate that the tree's hold repair used. Its clock tree is
also wider: the ``ring_clk`` registers spread over 1.03 ns against 0.56 ns,
and the FIFO's clock pins hang 457 and 486 um from their leaf against 232
and 262 um in the spine layout, because they lie midway along the corridor.
Its first route also misses setup on the path from ``peak_valid`` to the
status words by 0.477 ns, which the repair closes.

No gcell overflows in either layout. The gcells whose mean use over the
signal layers exceeds 75% lie in the spine around the die center, where the
four partitions' ports meet, and in the spine layout also in the rows over
the FIFO's pin edge. The west layout's corridor stays below 75%.

2.7 Kept layout
---------------

Both layouts were then taken through detailed routing and the route repair
with the partition's clock tap (run record Closure pass, section 4). The
west layout routed and met flat setup and hold, but its flat ``clk`` window
came out at 0.825 ns at the slow corner against the specification's 0.7 ns,
because its top registers start 0.27 ns earlier than in the spine layout.
The spine layout met it at 0.606 ns and is kept, on a die 0.65% larger. Its
starting utilization of 29.1% stays a listed miss.

3. Scan chains
==============

Every flip-flop is swapped for its scan twin before the power grid is built,
with SCD looped to its own Q until the chains are stitched. After global
placement each clock domain gets one chain, traced from the flip-flops'
clock pins back to the ``clk`` or ``ring_clk`` port. A chain starts at its
``scan_in`` pin, always takes the nearest flip-flop left of the current
flip-flop's clock group (its clock gate, or the free tree) while that group
has any left, and ends at its ``scan_out`` pin. No flip-flop is left out. The last flip-flop must have a
reset driven by logic and a D input whose cone reaches no macro output and
no flip-flop without a reset, so that ``scan_out`` is known after reset, and
it is never a synchronizer's stage, a spare nor a flip-flop that drives a
port. With the spare flip-flops, the partition's chain 0 holds 3,084
flip-flops and chain 1 holds 172, and the top's own chains hold 1,913 and
750 (run release-1.4-rejudged); the partitions' chains are joined to the
top's scan ports in RTL. The order is
written to ``build/LEVEL/5_scan_stitch.chains``.

4. Results after placement and clock tree
=========================================

The figures below come from the stage reports in ``build/LEVEL/reports``, at
the slow corner with the 5% derates and the SDC's uncertainty, and
parasitics estimated from placement. All timing is in functional mode, with
the case analysis of the functional constraints holding ``test_mode`` and
``scan_en`` low; the shift mode is read alone with its own constraints. The
detailed placement stage (``6_detail_place``) buffers the ports and repairs
slew, load and fanout with both test ports free, so that their nets are
buffered too. The repair stage (``7_repair``) repairs setup with ideal
clocks. The clock stage (``8_cts``) builds the partition's trees and
repairs setup and hold, and the shift stage (``9_shift_hold``) repairs hold
in shift mode. The top's figures rest on the abstract of the partition's
repair stage and are estimates; its clock tree waits for views from the
partition's tree.

======================================  ===============  ===============
Figure                                  rpd_part         parana_rpd
======================================  ===============  ===============
Cells after the repair stage            30,172           14,054
Utilization after the repair stage      57.5%            31.0%
Setup WNS, detailed placement           -1.304 ns        -0.143 ns
Setup TNS, detailed placement           -110.8 ns        -0.143 ns
Setup WNS, repair stage                 0 (+0.038 ns)    0 (+0.173 ns)
Global-route overflow, repair stage     0                0
Run time, floorplan to repair stage     about 100 s      about 50 s
======================================  ===============  ===============

The partition's clock tree has cluster size 8, a buffer every 100 um on the
trunk, ``sg13g2_buf_16`` on the trunk and ``sg13g2_buf_8`` at the leaves.

======================================  ===============
Figure (rpd_part, slow corner)          Value
======================================  ===============
clk insertion, registers and SRAMs      2.05 to 2.35 ns
clk skew                                0.30 ns
SRAM clock pins against the mean        0.06 ns later
ring_clk insertion                      0.97 to 1.01 ns
Functional setup WNS after the tree     -0.001 ns, one endpoint
Functional hold, slow and fast          +0.045 ns, +0.030 ns
Shift setup and hold                    +13.17 ns, +0.030 ns
Utilization after the tree              64.2%
Global-route overflow after the tree    0
Run time of both clock stages           about 80 s
======================================  ===============

The tree and the hold repair add 55,000 um2: 1,295 hold buffers, most of
them on the bank inputs, whose hold time reaches 1.38 ns at the slow
corner, and 777 ``sg13g2_buf_16`` and 322 ``sg13g2_buf_8`` in the tree.

5. Checks
=========

``scripts/check_floorplan.tcl`` holds a placed database and the level's
settings to these targets and exits with 1 on any miss: the outline ratio,
the starting and placed utilization, legal and fixed macros, bank
orientations N and FS in their planned order, the channel regions and what
they hold, the capture registers in their channels, the strip between the
bank pairs, the partitions' slots and orientations, the plain column channel,
the side strips, every port on its planned edge and layer, the routing and
supply layers against the specification's limits, and one complete chain
per clock domain. At the top it also holds the FIFO to N or FS, or to R90
in the west layout, which is the one written exception, and it holds the
FIFO's read-data registers fixed at its pin edge, on their pins and clear
of each other, and its tie cells fixed within 40 um of their pins. A copy of
the placed partition with bank 1 rotated to R90 fails it on that bank's
orientation and on the bank leaving the core. A copy of the placed top with
the register on ``A_DOUT[0]`` moved ten rows from its pin fails it on the
read-data registers (``make test-floorplan``). The placed partition passes
all 37 checks. Both top layouts pass 30 of 31 and miss only the
utilization.
