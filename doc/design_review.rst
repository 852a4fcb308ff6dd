.. ===========================================================================
.. design_review.rst : review findings and their coverage
.. ===========================================================================

========================
Parana-RPD design review
========================

1. Findings
===========

The plan was reviewed against the requirements before design work. Each
finding below gives the failing case, its severity, the fix that the plan
took and the test or run that covers it. Runs named ``+test=NAME`` are runs of
the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Votes to one word in cycles 0 and 2: the later read misses the
       earlier write, and one vote is lost.
     - critical
     - History registers W1 and W2 hold the last two written words. R1
       compares against R2, R3 and W1, and R2 takes the youngest match among
       R3, W1 and W2.
     - bank pipeline model (``make model``: passes, and fails without W2),
       +test=latency_conflicts (passes, run bench-rtl)
   * - R2
     - A four-register loop behind a registered ready lets six commands
       reach a four-entry queue, and commands are lost.
     - critical
     - Credit flow control: one counter per partition from 0, one credit
       pulse per freed entry, 8 returned after reset and the bank clear.
     - vote message model (passes; fails without the stall),
       +test=workload and +test=backpressure (pass, run bench-rtl)
   * - R3
     - The next frame's samples follow a frame-end command into the queues
       with the old window, are erased by the clear or block the readback.
     - critical
     - From a frame end until every clear is done only readback, clear and
       parameter commands are issued, and the window holds the next frame.
     - vote message model (fails with an early next-frame sample),
       +test=basic and +test=workload (pass, run bench-rtl)
   * - R4
     - The top spine cannot hold the 137 um FIFO SRAM at 52% and 1.2:1.
     - critical
     - The outline is derived from a spine sized for the FIFO, the resulting
       utilization is stated, and a south-band layout is compared.
     - floorplan document: 27.7% at the start, a listed miss (run full-pass)
   * - R5
     - An empty frame fits 27 zero counts, divides by zero and moves the
       window off the road.
     - major
     - Minimum peak count: below it the fit and filter are skipped and the
       result says no plane.
     - +test=empty_weak (passes, run bench-rtl)
   * - R6
     - A zero-disparity or out-of-window beat with the frame-end marker is
       dropped, and two frames merge.
     - major
     - A dropped beat that carries ``disp_last`` becomes a frame end.
     - +test=framing (passes, run bench-rtl)
   * - R7
     - Bank (r + h) mod 4 makes conflicts the normal case.
     - major
     - Bank ``(r[1:0] + h[4:3]) mod 4``, so consecutive roll bins meet
       different banks unless their heights straddle a multiple of 8.
     - +test=workload (34.16% of votes replayed), +test=latency_conflicts
       (pass, run bench-rtl)
   * - R8
     - A window change in two registers tears across a frame start, or a
       ring reset clears the held set while it is read.
     - major
     - Staging registers, commit, a launch register that no reset clears,
       and application at the frame start.
     - +test=config and +test=resets (pass, run bench-rtl)
   * - R9
     - A packet in the first ring cycle after a release reaches a node still
       in reset, and the first frame after ``rst_n`` runs on defaults.
     - major
     - Nodes wait for a start of packet, which may enter on the 5th ring
       edge after the release, and ``disp_ready`` stays low until a copy
       has landed.
     - +test=resets (passes, run bench-rtl)
   * - R10
     - SRAM clock pins 0.5 ns early leave 0.2 ns for every register of both
       levels.
     - major
     - The lead is capped at 0.2 ns and 0.5 ns is kept for register spread.
       SRAM input hold is repaired with buffers.
     - flat insertion and skew script (open until both trees exist);
       partition alone: SRAM pins 0.06 ns late, skew 0.30 ns
   * - R11
     - A 60 um pin channel cannot hold two bank pipelines.
     - major
     - The channel holds only the capture registers, hold buffers and ties.
     - congestion map: overflow 0 with 80 um channels (placement-closure)
   * - R12
     - Latency counted from the queue output, and 3 or 5 lanes give 24 or 16
       acquisition cycles.
     - minor
     - Latency counts from the input register, and lanes take candidates in
       flattened (pitch, roll) order.
     - partition latency of 9 cycles (unit bench), 4 and 16 cycles per
       sample (run bench-rtl)

