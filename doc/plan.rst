.. ===========================================================================
.. plan.rst : Parana-RPD design specification
.. ===========================================================================

=================================
Parana-RPD design specification
=================================

Parana-RPD is the Hough-voting road-plane detector of a stereo driver-assist
SoC. It sits between the stereo matcher and the vision interconnect, votes
each valid disparity sample into a 32 pitch by 8 roll by 64 height
accumulator, and sends one 64-bit plane estimate per frame. It is built on
IHP SG13G2 with the fab's yield-approved cell list at 120 MHz, as a top level
(``parana_rpd``) that holds four identical hardened vote partitions
(``rpd_part``). The ports, registers and arithmetic are specified in the
interface datasheet. This document gives the structure, the clocking and the
floorplan.

1. Levels, clocks and modes
===========================

The levels, clocks and modes are named as in the table below.

============  ==============  ===========================================
Item          Name            Notes
============  ==============  ===========================================
Top level     ``parana_rpd``  13,000 cells of its own and one SRAM
Partition     ``rpd_part``    placed four times, u_part0 to u_part3;
                              planned at about 21,300 logic cells,
                              22,988 synthesized, at LANES 4
Main clock    ``clk``         8.333 ns, uncertainty 0.25 setup, 0.05 hold
Ring clock    ``ring_clk``    40 ns, asynchronous to ``clk``
Resets        ``rst_n``,      active low, asynchronous assertion,
              ``ring_rst_n``  synchronized release in each level
Modes         ``func``,       ``shift`` holds ``test_mode`` and
              ``shift``       ``scan_en`` at 1, both clocks at 40 ns
============  ==============  ===========================================

The number of vote lanes per partition, ``LANES``, sets the partition's size
and its speed. A sample takes ceil(16 / LANES) cycles in tracked mode and
ceil(64 / LANES) in acquisition.

The partition's planned size is the one that synthesis gives at LANES 4
with the one-bin peak report: 22,988 cells as synthesized, about 21,300
(21,323) without synthesis buffers and tie cells (run closure), 33% above
the requirements' first estimate of 16,000 cells. LANES 4 is the smallest
value of the accepted range, 3 to 5, that meets both throughput goals of 4
tracked and 16 acquisition cycles per sample: by the formula above 3 lanes
take 6 and 22. Five lanes would give 4 and 13, with a fifth lane's cells on
top: in the trial synthesis, on the RTL of then with the four-bin peak
report, five lanes gave 29,508 cells without buffers and ties against
25,067 at four (run trial-synthesis). The size was neither padded nor
trimmed to meet the estimate. The lanes (10,750 cells by unit, with four
lanes) and the four bank pipelines (4,804) are the largest units.

2. Data flow
============

2.1 Top level
-------------

The top level holds the units below, in data-flow order.

==================  =========================================================
Unit                Function
==================  =========================================================
``rpd_ingress``     input register and 256x32 two-port SRAM FIFO, with the
                    frame-end marker in a register array beside it
``rpd_window``      vote window, zero-disparity beats, frame-end commands,
                    discard after reset
``rpd_broadcast``   one command register fanned out to the four partitions,
                    one credit counter each
``rpd_merge``       best of the partitions' strongest bins
``rpd_readback``    27 counters of the peak's 3x3x3 neighborhood
``rpd_fit``         weighted least-squares sub-bin fit, one iterative divider
``rpd_track``       filter across frames, mode and next window
``rpd_result``      64-bit result register on plane_valid and plane_ready
``rpd_frame_ctrl``  frame-end sequence and start-up after reset
``rpd_ring_node``   ring node 0, configuration and status, clock crossings
==================  =========================================================

2.2 Partition
-------------

Each partition holds the units below.

======================  =====================================================
Unit                    Function
======================  =====================================================
``rpd_cmd_queue``       command input register and 8-entry queue with credits
``rpd_lane``            one candidate's height bin per cycle (LANES copies)
``rpd_arbiter``         one vote per bank and cycle, replay queues of 8
``rpd_bank``            512x32 two-port SRAM and its read-modify-write
                        pipeline (4 copies)
