.. ===========================================================================
.. interface.rst : Parana-RPD ports, registers and behaviour
.. ===========================================================================

==============================
Parana-RPD interface datasheet
==============================

Parana-RPD takes valid disparity samples from the stereo matcher, votes each
one into a 32 pitch by 8 roll by 64 height accumulator of 16-bit saturating
counters, and sends one 64-bit plane estimate per frame. This document gives
everything that is seen at the ports and registers of the top level
(``parana_rpd``) and of the vote partition (``rpd_part``), with the exact
arithmetic that the reference model and the testbench use.

1. Top-level ports
==================

The top level has the ports below. Every output comes straight from a
register, and every input goes straight into one, except ``plane_ready``,
which passes the one gate of the result handshake.

================  =====  =====  ========  ========================================================
Port              Dir    Width  Clock     Function
================  =====  =====  ========  ========================================================
clk               in     1      --        main clock, at most 120 MHz and no slower than ring_clk
rst_n             in     1      --        main reset, active low, asynchronous assertion
disp_valid        in     1      clk       disparity beat valid
disp_ready        out    1      clk       disparity beat accepted when both are high
disp_data         in     32     clk       disparity sample (section 3)
disp_last         in     1      clk       last beat of a frame
plane_valid       out    1      clk       result valid, held until accepted
plane_ready       in     1      clk       result accepted when both are high
plane_data        out    64     clk       result (section 6)
ring_clk          in     1      --        register ring clock, 10 to 25 MHz, asynchronous to clk
ring_rst_n        in     1      --        ring reset, active low, asynchronous assertion
ring_in_valid     in     1      ring_clk  ring beat valid
ring_in_sop       in     1      ring_clk  first beat of a packet
ring_in_data      in     8      ring_clk  ring beat data
ring_out_valid    out    1      ring_clk  ring beat valid
ring_out_sop      out    1      ring_clk  first beat of a packet
ring_out_data     out    8      ring_clk  ring beat data
test_mode         in     1      static    0 in functional mode, 1 in test
scan_en           in     1      clk       scan shift enable, 0 in functional mode
scan_in           in     10     both      scan chain inputs (section 10)
scan_out          out    10     both      scan chain outputs (section 10)
================  =====  =====  ========  ========================================================

2. Parameters
=============

``LANES`` is the number of vote lanes in each partition. A sample takes
ceil(16 / LANES) cycles in tracked mode and ceil(64 / LANES) cycles in
acquisition when its votes meet no bank conflict. The value is fixed in
``rpd_part`` and is read back in the ID register.

3. Disparity stream
===================

3.1 Beat format
---------------

A beat is transferred in each ``clk`` cycle in which ``disp_valid`` and
``disp_ready`` are both high. ``disp_valid`` may fall, and ``disp_data``
change, in a cycle without a transfer. The data word has the fields below.

==========  ======  =====================================================
Bits        Name    Meaning
==========  ======  =====================================================
31:21       col     image column, 0 to 2047
20:11       row     image row, 0 to 1023
10:0        disp    disparity, unsigned 8.3 fixed point (units of 1/8 px)
==========  ======  =====================================================

A beat with ``disp`` equal to zero carries no sample. ``disp_last`` marks the
last beat of a frame, whether or not that beat carries a sample, so an empty
frame can be closed with a single zero-disparity beat. Every beat with
``disp_last`` high closes exactly one frame and produces exactly one result.

3.2 Flow control
----------------

``disp_ready`` comes from a register. It is low while ``rst_n`` is low, and
after the release of ``rst_n`` it stays low until every partition has cleared
its banks and a configuration copy has landed in the ``clk`` domain
(section 8.3). After that it is low only while the 256-entry input FIFO,
counted with the beats in its input and output registers, is full or can
become full with the beat of the current cycle. Nothing is dropped: when ``plane_ready`` is held low, the next frame end
waits for the result register, the votes stall, the FIFO fills and
``disp_ready`` falls.

3.3 Vote window
---------------

A beat's sample is voted only if all of the following hold, with the bounds
of the configuration that is active for the frame (section 8.3):

* ``disp`` is not zero,
* ``row_min <= row <= row_max``,
* ``col_min <= col <= col_max``,
* ``disp_min <= disp <= disp_max``.

