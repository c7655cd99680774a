================================================================================
R06 Whole sign-off of the stage partition
================================================================================

.. The first whole sign-off run of wdec_stage after the R05 fixes

1. Run
======

The stage partition was rebuilt from its placed database through routing with
the port buffers and the strengthened grid of R05, and the whole sign-off ran
on it with its figures recorded (``signoff run signoff/wdec_stage.toml
--record``, six cores, about 8 minutes). The recorded figures are in
``runs/signoff.csv``, which that command writes.

2. Result
=========

The verdict was SIGNOFF PASS: 27 checks passed, and frozen, antenna, rebuilt,
levels, goals and faults had nothing to judge. The main figures are listed
below, from the run's report.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +34.9 ps
   * - Hold slack, worst mode and corner
     - +11.9 ps
   * - Power on the workload
     - 51.3 mW
   * - Cell area
     - 3,209 um2
   * - Core area
     - 17,234 um2
   * - Signal wire length
     - 208,250 um
   * - Synthesized cells
     - 23,433

The partition's SRAM timing and power rest on the macro's typical-only view
and the 8 mW per macro that the specification takes, so the slack at its pins
and the drop are estimates. The DRC deck ran on a sample of the die's windows,
as the sign-off does at this size.

3. Survivors
============

The stage-level draw of mutants left four survivors, within the bars. One
holds an SRAM clock gate's enable at 1, so the macro is clocked in idle
cycles with its chip enable low, which no port can see. Three sit in single
adder instances: two in the normalization marker that compares the middle
exponent with a position (lane 1, values 2 and 6), and one in the alignment
mask for an exponent distance at or above its limit (lane 0, value 3). The
special case carries special operands to every position but not every
exponent distance and normalization shift at every position, so these three
needed a better test: operand pairs that sweep the exponent difference and
the cancellation depth at each of the 32 positions.

That test is now ``+test=sweep``. With it, the same draw caught 29 of 30
(``signoff run signoff/wdec_stage.toml --only bench,mutants``), and three
other draws (seeds 7, 11 and 23) caught 30 of 30 each; the seed-11 draw left
one control mutant, the stage's registered reset held at 1, whose only effect
under a legal reset is that a write held by backpressure at the reset is
still written, which the specification leaves open. The SRAM clock gate's
enable held at 1 stays a survivor: only power changes. The whole run of the
stage after the change gave 96.7% of all mutants and 100% in control logic.
