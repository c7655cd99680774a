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
     - 388.6
     - 407.5
     - 397.8
   * - ``u_stage0``
     - 2,392
     - 382.4
     - 398.0
     - 387.5
   * - ``u_stage1``
     - 2,392
     - 386.9
     - 402.5
     - 392.1
   * - ``u_stage2``
     - 2,392
     - 374.2
     - 389.8
     - 379.3
   * - ``u_stage3``
     - 2,392
     - 378.2
     - 393.8
     - 383.4
   * - ``u_scale``
     - 6,358
     - 362.0
     - 379.8
     - 371.2

The largest is 407.5 ps, against the specification's 595 ps, and the mean
arrivals of the six levels lie within 27 ps of each other. The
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

The worst setup path lies inside ``u_stage0`` (lane 3, adder 0), +0.07 ps
flat against +28.2 ps when the partition is timed alone: in flat timing the
partition's clock arrives through the top's tree, and the derates on that
longer tree, less the common-path credit, take about 16 ps from the path,
with the clock's slew at the partition pin as the top drives it. The
sign-off times the top with the partitions' views and does not judge flat
timing, so this margin is the project's own figure. The engine-ready
boundary keeps +69.1 ps at 500 ps; with ``me_ready`` at rev B's 590 ps it
misses by 20.9 ps (TNS -70.0 ps), which is rev B's work.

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