2. Further cases
================

A second reading of the plan gave the cases below. Each is entered with the
outcome of its test on the design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - Tracked mode never returns to acquisition when the plane leaves the
       8-bin pitch window, since only the window is voted.
     - major
     - ``lost_limit`` consecutive frames without a valid peak return the
       tracker to acquisition (interface section 5.5).
     - +test=tracked (passes, run bench-rtl)
   * - S2
     - A ring reset during or outside a transfer leaves two different
       configurations in the two domains.
     - major
     - The launch register is never cleared. After each ring reset the
       defaults are transferred once the handshake is idle.
     - +test=resets (passes, run bench-rtl)
   * - S3
     - A second commit while the ``clk`` side is in reset is lost or mixed
       with the first.
     - major
     - A pending set keeps the last commit and follows the transfer in
       progress.
     - +test=resets (passes, run bench-rtl)
   * - S4
     - The partition scan keeps the first of equal maxima in its own read
       order and can discard the lowest index.
     - major
     - The scan ranks by count and then by global bin index, as the merge
       does. Since the one-bin report, each bank keeps its first strongest
       bin in read order, which is its lowest index, and the four bank
       bests are ranked by count and global index.
     - +test=ties (passes, run bench-rtl; with equal maxima across banks
       and partitions, run closure)
   * - S5
     - After a mid-frame ``rst_n`` the rest of the frame is fitted as a whole
       frame.
     - major
     - Beats are discarded through the first ``disp_last`` after each
       release, with one result flagged resync.
     - +test=resets and every case's first frame (pass, run bench-rtl)

3. Findings from layout and gate-level runs
===========================================

The first full pass to GDS gave the cases below. Slack figures are at the
slow corner in mode ``func``, on extracted parasitics unless stated.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - L1
     - The command queue's read pointer drives an 8-way mux of 35-bit
       entries, and the decode behind it reaches ``rsp_data`` and the
       credit count: -0.52 ns once routed.
     - major
     - The queue holds its head in a register, loaded with the next entry
       or the command being written into it.
     - bench (12 runs pass); routed partition setup +0.104 ns (run
       full-pass)
   * - L2
     - The status gate's enable is decoded from the queue head, and the
       gate is clocked near the tree's root, about 1.4 ns before the
       registers: -0.31 ns once routed.
     - major
     - The snapshot is registered; the counters hold in the cycle between,
       since the sequencer is then in its scan with no lane busy.
     - bench, status words against the model in every run; routed
       partition setup (run full-pass)
   * - L3
     - The bank's forward flags fan out to all 32 bits ahead of the
       incrementer: -0.33 ns once routed.
     - major
     - Each forwarding source is counted up before the select.
     - bench; routed partition setup (run full-pass)
   * - L4
     - The capture registers in the pin channels drive the peak scan's
       compares about 1 mm away: -0.40 ns once routed.
     - major
     - The returned words pass a register of their own before the scan,
       one cycle more at each frame end.
     - bench; routed partition setup (run full-pass)
   * - L5
     - At the top, registers behind a clock gate are clocked about
       0.45 ns after the free ones, and the top's registers spread over
       1.0 ns at the slow corner, above the 0.7 ns window.
     - major
     - Leaves of free registers get buffers in series up to the gated
       registers' mean arrival. The partitions' registers then lie below
       that mean, and their clock pins need about 0.3 ns more delay.
     - flat clock-tree check: 0.825 ns at the slow corner (run full-pass);
       closed by the partition tap of review L10, 0.606 ns (run closure)
   * - L6
     - On the tree builder's macro tree the FIFO's clock pins came 0.4 ns
       after the registers that feed them; with its 0.94 ns hold time the
       hold repair ran out of buffers.
     - major
     - The FIFO's clock pins hang on register-tree leaves.
     - top hold +0.068 ns at the fast corner (run full-pass)
   * - L7
     - From a random start, a register behind a closed clock gate kept
       its random value through reset in gate-level simulation, because
       the reset synchronizer's output started low and never fell.
     - minor
     - The bench holds both resets high for four ``ring_clk`` periods
       before the first reset.
     - gatesim, 24 of 24 runs from three random starts and all ones
       (partition run full-pass)
   * - L8
     - Ranks 1 to 3 of each partition's peak list change no top-level
       output: the merge's best peak is always a partition's rank 0. Two
       peak-scan mutants survive for that reason.
     - minor
     - Closed. Each partition reports one bin, its strongest by count and
       then lowest global index, and the merge ranks the four reports the
       same way. The peak scan fell from 8,701 to 1,737 cells.
     - +test=ties (more than four equal maxima in one partition, equal
       maxima across partitions, saturated ties in all four); model unit
       tests; run closure

