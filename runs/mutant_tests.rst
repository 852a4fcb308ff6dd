.. ===========================================================================
.. mutant_tests.rst : better tests for the surviving mutants
.. ===========================================================================

===========================
Tests for surviving mutants
===========================

With the one-bin peak report of review L8, both sign-off configurations
drew their mutants again on the new RTL. The top draw left three survivors
and the partition draw five. The two peak-scan survivors of the earlier
draws, which changed only ranks 1 to 3 of a partition's peak list, went with
the four-peak report.

Each survivor was traced from the Parana-RPD interface datasheet to what it
changes at the top-level ports. One survivor of the top draw changes a
result, and four new frames in ``long_cases`` now catch it. The other seven
change no top-level output in any sequence of functional mode. Each of them
was made by hand in a scratch copy of the RTL, and the runs of section 3 show
its reason. Neither the design nor the draws were changed.

The runs are in ``build/mut_h``. Before the change they are ``top`` and
``part``, after it ``top_after`` and ``part_after``. The scratch copies and
their runs are in ``build/mut_h/scratch``.

1. Results
==========

``signoff run signoff/parana_rpd.toml --only design,bench,mutants -j 4`` and
the same on ``signoff/rpd_part.toml`` passed before and after the change,
with the same draws. The figures are given below against the bars of the
sign-off command.

===================  ========  ========  ========
Draw                 Bar       Before    After
===================  ========  ========  ========
top, all             26 of 30  28 of 30  29 of 30
top, control         14 of 20  19 of 20  19 of 20
partition, all       26 of 30  28 of 30  28 of 30
partition, control   14 of 20  17 of 20  17 of 20
===================  ========  ========  ========

The sign-off command proved two mutants of the top's draws and three of the
partition's equivalent and replaced them. The top's check took 428 s before
and 389 s after, the partition's 290 s and 303 s, at a machine load of 9 to
11. The top's report after the change reads as follows.

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 389 s
           note: survivor 0 (all): rtl/rpd_window.v:93: u_window.held_data is never reset
           note: survivor 90 (control): rtl/rpd_track.v:100: u_track.filter stuck at 1 as the
                 condition of 'end else if (filter) begin', in the logic of u_track.pitch_difference

2. High counts in every partition
=================================

Mutant 1 of the top draw holds bit 11 of bank 3's word count at 0 in the peak
scan of partition 0 (``rpd_peak_scan.v:130``). The scan then takes 2048 off
every count of that bank, so a partition best of 2048 or more there is
reported low or lost to another bank. Counts above 2047 appear in the earlier
runs only in the long W1 frame, which counts in bank 0, and in the saturation
case, where every window bin ties at 65,535 and the winning bin lies outside
bank 3 of partition 0.

``long_cases`` now ends with four frames of 2048 equal samples, one frame for
each partition, in the tracked window that the long frame leaves (pitch bins
9 to 16). A sample votes all eight rolls of one pitch bin at one height, so
eight bins tie at 2048 and roll 0 wins by its lower index. The heights put
roll 0 in bank 3 of partition 0, bank 0 of partition 1, bank 1 of partition 2
and bank 2 of partition 3, so the scan must carry bit 11 of that bank to find
the peak. Each frame must also give a peak count of 2048, so that a change to
the sets cannot leave the frames short of it. The frames add 41,483 cycles to
the run (from 301,823 to 343,306).

The hand-made copy clears bit 11 of the word count for bank 3 of partition 0
alone. It failed ``long_cases`` and passed the other eleven runs. The sign-off
mutant, built from the draw's mutated netlist with the new bench, failed the
same frame and passed with no mutant selected, and the sign-off run after the
change reports it caught by ``long_cases``.

.. code-block:: text

   BENCH FAIL at 2589482.1 ns (clk cycle 310713), long_cases: count 2048 in bank 3 of
   partition 0: result 3 (frame of 2048 beats) is c33481800b000800 (plane 1 tracked 1
   resync 0 frame 3 height 3360 pitch 3072 roll 704 count 2048), and no whole
   configuration gives it:
       configuration 2 gives c33481800ac00800 (plane 1 tracked 1 resync 0 frame 3
       height 3360 pitch 3072 roll 688 count 2048)

3. Survivors that no port shows
===============================

The seven survivors and the runs that show their reasons are listed below.
Numbers are those of the draw's record (``mutants/mutants.csv``).

=====  =========  =======================  =============================================
No.    Draw       Place                    Mutant
=====  =========  =======================  =============================================
0      top        rpd_window.v:93          ``held_data`` without reset
90     top        rpd_track.v:100          load enable of ``pitch_difference`` at 1
0      partition  rpd_lane.v:176           ``select_roll[0]`` of lane 3 at 1
5      partition  rpd_ring_link.v:61       ``armed`` without reset
96     partition  rpd_peak_scan.v:38       control clock gate always enabled
97     partition  rpd_part_ctrl.v:457      ``snapshot`` without reset
107    partition  rpd_part_ctrl.v:153      ``counter[2]`` inverted at its output
=====  =========  =======================  =============================================

Every hand-made copy also keeps the original logic beside the mutant, fed
from the same signals, and prints ``BENCH FAIL`` where the two differ at the
point where the design reads them. All twelve runs passed on each of the
seven copies, from a start of zeros, of ones and of random values, with no
such report after the first reset. A second copy of each compares the
mutated register, or the value that it feeds, in every cycle instead. It
reported a difference in the ``resets`` run from zeros for six of the seven,
which shows that the original beside it is live. The three mutants that lose
a reset also passed the project's four-state reset simulation
(``scripts/xcheck --rtl``) at each level that holds them.