Any other beat is dropped. A dropped beat that carries ``disp_last`` still
closes the frame.

3.4 First frame after a reset
-----------------------------

The stream has no start-of-frame marker. After each release of ``rst_n`` the
block therefore discards every beat up to and including the first beat with
``disp_last``, and sends one result for that frame with ``plane`` = 0 and
``resync`` = 1. The tracker stays in acquisition.

4. Accumulator and voting
=========================

4.1 Bins
--------

A bin is addressed by global pitch ``g`` (0 to 31), roll ``r`` (0 to 7) and
height ``h`` (0 to 63). Its global bin index is ``g*512 + r*64 + h``. Each
counter is 16 bits wide and saturates at 65,535.

4.2 Candidates
--------------

In acquisition every sample is voted for all 32 pitch bins and all 8 roll
bins. In tracked mode only the 8 pitch bins ``pitch_start`` to
``pitch_start + 7`` are voted, for all 8 roll bins. The height is computed for
each (g, r) pair and one vote is cast in bin (g, r, h) when the height lies in
0 to 63. A candidate whose height is out of that range casts no vote.

4.3 Height arithmetic
---------------------

All quantities are integers. ``sat12(x)`` clamps ``x`` to -2048 to 2047, and
``>>>`` is an arithmetic shift right (rounding toward minus infinity).

.. code-block:: text

   dy      = row - row_center                        signed
   dx      = col - col_center                        signed
   slope_p = sat12(pitch_base + g * pitch_step)      per pitch bin g
   slope_r = sat12(roll_base  + r * roll_step)       per roll bin r
   term    = disp * 256 - slope_p * dy - slope_r * dx
   h       = (term >>> height_shift) - height_base

The slopes are in units of 1/256 of a disparity step (1/2048 px) per row or
column. ``pitch_base``, ``pitch_step``, ``roll_base`` and ``roll_step`` are
12-bit signed, ``height_base`` is 16-bit signed and ``height_shift`` is 0 to
15. The computation is exact: no intermediate value is truncated.

4.4 Ownership and storage
-------------------------

Partition ``i`` owns the pitch bins with ``g mod 4 = i``. A counter of local
pitch ``p = g >> 2``, roll ``r`` and height ``h`` lies in bank
``(r[1:0] + h[4:3]) mod 4``, at word ``{p, r, h[5], h[2:1]}``, in the upper
half of the word when ``h[0]`` is 1. The storage place of a bin does not
depend on the mode.

Each partition's lanes take the candidates in flattened (pitch, roll) order:
candidate ``n`` has roll ``n mod 8`` and the ``(n div 8)``-th owned pitch bin
in increasing order. In each cycle lane ``k`` takes candidate
``cycle * LANES + k``.

5. Frame end and plane estimate
===============================

5.1 Sequence
------------

At a frame end the partitions count every vote of every sample of the frame,
scan their banks and report their strongest bin each. The top selects the
best peak, reads back its 3x3x3 neighborhood, fits and filters the plane,
writes the next window, sends the result, and has the partitions clear their
banks. The samples of the next frame wait in the FIFO until every bank is
clear, and then use the next frame's window and configuration.

5.2 Peak
--------

Bins are ranked by count, and among equal counts by the lower global bin
index. The peak is the first bin of the whole accumulator in that order, so
ties go to the lowest index wherever the bins lie. The peak is valid when its
count is at least ``min_count`` (a ``min_count`` of 0 acts as 1). Otherwise
the frame gives a result with ``plane`` = 0, the fit and the filter are
skipped, and the tracker handles a lost frame (section 5.5).

5.3 Neighborhood fit
--------------------

For the peak (gp, rp, hp) and each offset (a, b, c) in {-1, 0, 1}^3 the
weight ``w`` is the count of bin (gp + a, rp + b, hp + c). A bin outside the
accumulator, or outside the pitch window with which the frame was voted in
tracked mode, has weight 0. The
fit is the weighted least-squares estimate of the plane's position in the
neighborhood, which is the weighted mean of the offsets:

.. code-block:: text

   S       = sum(w)            Sa = sum(w*a)   Sb = sum(w*b)   Sc = sum(w*c)
   q(x)    = sign(x) * floor(abs(x) * 256 / S)         truncated toward zero
   pitch_m = gp*256 + q(Sa)                            8 fraction bits
   roll_m  = rp*256 + q(Sb)
   height_m= hp*256 + q(Sc)

