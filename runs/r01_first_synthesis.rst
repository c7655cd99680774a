================================================================================
R01 First synthesis and the lane count
================================================================================

.. Cell counts per level at the first full synthesis, and the LANES decision

1. Run
======

Every level was synthesized at the slow corner from the first complete RTL
(``make synth``, four threads, medium effort, register policy keep, clock gates
inferred). The partitions were synthesized alone and the top with both
partitions as black boxes. A second run built the partitions with
``LANES`` = 5 into a scratch folder
(``make synth-wdec_stage synth-wdec_scale SYNTH_DIR=build/synth/lanes5
SYNTH_PARAMETERS=LANES=5``).

2. Results
==========

The counts at ``LANES`` = 4 are listed below, from each level's
``summary.rpt``. Timing is synthesis's own estimate with wires, clock tree and
port buffers, at 909 ps.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 10 10 12 14 16

   * - Level
     - Cells
     - Flops
     - Clock gates
     - SLVT
     - Area (um2)
     - Estimated slack
     - Plan estimate
   * - ``wdec`` (top)
     - 6,938
     - 2,449
     - 385
     - 1.4%
     - 1,199
     - +5.3 ps
     - 11,000
   * - ``wdec_stage``
     - 23,845
     - 2,384
     - 403
     - 11.1%
     - 2,835
     - +3.0 ps
     - 20,000
   * - ``wdec_scale``
     - 22,719
     - 6,358
     - 1,013
     - 7.5%
     - 3,702
     - +3.3 ps
     - 22,000

The placed design holds 6,938 + 4 x 23,845 + 22,719 = 125,037 cells and 16
macros, 11% over the planned 113,000. SLVT is 9.9% of all cells.

At ``LANES`` = 5 the stage grows to 29,905 cells and the scale partition to
28,740. The top's own logic does not depend on the lane count, so the
projection is 6,938 + 4 x 29,905 + 28,740 = 155,298 cells with 20 macros.

3. Decision
===========

Four lanes give 125,037 cells, 12,037 from the planned size, and five lanes
155,298, 42,298 from it. ``LANES`` therefore stays 4, as the specification
requires when the count at 4 is the nearer one. Three lanes are excluded by the
latency bound. No logic was added or removed to approach the planned size. The
planned size in the specification is corrected to the measured counts.

The stage is 19% over its estimate because each adder holds a 21-bit middle
register and the full binary16 rules (subnormals, NaN and infinity) in both
halves. The top is 37% under its estimate, because the group buffer holds four
beats rather than two full groups.

4. Clock gate size
==================

The first synthesis inferred 3,010 clock gates for 18,343 flip-flops, about
six bits a gate, which would give the clock tree as many gated branches. The
synthesis script now gates only enables of 16 bits or more. The rerun
(``make synth``) gave the counts below, 123,023 cells in all.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Cells
     - Inferred clock gates
     - Estimated slack
   * - ``wdec``
     - 7,169
     - 150
     - +0.8 ps
   * - ``wdec_stage``
     - 23,433
     - 149
     - +4.7 ps
   * - ``wdec_scale``
     - 22,122
     - 365
     - +4.1 ps
