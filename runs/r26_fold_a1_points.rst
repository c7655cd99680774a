================================================================================
R26 Stepping A1: cut points and spare-gate map
================================================================================

.. The patched RTL's synthesis, the registers that change, the cut points in A0's final netlist and their proof

1. Reference
============

The patched RTL of stepping A1 (``eco/fold_a1/rtl.patch`` after rev C's and
the fold's patches) was synthesized with the fold's script and options
(``make synth-wdec_fold_a1``). The synthesis gave 8,428 cells, 3,058 of
them registers, with an estimated 9.5 ps to spare at 909 ps. It is the
reference of every equivalence proof of A1.

``scripts/fold_a1_points.py`` (``make points-fold-a1``) compared the next
state of every register of A0's final netlist
(``build/pnr/wdec_fold/eco/final.v``, scan enable held low) with the
reference's. Both hold the same 3,058 registers, and five changed: the two
drop-event registers of the ingress and read-data bits 0, 5 and 7 of the
register file.

2. Cut points
=============

Each cut point is written as a function of register outputs, from the RTL,
and the nets of A0's final netlist that carry it were found by signature
over 4,096 random patterns in blocks of graded bias. Each match was then
confirmed by an exact decision diagram. Clock nets and port nets were not
taken. Every cut point had exactly one match:

.. list-table::
   :header-rows: 1
   :widths: 26 14 18 16 26

   * - Cut point
     - Net
     - Driver
     - At (um)
     - Read by
   * - Kind bit 1, inverted
     - ``_06602_``
     - ``OA331x1``
     - 49.3, 211.4
     - free region, at 30%
   * - Kind bit 0, inverted
     - ``_06609_``
     - ``OA331x1``
     - 49.8, 211.4
     - free region, at 30%
   * - Kind bits 3 or 2, inverted
     - ``_06607_``
     - ``AND4x1``
     - 51.0, 211.4
     - free region, at 30%
   * - Synchronized ``LOAD_EN``, inverted
     - ``_00831_``
     - the synchronizer's second stage
     - 42.8, 203.3
     - free region, at 30%
   * - Drop term
     - ``_06883_``
     - ``OA21x2``
     - 44.4, 220.1
     - free region, at 30%
   * - ``core_select[1]``
     - ``_06874_``
     - ``INVx1``
     - 59.1, 176.8
     - spine, at 10%
   * - ``core_select[0]``, inverted
     - ``_00033_``
     - its register
     - 58.4, 178.7
     - spine, at 10%
   * - Page 0 of the held address
     - ``_07468_``
     - ``AND2x2``
     - 59.8, 175.5
     - spine, at 10%
   * - Access setup
     - ``_07462_``
     - ``INVx1``
     - 60.6, 176.0
     - spine, at 10%

The drop term's loads in the drop events' cone, found from their data
inputs back, are an ``XOR2x2`` (``_12066_``, the count's low bit) and an
``AND4x1`` (``_12068_``, its high bit). Both move to the new term. The
synchronized ``LOAD_EN`` is the same register output that decides the
discard, so both follow one sample.

3. Spare-gate map and proof
===========================

The map uses 14 spare gates in three clusters and leaves 112 of 126:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Cluster
     - Gates (left)
     - Function
   * - Free region, at 30%
     - 4 (5 of 9)
     - ``NAND2`` and ``AOI21``: the load kind. ``NAND2``: the load refused
       by ``LOAD_EN``, inverted. ``AO22``: the drop term and its complement
       ANDed, the second pair on the tie
   * - Spine, at 10%
     - 7 (2 of 9)
     - Two ``NAND2`` and a ``NOR2``: address 0x2 in the setup cycle.
       ``NOR2`` and ``AOI21``: bit 0. ``AO22``: bit 5. ``INVx2``: the
       decode's complement to the west column
   * - West column, south
     - 3 (6 of 9)
     - ``INVx2`` and ``NAND2``: bit 7. ``BUFx2``: the wire back to bit 7's
       register

With the edits applied to A0's netlist, every one of the 3,058 registers
has the reference's next state by signature, and the five changed ones by
exact diagram, both the data where enabled and the clock gate's enable.
The routed netlist was proved equivalent to the patched RTL by eqcheck as
well (``make equivalence-routed-fold-a1``: EQUIVALENT), and by the sign-off's
own equiv and rtl checks (R28).

4. Negative run
===============

``make points-fold-a1-negative`` forces kind bit 1's net in the place of
kind bit 0. The exact diagram refused it, and the script stopped:

::

   FAIL  no net of A0 carries kind0_n (1 signature matches, none proved)
   the proof refused a wrong cut point

5. Not checked
==============

The signature search takes only nets of A0 that carry a cut point's
function exactly. A smaller map could reuse a net that carries a cut point
only where it matters (a don't-care), and no such net was searched for.
The cluster of each gate is fixed by the map, not chosen by the script.
