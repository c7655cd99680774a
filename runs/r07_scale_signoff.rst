================================================================================
R07 Whole sign-off of the scale partition
================================================================================

.. The first whole sign-off run of wdec_scale after the R05 fixes

1. Run
======

The scale partition was rebuilt through routing with the R05 fixes, and the
whole sign-off ran on it with its figures recorded (``signoff run
signoff/wdec_scale.toml --record``, eight cores, about 8 minutes).

2. Result
=========

The verdict was SIGNOFF PASS: 26 checks passed, and frozen, macros, antenna,
rebuilt, levels, goals and faults had nothing to judge. The main figures are
listed below, from the run's report.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +26.2 ps
   * - Hold slack, worst mode and corner
     - +11.9 ps
   * - Power on the workload
     - 11.7 mW
   * - Cell area
     - 4,314 um2
   * - Core area
     - 7,662 um2
   * - Signal wire length
     - 127,540 um
   * - Synthesized cells
     - 22,122

3. Survivors
============

The scale-level draw of mutants left survivors within the bars. One inverts a
bit of the bound that marks a subnormal product exponent in multiplier 16,
which needs products at the edge of that range at that position. The other
holds the stall request's "refused while ready" term at 0 in control logic;
the backpressure run drops ``me_ready`` in patterns that do not reach it.
Both needed better tests.

``+test=sweep`` now drives products at the edge of that range at every
multiplier, and ``+test=refusals`` drops ``me_ready`` in isolated bursts during
full-rate streaming and checks ``STALL_COUNT`` against the stall rule. With
them the same draw caught 30 of 30 and 20 of 20 in control logic, and the
whole run of the scale partition after the change gave 100% and 100%.
