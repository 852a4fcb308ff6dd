.. ===========================================================================
.. mutant_tests.rst : better tests for the surviving mutants
.. ===========================================================================

===========================
Tests for surviving mutants
===========================

The CI mutant run left five survivors (run record Mutants in CI). Each was
traced from the Parana-RPD interface datasheet to what it changes at the
top-level ports, and then made by hand in a scratch copy of the RTL, so that
the bench could be run on it outside the mutant check. One survivor changes
the results and is now caught. The other four change no output of the top
level under any input, for the reasons given below. The long generated cases
also became a twelfth bench run.

1. Changes to the bench
=======================

The changes are listed below.

=====================  ===================================================
Run                    Change
=====================  ===================================================
``latency_conflicts``  16 frames of replay packing, in all four partitions
``long_cases``         new, the generated cases frame_wrap and saturation
=====================  ===================================================

The packing frames use a set with a pitch slope of 128 per pitch bin, so
that a sample votes one pitch bin alone, and take pitch bins 0 to 3, which
are the first of their partitions. A row is a sample whose heights fall by a
fixed step per roll, so that up to four votes of one lane cycle meet in one
bank, and probe samples that vote roll r - 4 at the height that the row
gives roll r. A queued vote that lost its roll bit 2 lands in that bin,
which then holds the frame's peak. At four lanes the 16 rows put a loser of
every packing rank and lane into the replay queue of every bank in the lane
cycle of rolls 4 to 7. The one case missing is four losers into bank 2
behind a queued vote, which no linear height profile gives. The rows were
chosen by a search over height steps of -15 to 15.

The generator now writes saturation and frame_wrap with the other cases,
because a plain regeneration deleted the files of cases that it did not
write, which would have removed the twelfth run's data. The saturation case
is the only one that drives a counter past 65,535. A copy of the RTL whose
bank counter wraps instead of saturating passed all eleven earlier runs and
failed ``long_cases`` alone.

2. Results
==========

``signoff run signoff/parana_rpd.toml --only design,bench -j 4`` passed.

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 42 s
   figures: bench_cycles=65807 bench_tracked_cycles_per_sample=4
            bench_acquisition_cycles_per_sample=16 bench_conflict_rate_pct=34.16

The twelve runs took 31.5 s of processor time together, against 18.3 s
for the eleven before, read from the cpu line of each run's log at machine
loads of 11 and 8. ``long_cases`` takes 8 to 10 s of it, and
``latency_conflicts`` grew from 2.3 s to 3.0 s. The build took about 23 s.

``signoff run signoff/parana_rpd.toml --only mutants -j 4`` gave the
figures below, before on the bench as committed and after on the new one,
with the same RTL and draw.

=========  ================  ================
Draw       Before            After
=========  ================  ================
all        27 of 30 (90%)    28 of 30 (93.3%)
control    18 of 20 (90%)    18 of 20 (90%)
=========  ================  ================

The run took 590 s, against 628 s before, both beside other work that kept
the machine's load between 9 and 14. The replay packing mutant was caught
by ``latency_conflicts``. The four others survived, and one mutant of each
draw was proved equivalent, as before.

3. Survivors
============

The five survivors and their outcome are given below.

===================  ===========================================  =================
Place                Mutant                                       Outcome
===================  ===========================================  =================
rpd_arbiter.v:91     bit 5 of a loser's packing select inverted   caught
rpd_window.v:93      ``held_data`` loses its reset                no output changes
rpd_track.v:100      filter enable of ``pitch_difference`` at 1   no output changes
rpd_peak_scan.v:180  ``second_half`` at 1, partition 0 bank 1     partition only
rpd_peak_scan.v:190  ``first_above[1]`` at 1, partition 1 bank 3  partition only
===================  ===========================================  =================

The four that change no top-level output were made by hand in one scratch
copy of the RTL, and each passed all twelve runs of the new bench.

3.1 Replay packing
------------------

Bit 5 of a queue entry is the vote's roll bit 2. Inverting the select of
one packing position for one lane in bank 1 of partition 1 clears that bit
for the lane's loser, so a vote of rolls 4 to 7 is counted four rolls lower.
Where the select is low the lane's own bit 5 is ORed in, which changes
nothing, because the four lanes of a cycle share roll bit 2. On the
committed bench, ``latency_conflicts``, ``counterexamples`` and ``workload``
caught the hand-made mutant for the pairs of rank 0 and of lane 1, and none
of the five pairs of ranks 1 to 3 in lanes 2 and 3. With the new bench,
``latency_conflicts`` failed on the hand-made mutant at each of the ten
(rank, lane) pairs of bank 1 in partition 1, and passed with it off. The
signoff mutant itself, run from its mutated netlist with the new bench,
failed ``latency_conflicts`` alone, at the row of step -6 from height 64,
and every run passed with no mutant selected.