4. Review of the changes after the first full pass
==================================================

The changes that followed the first full pass (the one-bin peak report, the
partition's new outline, the scan chain ends, the top's clock tap and the
FIFO's read-data registers) were reviewed against the specification before
the closure run. The C rows are the review's cases, and the L rows are
cases that the closure's own runs found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - With one peak report a partition, a merge that waits for four never
       completes, no result or clear follows, and ``disp_ready`` stays low
       until ``rst_n``.
     - critical
     - ``rpd_part_ctrl`` sends one PEAK and ``rpd_merge`` counts a
       partition complete after its one peak. ``rpd_frame_ctrl`` waits for
       the merge's done alone and needed no change.
     - every bench run fails on a frame closed by ``disp_last`` without a
       result within 40,000 cycles (the old merge failed all 12 runs on it);
       Murphi variant ``votes_four_peaks_awaited`` deadlocks
   * - C2
     - The partition's views read about 0.04 ns more hold slack on boundary
       paths than its flat netlist, so a top closed on the views at
       +0.030 ns would read about -0.011 ns flat.
     - major
     - The top repairs hold with 0.12 ns of margin, 0.04 ns above the
       partition's 0.08 ns, and a flat timing check of both levels after
       the top's route repair stops the flow on a miss. The repair itself
       reads the views with that margin, not the flat netlist.
     - flat timing in the flow and in ``make signoff``: hold +0.074 ns at
       the fast corner, with the 0.05 ns uncertainty (run closure)
   * - C3
     - A FIFO output over its load limit, because its repair buffer was
       legalized far from the pin.
     - major
     - The FIFO's 32 read-data registers and its 254 tie cells are fixed
       beside its pins before placement.
     - sign-off electrical check of the top (run closure); floorplan
       check and its planted fault (``make -k test-checks``)
   * - C4
     - The turned FIFO in a west strip fails the orientation check and its
       Metal4 supply pins run parallel to the Metal5 macro straps; a south
       band sends the north partitions' 208 port nets through plain
       channels without buffers.
     - major
     - The west strip is placed with a TopMetal1 macro grid, a written
       orientation exception and a pin corridor; the south band stays a
       derived bound.
     - run record Closure, section 4; floorplan document, section 2.5
   * - L9
     - The first chain-end rule (a flip-flop with a reset) ended the
       partition's clk chain on a register of SRAM read data, which stays
       unknown in simulation, so ``scan_out`` stayed unknown.
     - minor
     - The end flip-flop's D cone must reach no macro output and no
       flip-flop without a reset.
     - four-state simulation of the partition's stitched netlist: 0 of 100
       output samples unknown, 100 of 100 before; ``make xcheck-netlist``
       (run closure)
   * - L10
     - The partition tap's trunk along the spine's middle crossed the
       wiring at the FIFO's pins: its first span came out at 0.38 pF once
       routed, and the pins arrived 0.6 ns after their target.
     - major
     - The trunk runs along the spine's north edge, and the route repair
       trims the tap and the free leaves on the routed stage's extraction,
       where the placement estimate had put them up to 0.4 ns off.
     - flat clock-tree check: 0.606 ns at the slow corner, 0.221 ns at
       the fast (run closure)
   * - L11
     - The FIFO's A_CLK, hung on its nearest register leaf, led the flat
       flip-flop mean by 0.216 ns at the slow corner (run closure-trial).
     - minor
     - The clock trim gives a FIFO clock pin that runs ahead of the top's
       mean delay buffers of its own.
     - flat clock-tree check: SRAM lead 0.056 ns at the slow corner (run
       closure)
   * - L12
     - Edits to the clock nets through the database left the resizer's
       parasitics inconsistent (EST-0104), and its first inserted buffer
       in a session crashed its legalizer.
     - minor
     - The trim uses the resizer's own commands and legalizes once before
       them.
     - route repair of the top (runs closure-trial and closure)


5. Review of release 1.0
========================

Release 1.0 adds the die-area goals of the specification to the sign-off
and releases the design from one run (run release). The rows below are the
cases that the release's review of the documents and the outline found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - V1
     - The README opened with "signed off" while ``make signoff`` ended
       OPEN. By the specification the block is signed off only when one
       ``make signoff`` gives SIGNOFF PASS at every level and every own
       check passes. With the top's die-area goal on the pending list the
       top's run ends SIGNOFF OPEN with exit 0, which ``make signoff``
       counted as a pass.
     - major
     - The README says in its first paragraph that the block is not signed
       off and why. ``make signoff`` counts a level as passed only on
       SIGNOFF PASS and lists a SIGNOFF OPEN level beside the listed own
       checks.
     - run release: ``make signoff`` lists ``parana_rpd`` as OPEN, on
       signoff/pending, and ends OPEN; the README's opening and its
       targets table are read against that run's summary
   * - V2
     - A vertical spine between the partition columns might give a smaller
       die than the horizontal spine, because the array without a spine is
       close to 1.2:1 and the spine's width alone would set the die.
     - minor
     - Derived, not built. At the turned FIFO's width (187.20 um) the die
       is 6,291,490 um2 at 34.2%, but the estimated final cells would fill
       84.5% of the area within reach; at 65% the spine is 229.44 um and
       the die 6,483,123 um2 at 27.2%, below the kept 29.1%.
     - floorplan document, section 2.5; ``scripts/outline_bounds.py
       --check`` in CI
   * - V3
     - Whether any outline, however placed, could reach the 52% start or
       the top's die-area goal with the final cells at the 65% that the
       first full pass routed.
     - minor
     - Derived, not built. The partitions, the FIFO with its halo and
       register row and the final cells at 65% need a die of
       6,103,606 um2, 0.9% over the goal, and start at 45.9%; at 52% the
       final cells would fill 72.4% of the free core. The 65% is the
       project's own limit and a die at 52% was not tried.
     - floorplan document, section 2.5; ``scripts/outline_bounds.py
       --check`` in CI
   * - V4
     - The top's clock net from the partition tap's driver to the four
       partition ``clk`` pins carries no antenna diode: the top's boundary
       diodes leave clock nets out, and the partition's repair cannot see
       the top's wiring, so a gate inside ``u_part2`` collects a ratio of
       290 against 200 in the GDS while every antenna check passes.
     - major
     - Open in release 1.0, which changes no flow script that its run did
       not fail on. Closed in release 1.1 by ECO 1 on release 1.0's
       routed top: a diode beside each of the four partition ``clk`` pins
       on the tap net and beside each partition's ``ring_clk`` pin, in
       free sites, with the nets routed again. The partition's abstract
       now carries antenna figures, which the ECO reads.
     - run release-1.1: the ECO stage's query finds every partition input
       net with a diode, ``check_antennas`` with the partition's figures
       lists 0 nets, and the sign-off command's antenna check (the kit's
       deck on the GDS) and frozen check pass (run record Release 1.1).
       The stricter copy of the deck is not run again: the repository
       copies none of the kit's files, even for a probe.

