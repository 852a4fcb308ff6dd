.. ===========================================================================
.. clock_views.rst : clock-tree figures of the views, and bank SRAM lag
.. ===========================================================================

===========
Clock views
===========

The top's Liberty views carry ``min_clock_tree_path`` and
``max_clock_tree_path`` figures on ``clk`` and ``ring_clk`` that disagree
with each other and with the flat insertion (design review T2). This
record finds the cause in the timing-model writer, defines the figures,
gives release 1.2's figures by that definition, and describes the views
stage and the checks that now write and hold them. Every figure is read on
a copy of run release-1.2's build folder (its hand-off views and sign-off
exports equal the run's byte for byte), and no layout was built.

1. Model writer
===============

OpenSTA's ``write_timing_model`` was suspected of picking the extreme clock
sink by its full latency, a hardened block's own clock-tree path included,
and of writing only the delay to the block's pin. A two-cell case settles
it. A ``sg13g2_buf_4`` on the ``clk`` port drives a block cell ``blk``
directly and a flip-flop ``f1`` through three more buffers. ``blk`` is a
Liberty cell with setup, hold and clock-to-output arcs on its ``clk`` pin
and clock-tree paths of 1.000 and 1.200 ns (rise). ``report_clock_latency``
and the written model read as follows at the slow corner:

.. code-block:: text

   report_clock_latency -include_internal_latency
   rise -> rise
       min     max
    0.4837         network latency f1/CLK
            0.1131 network latency u_blk/clk
    0.0000  1.2000 internal clock latency
    0.4837  1.3131 latency

   write_timing_model, pin clk
           timing_type : min_clock_tree_path;   values("0.48374");  values("0.39968");
           timing_type : max_clock_tree_path;   values("0.11307");  values("0.09545");

The latest sink is ``u_blk``'s, 1.313 ns behind the pin, but the model's
maximum is 0.113 ns, the delay to ``u_blk/clk`` alone, and falls below its
minimum. With the block's minimum path set to 0.200 ns, so that the block
is also the earliest sink (0.313 ns), the model's minimum became 0.113 ns
as well. The hypothesis holds for both arcs.

The real top shows the same. ``report_clock_latency`` in the views' own
session (final netlist, the views' extraction, the SDC without its
driver) at slow names the extremes below, with the SDC's 5% derates:

.. code-block:: text

   Clock clk, fall -> fall
    1.27115         network latency u_part0/clk
    1.21784 0.00000 internal clock latency
    2.48899 3.20611 latency
   Clock ring_clk, rise -> rise
            0.68190 network latency u_part1/ring_clk
    0.00000 0.68798 internal clock latency
    0.92515 1.36988 latency

The view gives 1.33805 ns for the ``clk`` minimum fall and 0.64943 ns for
the ``ring_clk`` maximum rise, which are 1.27115 / 0.95 and 0.68190 / 1.05:
the delay to the partition's pin, without derates. The writer leaves the
SDC's derates out everywhere, so the view's other figures are the flat
arrivals at the top's own registers without derates (``clk`` maximum rise
3.03103 ns at ``u_merge.candidate[105]``). Where a top register is the
extreme the figure is right; where a partition's register is, it stops at
the partition's pin. The gap of 3.031 against 3.317 ns that review T2
quotes is the derates and the ``sg13g2_buf_4`` driver, not this fault.
No option of ``write_timing_model`` changes which delay it writes, so the
figures are read elsewhere.

The partition has no block below it, so its own views are right: read over
its own netlist and parasitics by the definition below, its 24 figures
equal the Liberty's to the last of five decimals, at every corner.

2. Figures by the definition
============================

The figures are the earliest and the latest arrival at every flip-flop and
SRAM clock pin behind the clock pin, counted from the edge at the pin,
without derates and without a driver (the port switches with no
transition, as the scalar arcs assume). They are read for each clock, edge
and corner, flat over both levels' netlists and parasitics for the top and
over the partition alone for ``rpd_part``, by ``scripts/tree_figures.tcl``.
The sinks are 14,108 pins on ``clk`` (14,074 flip-flops and 34 SRAM clock
pins) and 1,419 flip-flops on ``ring_clk`` at the top, and 3,060 and 169 in
the partition. Release 1.2's top figures against its Liberty's are given
below, in ns.