3.2 Window held beat
--------------------

``command_data`` is ``held_data`` masked by ``sample_pending``, which needs
``held_keep``. ``held_keep`` is reset, and it is set only by the transfer
that loads ``held_data`` in the same edge. Nothing else reads ``held_data``,
so ``command_data`` is the same in every cycle with or without the reset.

3.3 Filter difference
---------------------

With the enable at 1, ``pitch_difference`` also loads in the cycles that the
tracker's clock gate opens without a filter step: the copy in acquisition,
and the two cycles after a filter step. In the cycle after the step it
loads ``pitch_measure - pitch_estimate`` again, and neither has changed,
because the fit is idle once it reports done and the estimate changes only
in the apply cycle. The apply cycle reads that same value. Every other load
is overwritten by the next filter step before it is read.

3.4 Peak scan
-------------

Both mutants change only the half bit, the lowest bit of the global bin
index, of an entry that is not its bank's best. At 180 it is the lower half
of a word whose upper half has the higher count. At 190 it is the second
slot of bank 3, which can take an index equal to the first slot's only when
the two are the halves of one word with equal counts, and then both entries
read the same. The ranking against other bins does not change, because no
index lies between a bin and its other half. The partition's best peak is
therefore unchanged. The top's merge keeps only the first of a partition's
four PEAK responses, which the Parana-RPD interface datasheet (section 11.2)
orders best first, and only counts the others. A copy of the RTL that
printed the PEAK responses showed the mutant at 190 changing the third
response of partition 1 in one frame of ``counterexamples`` while every
top-level output stayed the same.

These two can be caught only at the partition's ``rsp_data``, by a bench of
``rpd_part`` on its own, which the sign-off configuration would have to
list as an extra bench.

4. Not done
===========

The gate-level simulation and coverage checks were not run on the new
bench. ``long_cases`` repeats 267,000 cycles of the saturation case on every
netlist start, which will lengthen the gate-level check most. The frame
number wrap of frame_wrap is also reached by ``latency_conflicts``, which
sends more than 32 frames, so frame_wrap could be dropped to save about
2 s.

5. The partition's own draw
===========================

The partition's sign-off run draws 30 mutants over the partition's RTL and
20 more in its control logic, and the bench of the top level runs with the
mutated partition in all four places. The run before these changes caught 23
of 30 and 15 of 20, below the 85% that the first draw needs. Each survivor
was traced from the Parana-RPD interface datasheet to what it changes at the
top-level ports. The four that can be seen there were made by hand in
scratch copies of the RTL, and the new stimulus fails on each copy and passes
on the RTL as committed. The others change no top-level output, for the
reasons in section 5.3.

5.1 Changes to the bench
------------------------

The changes are listed below. No run was added, so both run lists stay as
they were.

=====================  ===========================================================
Run                    Change
=====================  ===========================================================
``latency_conflicts``  16 frames of forwarding pairs, from R3 and from W1, in every
                       bank and half
``long_cases``         one frame of 31,750 forwarding pairs from W1 in bank 0
all runs               ``ring_out_valid`` must be low 1 ns after ``ring_rst_n`` falls
=====================  ===========================================================

A sample votes each word of a bank at most once, and a partition takes a
tracked sample in four cycles, so votes to one word closer than four cycles
apart come only from the replay queues. The forwarding pairs place them on
purpose. The set is the packing set in tracked mode, so that a sample votes
pitch bin 12 alone and partition 0 takes it in four cycles. Sample A votes
height K - 8r at roll r, which puts all its votes in one bank, where they
queue behind each other. Sample B votes one roll at A's height for that roll
and no other roll in that bank, so its vote is granted one or two cycles
after A's. The pairs used are given below.