6. Review of ECO 1
==================

ECO 1 (release 1.1) adds antenna figures to both levels' abstracts and
diodes beside the partitions' input pins of release 1.0's routed top. The
rows below are what the ECO's own queries and runs found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - 35 partition input pins on signal nets had no diode on their top
       net, besides the eight clock pins: the top's global-route stage put
       its boundary diodes on the nets as placed, and the repairs after it
       inserted buffers at those pins, so that the diode stayed on each
       buffer's input net. One of them, ``u_part2/cmd_valid`` (net
       ``net5270``), breaks the Metal5 cumulative ratio (273.66 against
       200) once the partition's gate area is read.
     - major
     - ECO 1 puts a diode beside every partition input pin whose top net
       has none, 43 in all, found by query rather than by the list of
       ``check_antennas``.
     - run release-1.1: the stage's report lists the 43 pins and their
       diodes; ``check_antennas`` lists ``net5270`` before and no net
       after (run record Release 1.1, section 3)
   * - E2
     - ``check_antennas`` with the partition's figures read counts only
       the top's own wiring against the partition pin's gate area, and
       credits the diffusion of the tap's driver from the pin's layer up,
       so it reads the tap net at a ratio of 2.93 where the two levels'
       GDS together read 290 with the stricter deck in release 1.0's
       probe. Its list is therefore no complete check of nets that cross
       the partition's edge.
     - major
     - The ECO places its diodes by query, independent of the list. The
       next full rebuild of the flow should read the annotated abstract
       at the top and let ``repair_antennas`` protect clock nets too; the
       frozen flow of release 1.0 stays as it is, so this is open.
     - run release-1.1: the tap net's verbose figures before and after
       the ECO (run record Release 1.1, section 3); open for a respin
   * - E3
     - OpenROAD's ``check_antennas`` ignores ``ANTENNAPARTIALMETALAREA``
       and ``ANTENNAPARTIALCUTAREA`` of a macro pin: on release 1.0's top
       its report was the same line for line with and without them.
     - minor
     - The LEFs carry the partial areas for the SoC's tools that read
       them; the integration datasheet, section 1.4, says what the
       figures contain and leave out.
     - a probe on run release-1.1's databases, with the partial areas
       taken out of a copy of the annotated LEF (run record Release 1.1,
       section 2)
   * - E4
     - The sign-off command's frozen check counts no antenna or filler
       cell as added, so ``cells_added`` reads 0 for the ECO's 43 diodes
       and its goal of at most 43 cannot fail on them.
     - minor
     - The project's own count, ``flow/openroad/layout_changes.py`` on the
       start and final databases, stands beside it: 43 antenna cells
       added, no other cell added, removed, moved or resized, 25 nets
       rerouted, as the frozen check's 25.
     - run release-1.1 (run record Release 1.1, section 4)

