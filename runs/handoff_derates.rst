.. ===========================================================================
.. handoff_derates.rst : the top's Liberty with the derates in its arcs
.. ===========================================================================

================
Hand-off derates
================

Run release-1.3 stopped at the read-back through the top's Liberty, which
read 0.186 ns more boundary setup slack than the netlist at slow (record
Release 1.3, section 4). This record covers the fix, in which the views stage writes the
derates into the top's check and clock-to-output arcs, and the read-back
that now times the model without derates. Every figure is read on a copy of
run release-1.3's build folder, whose sign-off reports, final databases and
hand-off views equal the run's, with ``make handoff THREADS=4
HANDOFF_RUN=dev`` at commit a4a6113 before and 133a24b after. No layout was
built.

1. Before
=========

At commit a4a6113 the read-back failed as in run release-1.3:

.. code-block:: text

   handoff_wrapper slow: 147 signal pins, supplies on TopMetal2; boundary through the Liberty setup +2.382 ns (netlist +2.196), hold +0.443 ns (netlist +0.446), allowed difference 0.167 ns: FAIL
   handoff_wrapper typ: 147 signal pins, supplies on TopMetal2; boundary through the Liberty setup +2.967 ns (netlist +2.848), hold +0.278 ns (netlist +0.261), allowed difference 0.167 ns: PASS
   handoff_wrapper fast: 147 signal pins, supplies on TopMetal2; boundary through the Liberty setup +3.292 ns (netlist +3.210), hold +0.180 ns (netlist +0.156), allowed difference 0.167 ns: PASS

In a session of the views stage at slow, ``write_timing_model`` wrote the
same file byte for byte with the SDC's derates, without them, and with a
late cell derate of 1.5, so the writer sets every derate aside. The
wrapper, for its part, applied the SDC's cell derates to the model's
clock-to-output arcs: on release 1.3's Liberty, the wrapper session with a
derate of 1.0 on the model reads the worst hold of both clocks +0.544 ns at
slow, against +0.443 ns with the SDC's derates.

2. Fix
======

The views stage now times every arc of the model again after the writer,
from a delay of 0 without a clock on each input as the writer does, and
replaces the writer's figure. The same arcs timed without derates must
first give the writer's figures within 1 ps; at slow the checks agreed
within 0.00001 ns, and the clock-to-output tables, interpolated at the
design's 0.020 pF, within the 1 ps. The read-back sets a derate of 1.0 on the model's
instance and compares the worst boundary setup and hold of each clock,
within 2% of that clock's period and at most 0.03 ns more optimistic.

The first version timed the arcs with the derates alone, at an ideal slew
on every input, and missed at slow on ``ring_clk``:

.. code-block:: text

   handoff_wrapper slow clk: boundary through the Liberty setup +2.180 ns (netlist +2.196), hold +0.473 ns (netlist +0.456), allowed difference 0.167 ns, at most 0.030 ns above: PASS
   handoff_wrapper slow ring_clk: boundary through the Liberty setup +20.067 ns (netlist +20.032), hold +0.463 ns (netlist +0.446), allowed difference 0.800 ns, at most 0.030 ns above: FAIL

The path is ``ring_clk`` through a partition's clock-to-output arc to
``ring_out_data[0]``. On the netlist the SDC's ``sg13g2_buf_4`` gives the
``ring_clk`` pin a 0.061 ns slew, and the first tree buffer, an
``sg13g2_buf_16`` on 0.264 pF, is slower for it. In the views session the
arrival at ``ring_out_data[0]`` was 2.913 ns with an ideal slew and
2.980 ns with the driving cell; less the cell's own 0.032 ns, 2.949 ns,
against the netlist's 2.948 ns from the pin. Each arc is therefore timed
with the SDC's driving cells in place, and the cell's delay, read at the
port's loads, is taken off.

The writer also counts the capture clock's latency into the recovery arcs
of the resets, which the SDC bounds with ``set_max_delay
-ignore_clock_latency``. At slow its ``rst_n`` arc was 2.063 ns, with 2.993
ns of latency taken off; the arc now holds the reset's delay and the
recovery time, 5.339 ns with the derates and the driving cell's slew. Each port's bounded paths must
share one required time less the pin's own time, or the stage stops.

