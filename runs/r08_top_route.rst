================================================================================
R08 Clock tree, routing and GDS of the top
================================================================================

.. The top from the routed partitions' views to GDS, and flat timing routed

1. Partition views
==================

The partitions' timing views and abstracts were written again, from their
routed databases and extracted parasitics, one corner a session
(``flow/views.tcl`` with ``VIEW_STAGE=final``). Each view now carries the
partition's clock tree as a clock tree path: at SS, 142 to 203 ps (minimum)
and 148 to 212 ps (maximum) for the stage, 158 to 216 ps and 160 to 221 ps
for the scale, over the clock slew at the pin.

The first clock tree on these views showed 27 to 60 ps of hold misses at FF
into ``u_scale``. The top's session loads both corners, and every scene had
read the slow view: the top's settings named the view of the corner current
when they were read. The fast scene's hold arc at ``me_ready`` was the slow
one (115 ps against 67 ps). The views are now named with ``@CORNER@`` and
each corner reads its own.

2. Global route
===============

The first global route of the top overflowed on 117,012 gcell edges. Each
cause was read from the congestion map (``flow/congestion_map.py`` now draws
the top over the partitions' abstracts), from the net crossings of vertical
lines across the die and from the cells in the overflowing areas. The runs
below are in order; each changed what the one before showed.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Change
     - Overflow
     - What the run showed
   * - None (22.14 um strip, ingress fenced)
     - 117,012
     - 2,155 nets crossed the first channel's edge, against 633 tracks. Up
       to 1,836 nets crossed one vertical line of the strip.
   * - Strip sized for 1,836 crossings
     - 45,509
     - 512 ties and 300 buffers of ``u_stage0``'s constant partial sum
       stood in the first channel, their pins on ``u_stage0``'s west edge:
       repair had split the two ties into one a pin, with no rows west of
       the partition.
   * - Edge columns of rows, one tie per 16 pins beside them
     - 11,462 to 13,501
     - The ingress's logic spread down the first channel (1,272 nets across
       its edge). A density cap in the channels and columns moved it back.
   * - Density cap
     - 12,850
     - The hot spot moved to the ingress fence's east edge, along the full
       height of the strip. 3,578 nets crossed one line there (with the
       fence widened to 0.45 of the die): the fence held the ingress's
       registers, not their logic. A density of 0.30 (19,091) and
       routability-driven placement (13,114) did not help.
   * - Only the register file and counters fenced
     - 3
     - With no ingress fence, no line across the strip was crossed by more
       than 832 nets.
   * - Strip sized for 832 crossings at 65% fill (32.7 um)
     - 317 to 7,152
     - About 3,400 nets ran down the first channel and back: the strip was
       too thin for its cells' own wiring. The fill is now 40% (56.4 um).
   * - Repair on global routes without electrical repair
     - 3
     - The top's electrical repair on global routes had buffered 6,575 nets
       that run into or over the partitions against coupling, which no limit
       asks for (7,361 buffers; overflow 3 to 5,715, setup +35 to -162 ps).
   * - Pin band of 8, then 16 rows
     - 0
     - The last overflow stood at the partitions' north pins, where the first
       rows' cells took M2.

The top's die is now 487.812 x 246.510 um (specification section 9.1),
against 479.172 x 212.220 um before.

3. Clock tree
=============

The tree builder reads each partition's latency from the clock tree path of
its view and reaches the partition pins that much ahead of the top's own
registers. In the routed top at SS the partition pins are reached at 172 to
215 ps and the top's registers at 389 to 408 ps, late arrivals with derates.
Flat timing on the routed design measures every register and SRAM clock pin
of every level (``make flat-timing-routed``, mode ``func`` at SS):

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16

   * - Level
     - Pins
     - Min (ps)
     - Max (ps)
     - Mean (ps)
   * - ``wdec``
     - 2,425
     - 397.8
     - 410.5
     - 404.6
   * - ``u_stage0``
     - 2,392
     - 397.5
     - 413.8
     - 402.3
   * - ``u_stage1``
     - 2,392
     - 396.8
     - 413.0
     - 401.5
   * - ``u_stage2``
     - 2,392
     - 404.9
     - 421.2
     - 409.7
   * - ``u_stage3``
     - 2,392
     - 387.3
     - 403.6
     - 392.1
   * - ``u_scale``
     - 6,358
     - 374.3
     - 392.1
     - 383.4

The largest is 421.2 ps, against the specification's 595 ps, and the mean
arrivals of the six levels lie within 27 ps of each other. (These figures
are from the final layouts of section 8; the first routed top gave 407.5 ps.) The
specification's split (trunk 180 ps, partition 360 ps) is not what the tree
built: the top's trunk reaches the partition pins at up to 215 ps, and the
partitions' own trees take about 190 to 235 ps; the sum stays well inside
the limit.

