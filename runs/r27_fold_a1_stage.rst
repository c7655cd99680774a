================================================================================
R27 Stepping A1: metal-only stage and its routing
================================================================================

.. The layout stage on A0's final database: start check, edits, incremental route, slew and slack of the new wires

1. Start
========

``flow/eco_fold_a1.tcl`` (``make route-fold-a1``) starts from A0's final
database, after the fold's closure ECO. Before it reads the database it
compares the SHA-256 of the start's GDS with A0's row of the hand-off
manifest, and it stopped on a copy with one byte changed
(``make eco-fold-a1-start-negative``):

::

   START REFUSED: build/negative/fold_a1_start/a0_changed.gds has SHA-256 a653717a..., A0 was released with 0c61b7cc...
   the stage stopped before any edit

The start of every run below was A0 as released (``0c61b7cc``).

2. Rounds
=========

Each round connected the spare pins of R26's map, destroyed the wires of the
touched nets only, and routed them again from the global router's
incremental mode and the detailed router, with no detailed placement. The
stage stops if any cell is added, removed, moved or resized, or if any
clock net's wire differs from A0's. Each round took under a minute.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Round
     - Map
     - Result
   * - 1
     - 11 gates. Bit 7 an ``AO22`` in the west column's cluster, fed by the
       decode's ``NOR2`` over 135 um, driving 110 um back to its register
     - Routed clean, no clock wire moved. The stage's report read 272 ps
       of slew at SS on bit 7's wire back, over four fifths of the
       library's 320 ps, and 245 ps on the decode's wire
   * - 2
     - Round 1 with a spare ``BUFx2`` on each long wire
     - Refused by the stage: the router moved the wire of ``_05144_``, the
       read-data clock gate's output
   * - 3
     - Round 1 with a spare ``BUFx2`` on bit 7's wire back only
     - Routed clean, no clock wire moved. The decode's 135 um wire from
       the ``NOR2`` read 317 ps at SS
   * - 4
     - The decode travels west as its complement from the spine cluster's
       ``INVx2``; bit 7 is an ``INVx2`` and a ``NAND2`` behind the
       ``BUFx2``; bit 0's inverter is an ``AOI21`` with its third input on
       the tie (14 gates)
     - Routed clean, no clock wire moved. Worst slew 246 ps. The final
       layout

Round 1's report read 245 ps on the decode's wire because its timing was
loaded after extraction in the same session. The stage now times A0 first
and reads A1's parasitics over it, and a separate session on the saved
layout and parasitics agreed with it to 0.1 ps (317 ps in round 3).

3. Final round
==============

From ``build/pnr/wdec_fold_a1/reports/eco_a1.rpt``:

::

   edits                              50
   nets created                       14
   nets routed again                  29
   cells added, removed or changed    0
   clock nets whose wires changed     0 of 534
   router violations                  0
   rule check violations              0
   antenna violations                 0
   detailed route runtime (s)         2

The 29 nets are the 14 new ones, the nine cut points, the five old data
inputs and drop term that lost or gained a pin, and the three clusters' tie
nets. The longest new wires and their worst slew at SS, from
``final_summary.rpt``:

.. list-table::
   :header-rows: 1
   :widths: 40 15 25 20

   * - Net
     - Wire (um)
     - Driver
     - Slew (ps)
   * - The decode's complement to the west column
     - 133.9
     - ``INVx2`` (spare)
     - 152.9
   * - Bit 7's old data input to the west column
     - 106.6
     - ``NOR2x1`` (A0's)
     - 246.2
   * - Bit 7's new data input
     - 109.1
     - ``BUFx2`` (spare)
     - 139.8
   * - The new drop term
     - 43.7
     - ``AO22x1`` (spare)
     - 110.3
   * - Synchronized ``LOAD_EN`` to the free region
     - 59.4
     - its register
     - 163.5

Slack at the five changed registers' data inputs, on each layout's
extracted wires (ps):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Register
     - Setup SS, A0 / A1
     - Hold SS, A0 / A1
     - Setup FF, A0 / A1
     - Hold FF, A0 / A1
   * - ``drop_event[0]``
     - +146.1 / +44.6
     - +177.3 / +177.3
     - +507.4 / +458.5
     - +82.8 / +82.8
   * - ``drop_event[1]``
     - +188.6 / +79.8
     - +143.0 / +143.1
     - +538.6 / +490.1
     - +63.9 / +63.9
   * - ``reg_rdata[0]``
     - +691.6 / +576.4
     - +143.7 / +206.8
     - +806.5 / +749.7
     - +61.4 / +92.6
   * - ``reg_rdata[5]``
     - +744.2 / +623.5
     - +257.2 / +186.3
     - +831.9 / +777.9
     - +117.6 / +81.8
   * - ``reg_rdata[7]``
     - +741.4 / +439.8
     - +256.8 / +333.6
     - +830.6 / +696.8
     - +117.3 / +152.6

The drop count's new path runs from the header's pending-row select through
the drop term to the free region's cluster at y = 247 um and back to the
drop-event registers at y = 186 um. Its ``AO22x1`` takes 90 ps of it. The
read-data paths are ``cfg_clk`` paths from the core's read-data registers,
timed by their 909 ps bound.

4. GDS and masks
================

The GDS was merged from the final DEF with the released partitions' GDS, as
A0's was. Its SHA-256 begins ``018a3b41``. A0's and A1's GDS were compared
layer by layer in the mask-change list (``doc/fold_a1_mask_changes.txt``,
R28).

5. Not checked
==============

The extracted capacitance of 1,347 nets that were not routed again changed,
from coupling to the new wires. Their timing is read by the whole sign-off
and by flat timing (R28), not here. Antenna rules are not in the kit, so
the zero above is the router's own check.
