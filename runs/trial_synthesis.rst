.. ===========================================================================
.. trial_synthesis.rst : first synthesis of both levels
.. ===========================================================================

==================
Trial synthesis
==================

Both levels were synthesized with ``flow/yosys/synth.tcl`` at the slow
corner with the yield-approved list, 4 threads. The partition was run at
three lane counts from one RTL snapshot, with ``LANES`` overridden for the
count only.

=====  ==========  =================  ===========  =====  =========
LANES  Std cells   Without buf, tie   Area um2     Flops  Wall time
=====  ==========  =================  ===========  =====  =========
3      25,109      22,945             366,381      3,343  17 s
4      31,774      25,067             438,137      3,479  22 s
5      37,678      29,508             497,641      3,671  26 s
=====  ==========  =================  ===========  =====  =========

The top's own logic gave 12,284 cells (11,283 without buffers and ties),
220,411 um2 and 2,617 flip-flops. ``cell_list.py check`` counted 0 off-list
instances in both netlists.

Three lanes come nearest the planned 16,000 cells, but give 6 cycles per
tracked sample and 22 in acquisition, against the specification's 4.0 and
16.0. ``LANES`` therefore stays at 4. A hierarchical run at 4 lanes puts
8,701 cells in the peak scan, 6,963 in the arbiter and about 2,680 in each
lane (numbers before the RTL's last edits, which brought the flat count to
about 29,400). The partition's area is about 50% over the plan's
340,000 um2, and the floorplan follows the measured figure.

Not checked here: timing beyond the synthesis estimate (worst slack
+0.99 ns with ideal clocks and no wires).