The first trees, before the corner fix, put the top's registers at up to
490 ps. With ``me_ready`` at rev B's 590 ps, the wire from the die pin to
``u_scale`` then missed setup by 9 to 10 ps at SS while the (wrong) fast view
asked for 28 ps more delay for hold. ``me_ready`` now takes rev A's 500 ps
at the top (``constraints/wdec.func.sdc``); the scale partition still holds
its own logic to 590 ps.

4. Routed top
=============

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Global route overflow
     - 0 gcell edges
   * - Router and antenna violations
     - 0 and 0
   * - Routed slack, two-corner session (setup SS / hold FF)
     - +17.2 / +13.1 ps
   * - Hold buffers added on extracted wires
     - 908 (mostly the engine bus's outputs)
   * - Top cells with taps, routed
     - 2,619 um2
   * - Utilization of the core, partitions as macros
     - 70.8%

5. Flat timing on the routed design
===================================

``make flat-timing-routed`` reads the top's final netlist and extracted
parasitics and each partition's, links the partitions' netlists into the top
and times the whole design with propagated clocks. All sections were met.

.. list-table::
   :header-rows: 1
   :widths: 22 19 19 20 20

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``func``
     - +0.07
     - +9.7
     - +217.3
     - +12.4
   * - ``shift``
     - +6,180.6
     - +9.7
     - +6,572.0
     - +12.4

These figures are from the first routed top. On the final layouts (section
8) the worst setup path at SS in ``func`` misses by 2.4 ps, inside
``u_stage0`` (lane 0, adder 3), and keeps +36.4 ps when the stage is timed
alone. Launch and capture skew is the same 12.0 ps in both; the data path is
46 ps slower flat. The flat session reads the arc A to Y of AND3
``u_stage0/_33378_`` at 52.1 ps, where the stage alone, read from its
database or from its netlist, and a flat run of the sign-off's timer on the
same files read 41.7 ps at the same slew and load. The difference comes
only with the top's case analysis on ``scan_en``: with the top's clock and
derates alone the flat session also reads 41.7 ps. So the miss is likely
the flat session's, not the design's, but that is not proved, and the miss
stands in ``signoff/pending``. The engine-ready
boundary keeps +69.1 ps at 500 ps; with ``me_ready`` at rev B's 590 ps it
misses by 20.9 ps (TNS -70.0 ps), which is rev B's work.

On the final layouts, the 1,033 registers on port paths of every level lie
within 13.8 ps (SS) and 6.5 ps (FF) of the mean late arrival of ``clk``,
against 30 ps, and the largest slew at a register clock pin is 45.5 ps at SS
and 24.9 ps at FF; no constraint limits it. With a port-skew limit of 5 ps
the check reported the miss.

The check was seen to fail: with the top's parasitics cut to their first
100,000 bytes it stopped with exit 2, and the partition insertion-delay
check with a limit of 100 ps stopped with exit 1 (206.2 ps).

6. Placement of the top's logic
===============================

Without the ingress fence, the ingress settles between x = 160 and 300 um,
over ``u_stage1`` and ``u_stage2``, about 160 um east of the north-west corner
that the plan gives it (``doc/images/wdec_routed.png``). The rev A ingress
pins on the west edge meet their 410 ps budget from there (flat timing). The
distance to the rev B ingress pins, in the western third of the north edge,
is left to rev B.

7. SLVT share
=============

``make slvt-share`` counts the standard cells of the routed netlists by
threshold flavor, fill, taps and decaps left out:

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Level
     - Copies
     - Cells
     - SLVT
     - Share
   * - ``wdec``
     - 1
     - 16,805
     - 982
     - 5.8%
   * - ``wdec_stage``
     - 4
     - 26,367
     - 1,252
     - 4.7%
   * - ``wdec_scale``
     - 1
     - 25,557
     - 1,256
     - 4.9%
   * - Design
     -
     - 147,830
     - 7,246
     - 4.9%

The limit is 25%. The check stopped with exit 1 at a limit of 4% and with
exit 2 on a missing netlist. The 147,830 placed cells (with 16 macros) are
30% over the specification's "about 113,000": the synthesized count was
123,023, and scan twins, the clock trees, repair and hold buffers, ties and
taps add the rest.

8. Sign-off of all three levels
===============================

The first whole run of the top found two more misses besides ``ir``:

- ``drc``: 1,260 markers of M4.W.3, every one over an SRAM. The grid's vias
  from the SRAMs' M5 straps filled the macro's 0.096 um M4 supply stripes,
  and a vertical M4 edge of 0.096 um is an even multiple of the minimum
  width. The partitions' own runs had drawn windows without them. The
  straps now land on a via of the project's own whose M4 keeps to the
  stripe's lower 0.072 um (``flow/pdn.tcl``); a deck run on a crop of the
  stage around an SRAM then showed no M4.W.3, and so did the top's run.
- ``electrical`` and ``structure``: ports that met partition pins alone had
  no buffer, and the register map's unread write-data bits were not listed.

The partitions were then rebuilt and signed off again, and the top after
them (``signoff run signoff/<level>.toml --record``, six cores, one at a
time: about 8, 8 and 26 minutes). Excerpts of the three reports:

.. code-block:: text

   SIGNOFF PASS wdec_stage: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS wdec_scale: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   FAIL  ir           0 of 2 items passed, 560 s
           fail drop/VDD: 3.405 % (at most 2), 23.8 mV at u_stage0 (55.917, 96.504)
           fail drop/VSS: 3.4677 % (at most 2), 24.3 mV at u_stage0 (55.917, 96.12)
   PASS  drc          3 of 3 items passed, 1369 s
           note: the deck ran on 245 of the die's 1225 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF FAIL wdec (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``wdec_stage``
     - ``wdec_scale``
     - ``wdec``
   * - Setup, func, SS / FF (ps)
     - +35.5 / +145.1
     - +26.2 / +140.0
     - +44.5 / +216.7
   * - Hold, func, SS / FF (ps)
     - +29.9 / +12.2
     - +32.1 / +11.9
     - +15.7 / +14.9
   * - Setup, shift, SS / FF (ps)
     - +6,681.3 / +6,831.0
     - +6,677.7 / +6,809.8
     - +6,174.6 / +6,556.5
   * - Hold, shift, SS / FF (ps)
     - +29.9 / +12.2
     - +32.1 / +11.9
     - +15.7 / +14.9
   * - Clock latency, skew, port skew (ps)
     - 176.6, 14.3, 7.5
     - 206.2, 18.7, 7.4
     - 378.7, 13.6, 7.4
   * - IR drop VDD / VSS
     - 0.52% / 0.51%
     - 0.45% / 0.44%
     - 3.41% / 3.47%
   * - Power (mW)
     - 51.3
     - 11.7
     - 223.7
   * - Utilization
     - 51.8%
     - 57.1%
     - 71.2%
   * - Mutants, all / control
     - 96.7% / 100%
     - 100% / 100%
     - 100% / 95%
   * - Coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%

9. IR drop at the top
=====================

The top's ``ir`` miss sits at the centre of every partition: ``u_stage0`` to
``u_stage3`` at 3.4, 3.1, 2.7 and 2.5% on VDD, ``u_scale`` at 0.85%, while the top's own cells
see at most 0.6% in the same run. The solver draws each partition's whole
power, that of its own run, at one node of the partition's abstract, and the
current then runs along the abstract's M6 supply pins, straps of 0.288 um,
toward that node. In the same solve, with the same sources and powers:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change to the solve
     - Worst drop
   * - None (as the sign-off runs it)
     - 3.39%
   * - Cut resistances V6 to V8 to a thousandth
     - 3.20%
   * - M7 at a tenth of its resistance
     - 3.03%
   * - M8 at a tenth
     - 2.72%
   * - M6 at a tenth
     - 1.03%

The drop follows M6, the partitions' pin straps, and hardly the top's own
mesh, so it measures how the solver attaches a partition's load rather than
the top's grid: in the partition, the same current is spread over the whole
area under the straps, and the partition's own run measures that part (0.52%
at most). The row in ``signoff/pending`` starts with ``tool:``.

