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
H therefore solves (1.2 H - 9.60)(H - 7.56) = core area, and the core is
rounded up to whole rows and sites. The table gives the derivation for the
current netlist.

======================================  ==================
Figure                                  Value
======================================  ==================
Synthesized cells (with buffers)        34,544, 469,344 um2
Cell area at the floorplan              455,262 um2
Bank footprints, 4 x 685.49 x 219.77    602,601 um2
Core area at 53%                        1,461,585 um2
Core                                    1328.64 x 1107.54 um
Die                                     1338.24 x 1115.10 um
Die area                                1,492,271 um2
Ratio                                   1.200
Starting utilization                    52.4%
======================================  ==================

The figures are those of the netlist at the RTL freeze (run full-pass).

1.2 Bank column and pin channels
--------------------------------

The banks stand on the west core edge, from south to north as FS, N, FS and
N, so that banks 0 and 1 face each other across one pin channel and banks 2
and 3 across the other. Each bank has all its pins on one long edge. A
channel is 80 um tall, so the column needs 4 x 219.77 + 2 x 80 = 1039.08 um.
The lower pair sits on the south core edge and the upper pair on the north
one, and the 49.56 um left between the backs of the pairs holds no rows.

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
pins and the buffers that the electrical repair puts on their pins. A capture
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
ratio then sets the width. The spine must hold the 136.97 um FIFO macro and
its pin access, so it is 181.44 um (48 rows). The vertical channel between
the partition columns is plain and 19.20 um wide, within the specification's
40 um. What the width leaves beside the array forms two strips of 98.88 um,
which hold the port registers next to the pins. Cells may use a strip only
within 300 um of the spine.

======================================  ==================
Figure                                  Value
======================================  ==================
Core height, 2 x 1115.10 + 181.44       2411.64 um
Die                                     2903.04 x 2419.20 um
Die area                                7,023,034 um2
Ratio                                   1.200
Partitions and FIFO                     6,065,352 um2
Free core                               912,584 um2
Cell area at the floorplan              252,886 um2
Starting utilization                    27.7%
======================================  ==================

The top misses the 52% target. At 52% its cells would need 486,319 um2 of
free core, which with the partition array and the 1.2:1 ratio means a spine
of about 108 um. That cannot hold the 137 um FIFO macro, whose pins all lie
on a long edge. A layout that puts the FIFO and the top's logic in a band
along the south edge needs the same band height and so the same outline and
utilization, and it moves the north partitions' ports 1,100 um away from
the logic that drives them. The partitions block every layer up to
TopMetal1, so those nets would run around the array. The spine layout is
therefore kept, and the utilization miss stands, caused by the FIFO's
height under the fixed ratio.

2.2 Partition array
-------------------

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

The FIFO SRAM lies at the spine's west end, just above the south-west
partition, as FS with its pins facing north into the spine. The disparity
ports, ``clk`` and ``rst_n`` lie on the west edge and the result, ring and
test ports on the east edge, all on Metal3 at a pitch of 1.68 um and
centered on the spine.

2.3 Power grid
--------------

The top's grid ends in TopMetal2 straps 6.0 um wide at a pitch of 60 um,
which carry its supply pins. VDD and VSS straps are 24 um apart, above the
5 um that the kit requires between TopMetal2 lines wider than 5 um running
side by side for over 50 um. Over each partition a macro grid joins these
straps to the partition's TopMetal1 pins by vias alone. In the spine and the
strips, Metal1 rails join TopMetal1 straps 2.2 um wide at a pitch of 50.4 um,
and the FIFO gets the same Metal5 macro grid as the banks.

3. Scan chains
==============

Every flip-flop is swapped for its scan twin before the power grid is built,
with SCD looped to its own Q until the chains are stitched. After global
placement each clock domain gets one chain, traced from the flip-flops'
clock pins back to the ``clk`` or ``ring_clk`` port. A chain starts at its
``scan_in`` pin, always takes the nearest flip-flop left and ends at its
``scan_out`` pin. It never ends on a synchronizer's first stage, and no
flip-flop is left out. The partition's chain 0 holds 3,310 flip-flops and
chain 1 holds 169. The top's own chains hold 1,874 and 743, and the
partitions' chains are joined to the top's scan ports in RTL. The order is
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
per clock domain. A copy of the placed partition with bank 1 rotated to R90
fails it on that bank's orientation and on the bank leaving the core. The
placed partition passes all 37 checks. The top passes 28 of 29 and misses
only its utilization.