``rpd_peak_scan``       frame-end scan for the strongest bin
``rpd_part_ctrl``       command sequencing, readback, clear, status counters
``rpd_part_ring_node``  ring node 1 to 4 and the status registers
======================  =====================================================

2.3 Bank pipeline
-----------------

A bank takes one vote per cycle through four stages. R0 drives the read
address on port A. R1 captures ``A_DOUT`` in a register at the macro pins,
because the read access is 6.6 to 6.9 ns at the slow corner, and compares the
vote's word with the votes in R2 and R3 and with the history register W1. R2
takes the youngest of the three older writes to the same word (R3, W1, W2),
or else the captured read data, picks the half, adds one with saturation and
registers the word. R3 drives port B, and the write takes place at the end of
R3. W1 and W2 hold the last two written words, because a vote three cycles
older writes on the same edge at which the later vote reads.

2.4 Frame end
-------------

At a frame end the partitions drain their lanes, replay queues and banks,
snapshot their status counters, scan their banks and report their strongest
bin each, ranked as the merge ranks them. The top merges the four reports,
reads the neighborhood back, fits and filters, sends the result and writes the
next window. The partitions then
clear their banks through port B in 512 cycles. From a frame-end command until
every partition reports the clear done, the broadcast issues only readback,
clear and parameter commands, and the window holds the next frame's first
beat. The FIFO keeps accepting the next frame meanwhile.

3. Clocking
===========

3.1 Main clock
--------------

The ``clk`` tree runs from the west edge along the spine to the four
partition clock pins at the die center, and each partition builds its own
tree behind its pin. The top's own registers and the FIFO SRAM are balanced
against the partitions' internal latency, so that every register and SRAM
clock pin lies within 5.1 ns of the ``clk`` port and within 0.7 ns of each
other. The window is shared as 0.2 ns by which SRAM clock pins may lead and
0.5 ns of register spread. The SRAM read path closes without the lead:
8.333 - 0.25 - 6.95 - 0.30 - 0.05 leaves about 0.78 ns at the slow corner.

Each partition builds its trees with the project's own builder, planned
from the loads below rather than for skew alone (release 1.2). The kit's
fanout limit of 8 binds every stage, so each stage takes at most eight
loads, split in halves across their wider side until each part fits, with
one buffer at the part's centroid.

==========================  =====  ==========================================
Load on ``clk``             Count  Leaf
==========================  =====  ==========================================
Free flip-flops             1,478  smallest buffer for the part's load
Bank capture registers        128  ``sg13g2_buf_8``, as release 1.1
SRAM clock pins                 8  ``sg13g2_buf_8``, one leaf for each SRAM
Clock gates                    21  join a stage of the free tree
Gated flip-flops            1,446  in each gate's own tree
==========================  =====  ==========================================

A buffer is the smallest whose load, its inputs and 1.5 times the half
perimeter of the part at 0.145 fF/um, stays under 55 fF (``buf_2``),
110 fF (``buf_4``), 220 fF (``buf_8``) or 440 fF (``buf_16``), which keeps
its output slew near 0.2 ns at the slow corner. Eight flip-flops and their
wire come to about 40 fF, so most leaves are ``buf_2``. The bank capture
registers and the SRAM clock pins keep ``buf_8`` leaves, because every
picosecond of extra clock-to-output delay or SRAM lead comes off the bank
turnaround path into the SRAM write port. The last buffer of the free tree
stands beside the clock pin.