======  =====  ====  ======  ========
Bank    K      Roll  Source  Spacing
======  =====  ====  ======  ========
0       36-37  4     R3      1 cycle
1       76-77  7     R3      1 cycle
2       84-85  7     R3      1 cycle
3       28-29  3     R3      1 cycle
0       34-35  3     W1      2 cycles
1       76-77  6     W1      2 cycles
2       84-85  6     W1      2 cycles
3       26-27  2     W1      2 cycles
======  =====  ====  ======  ========

An even K votes the lower half and an odd K the upper half. A copy of the
RTL that printed the bank pipeline's compares showed 13 forwards from the
intended stage in the intended bank and half in each of the 16 frames. Each
frame has 13 pairs. With 12 pairs mutant 24 (section 5.2) went unseen, because
inverting count bit 3 adds 8 and takes 8 away in turn, and the errors cancel
after every fourth pair.

The commit lands after the next frame has started, so that frame still runs
on the previous set, and tracking starts one frame later. Two frames of four
pairs therefore come before the 16.

The long frame counts one counter of bank 0 to 63,500, and every vote of B
takes the word from W1, so a W1 forward meets each odd count up to 63,499,
0xF7FF among them. It takes about 254,000 cycles. ``long_cases`` ends with
it, after the two generated cases.

A ring reset is asserted asynchronously, so every ring-domain register, and
``ring_out_valid`` with them, clears before the next ``ring_clk`` edge. The
bench now checks this at every ``ring_rst_n`` assertion. It matters while a
beat is on ``ring_out``, which happens at power-up from a start of all ones
and in the ``resets`` run, where ``ring_rst_n`` falls in each ring cycle
after a commit.

5.2 Mutants caught
------------------

The four mutants that the top level can see are given below, with the run
that caught the sign-off mutant and the one that caught the hand-made copy.

=====  ===================  ==========================================  =====================  =====================
No.    Place                Mutant                                      Sign-off               Hand-made copy
=====  ===================  ==========================================  =====================  =====================
1      rpd_bank.v:134       W1 saturation compare at 0xF7FF, bank 0     ``long_cases``         ``long_cases``
11     rpd_reset_sync.v:16  ring synchronizer stage 2 without reset     ``basic``              ``resets``
24     rpd_bank.v:133       R3 upper count bit 3 inverted, bank 0       ``latency_conflicts``  ``latency_conflicts``
90     rpd_bank.v:135       R3 merge takes the other half, bank 1       ``latency_conflicts``  ``latency_conflicts``
=====  ===================  ==========================================  =====================  =====================

Mutant 1 stops the counter at 63,487 once and the result reads 63,499
instead of 63,500. Mutant 24 gives the forwarded count 8 too many or too
few, and mutant 90 writes the incremented count into the other half, so in
both the peak count differs from the model's. The hand-made copies of 1, 24
and 90 change the drawn bank alone, through a bank parameter added to the
copy of ``rpd_bank``. Mutant 11 keeps the partition's ring domain out of reset
until the next ``ring_clk`` edge, so the last partition's ``ring_out_valid``
stays high for up to one ring period after ``ring_rst_n`` falls. The sign-off
runs start from all ones, so ``basic`` caught it at power-up. The hand-made
copy failed ``resets`` from all ones and from zeros. From zeros it failed at
eight of the ten points where ``ring_rst_n`` falls in the ring cycles after
a commit, while the commit's beats are still on their way to ``ring_out``.

5.3 Survivors
-------------

Eight mutants survive. They are given below with the reason for each.

=====  ===================  ============================================  ====================
No.    Place                Mutant                                        Outcome
=====  ===================  ============================================  ====================
0      rpd_lane.v:176       ``select_roll[0]`` of lane 3 at 1             equivalent
25     rpd_lane.v:249       ``vote_word`` of lane 0 without reset         equivalent
95     rpd_peak_scan.v:44   control clock gate always enabled             equivalent
103    rpd_part_ctrl.v:154  ``counter[2]`` inverted at its output         equivalent
96     rpd_part_ctrl.v:463  ``snapshot`` without reset                    equivalent (func)
6      rpd_ring_link.v:61   ``armed`` without reset                       no top-level output
29     rpd_peak_scan.v:190  slot 3 of bank 1 takes half 0                 partition only
105    rpd_peak_scan.v:190  slot 2 of bank 3 always takes the new entry   partition only
=====  ===================  ============================================  ====================

Mutant 0: ``issue_base`` starts at 0 and steps by LANES, so at four lanes
lane 3 always takes roll 3 or 7 and loads ``select_roll[0]`` as 1. The bit
differs only between a reset and the lane's first load, and that value moves
down the lane only in stages whose valid bits are 0. The arbiter reads a
lane's bank, word and half only with its ``vote_valid``.

