.. ===========================================================================
.. bench_rtl.rst : the testbench on the RTL
.. ===========================================================================

=================
Testbench on RTL
=================

``signoff run signoff/parana_rpd.toml --only design,bench -j 4`` passed the
design check (14 of 14) and all ten bench runs (14 of 14 items), in 1,588 s
of which the runs took about 8 s and the build the rest.

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 1588 s
   figures: bench_cycles=65807 bench_tracked_cycles_per_sample=4
            bench_acquisition_cycles_per_sample=16 bench_conflict_rate_pct=34.16

The tracked and acquisition figures meet the specification's 4.0 and 16.0
at four lanes. The conflict rate is the share of votes that passed through
a replay queue on the workload's realistic scene, read from the partitions'
REPLAY_COUNT and VOTE_COUNT.

The build is slow because Verilator inlines the bench's tasks at every call
into the main process, which became one coroutine of about 160,000 lines of
C++ that is compiled with optimization. Gathering the ring and stream
accesses into one process each is the change that shortens it.

The bench then moved its ring and check tasks into two service processes and
its package functions out of line. It builds in about 27 s, and an eleventh
run replays the model check's counterexamples.