5.4 Filter
----------

The tracker holds the estimate (pitch_e, roll_e, height_e), each with 8
fraction bits and reset to 0, the mode (acquisition after reset) and a lost
count. On a valid peak:

.. code-block:: text

   acquisition:  estimate = measurement
   tracked:      estimate = estimate + ((measurement - estimate) >>> filter_shift)

and the lost count is set to 0. The mode after a valid peak is tracked when
``track_enable`` is 1 and acquisition when it is 0. The result carries the
new estimate. A frame is voted in the mode that the tracker holds at its
start, whatever its own set's ``track_enable``.

5.5 Lost frames and the next window
-----------------------------------

A frame without a valid peak holds the estimate. In tracked mode it adds one
to the lost count, and when the count reaches ``lost_limit`` (0 acts as 1)
the tracker returns to acquisition and clears the count. A count already at
or above a newly lowered limit acts as reaching it at the next frame without
a valid peak. In tracked mode the
next frame's window starts at

.. code-block:: text

   pitch_start = clamp(((pitch_e + 128) >> 8) - 3, 0, 24)

and in acquisition it covers all 32 pitch bins.

6. Result
=========

One result leaves for every frame, in frame order. It is held on
``plane_data`` with ``plane_valid`` high until ``plane_ready`` is high. The
fields are given below.

=======  ==========  ========================================================
Bits     Name        Meaning
=======  ==========  ========================================================
63       plane       1 when the frame had a valid peak
62       tracked     1 when the frame was voted in tracked mode
61       resync      1 for the frame discarded after a reset (section 3.4)
60:56    frame       frame number since the release of rst_n, modulo 32
55:42    height      height estimate, 6.8 fixed point
41:29    pitch       pitch estimate, 5.8 fixed point
28:18    roll        roll estimate, 3.8 fixed point
17       --          0
16       edge        ECO 2's edge flag (section 6.1), 0 in the base layout
15:0     count       peak count (0 for a resync frame)
=======  ==========  ========================================================

The first result after a reset has frame number 0. A result with ``plane``
= 0 carries the held estimate and the peak count that was found, which is
below ``min_count``. The resync result carries ``tracked`` = 0, the reset
estimate of 0 and a count of 0.

6.1 Edge flag (ECO 2)
---------------------

Bit 16 is 0 in every result of the base layout. ECO 2 makes it ``edge``,
which is 1 when the frame had a valid peak and at least one bin of the peak's
3x3x3 neighborhood was given weight 0 by its range (section 5.3). That is
the case when the peak lies on a face of the accumulator (``gp`` of 0 or 31,
``rp`` of 0 or 7, ``hp`` of 0 or 63), or when the frame was voted in tracked
mode and ``gp`` is ``pitch_start`` or ``pitch_start + 7`` of that frame's
window. A neighbor inside both ranges whose count is 0 does not set it.
``edge`` is 0 for a frame without a valid peak and for the resync result.
Bit 16 of RESULT_LOW carries it with the rest of the status snapshot
(section 7.2), and bit 17 stays 0.

7. Register ring
================

7.1 Packets
-----------

The ring carries bytes on ``ring_clk``. A packet has six valid beats, the
first with ``sop`` high. Idle cycles (valid low) may stand between beats, and
their ``sop`` and data have no meaning. The beats are listed below.

=====  ==========================================================
Beat   Content
=====  ==========================================================
0      command in bits 7:4 (1 read, 2 write), node in bits 3:0
1      register address
2-5    data, most significant byte first
=====  ==========================================================

The ring enters at ``ring_in``, passes node 0 (the top level) and then
partitions 0 to 3 (nodes 1 to 4), and leaves at ``ring_out``. Each node
forwards every beat, valid or idle, with a latency of two ``ring_clk`` cycles,
so a beat entering in cycle t leaves ``ring_out`` in cycle t + 10.

A node that sees a read addressed to it replaces the four data beats with the
register's value, read when beat 2 reaches the node. A write addressed to a
node takes effect when beat 5 passes it. A read of an unmapped address
returns 0, as does a read of COMMIT, and a write to an unmapped address or to
a read-only register has no effect. A
start of packet in the middle of a packet abandons the earlier one. Beats
after the sixth and up to the next start of packet pass unchanged. Commands
other than 1 and 2 pass unchanged.