The only clock gate of the cell list, ``sg13g2_slgcp_1``, has drive 1, so
each gate drives one buffer beside it, and its registers get a tree of their
own below that buffer. Each gate then joins the free tree at the stage whose
depth, at about 0.28 ns a stage at the slow corner, is nearest its own
latency (the gate's 0.25 ns and its tree). The gated and free groups are
then balanced by delay at the slow corner: each group that arrives early
gets ``sg13g2_buf_2`` delay buffers (about 0.12 ns each) before its leaf or
its gate, up to the latest group less 0.22 ns. Each SRAM gets delay
buffers before its leaf until it is at least 0.09 to 0.10 ns behind the
registers' mean, as far behind as in release 1.1's routed partition
(0.075 to 0.091 ns), so that no bank SRAM leads more than it did. A tree
is accepted only with positive setup slack at the slow corner after the
tree stage. ``ring_clk`` gets the same tree without gates.

Routing moves the SRAM leaves against the registers. In release 1.3 the
tree stage left banks 0 and 1 about 0.15 ns behind the mean, and the
routed partition 0.037 and 0.050 ns. The partition's route repair
therefore balances each bank SRAM again on the routed stage's extraction
at the slow corner. The lag is read as the SRAM lag check reads it: the
earlier of the SRAM's two clock pins less the mean of every flip-flop on
``clk``, late and rising. An SRAM that lags less than release 1.1's figure
for its bank gets ``sg13g2_buf_2`` delay buffers before its own leaf,
whose loads are the SRAM's clock pins and the antenna diodes beside them,
one for each 0.12 ns that it is short, and a second pass on the new
buffers' estimate adds one where a buffer gave less. The figures are
0.091, 0.091, 0.076 and 0.075 ns for banks 0 to 3, each with 5 ps added
for the routes that the repair changes. A bank that already lags more is
left as it is. The hold repair that follows covers the SRAM inputs that
each delay buffer brings under its margin at the fast corner.

The top builds both its trees with the same builder and rules (release
1.3), so that its leaves are of the partitions' sizes and both levels scale
alike from the slow to the fast corner. Its loads differ from the
partition's:

=============================  =====  ==========================================
Load at the top                Count  Tree
=============================  =====  ==========================================
Free flip-flops on ``clk``       988  sized leaves, at most 150 um across
Clock gates                       14  join a stage of the free tree
Gated flip-flops                 878  in each gate's own tree
FIFO clock pins                    2  one sized leaf
Partition ``clk`` pins             4  the partition tap, off the tree
Flip-flops on ``ring_clk``       743  sized leaves
Partition ``ring_clk`` pins        4  join the stage nearest their insertion
=============================  =====  ==========================================

A stage of the top's tree takes about 0.40 ns at the slow corner, against
0.28 ns in the partition, because its upper nets run along the 2.7 mm
spine, and the gates join by that figure. A leaf is split where its
registers lie more than 150 um apart, since one register of a gate's group
1.1 mm from the rest ran 0.1 ns behind its leaf. Every leaf, gated or not,
is then delayed to at least the latest leaf less 0.1 ns at the slow corner,
and a delay that every leaf under a tree cell needs is placed once before
that cell. The window is 0.1 ns rather than the partition's 0.22 ns because
a top path must not lose more than 0.1 ns of setup to skew between its
launch and capture registers. Registers that talk to each other across
leaves are next brought within 0.07 ns where their leaves allow: a leaf
that captures from a later one gets a delay buffer if what it launches can
take it, and a leaf that launches into an earlier one loses a delay buffer
that serves it alone or gets the next larger buffer. The routed tree's
leaves spread about twice as far as the placement's estimate, so the route
repair balances them once more on the extraction.

A single ``sg13g2_buf_16`` beside the ``clk`` pin, with an antenna diode on
the port's net, drives a chain of ``sg13g2_buf_8`` every 300 um along the
spine's north edge to the center of the four partition ``clk`` pins, and
``sg13g2_buf_4`` delay buffers there, up to the split. From the split one
branch runs to the top tree's root, the other to the tap's
``sg13g2_buf_8``, which drives the four partition pins. The chain is common
to every launch and capture path between the top and a partition, so the
common-path pessimism removal takes back its derates. The delay buffers of
the chain bring the top's registers to 3.19 ns at the slow corner, so that
the flat mean insertion stays within 0.1 ns of release 1.1's 3.217 ns; the
SoC balances its own tree to that mean. The tap's delay buffers, or delay
buffers before the top tree's root where the top tree is the shorter
branch, bring the partition pins to the top registers' mean less the
partition's insertion from its slow view and a further 0.10 ns, because
the partitions' registers ran that far behind the top's in the flat session
of release 1.2. The route repair trims the tap, the chain and the FIFO's
clock pins on the extraction, and the FIFO's clock pins are kept at least
0.03 ns behind the top registers' mean, so that they lead the flat mean by
no more than release 1.1's 0.067 ns. ``ring_clk``'s tree ends in one
``sg13g2_buf_16`` beside its pin, with a diode on the port's net.

3.2 Ring clock and crossings
----------------------------

The ring clock runs at 25 MHz and is asynchronous to ``clk``. Configuration
crosses from the ring domain to ``clk`` and status crosses back, each through
a four-phase handshake whose request and acknowledge pass two-flop
synchronizers. The data is held stable in the source domain for the whole
handshake, so its paths are bounded with ``set_max_delay`` at one ``clk``
period and have no hold check.

3.3 Clock gates
---------------

Clock gates use ``sg13g2_slgcp_1``, whose scan enable is driven by
``scan_en``. They sit in front of register groups that are idle most of the
time: the lane pipelines, the peak scan, the readback and the fit.

3.4 Clock slew
--------------

Both levels' constraints limit the transition on every clock path to
0.5 ns in both modes (``set_max_transition -clock_path``), so that a tree
built for power does not trade edge rate for it. A drive-1 clock gate
reaches 0.5 ns near 78 fF at the slow corner, which the buffer beside each
gate avoids. The flat clock-tree check reads the slew at every pin of both
levels' trees on the final layout, at the slow, typical and fast corners in
both modes, and fails where one is over.

3.5 Clock power
---------------

Power is judged on the testbench's workload at the typical corner, as the
sign-off power check measures it. Release 1.1's partition drew 39.43 mW,
of which its clock trees drew 12.90 mW (run release-1.1). The partition's
goal is at most 31.5 mW, 20% below that. In release 1.2 the partition drew
30.60 mW and the top's own cells 15.50 mW, of which its clock trees drew
8.87 mW (run release-1.2). The top's trees must draw at most half of that,
so the block's goal is at most 133.5 mW: four partitions at 30.60 mW and
the top's own cells at no more than 11.1 mW.

In release 1.3 the partition drew 30.60 mW and the top's own cells 9.81 mW
(run release-1.3). Release 1.4 adds spare cells to both levels (section 8)
and allows 1% for their flip-flops' clock pins and their leakage. The
partition's goal is then at most 30.9 mW and the top's own cells at most
9.9 mW, which with four partitions make the block's 133.5 mW. The top's own
share is the top's sign-off power table without the partitions, and ``make
power-breakdown`` holds it to that limit and lists the spare cells apart
from the logic.

3.6 Setup and skew at the top
-----------------------------

The top's worst setup slack at the slow corner must be at least release
1.1's +0.173 ns, a goal of the sign-off run. The route repair estimates
the nets that it changes from global routes, which can read faster than
their routes do once extracted, so the top's ECO stage sizes cells up on
the fill stage's extraction until the worst path at slow is 0.1 ns past
the goal, with no new buffer or net. No path between two of the
top's own registers (flip-flops and the FIFO's clock pins) in one clock may
lose more than 0.1 ns of setup to skew, which is the late arrival at the
launch register's clock pin less that at the capture register's, at the
slow corner on the final layout. The project's check ``skew-loss`` traces
every such pair. The derates' share is not counted there: it falls on the
branches below the chain, and the setup goal covers it.