7. Review of the clock power respin
===================================

Release 1.2 rebuilds both levels' clock trees for power. The plan's review
found four faults (P1 to P4), and the respin's own runs found the rest of
the rows below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - The bank turnaround path into the SRAM write port had +0.077 ns at
       the slow corner. A leaner tree that gave the bank capture registers
       a ``buf_2`` leaf or let the SRAM clock pins lead further would
       take that margin.
     - major
     - The capture registers and the SRAM clock pins keep ``buf_8``
       leaves, each SRAM is delayed until it lags the registers' mean by
       at least release 1.1's lag, and a tree is accepted only with
       positive setup slack at the slow corner after the tree stage.
     - run release-1.2: the partition's setup at slow +0.270 ns after
       the tree stage and +0.325 ns routed; the SRAMs' port A inputs
       +0.630 to +0.646 ns against +0.388 to +0.567 ns. Banks 2 and 3
       lag the partition's mean by 0.085 and 0.086 ns against 0.076 and
       0.075 ns; banks 0 and 1 only by 0.037 and 0.050 ns against 0.091
       ns, a miss of this fix by up to 0.054 ns (record Release 1.2,
       section 3)
   * - P2
     - The drive-1 clock gate is slow into a subtree, so gated registers
       would arrive late and widen the window.
     - major
     - Each gate drives one buffer beside it, joins the free tree at the
       stage nearest its latency, and the groups are balanced by delay
       at the slow corner, the delay buffers counted in the power.
     - run release-1.2: the partition's ``clk`` window after the tree
       stage 0.320 ns at slow, against 0.402 ns at release 1.1, and the
       sign-off clock skew 0.283 ns against 0.320 ns; the flat window
       0.433 ns at slow against 0.625 ns; the clock slew check at every gate output
   * - P3
     - A leaner partition tree lowers the flat ``clk`` insertion to which
       the SoC balances its tree, and a smaller cell at the ``clk`` pin
       changes its capacitance and antenna gate area.
     - major
     - The cells at the block's ``clk`` pin keep ``sg13g2_buf_16``, and
       the route repair's clock trim brings the top's registers up to
       release 1.1's mean with delay buffers before the tree's root, the
       partitions following through the tap. The views are compared with
       release 1.1's in the integration datasheet, section 1.5.
     - run release-1.2: flat mean insertion 3.159 ns at slow against
       3.217 ns; the ``clk`` pin's two ``sg13g2_buf_16`` and its 2.9016
       um2 of gate area unchanged; its capacitance and the boundary arcs
       changed and are listed (integration datasheet, section 1.5)
   * - P4
     - The block's power target of 140 mW left the top's own 15.43 mW no
       room beside four partitions at 31.5 mW.
     - minor
     - The block's goal is 141.5 mW.
     - run release-1.2: ``goals`` passes ``power_mw`` at 30.597 mW
       (partition) and 137.893 mW (block)
   * - R1
     - Under the new clock slew limit, release 1.1's top reads 0.546 ns
       at the slow corner at the first buffer on the ``clk`` port's net
       and 0.539 ns on ``ring_clk``'s: ``repair_clock_nets`` left those
       buffers 700 to 1,400 um from the pins, on the ports' own nets.
     - major
     - A buffer of the same master beside each pin drives the tree's
       first buffer where the builder left it. Moving that buffer to the
       pin instead kept the slew but lengthened the net to the tree's two
       roots, moved the gated registers 0.16 ns and took about 900 more
       hold buffers.
     - run release-1.2: the clock slew check at every tree pin of both
       levels, worst 0.337 ns at slow; the port buffers in the top's
       tree-stage report; record Power recovery, section 10 (r1 to r3)
   * - R2
     - The top's hold buffers rose with the leaner partitions: their trees
       shrink more from the slow to the fast corner than release 1.1's,
       so partitions aligned at slow run early at fast and the boundary
       paths into the top's registers and the FIFO need more hold delay.
     - major
     - Open. Aiming the tap 0.11 or 0.17 ns behind its target took up to
       125 of the 283 extra buffers away but broke the FIFO's lead, the
       mean insertion or the window (record Power recovery, section 10),
       so the tap aims at its target and the count is a listed miss of
       the own check ``hold-buffers``.
     - run release-1.2: ``hold-buffers`` lists 2,370 at the top against
       2,087 and 1,707 in the partition against 1,803; record Power
       recovery, section 10
   * - R3
     - The incremental global route after the top's final repair can
       route the tap's first trunk span far round (1,570 um for 263 um in
       one build), which makes the partition pins late at route repair.
     - minor
     - The route repair's clock trim takes the tap's delay buffers off
       and, where the tap stays late, delays the tree's root; the flat
       check after route repair judges the result.
     - run release-1.2: the route repair's trim took two of the tap's
       delay buffers off and put one before the tree's root; the flat
       window 0.433 ns
   * - R4
     - ``check_antennas`` with the annotated abstract never lists the
       tap net to the four partition ``clk`` pins, even with the figures
       scaled up, because it credits the tap driver's diffusion.
     - minor
     - Every partition input pin gets its diode by query in the flow, at
       global route and after every later repair that buffers, and the
       final stage stops unless each has one and ``check_antennas``
       lists no net. This closes review E2 for the flow.
     - run release-1.2: the top's last stage reports 224 partition input
       pins, none without a diode, and ``check_antennas`` 0 nets; on the
       development build the stage was seen to stop on a copy of its
       database with one such diode removed
   * - R5
     - The top's timing views carry clock-tree-path figures that do not
       agree with each other (fast ``ring_clk`` maximum below its
       minimum), in release 1.0 and 1.1 alike.
     - minor
     - Found, not repaired; the cause in ``flow/openroad/top_views.tcl``
       was not looked for. Listed in the integration datasheet.
     - the view comparison (record Power recovery, section 7)