========  ====  ======  ===============  ===============  =============
Clock     Edge  Corner  Liberty          Definition       Difference
                        min / max        min / max        min / max
========  ====  ======  ===============  ===============  =============
clk       rise  slow    2.619 / 3.031    2.619 / 3.031    0 / 0
clk       rise  typ     0.875 / 1.971    1.715 / 1.971    -0.840 / 0
clk       rise  fast    0.587 / 1.372    1.146 / 1.372    -0.559 / 0
clk       fall  slow    1.338 / 3.053    2.614 / 3.053    -1.276 / 0
clk       fall  typ     0.848 / 2.001    1.659 / 2.001    -0.811 / 0
clk       fall  fast    0.567 / 1.397    1.107 / 1.397    -0.540 / 0
ring_clk  rise  slow    0.974 / 0.649    0.974 / 1.388    0 / -0.739
ring_clk  rise  typ     0.629 / 0.454    0.629 / 0.906    0 / -0.452
ring_clk  rise  fast    0.442 / 0.338    0.442 / 0.624    0 / -0.287
ring_clk  fall  slow    1.023 / 0.664    1.023 / 1.340    0 / -0.676
ring_clk  fall  typ     0.670 / 0.466    0.670 / 0.878    0 / -0.413
ring_clk  fall  fast    0.463 / 0.343    0.463 / 0.610    0 / -0.267
========  ====  ======  ===============  ===============  =============

Every wrong figure is one for which the writer took a partition's register
as the extreme, by the delay to the partition's pin and the partition's
own figure: the earliest ``clk`` sink but at slow rise, and the latest
``ring_clk`` sink at every corner, which is a register of
``u_part1/u_ring_node``. At the typical corner the true earliest ``clk``
sink is a top register, since the partition's own figure assumes no
transition at its pin. The partition's figures by the definition equal
its Liberty's to five decimals, and are given below in ns.

========  ====  ======  ===============
Clock     Edge  Corner  min / max
========  ====  ======  ===============
clk       rise  slow    1.265 / 1.548
clk       rise  typ     0.804 / 0.972
clk       rise  fast    0.538 / 0.658
clk       fall  slow    1.218 / 1.504
clk       fall  typ     0.777 / 0.977
clk       fall  fast    0.521 / 0.667
ring_clk  rise  slow    0.573 / 0.688
ring_clk  rise  typ     0.359 / 0.420
ring_clk  rise  fast    0.236 / 0.266
ring_clk  fall  slow    0.553 / 0.632
ring_clk  fall  typ     0.344 / 0.383
ring_clk  fall  fast    0.228 / 0.248
========  ====  ======  ===============

The partition's views are therefore not rewritten, and the top's partition
tap, which ``flow/parana_rpd.cfg.tcl`` sizes from the partition's slow
``clk`` rise figures ((1.26539 + 1.54820) / 2 = 1.407 ns), is unchanged.

3. Views stage and check
========================

``make handoff`` now writes the top's timing model into its work folder,
and ``flow/openroad/clock_views.tcl`` reads the figures in a flat session
over the delivered netlists and SPEF of both levels at the same corner and
writes them into ``parana_rpd_CORNER.lib``, with a comment line that says
how they were made. Each corner is a stamped target of its own, redone
when the model, the netlists, the SPEF, the scripts or the constraints
change. The flat clock-tree check then writes the same figures from the
sign-off exports (``FIGURES_ONLY=1``, flat for the top and over the
partition alone), and ``scripts/check_clock_views.py`` compares all six
Liberty files with them within 10 ps, and requires the minimum at most the
maximum and the slow figure over the typical over the fast. A miss removes
the manifest.

On release 1.2's hand-off views the check fails with 17 misses, every one
on the top; on the views that ``make handoff`` rewrote from the same build
it passes, and the read-back passes as before:

.. code-block:: text

   parana_rpd clk fall slow: views 1.338 to 3.053 ns, flat 2.614 to 3.053 ns: MISS min -1.276 ns from the flat tree
   parana_rpd ring_clk rise slow: views 0.974 to 0.649 ns, flat 0.974 to 1.388 ns: MISS max -0.739 ns from the flat tree, min above max
   check_clock_views: 24 minimum and maximum pairs ... 17 misses: FAIL
   check_clock_views: 24 minimum and maximum pairs ... 0 misses: PASS
   handoff_timing func slow: setup +0.055 ns (sign-off +0.055), hold +0.266 ns (sign-off +0.266), allowed difference 0.167 ns: PASS