3. After
========

At commit 133a24b every arc of the top's Liberty is rewritten at each
corner, and every view reads back:

.. code-block:: text

   top_views slow: 406 arcs derated, +0.047 to +3.276 ns at the design's load
   top_views typ: 406 arcs derated, +0.032 to +2.059 ns at the design's load
   top_views fast: 406 arcs derated, +0.023 to +1.381 ns at the design's load
   handoff_wrapper slow clk: boundary through the Liberty setup +2.196 ns (netlist +2.196), hold +0.456 ns (netlist +0.456), allowed difference 0.167 ns, at most 0.030 ns more optimistic: PASS
   handoff_wrapper slow ring_clk: boundary through the Liberty setup +20.032 ns (netlist +20.032), hold +0.445 ns (netlist +0.446), allowed difference 0.800 ns, at most 0.030 ns more optimistic: PASS
   check_clock_views: 24 minimum and maximum pairs of both levels against the flat tree within 10 ps, min at most max, slow over typical over fast: 0 misses: PASS

The manifest was written, naming commit 133a24b and run dev, and the
digests of the partition's views match those that the top's sign-off
judged. The clock-tree paths and the output slews are the same as release
1.3's. The read-back before and after is given below.

======  ========  ==================  ===============================  ==================
Corner  Clock     Netlist setup/hold  Liberty, a4a6113                 Liberty, 133a24b
======  ========  ==================  ===============================  ==================
slow    clk       +2.196 / +0.456     +2.382 / +0.443 (both clocks)    +2.196 / +0.456
slow    ring_clk  +20.032 / +0.446    --                               +20.032 / +0.445
typ     clk       +2.848 / +0.270     +2.967 / +0.278 (both clocks)    +2.848 / +0.270
typ     ring_clk  +20.704 / +0.261    --                               +20.704 / +0.260
fast    clk       +3.210 / +0.163     +3.292 / +0.180 (both clocks)    +3.210 / +0.163
fast    ring_clk  +21.086 / +0.156    --                               +21.086 / +0.156
======  ========  ==================  ===============================  ==================

The read-back of commit a4a6113 gave one worst setup and hold over both
clocks, against the netlist's +2.196 / +0.446 ns at slow, +2.848 / +0.261 ns
typical and +3.210 / +0.156 ns fast.

The wrapper session fails on two bad inputs at slow, with the netlist's
figures of this run. Release 1.3's Liberty, without derates:

.. code-block:: text

   handoff_wrapper slow clk: boundary through the Liberty setup +2.382 ns (netlist +2.196), hold +0.622 ns (netlist +0.456), allowed difference 0.167 ns, at most 0.030 ns more optimistic: FAIL
   handoff_wrapper slow ring_clk: boundary through the Liberty setup +20.206 ns (netlist +20.032), hold +0.544 ns (netlist +0.446), allowed difference 0.800 ns, at most 0.030 ns more optimistic: FAIL

This run's Liberty with both setup arcs of ``plane_ready`` lowered by
0.040 ns, within 2% of the period but over the 0.03 ns:

.. code-block:: text

   handoff_wrapper slow clk: boundary through the Liberty setup +2.236 ns (netlist +2.196), hold +0.456 ns (netlist +0.456), allowed difference 0.167 ns, at most 0.030 ns more optimistic: FAIL
   handoff_wrapper slow ring_clk: boundary through the Liberty setup +20.032 ns (netlist +20.032), hold +0.445 ns (netlist +0.446), allowed difference 0.800 ns, at most 0.030 ns more optimistic: PASS

4. Not covered
==============

The model has one clock-to-output arc for each output and clock edge, with
the late figure, and hold at the outputs reads it too. Through the Liberty
the outputs' worst hold is +0.837, +0.523 and +0.342 ns at slow, typical
and fast, against +0.475, +0.295 and +0.189 ns on the netlist. The
read-back compares each clock's worst, which lies at an input, and does not
see this; the integration datasheet, section 1.3, tells the SoC to time
output hold on the netlist. The read-back times the wrapper in functional
mode only, and the two bad inputs were run at slow only.