8. Review of the top's clock trees and views
============================================

Release 1.3 rebuilds the top's clock trees with the partition's builder and
writes the top's clock-tree-path figures from the flat tree. The plan's
review found two serious and two minor faults (T1 to T4), each with the fix
that the plan now carries.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - T1
     - The ``clk`` pin's net fed two ``sg13g2_buf_16``, the tap's first
       buffer and the top tree's port buffer, which were already the
       split. A delay chain after them lies in one branch or both, so
       nothing below the pin is common and about 1.3 ns of divergent
       chain costs about 0.13 ns of setup at slow on every path between
       the top and a partition.
     - serious
     - One ``sg13g2_buf_16`` beside the pin drives the chain ahead of the
       split into the tap and the top tree, with a diode on the port's
       net; the pin's changed gate area and capacitance are listed for
       the SoC.
     - run release-1.3: one ``sg13g2_buf_16`` and a diode at the pin
       (``ANTENNAGATEAREA`` 1.4508 um2); the final stage's path from
       ``cmd_data[30]`` into ``u_part0`` shows 0.143 ns of common-path
       pessimism credit; integration datasheet, section 1.5
   * - T2
     - The views' clock-tree-path figures were compared with the flat
       check's late, derated arrivals from a driven port, two different
       quantities; the timing-model writer also stops at the partitions'
       pins, and the flat check did not read ``ring_clk``.
     - serious
     - The figures are defined as the earliest and latest arrival at
       every flip-flop and SRAM clock pin behind a clock pin, without
       derates or driver, computed flat over both levels and written into
       the top's Liberty in the views stage; the check in ``make
       handoff`` compares them with the flat tree by the same definition
       within 10 ps, covers ``ring_clk`` and holds the partition's views
       to the same rules.
     - ``make handoff`` of run release-1.3: 24 minimum and maximum
       pairs of both levels equal to the flat tree, 0 misses; ``make
       test-clock-views`` sees the check fail on release 1.2's views
       (17 misses)
   * - T3
     - The partition's 0.22 ns balance window would let a top path lose up
       to 0.22 ns of setup to skew, below the +0.173 ns target on the
       worst path.
     - minor
     - The top's leaves are balanced to at least the latest leaf less
       0.1 ns, pairs of registers across leaves are brought within
       0.07 ns where the leaves allow, and the route repair balances the
       leaves again on the extraction; the check ``skew-loss`` traces
       every pair of the top's registers on the final layout.
     - run release-1.3: top setup +0.306 ns at slow (goal +0.173 ns)
       and the tree stage's skew-loss report; the check ``skew-loss``
       on the final layout finds 523 of 34,505 pairs over 0.1 ns (worst
       0.169 ns), a listed miss
   * - T4
     - The ``ring_clk`` pin fed two ``sg13g2_buf_16``; a tree ending in one
       buffer sized for its load would change the pin's gate area and the
       SoC's antenna ratio without a word in the notes.
     - minor
     - The ``ring_clk`` tree's last buffer stands beside the pin as one
       ``sg13g2_buf_16``, with a diode on the port's net, and the change
       is listed in the integration datasheet.
     - run release-1.3: ``ring_clk``'s gate area 2.9016 to
       1.4508 um2 and capacitance 0.0370 to 0.0239 pF at slow, listed in
       the integration datasheet, section 1.5