3.1 Window held beat
--------------------

``command_data`` is ``held_data`` masked by ``sample_pending``, which needs
``held_keep``. ``held_keep`` is reset, and only the transfer that loads
``held_data`` at the same edge sets it, so the reset value of ``held_data`` is
never read. The command data matched the original in every cycle, while
``held_data`` itself differed in 59,817 cycles of ``resets``. The four-state
simulation of the top passed (0 unknown in 662 control samples from reset, 0
in 100 samples of every output after the clear).

3.2 Filter difference
---------------------

``pitch_difference`` is read only in the apply cycle of a filter step. With
the enable at 1 it also loads in the copy cycle of acquisition and in the two
cycles after a filter step. The loads after a filter step repeat the same
difference, because the fit holds its measurement from its done until the
next frame's readback and the estimate changes only at the apply edge. A
copy cycle's load is overwritten by the next filter step before it is read.
The register matched the original in every apply cycle and differed in
94,676 other cycles of ``resets``.

3.3 Lane roll bit
-----------------

At four lanes ``issue_base`` is a multiple of 4, so lane 3 always takes roll 3
or 7 and loads the bit as 1. The bit differs only from a reset to the lane's
first load, and that value moves down the lane in stages whose valid bits are
0. The arbiter reads a lane's bank and word only with ``vote_valid``. The bank
and word matched a reference chain of the original roll in every cycle with
``vote_valid`` high, and differed in 428 cycles of ``resets`` with it low, in
lane 3 of every partition. The reason holds for LANES of 4 alone.

3.4 Ring link arming
--------------------

``armed`` removes the sop of the first beat that a node takes after its ring
reset. A partition's node takes that beat from the output register of the
node before it, which the same ``ring_rst_n`` clears and which leaves reset
at the same ``ring_clk`` edge or one edge apart, so the sop is 0 either way.
The node's ``beat_sop`` matched the original in every ring cycle, while
``armed`` differed in 80 ring cycles of ``resets``. The four-state simulation
passed at both levels.

3.5 Peak scan control gate
--------------------------

With the gate always open, each register behind it either holds by its own
condition or loads the value that it already holds, except
``candidate_count`` and ``candidate_index``. These two load the selected bank
best in every cycle, but only the final registers read them, and their gate
opens only with ``candidate_valid``, which is set only after a cycle in which
the original gate is open too. A copy of the original peak scan beside the
mutated one gave the same five outputs in every cycle, while
``candidate_index`` differed in 268,851 cycles of ``resets``, from each reset
to the first scan in partitions 1 to 3.

3.6 Status snapshot
-------------------

Without its reset, ``snapshot`` loads ``frame_drained`` at every ``clk``
edge. After any ``rst_n`` assertion the partition's ``clk`` domain stays in
reset for at least one edge, in which the sequencer is in its reset state, so
``snapshot`` loads 0 before any register that reads it leaves reset. It could differ only after
a ``rst_n`` pulse shorter than one ``clk`` period, which the specification's
minimum of 2 cycles excludes. The register matched the original in every
cycle out of reset, and the four-state simulation passed at both levels. The
copy that compares it in every cycle reported nothing, because no ``rst_n`` of
the bench falls in the one cycle in which ``snapshot`` is high.

3.7 Table counter
-----------------

Every reader sees the inverted bit, the increment included. The sequencer
sets the counter to 0 in the dispatch state, which always comes before the
table state, so the value seen runs 4, 1, 6, 3, 0, 5, 2, 7, and
``table_last`` (7) still comes in the eighth table cycle. The counter has no
other reader. ``table_last`` matched a reference counter in every table
cycle, while the counter itself differed in about 2.2 million cycles of
``resets``.

4. Bench run times
==================

The old and the new bench were built alike on the same RTL and their twelve
runs made one after the other, four at a time, at a machine load near 4
(``build/mut_h/scratch/times_old`` and ``times_clean``). The wall times of
the simulations are given below.

=====================  ========  ========
Run                    Before    After
=====================  ========  ========
``basic``              0.16 s    0.16 s
``tracked``            0.30 s    0.33 s
``empty_weak``         0.15 s    0.13 s
``framing``            0.18 s    0.16 s
``ties``               4.65 s    4.72 s
``workload``           1.07 s    1.07 s
``backpressure``       0.43 s    0.40 s
``resets``             5.65 s    5.87 s
``config``             0.47 s    0.47 s
``latency_conflicts``  1.78 s    1.73 s
``counterexamples``    1.46 s    1.39 s
``long_cases``         4.72 s    5.25 s
all                    21.0 s    21.7 s
=====================  ========  ========

Only ``long_cases`` changed, by about 0.5 s, and the sum stays well within
the budget of 40 s. In the sign-off runs, at a load of 9 to 11, the top's
twelve runs summed 22.7 s before and 20.1 s after, and the partition's 19.8 s
after, so the load moves the sum more than the change does.

5. Not done
===========

The gate-level simulation and coverage checks were not run on the new bench.
The four new frames add about 41,500 cycles to ``long_cases`` on every
netlist start. The scratch copies with the original logic beside the mutant
are not part of the repository, and their comparisons hold for the bench's
sequences, not for every sequence, for which the reasons above stand. No run
asserts ``rst_n`` in the one cycle in which ``snapshot`` is high, so the runs
of mutant 97 of the partition draw show only that its reset value is never
needed. The reason for mutant 0 of the partition draw holds only at LANES of
4, and would have to be checked again at another value.
