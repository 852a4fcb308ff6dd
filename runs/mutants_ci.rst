.. ===========================================================================
.. mutants_ci.rst : function checks as CI runs them
.. ===========================================================================

=============
Mutants in CI
=============

``signoff run signoff/parana_rpd.toml --only lock,design,bench,mutants -j 8``
on a clean clone took 7 min 17 s with the restructured bench.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 436 s

27 of the 30 mutants over all modules and 18 of the 20 in control logic were
caught. The five survivors are listed below. Each needs a better test, and
none has one yet.

=========================  =================================================
Place                      Mutant
=========================  =================================================
rpd_window.v:93            ``held_data`` loses its reset
rpd_peak_scan.v:180        ``second_half`` stuck at 1 in bank 1's ranking
rpd_arbiter.v:91           a loser's rank compare inverted in the packing
rpd_track.v:100            the filter enable stuck at 1
rpd_peak_scan.v:190        ``first_above[1]`` stuck at 1 in bank 3's ranking
=========================  =================================================

The held beat of the window is loaded before it is read, so its reset may
not be observable at all. The peak-scan survivors change the order of bins
below the partition's best, which the top sees only through the merge of the
best four.