9. Review of the spare cells and ECO 2
======================================

Release 1.4 places spare cells in both levels' base layers and makes ECO 2,
result bit 16, in Metal1 to Metal4 on the top. The plan's review found four
serious and two minor faults (S1 to S6), each with the fix that the plan
now carries.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - The trees are built to eight loads a stage, the kit's fanout
       limit, so a tied-off spare flip-flop joined to a leaf by the ECO
       makes nine loads there, and a spare buffer as a new leaf moves the
       problem to its parent against the 0.1 ns skew-loss limit. Reset and
       ``scan_en`` nets repeat the case.
     - serious
     - Spare flip-flops are full members of their domain in the base:
       tree sinks, on the domain's reset net (or tied high, for the held
       bit), on ``scan_en`` and on a chain, with only the data input
       tied. ECO 2 changes no clock, reset or scan-enable net and no
       chain.
     - ECO 2's ``[frozen]`` table keeps ``clock_tree``; the sign-off
       electrical check, the flat clock-tree check and the scan-shift
       check on ECO 2's layout (``make signoff``, ``eco2-*`` steps)
   * - S2
     - With bit 16 constant, synthesis removed the status handshake's held
       bit as well as the result's and the destination bit. Loading the
       ring-domain copy straight from the result's bit, which ``rst_n``
       clears asynchronously to ``ring_clk``, gives RESULT_LOW a bit 16 of
       0 beside an edge frame's other bits when ``rst_n`` falls during the
       transfer.
     - serious
     - ECO 2 restores the held bit, four flip-flops in all, loaded with the
       other held bits under the same rule, and the new pair joins the
       handshake's crossing entry. The held bit takes a spare whose reset
       is tied high, as the other held bits have it, because a spare on
       the reset net would clear it alone.
     - ECO 2's bench: ``rst_n`` and then ``ring_rst_n`` in each cycle of
       an edge frame's status transfer, RESULT_LOW's bit 16 checked
       against its other bits; the bench fails on the base RTL
   * - S3
     - The partition's bank channels hold capture registers and hold
       buffers up to about 690 um from a cluster in the logic column, and
       the top's spine clusters miss the port registers of the strips.
       Twenty clusters of the first mix would take about 3% of the
       partition's cell area.
     - serious
     - Cluster points are derived from the placed standard cells, with
       small clusters in the outer part of each bank channel, which the
       channel rule admits, and a smaller mix of about 258 um2; the script
       reports the count, the area share and the farthest logic cell, and
       fails over 200 um.
     - the spare report of both levels' scan-stitch stage; the floorplan
       check on the partition's placement in CI, and ``make
       test-spare-reach``, which removes one cluster and sees the check
       fail
   * - S4
     - An input's setup check in the Liberty holds the data delay less the
       capture clock's insertion, so a derate that the SoC sets on the
       model moves it the wrong way: the netlist loses 0.186 ns at slow,
       and a factor of 1.05 on the check makes the Liberty 0.32 ns
       optimistic.
     - serious
     - The views' script writes each boundary check and clock-to-output
       arc with the block's data derated late and its clocks early, the
       integration datasheet tells the SoC not to derate the model again,
       and the read-back runs without derates on the model.
     - ``make handoff``'s read-back of each clock at every corner, within
       2% of the period and at most 0.03 ns optimistic, with the manifest
       written
   * - S5
     - Four partitions at their 31.5 mW goal and the top's 11.1 mW give
       137.1 mW against the block's 133.5 mW.
     - minor
     - The partition's goal is 30.9 mW and the top's own share at most
       9.9 mW, which sum to 133.5 mW.
     - the sign-off power check of both levels with goals on
       ``power_mw``; the power breakdown's limit on the top's own share
   * - S6
     - ECO 2's ``[frozen]`` table kept ``base_layers`` but not
       ``clock_tree``, and listed the used spare flip-flops under
       ``except``, which excused nothing or took them out of the
       base-layer comparison.
     - minor
     - No spare joins a tree in ECO 2 (S1), so ``clock_tree`` is kept and
       nothing stands under ``except``.
     - the ``[frozen]`` check of ECO 2's configuration