7.2 Top-level registers (node 0)
--------------------------------

The configuration registers below are staging registers. They are read and
written over the ring and take effect only through COMMIT (section 8).

=====  ================  ====  ===========  ============================================
Addr   Name              Type  Reset        Fields
=====  ================  ====  ===========  ============================================
0x00   ID                RO    see text     0x5250_0001 + LANES * 0x100
0x01   CONTROL           RW    0x0000_0431  0 track_enable, 6:4 filter_shift, 11:8 lost_limit
0x02   MIN_COUNT         RW    0x0000_0008  15:0 min_count
0x03   ROW_WINDOW        RW    0x03FF_0000  9:0 row_min, 25:16 row_max
0x04   COLUMN_WINDOW     RW    0x07FF_0000  10:0 col_min, 26:16 col_max
0x05   DISPARITY_WINDOW  RW    0x07FF_0001  10:0 disp_min, 26:16 disp_max
0x06   CENTER            RW    0x0400_0200  9:0 row_center, 26:16 col_center
0x07   PITCH_SLOPE       RW    0x0008_0080  11:0 pitch_base, 27:16 pitch_step (signed)
0x08   ROLL_SLOPE        RW    0x0002_0FF8  11:0 roll_base, 27:16 roll_step (signed)
0x09   HEIGHT            RW    0x0000_0008  3:0 height_shift, 31:16 height_base (signed)
0x0F   COMMIT            WO    --           any write commits the staging set
0x10   STATUS            RO    0            0 tracked, 7:4 lost count, 8 commit pending
0x11   FRAME_COUNT       RO    0            results sent since the release of rst_n
0x12   NO_PLANE_COUNT    RO    0            results with plane = 0
0x13   RESULT_HIGH       RO    0            last result, bits 63:32
0x14   RESULT_LOW        RO    0            last result, bits 31:0 (bit 16 as in section 6.1)
=====  ================  ====  ===========  ============================================

Unused bits read as 0. STATUS bit 0 gives the tracker's mode for the next
frame and bits 7:4 its lost count. FRAME_COUNT and NO_PLANE_COUNT are 32-bit
counters that wrap; both count the resync result, and each snapshot counts
the result loaded with it. STATUS bit 8 is live in
the ring domain. It is 1 from a write to COMMIT, or from a ring reset, until
that set has landed in the ``clk`` domain and the handshake is idle again. The other
status registers are a snapshot taken in the ``clk`` domain when a result is
loaded into the result register, and they change together in one ``ring_clk`` cycle.

7.3 Partition registers (nodes 1 to 4)
--------------------------------------

Each partition has the registers below. The counters cover the last
completed frame. They are snapshotted in the ``clk`` domain at the frame end,
after the frame's last vote, and copied to the ring domain.

=====  ============  ====  =====  ===========================================
Addr   Name          Type  Reset  Fields
=====  ============  ====  =====  ===========================================
0x00   ID            RO    --     0x5250_0100 + part_id
0x10   VOTE_COUNT    RO    0      votes written to the banks
0x11   REPLAY_COUNT  RO    0      votes that waited in a replay queue
                                  because, in their cycle, the bank's queue
                                  held a vote or a lower lane took the bank
0x12   RANGE_COUNT   RO    0      candidates with a height outside 0 to 63
=====  ============  ====  =====  ===========================================

The frame discarded after a reset gives no snapshot, and ``rst_n`` leaves
these registers as they are. The counters are 32 bits wide and wrap. A vote
to a saturated counter is still a vote written. The conflict rate of a frame
is REPLAY_COUNT over VOTE_COUNT.

8. Configuration and status transfer
====================================

8.1 Commit
----------

A write to COMMIT copies the staging registers into a pending set, whole.
The pending set is copied into the launch register as soon as the
transfer handshake is idle, and a four-phase handshake then copies the launch
register into the ``clk`` domain. A commit during a transfer replaces the
pending set, so the last committed set always takes effect, whole, after the
transfer in progress. The launch register is never cleared by a reset and
changes only while the handshake is idle.

8.2 Copy requests
-----------------

