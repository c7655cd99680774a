================================================================================
R04 Clock tree, routing and first sign-off of the partitions
================================================================================

.. Routed stage and scale partitions and the first whole sign-off of the stage

1. Run
======

Both partitions were taken from their placed databases, with the scan chains
stitched, through the clock tree, timing repair at the slow and fast corners,
global and detailed routing, fill and the GDS merge (``make route-wdec_stage
route-wdec_scale``, four threads each, about 35 s a level). The layout subset
of the sign-off ran on both, and a whole sign-off on the stage
(``signoff run signoff/wdec_stage.toml``, six cores, 7.5 minutes).

2. Results
==========

The routed figures are listed below, from the steps' own extraction. Setup is
at SS and hold at FF, and insertion delay is the late arrival at SS with the
5% derate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``wdec_stage``
     - ``wdec_scale``
   * - Insertion delay min / max (ps)
     - 186.4 / 201.5
     - 249.3 / 265.1
   * - Register arrival spread (ps)
     - 15.0
     - 15.7
   * - Setup WNS at SS (ps)
     - +31.7
     - +15.4
   * - Hold WNS at FF (ps)
     - +14.4
     - +12.1
   * - Global-route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Utilization after routing
     - 51.8%
     - 57.4%
   * - SLVT share
     - 5.4%
     - 6.3%

At the mouths of the stage's pin channels 148 and 176 wires cross, against
510 usable tracks, 29% and 34%. Read data mostly runs over the macros on M5,
so the channels carry far less than the 405 nets that review R12 assumed.

The whole sign-off of the stage passed 24 checks, among them bench, gatesim,
coverage, mutants, equiv, rtl, structure, crossings, slack in both modes at
both corners, clocks, sdc, placement, macros, grid, routing and lvs. Its
slack figures were +39.5 ps setup and +13.9 ps hold. It failed these:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Failing item
   * - electrical
     - ``code_valid``, ``wr_en``, ``scan_out[0]`` and ``scan_out[1]`` meet
       logic with no port buffer
   * - ir
     - 1.36% on VDD and 1.32% on VSS against the partition's 1%, at a clock
       buffer near (34.3, 114.2) um
   * - drc
     - V1.S.3 (V1 corner-to-corner spacing) at 13 places in the 38 windows
       checked, all on the 10.8 um pitch of the M5 straps
   * - record
     - ``runs/signoff.csv`` has no row for the level yet

3. Observations
===============

Of the stage's 2,523 hold buffers, 2,362 sit behind input ports, because the
partition constraints give every input a minimum delay of 0 ps. Only 3 drive
SRAM pins, which meet their 50 ps hold through the existing logic and wire.
The scale partition's worst setup path is ``me_ready`` into the FIFO count at
its 610 ps budget.

The clock tree needed no separate handling of the SRAM clocks: each comes
from its wrapper's clock gate and lands within the register tree's spread,
and the clock-tree step stops if that ever changes.

4. Not checked
==============

The scale partition has had no whole sign-off yet. The partition views still
come from placement, so the top has not been rebuilt against routed views, and
the top has no clock tree or routing.
