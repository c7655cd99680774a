================================================================================
R03 Testbench coverage and mutants
================================================================================

.. Coverage and mutant runs of the top-level testbench, and their survivors

1. Run
======

The sign-off's function checks were run on the RTL with the top-level
testbench (``signoff run signoff/wdec.toml --only
lock,design,bench,coverage,mutants``, six cores), first on the bench as it
landed and then after the ``special`` case was extended.

2. Results
==========

The results of both runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First run
     - After the special case grew
   * - Bench runs passing
     - 10 of 10
     - 10 of 10
   * - Weights per cycle, largest latency
     - 32.0, 24 cycles
     - 32.0, 24 cycles
   * - Lines and branches covered
     - at least 90%
     - 405 of 405, 241 of 241
   * - Mutants caught, all modules
     - 27 of 30
     - 30 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 19 of 20

3. Survivors and fixes
======================

Three survivors of the first run sat in single instances of the arithmetic:
the infinity test of a partial sum in ``u_stage2`` lane 3 value 5, infinity
times zero in multiplier 9, and one bit of the normalization marker in
multiplier 24. Each was reachable only with a special operand at that exact
position. The ``special`` case now carries every special operand pair through
all 32 positions of stages 1 to 3 and every product class through all 32
multipliers, and all three are caught.

The survivor in control logic keeps the scale partition's stall request out
of reset for one clock. At the first reset edge it takes one more value from
the FIFO state, so the request stays high one cycle longer, and that cycle
reaches the stall counter while the counters are still in reset. With the
specification's minimum reset of 32 cycles nothing of it reaches a port: a
copy of the RTL with the mutant showed the same STALL_COUNT as the design for
every reset of four cycles or more. The bench's check of STALL_COUNT after a
core reset under backpressure catches the mutant only for resets of three
cycles or less, which the specification does not allow. The survivor stays
listed here as a known weakness.