Mutant 25: ``vote_word`` loads on the lane's gated clock at every edge at
which the last stage advances, which includes the edge that sets
``vote_valid``, and the arbiter reads it only with ``vote_valid`` high. A
word left over from before a reset is always replaced before it is read.

Mutant 95: with the enable at 1 the registers behind the gate either hold by
their own conditions (``read_valid``, ``read_addr``, ``collecting``,
``data_addr``, ``merge_active``, ``merge_select``), or load values that are
read only through the final list, whose own gate opens only with ``start``
or ``candidate_valid``. ``candidate_valid`` and ``candidate_last`` load 0
while ``merge_active`` is 0, which is what they hold whenever the original
gate is closed.

Mutant 103: every reader sees the inverted bit, the increment included.
``counter`` is 0 whenever the sequencer enters the table or peak state, so
the value seen runs 4, 1, 6, 3, 0, 5, 2, 7. ``table_last`` (7) still comes in
the eighth cycle and ``peaks_last`` (3) in the fourth, and bits 1:0, which
select the PEAK response, run 0, 1, 2, 3 as before.

Mutant 96: ``snapshot`` loads ``frame_drained`` at every ``clk`` edge. The
partition's reset synchronizer holds its ``clk`` domain in reset for at least
one edge after any ``rst_n`` assertion, and in that edge the sequencer is in
its reset state, so ``snapshot`` loads 0 before any register that reads it
leaves reset. It differs only with ``test_mode`` at 1 and a ``rst_n`` pulse
that sees no ``clk`` edge. A sweep of ``rst_n`` over 13 cycles around the
snapshot, with ``VOTE_COUNT`` read back after each, passed on the sign-off
mutant and was taken out again.

Mutant 6: ``armed`` only removes the sop of the first beat that a node takes
after its ring reset ends. A partition's link takes that beat from the
output register of node 0 or of the partition before it, which leaves reset
at the same edge, because each level synchronizes the same ``ring_rst_n``
through two stages. In that cycle the register still holds its reset value,
so the sop is 0 either way. The partition's own ``ring_in_sop`` is free in
the sign-off proof, which is why the proof cannot show this.

Mutants 29 and 105 change only entries below the best of their bank. At 29
the lowest slot of bank 1 keeps its count but names the lower half. Within a
bank the global bin index rises with the address and the half, and among
equal counts the earlier entry ranks higher, so the false index is never
below that of the bank's best when the counts are equal. At 105 slot 2 of
bank 3 takes the new entry where it should hold, and is emptied while the
other banks are unloaded. Slot 0 is never involved, so the partition's first
PEAK response is unchanged, and the top's merge uses only that one. These
two can be caught only at ``rsp_data`` by a bench of ``rpd_part`` alone,
which the partition's sign-off configuration would have to list.

5.4 Results
-----------

``signoff run signoff/parana_rpd.toml --only design,bench,coverage -j 4``
passed.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 102 s
   PASS  bench        16 of 16 items passed, 105 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_cycles=65826 bench_tracked_cycles_per_sample=4
            bench_acquisition_cycles_per_sample=16 bench_conflict_rate_pct=34.16

``signoff run signoff/rpd_part.toml --only mutants -j 4`` gave the figures
below, with the same RTL and draw.

=========  ================  ================
Draw       Before            After
=========  ================  ================
all        23 of 30 (76.7%)  26 of 30 (86.7%)
control    15 of 20 (75%)    16 of 20 (80%)
=========  ================  ================

The check passed and took 504 s at a machine load of 8 to 12. The clean
runs inside it took 38.9 s of processor time in all, of which
``long_cases`` took 15.2 s. Run one after the other on the same build, at a
load near 6, the new bench added 6.8 s to ``long_cases`` (7.0 s to 13.8 s),
0.7 s to ``latency_conflicts`` and 0.2 s to ``resets``. Roughly 2 s of it
is the bench model's check of the long frame.

5.5 Not done
------------

The gate-level simulation check was not run on the new bench. The long
frame adds about 254,000 cycles to ``long_cases`` on every netlist start.
Mutants 29 and 105 stay until the partition has a bench of its own. The
bench now stands at about 40 s of runs, so a further long frame would have
to replace one.