``make compare-views`` from release 1.2's hand-off folder to the rewritten
one lists every clock-tree path of both levels and finds no other change:
the partition's LEF and its 160 arcs a corner unchanged, and the top's 204
arcs a corner unchanged but two clock-tree paths at each corner (the
``clk`` minimum and the ``ring_clk`` maximum).

``make test-clock-views`` runs without a build, on excerpts of the two
views' figures and of the flat figures committed in
``tests/checks/clock_views`` with their generator (``make
clock-views-cases``). It fails the check on release 1.2's figures, passes
it on the rewritten ones, and fails it once a partition figure moves by
11 ps. CI runs it.

4. Flat clock-tree check
========================

The flat check reads ``ring_clk``'s tree at every corner beside ``clk``'s,
with the same late, derated arrivals and no limit of its own, and writes
the figures of section 2 before the SDC's driver and derates are applied.
Its ``clk`` lines, ``latency.tsv`` for ``clk`` and ``slew.tsv`` are
unchanged against the check before; ``slew.tsv`` moved at one pin by
0.1 ps until the parasitics were read again after the driver. The
``ring_clk`` lines of release 1.2's exports are given below (mode ``func``;
``shift`` reads the same).

======  ===============  ======  ======  =====================================
Corner  Insertion ns     Spread  Mean    Worst slew, at ``clkbuf_0_ring_clk/A``
======  ===============  ======  ======  =====================================
slow    1.120 to 1.554   0.434   1.370   0.337 ns over 1,911 pins
typ     0.720 to 1.011   0.291   0.889   0.278 ns
fast    0.501 to 0.692   0.192   0.616   0.233 ns
======  ===============  ======  ======  =====================================

5. Bank SRAM lag
================

The own check ``sram-lag`` (``scripts/sram_lag.tcl``) reads, flat at slow
with the flat check's late, derated arrivals, each bank SRAM's earlier
clock pin against its partition instance's flip-flop mean, for all four
instances, and fails where a bank lags less than release 1.1's 0.091,
0.091, 0.076 and 0.075 ns. Release 1.2 reads the same lags in every
instance, with banks 0 and 1 under, so the row stands in
``signoff/pending``:

.. code-block:: text

   u_part0: 3052 flip-flops, mean 3.172 ns, bank SRAMs lag by 0.037, 0.050, 0.085, 0.086 ns
   MISS u_part0 bank 0 lags its flip-flop mean by 0.037 ns, under release 1.1's 0.091
   sram_lag func slow: 16 banks in 4 partitions against release 1.1's 0.091, 0.091, 0.076, 0.075 ns, 8 under: FAIL

On run release-1.1's exports (ECO 1's top) the check passes with 0.091,
0.091, 0.076 and 0.076 ns in every instance (bank 3 at 0.0760 against the
0.075 of the target). ``make test-sram-lag`` moves bank 2's SRAM clock
pins to bank 0's leaf in a copy of the partition's netlist, and the check
fails on ``MISS u_part0 bank 2`` at 0.039 ns.

6. Run times
============

On one thread each, with up to four at once: a flat session at one corner
takes about 40 s to load, the figures 9 s more, a partition session 12 s
in all. The flat clock-tree check takes 75 s a session against 50 s
before (six sessions in ``make clock-tree``), ``sram-lag`` 50 s, and the
changed part of ``make handoff`` (three timing models, three rewrites,
six figure sessions, the check, the read-back and the manifest) 2 min
44 s with ``-j4 THREADS=1``.

7. Not run
==========

No layout was rebuilt, and ``make signoff`` was not run: the checks ran
one by one on the copy of release 1.2's build. The figures assume
non-inverting trees and one clock a sink, which both levels have; an
ideal clock or an unparsed path stops the figures' session. The views'
timing arcs other than the clock-tree paths still count from a port with
no driver, as before, and the SoC still balances to the flat mean of the
integration datasheet, section 2.2.