After each release of ``rst_n`` the ``clk`` domain requests a copy. The ring
domain answers with the launch register, and a set pending behind it follows;
both land before the bank clear ends, so the first frame uses the last
committed set, or the defaults after a ring reset.

8.3 Application
---------------

A set that has landed in the ``clk`` domain takes effect at the next frame
start. A frame starts when the result of the frame before is loaded into the
result register, or after a reset when every bank is clear and a copy has
landed, whether or not its first beat has arrived. A set that lands after that point
applies from the frame after. A frame is always processed with one complete
set.

8.4 Status
----------

Status is copied from the ``clk`` domain to the ring domain by a second
four-phase handshake each time a result is loaded into the result register. If a new result is sent while
a copy is in progress, the newest snapshot follows when the handshake is idle.

Once a copy has landed after ``rst_n``, either clock may stop and restart;
transfers between the clocks wait for it, and STATUS bit 8 stays 1 until a
commit has landed.

9. Resets
=========

9.1 Main reset
--------------

``rst_n`` is asserted asynchronously and released through a reset
synchronizer in each level. It must be held low for at least 2 ``clk``
cycles. It clears every ``clk``-domain register of both levels: the FIFO, the
credits, the tracker (acquisition, estimate 0), the frame counter, and the
result register, so a result not yet accepted is lost. It does not clear the
ring domain, whose status registers keep the last snapshot until the first
result after the release. After the release, every partition clears its banks, which
takes about 520 cycles, and the ``clk`` domain requests a configuration copy
(section 8.2). ``disp_ready`` stays low until both are done, and the first
frame is then discarded as section 3.4 states.

9.2 Ring reset
--------------

``ring_rst_n`` is asserted asynchronously and released through a reset
synchronizer in each level. It must be held low for at least 2 ``ring_clk``
cycles. It clears every ring-domain register of both levels: the staging and
pending sets return to their defaults, the status registers to 0, and
``ring_out_valid`` is low. It does not clear the ``clk`` domain, which keeps
processing frames with its active set. At least 4 ``ring_clk`` cycles after
the release, the defaults are transferred as if committed, so a ring reset
alone returns the whole configuration to the defaults from the next frame
start. Each node forwards beats unchanged, and acts on none, until the first
start of packet after its release. Edges are counted from the first ``ring_clk`` edge that samples
``ring_rst_n`` high, which is the 1st. The first start of packet may enter
``ring_in`` on the 5th edge. A packet that starts on the 3rd edge or earlier
has no effect on any register, and what leaves ``ring_out`` for it is not
defined. The 4th edge is safe only when ``ring_rst_n`` is released
synchronously to ``ring_clk``. A commit that arrives before the defaults have
been launched replaces them.

9.3 Resets during a transfer
----------------------------

Either reset ends a transfer between the clocks cleanly. A ``ring_rst_n``
during a configuration transfer leaves the ``clk`` domain with either the
complete earlier set or the complete new one, and the defaults follow. A
``rst_n`` during a transfer makes the ``clk`` domain take the launch register
again. A ``rst_n`` during a status transfer leaves the status registers
either unchanged or complete with the newer snapshot. A ``ring_rst_n`` clears
them to 0, and a snapshot whose transfer it cut short may then follow,
complete.

9.4 Both resets
---------------

Both resets together act as each of them alone. Both must be asserted at
power-up, because the launch register and the status hold register have no
reset and are first loaded after a ring reset. ``disp_ready`` rises only
after both are released, the banks are clear and the defaults have landed.

10. Test mode and scan
======================

Every register is a scan flip-flop. In functional mode ``test_mode`` and
``scan_en`` are 0. With ``test_mode`` at 1 the reset synchronizers are
bypassed, so ``rst_n`` and ``ring_rst_n`` drive every register's reset
directly. With ``scan_en`` at 1 the chains shift on the rising edge of their
clock, and every clock gate is open. Chains never mix clocks. The chains are
numbered below.

=========  =================================================
Bit        Chain
=========  =================================================
0          top-level registers on clk
1          top-level registers on ring_clk
2 + 2i     partition i registers on clk
3 + 2i     partition i registers on ring_clk
=========  =================================================

11. Partition interface
=======================

11.1 Ports
----------

Every partition input goes straight into a register and every output comes
straight from one. The ports are given below.