4. Floorplan
============

The outlines, utilizations and channel widths are derived in the floorplan
document. The partitions are 1.2:1 and start at 53%, and the top is 1.2:1 and
targets 52%.

In the partition the four banks form one column along the west edge, as two
pairs that face each other across a pin channel of 80 um, which the
floorplan document derives from the nets that must leave it. A channel
holds only its banks' ``A_DOUT`` capture registers, the hold buffers of the
SRAM inputs, the tie cells and the small spare clusters of section 8. The rest of each bank pipeline sits in the
logic column at the channel's mouth, beside the command queue, lanes, arbiter
and peak scan. The ports lie on the inner part of the north edge, which faces
the top's spine, with ``clk`` at the north-east corner. Banks are placed as N
and FS only.

At the top the partitions form a 2x2 array, mirrored so that their bank
columns lie on the die's west and east sides and their port edges face a
horizontal spine between the rows. The spine holds the top's logic: the FIFO
SRAM at its west end beside the disparity pins, the broadcast register at the
die center, merge, readback, fit and filter east of it, and the result and
ring node at the east end. The vertical channel between the columns is plain
and at most 40 um wide.

5. Power and routing
====================

Partitions route signals on Metal1 to Metal5 and carry their grid on Metal5
and TopMetal1, with Metal5 straps crossing the banks' Metal4 supply pins. The
top routes signals up to TopMetal1 and supplies power on TopMetal2 straps
that join the partitions' TopMetal1 pins. TopMetal2 lines wider than 5 um
keep 5 um apart where they run side by side for over 50 um. The static
IR-drop budget of 3% per rail is shared as 2.0% inside a partition and 1.0%
at the top.