``make top-ir`` stands in for it: the same grid, bump points and powers
(each partition at its own run's power, the top's cells at the power of the
top's run), solved by the router's own solver, which attaches the partitions
at their pins. It gives 0.97% on VDD and 0.90% on VSS, against 2%. It was
seen to fail at a limit of 0.5% (exit 1) and on a missing power report
(exit 2). Like the sign-off's solver, it does not spread a partition's load
over the partition's area, so it does not prove the top's share either; the
spec's estimate of the top's share was 0.7%.

10. make signoff from a clean checkout
======================================

``make signoff LAYOUT_THREADS=4 SIGNOFF_THREADS=6`` on a fresh clone of
commit 5179126, with an empty build folder, took 49 minutes:

.. code-block:: text

   === route passed in 165 s
   SIGNOFF PASS wdec_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS wdec_scale: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN wdec (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   === flat-timing-routed FAILED in 8 s
   failed steps: flat-timing-routed
   12 passed, 1 failed

The rebuilt layouts equal those of the main build byte for byte (final DEF
and GDS of every level), and the partitions' runs matched the figures of
``runs/signoff.csv`` (check ``record``). The first attempt had stopped at
the top's GDS, whose rule named the partitions' abstracts without a rule that
makes them; that is fixed. Further deck runs with other draws of windows
(``--only drc --seed``) passed on the stage (seeds 2 and 3, 38 windows each),
the scale (seed 2, 36 of 95 windows) and the top (seed 2, 245 of 1,225
windows).