==============  =====  =====  ========  ========================================
Port            Dir    Width  Clock     Function
==============  =====  =====  ========  ========================================
clk, rst_n      in     1      --        main clock and reset
ring_clk        in     1      --        ring clock
ring_rst_n      in     1      --        ring reset
part_id         in     2      static    partition index, tied at the top
cmd_valid       in     1      clk       command valid
cmd_op          in     3      clk       command code
cmd_data        in     32     clk       command data
cmd_credit      out    1      clk       one pulse for each freed queue entry
rsp_valid       out    1      clk       response valid, always accepted
rsp_kind        out    2      clk       response kind
rsp_data        out    32     clk       response data
ring_in_*       in     1/8    ring_clk  ring input (valid, sop, data)
ring_out_*      out    1/8    ring_clk  ring output (valid, sop, data)
test_mode       in     1      static    test mode
scan_en         in     1      clk       scan shift enable
scan_in         in     2      both      0 clk chain, 1 ring_clk chain
scan_out        out    2      both      0 clk chain, 1 ring_clk chain
==============  =====  =====  ========  ========================================

11.2 Commands
-------------

The commands are listed below. A partition processes them in order.

==  ==========  ============================================================
Op  Name        Data and action
==  ==========  ============================================================
0   SAMPLE      the sample word as on disp_data; votes its candidates
1   PARAM       31:28 index, 27:0 value (table below); applies to every
                later command
2   FRAME_END   counts every earlier vote, snapshots the status counters,
                scans the banks and sends one PEAK response, the
                partition's strongest bin by the rule of section 5.2
3   READBACK    13:0 global bin index of an owned bin; one COUNT response
4   CLEAR       writes 0 to every counter, then one DONE response
==  ==========  ============================================================

The data of FRAME_END and CLEAR is 0 and is ignored. A READBACK of a bin that
the partition does not own returns a count of 0. PARAM indices 5 to 15 and
other codes are consumed without effect. The PARAM values are below.

=====  ======  ==========================================================
Index  Name    Value fields
=====  ======  ==========================================================
0      CENTER  9:0 row_center, 20:10 col_center
1      PITCH   11:0 pitch_base, 23:12 pitch_step
2      ROLL    11:0 roll_base, 23:12 roll_step
3      HEIGHT  3:0 height_shift, 19:4 height_base
4      WINDOW  0 tracked, 5:1 pitch_start
=====  ======  ==========================================================

11.3 Responses
--------------

The responses are listed below. The top accepts one in every cycle.

====  =====  ===============================================
Kind  Name   Data
====  =====  ===============================================
0     PEAK   15:0 count, 29:16 global bin index
1     COUNT  15:0 count, 29:16 global bin index
2     DONE   0
====  =====  ===============================================

11.4 Credits and latency
------------------------

Each partition has an 8-entry command queue. The top may have at most 8
commands outstanding at a partition, and counts them with one credit counter
per partition that starts at 0. A partition pulses ``cmd_credit`` once for
each entry that it frees. After each release of ``rst_n`` a partition clears
its banks, sends one DONE response and then returns 8 credits. Its PARAM
values reset to 0, so the top sends all five before the first sample. When
the queue and the lanes are idle, the votes of a sample's first candidates
reach their banks' write ports at most 10 cycles after the sample enters the
partition's input register, without contention, and candidate n follows
n div LANES cycles after them.

12. Order of events on a shared resource
========================================

The outcomes where requests meet on one address or resource are given below.

* Two votes to one counter or one word, in the same cycle or in any later
  cycles, are both counted. The arbiter serializes votes to one bank, and the
  bank pipeline forwards the words written in the current cycle and in each
  of the two cycles before, whether or not those cycles wrote.
* A FRAME_END follows every vote of the samples before it. Samples after it
  belong to the next frame and are not issued until every bank is clear.
* A READBACK before a CLEAR returns the frame's count. The top never issues
  a READBACK between a CLEAR and the next FRAME_END.
* A ring access while a node is in reset, or before the first start of packet
  after the release, has no effect.
* A commit during a transfer is kept whole and follows it. Two commits during
  one transfer leave only the later set.
* A ring read of a status register never sees a mix of two snapshots.
* The order in which a partition's votes reach a bank is free, because the
  counts do not depend on it.