Antenna ratios are repaired with ``sg13g2_antennanp`` diodes at each level.
The routed database holds only a level's own wiring, so the router's
antenna check cannot see a hardened block's wiring behind its pins: an
SRAM's own wire behind an input pin takes up to 41% of the ratio limit,
and a partition's wiring joins each net across its edge. On the GDS a
driver or a diode protects a gate only from the metal layer that joins it
to the gate, so a block's output driver may protect none of the gates
outside it on the lower layers. At both levels every input pin of an SRAM
or a partition, clock pins included, and every gate input that such a
block's output drives therefore has a diode within 40 um of it on its net;
a tied pin's own tie cell within 40 um stands in for the diode. The flow
places them at global route and again after each repair that buffers
(``flow/openroad/block_diodes.tcl``), and its last stage stops when a pin
has neither. The partition's abstract is annotated with the gate and
diffusion area on each pin's net and the net's own wiring by layer, and
the top reads the annotated abstract from its floorplan on (integration
datasheet, section 1.4). The own check ``antenna-gds`` runs the kit's
antenna deck on each level's whole GDS, macros included, with drivers and
diodes counted only from the metal that joins them; a ratio up to 220
against the limit of 200 may stand (the sign-off command's closing notes
for the kit).

6. Cell list, scan and test
===========================

The cell list removes every four-input NAND and NOR, every AOI or OAI cell
with a three-high stack, every drive-1 flip-flop and latch except the clock
gates, and the drive-1 inverter, buffer and delay cells. A script derives it
from the installed kit's Liberty at build time, and every tool reads it as
its don't-use list. All three delay cells have drive 1, so hold is repaired
with buffers.

Every register is a scan flip-flop. Chains stay within one clock domain,
because the list leaves no lockup latch, and no chain ends on a
synchronizer stage or a spare. A chain takes the nearest flip-flop of the
current clock gate's group while that group has any left, because a gate's
registers arrive up to 0.3 ns before the free tree's and every step between
the two needs hold buffers on the scan path. In ``test_mode`` the reset synchronizers are
bypassed so that the reset ports control every register.

7. Verification
===============

A reference model written from the interface datasheet produces the test
cases. The self-checking top-level testbench is written from the datasheet,
separately from the RTL, and tests each partition where it stands. One of its
runs is a sustained workload that prints the tracked and acquisition cycles
per sample and the conflict rate. The replay, forwarding and credit rules are
model-checked in Murphi before the bank and arbiter RTL (``make model``).

8. Spare cells and metal-only ECOs
==================================

8.1 Clusters
------------

Both levels carry clusters of spare cells in their base layers, so that a
late functional fix can be made in Metal1 to Metal4 alone. The cells are
taken from the approved list without regard to any particular change. A
full cluster holds the cells below, about 258 um2, and a small one in a
bank pin channel holds one flip-flop, a NAND2, a NOR2, an inverter, a MUX2
and a diode. Tie cells come on top of both.

========================  ======  ==========================================
Cell                      Count   Connections in the base
========================  ======  ==========================================
``sg13g2_sdfrbpq_2``      2       ``clk`` tree sink, domain reset, scan chain
``sg13g2_nand2_1``        2       inputs tied low, output open
``sg13g2_nor2_1``         2       inputs tied low, output open
``sg13g2_inv_2``          2       input tied low, output open
``sg13g2_and2_1``         1       inputs tied low, output open
``sg13g2_or2_1``          1       inputs tied low, output open
``sg13g2_mux2_1``         1       inputs tied low, output open
``sg13g2_xor2_1``         1       inputs tied low, output open
``sg13g2_a21oi_1``        1       inputs tied low, output open
``sg13g2_o21ai_1``        1       inputs tied low, output open
``sg13g2_buf_2``          1       input tied low, output open
``sg13g2_antennanp``      1       pin open
========================  ======  ==========================================

