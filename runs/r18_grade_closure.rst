================================================================================
R18 1.2 GHz grade: closure
================================================================================

.. The grade's layout rounds, with the worst paths by class before and after

1. Rounds
=========

The grade closed in one round after its first layout. Every step of every
level ran at eight threads for the top and six for the partitions
(``LAYOUT_THREADS``), with the 1.1 GHz levels' flow and settings.

- **First layout.** Both partitions met their own budgets at the first pass
  (stage +44.6 ps, scale +12.6 ps of setup at SS). The top in rev C's die
  met everything but the engine bus outputs, which two hold buffers put at
  -35.3 ps in flat timing (R17).
- **Round 1.** The grade's top holds the nets from the scale partition's
  outputs to their port repeaters (``hold_partition_outputs``, R17). Only
  the top was laid out again; the partitions and their views are those of
  the first layout.

The levers that the specification held in reserve were not needed and were
not used: no adder or multiplier rank was placed by hand, no logic was moved
between an FP16 adder's two ranks, no register rank was added, and SLVT
cells were left to synthesis and repair (16.3% of the design's cells, limit
25%).

2. Worst paths by class
=======================

Flat timing across the routed hierarchy, func, extracted parasitics of every
level (``make flat-timing-1200``); setup at SS and hold at FF unless the
column says otherwise. A partition's own figures are from its routed
layout alone.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - First layout (ps)
     - Round 1 (ps)
   * - Inside ``wdec_stage_1200``, alone
     - +44.6 setup, +10.1 hold
     - unchanged
   * - Inside ``wdec_scale_1200``, alone
     - +12.6 setup (``me_ready``), +10.1 hold
     - unchanged
   * - Issue path, codes from the top into ``u_stage0``
     - +128.0
     - +129.5
   * - Codes into ``u_stage1`` to ``u_stage3``
     - +230.3
     - +215.6
   * - Writes into the stages
     - +189.6
     - +164.2
   * - Stall into the partitions; stall request out
     - +214.3; +370.9
     - +239.1; +381.4
   * - Partial sums between partitions
     - +315.3
     - +293.8
   * - Scale into ``u_scale``
     - +525.5
     - +526.6
   * - ``me_ready`` into ``u_scale``
     - +19.4 (hold FF +17.8)
     - +18.2 (hold FF +18.1)
   * - ``u_scale`` to the ``me_*`` outputs
     - **-35.3** (hold FF +26.5)
     - +18.1 (hold FF +18.5)
   * - Whole design, setup SS / FF
     - -35.3 / +121.4
     - +13.1 / +120.4
   * - Whole design, hold SS / FF
     - +11.9 / +10.1
     - +8.8 / +10.1

After round 1 the worst setup path of the design lies inside ``u_scale``,
from a multiplier's ``product_exp`` register to its ``y_reg`` (+13.1 ps),
and the worst hold at SS is ``in_data[137]`` into the ingress's row
register (+8.8 ps). In mode ``shift`` setup is above +6,393 ps at SS and
hold is as in func.

The issue path into ``u_stage0`` kept +129.5 ps, against +178.7 ps in rev C's
flat timing at 909 ps. The plan's estimate of about -43 ps scaled the
+33.4 ps of R10's closure table (top to ``u_stage0``, before R10's last
changes); the released rev C's own flat timing already read +178.7 ps on
this section, and the grade loses 49.2 ps of it, less than the 76 ps by
which the period shrank.

3. Clock and ports
==================

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (SS, late arrivals with derates)
     - Grade
     - Rev C
   * - Largest insertion delay across the hierarchy (limit 595 ps)
     - 455.9 ps
     - 440.4 ps
   * - Mean arrival of the 18,335 ``clk`` registers
     - 442.6 ps
     - 422.6 ps
   * - Port registers from the mean (limit 30 ps)
     - 8.5 ps
     - 17.7 ps
   * - Stage partition alone, insertion (limit 378 ps)
     - 215.6 ps
     - 214.7 ps
   * - Scale partition alone, insertion
     - 242.1 ps
     - 234.9 ps
