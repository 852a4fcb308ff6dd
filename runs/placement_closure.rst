.. ===========================================================================
.. placement_closure.rst : timing and congestion closed at placement
.. ===========================================================================

=================
Placement closure
=================

A clean run from floorplan for both levels (stage scripts of
``flow/openroad``, build folder ``build/timing/final``, 4 threads, 282 s in
all) carried three fixes.

- Modes. Repair and reports use the committed func SDC with its case
  analysis on ``test_mode`` and ``scan_en``. The shift SDC is read in a
  session of its own, because a second ``read_sdc`` adds to the first.
- Repair stage. ``repair_design``, ``repair_timing`` with a 0.05 ns setup
  margin, and removal of any chain of more than four rebuffer cells, which
  had put 3.7 ns on one path, followed by a second repair.
- Pin channels. About 180 nets per channel must leave on the horizontal
  layers, and the global router gives Metal5 no capacity over a bank where
  its Metal4 obstructions cross a gcell edge. The channels grew from 60 to
  80 um, taken from the empty strip between the bank pairs, so the outline
  is unchanged. Buffers left over a bank now join the nearest channel.

The results are below.

===============================  ======================  ==================
Figure                           rpd_part                parana_rpd
===============================  ======================  ==================
Setup WNS before / after repair  -1.304 / 0 (+0.038)     -0.143 / 0 (+0.173)
Global-route overflow            465 -> 0                0
Utilization after repair         57.5%                   31.0%
clk insertion, skew              2.05 to 2.35 ns, 0.30   not built
ring_clk insertion, skew         0.97 to 1.01 ns, 0.045  not built
Setup after tree and hold fix    -0.001 ns, 1 endpoint   --
Hold after tree (slow, fast)     +0.045, +0.030 ns       --
Shift hold after tree            +0.030 ns               --
Utilization after the tree       64.2%                   --
===============================  ======================  ==================

The tree used clusters of at most 8 sinks, a buffer every 100 um,
``sg13g2_buf_16`` on the trunk and ``sg13g2_buf_8`` at the leaves; with
``buf_8`` and ``buf_4`` the skew rose to 0.53 ns. The tree and 1,295 hold
buffers, mostly on the bank inputs, added 55,000 um2.

Three partition RTL paths set the slack before repair and come back after
the tree: the command queue's head mux into ``rsp_data`` and the slope
tables (-1.30 ns before repair), ``height_shift`` to the lanes' range test
(-0.58 ns after the tree) and the capture registers at the channels' west
end to the peak scan (-0.23 ns after the tree). A registered queue head and
a per-lane copy of the height parameters are the changes that remove them.
They are not made yet. The top's tree was not built.
