================================================================================
R16 1.2 GHz grade: synthesis and room
================================================================================

.. The grade's three levels synthesized at 833 ps and their outlines sized again

1. Inputs and commands
======================

The grade implements rev C's patched RTL (``make revc-sources``) at 833 ps
as ``wdec_stage_1200``, ``wdec_scale_1200`` and ``wdec_1200``
(specification, section 12). Each level is synthesized with the 1.1 GHz
levels' script and options and its own constraints (``make
synth-wdec_stage_1200``, ``synth-wdec_scale_1200``, ``synth-wdec_1200``, four
threads each, side by side). The partitions' floorplans then size the
outlines by the rules of section 9 (``make place-wdec_stage_1200
place-wdec_scale_1200``), and the top fits them into rev C's die (``make
place-wdec_1200``).

2. Synthesis
============

The figures are synthesis's own summary (``build/synth/LEVEL/summary.rpt``);
the slack is its estimate with wires, tree and port buffers.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 14 12 14 14

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
     - SLVT share
     - Estimated slack (ps)
     - At 909 ps: cells, area (um2)
   * - ``wdec_stage_1200``
     - 23,969
     - 2,384
     - 2,798.43
     - 16.8%
     - +4.8
     - 23,433; 2,749.29
   * - ``wdec_scale_1200``
     - 22,290
     - 6,358
     - 3,550.57
     - 12.4%
     - -11.1
     - 22,296; 3,534.40
   * - ``wdec_1200``
     - 7,277
     - 2,472
     - 1,211.92
     - 1.2%
     - +0.3
     - 7,197; 1,205.91

Cell area grew by 1.8% (stage), 0.5% (scale) and 0.5% (top) over the
1.1 GHz synthesis; synthesis met 833 ps mostly by moving cells to faster
threshold flavors (the stage's SLVT share rose from 11.4% to 16.8%). The
scale partition's estimate misses by 11.1 ps on ``me_ready`` into an output
clock gate's enable, against 595 ps at its pin; the layout closed it
(R17).

3. Room and outlines
====================

Each floorplan adds the scan twins' area, one hold buffer an SRAM input,
the allowance for tree and repair (5% stage, 7% scale), the taps and the
macros, and sizes the core at the target utilization with 592 rows
(``build/pnr/LEVEL/reports/floorplan_sizing.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 22 24

   * - Level
     - Area to place (um2)
     - Target
     - Core (um), grade
     - Core (um), 1.1 GHz
   * - ``wdec_stage_1200``
     - 8,864.1
     - 53%
     - 104.652 x 159.840 (16,727.6 um2)
     - 104.058 x 159.840 (16,632.6 um2)
   * - ``wdec_scale_1200``
     - 4,346.8
     - 58%
     - 46.926 x 159.840 (7,500.7 um2)
     - 46.710 x 159.840 (7,466.1 um2)

At 53% and 58% the grade's outlines are 0.594 um (stage) and 0.216 um
(scale) wider than the 1.1 GHz ones, 95 um2 and 35 um2 of core. The
partitions then take 4 x 106.812 + 49.086 = 476.334 um of the die's width,
2.592 um more than at 1.1 GHz, and the channels share what the frozen die
leaves between the 4.32 um edge columns: 9.396 um each, against 10.038 um
(limit 12 um). The die stays 528.582 x 208.710 um and the strip 40.23 um,
which the strip's sizing asks for at 40.20 um. The register port's die pins,
at x = 115.02 um and up in rev C, still stand in the first channel, east of
``u_stage0``'s edge at 114.156 um; the floorplan checks every die pin
against the partitions' edges.

Routed, the stage partition is at 53.2% and the scale partition at 57.3%
(``final_summary.rpt``), and both floorplan checks pass (``make
floorplan-check-1200``).