Each cluster within 300 um of the partition's ring node, and within 600 um
of the mean place of the top's ``ring_clk`` registers, adds a flip-flop on
``ring_clk``. The top's ring registers span 665 um around their mean, and
with a ``ring_clk`` flip-flop in every top cluster the ring tree crossed the
die (insertion 0.97 to 1.78 ns at the tree stage against 0.74 to 1.38 ns). The same top
clusters also add a ``clk`` flip-flop whose reset is tied high, as the held
registers of the ring node's handshakes have it, because such a register
cannot be made from a flip-flop on the reset net.

A spare flip-flop is a full member of its domain: its clock pin is a sink
of the domain's tree and is balanced with the others, its reset pin is on
the domain's reset net (or tied high, as above), its scan enable is
``scan_en`` and it sits on the domain's chain. Only its data input is tied.
All other spare inputs are tied low through ``sg13g2_tielo`` cells of at
most eight loads each, the kit's fanout limit, and the outputs are open, so
spare logic draws leakage alone and a spare flip-flop its clock pin's power.
Spare instances are named ``spare_NN_KIND_K``, so that the repairs, which
leave every spare but the flip-flops untouched, the checks, the clock
inventory, the power breakdown and an ECO's frozen table find them.

8.2 Placement
-------------

``spares.tcl`` places the clusters at the start of the scan-stitch stage,
after global placement and before the chains and the tree. Its points are
derived from the placed standard cells: the logic cell farthest from every
point so far seeds the next one, which moves to the logic cell nearest the
mean of the cells within 175 um of the seed. It stops when every logic cell
lies within 175 um of a point, and a cluster whose point lies in a bank pin
channel takes the small mix and joins the channel's region. Every placed
logic cell must lie within 200 um of a cluster's center. The stage fails
otherwise, and the floorplan check holds the placement to the same rule at
any later stage; the 25 um between the two allows for legalization and for
the tree, hold and repair buffers that come after the clusters. The outlines
and starting utilizations are unchanged, and the placement density rises by
the spares' share.

8.3 Use in a metal-only ECO
---------------------------

A metal-only ECO synthesizes the changed RTL, takes the fan-in cones of the
changed registers cut at registers and ports that the base already has, maps
them onto the spare masters and assigns each cell to the nearest free spare
of its master. It reconnects data pins only. A spare flip-flop keeps its
clock, reset, scan enable and chain, since a tree built to eight loads a
stage has no free input for a late sink, and only its data input leaves its
tie cell. Inputs of used gates leave their tie cells in the same way. No cell
is added, removed, moved or resized, and the routes change on Metal1 to
Metal4 and Via1 to Via4 only, so that the base layers, Metal5, TopMetal1,
TopMetal2 and the vias to them keep their masks. Antennas on rerouted nets
are repaired by layer changes or a spare diode. At the partition the same
rules hold, and its views must then be written again for the top.

8.4 ECO 2
---------

ECO 2 makes bit 16 of the result ``edge`` (interface datasheet, section 6.1)
on the top. It takes eight spare flip-flops: the four faces of the edge
test (pitch, roll, height and the tracked window), the edge flag, the
result's bit and the status handshake's held bit on ``clk``, and the
destination bit on ``ring_clk``. The faces are registered because the test
in one cycle needed 39 gates spread over five to eight clusters, which read
-0.549 ns of setup at slow with 15 pins over the slew limit on the
development top; the result takes the flag long after the peak settles.
The held bit takes a spare whose reset is tied high, like the other held
bits, so that ``rst_n`` during a status transfer cannot clear it alone.
The change also reaches one register of the base, the ring node's read
data bit 16 (``u_ring_node.reg_write_data[24]``), whose input is mended
on a net of the base with two gates. The patches to the RTL, the model and
the testbench are in ``eco/`` and make applies them to a copy; the layout
stage is ``flow/eco2.mk``.

