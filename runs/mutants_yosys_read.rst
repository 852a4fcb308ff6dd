.. ===========================================================================
.. mutants_yosys_read.rst : bench on the RTL as Yosys reads it
.. ===========================================================================

==================================
Mutant check on the Yosys-read RTL
==================================

The first ``signoff run signoff/parana_rpd.toml --only mutants`` stopped
before any mutant, because the bench failed on the RTL as Yosys reads it:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 1610 s
         error run: with no mutant on, run test=basic of parana_rpd_tb does
         not pass on the RTL as Yosys reads it: BENCH FAIL at 20401.6 ns
         (clk cycle 2448), case basic: result 1 is 0100000000000000 ...

Results came out with no plane and counts of 0 or 1, and extra results
appeared with no frame closed. Swapping the Yosys-read version of one module
at a time into the RTL found ``rpd_ingress``. Its output buffer was written
with a variable part-select, ``buffer[buffer_write*ENTRY_WIDTH +:
ENTRY_WIDTH]``, which Yosys writes as a select at a negative offset.
Verilator returns zeros for such a select where the standard keeps the bits
in range, so three beats in four lost their data and their frame-end bit in
the netlist simulation. A gate-level synthesis of the old module passed the
ingress unit bench, so the silicon was not affected.

The buffer is now written by constant offsets in a loop. The old and new
modules were proved equal (``equiv_simple -seq 2; equiv_induct``, 738 cells),
and all ten bench runs then passed on the Yosys-read RTL. The first rewording
of the comment beside the fix began a line with the simulator's name, which
Verilator takes for a pragma, and the design check failed on it until the
comment was changed.
