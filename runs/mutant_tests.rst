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
