================================================================================
R22 Folded derivative: floorplan and placement trial
================================================================================

.. The folded top at the budgets, over the released partitions' views, read at placement and global route

1. Question
===========

The fold places the released partitions in two rows about a spine, mirrored
so that every code, write, stall, reset and clock pin faces it, and turns the
partial sum from ``u_stage1`` to ``u_stage2`` through a register rank in the
east column (specification, section 13). The trial builds the top from the
fold's synthesis (``make place-wdec_fold``, rev B's budgets at 909 ps) over
the partitions' released views, and reads flat timing at placement with
ideal clocks (``make flat-timing-fold-placed``), the spine's crossings
(``scripts/strip_crossings.tcl``), the congestion map and the global route
before any detailed routing. Each round below changed one thing that the
reports pointed to.

2. Rounds
=========

Worst setup at SS in flat timing at placement, before timing repair, which
comes with the clock tree (ps):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Section
     - Round 1
     - Round 2
     - Round 3
     - Round 4
     - Routed
   * - Issue path, codes into ``u_stage0``
     - +44.6
     - +70.5
     - -0.9
     - -11.6
     - +149.0
   * - Writes into ``u_stage1``
     - -13.4
     - +9.9
     - +50.5
     - +1.5
     - +266.1
   * - Writes into ``u_stage2``
     - -21.8
     - -3.3
     - -57.0
     - +6.1
     - +250.2
   * - Turn, ``u_stage1`` to the rank
     - 
     - 
     - 
     - +398.6
     - +425.8
   * - Turn, the rank to ``u_stage2``
     - +440.2
     - +441.1
     - +415.1
     - +435.3
     - +403.0
   * - ``me_ready`` into ``u_scale``
     - +71.9
     - +71.6
     - +71.9
     - +71.3
     - +19.3
   * - ``u_scale`` to the ``me_*`` outputs
     - +68.7
     - +66.5
     - +74.5
     - +68.8
     - +17.6
   * - Scan into ``u_stage0``; ``u_stage1``
     - 
     - 
     - 
     - +166.6; +150.5
     - +182.5; +168.6
   * - Whole design
     - -182.6
     - -84.7
     - -57.0
     - -11.6
     - +17.6

The turn and the north row's scan inputs became sections of flat timing in
round 4; before that they were read only within the whole design's worst
path. The routed column is the layout that was signed off (R24), at SS with
extracted parasitics and propagated clocks.

**Round 1** had the spine at the plan's 27.8 um. The worst path ran from
``scan_in[2]`` on the south edge to the first register of the top's own core
chain in the ingress, 170 um up and west, and missed by 182.6 ps; chain 1
missed by 170.1 ps the same way. The top's core chains hold mostly the
ingress's registers, so their ports moved to the north edge beside the ingress
pins.

**Round 2** missed by 84.7 ps on the enable of ``clockgate$_38``, which
synthesis gave to registers of the code lines of both stage 1 and stage 2.
The two lines had fences of their own, in the spine's north and south
halves, and the gate, in neither fence, was placed in the east column at
(291, 110) um, 140 um from its registers, with its enable from the ingress.
Two more gates of the same kind stood beside it. The code lines that share
gates (stages 1 and 2; stage 3 and the group scale) were given one fence
each, over both of their partitions.

**Round 3** left the writes into ``u_stage2`` and the issue path near zero
before repair. Both are long single wires from the ingress in the free
region, which the timing repair with the clock tree buffers. The spine was
then sized on the measured crossings (section 3) for round 4.

**Round 4** is the spine of 31.848 um with the spare cells, the layout that
was routed. Its clock tree and repair brought the top's own setup to
+16.1 ps at SS in the routed top, and global routing overflowed on no gcell
edge.

3. Spine and congestion
=======================

The nets that cross each vertical line of the spine, on the placed top:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - Spine (um)
     - Worst line
     - Nets
   * - Round 3
     - 27.768
     - x = 66.5 um, west edge of ``u_stage0``
     - 470
   * - Round 4
     - 31.848
     - x = 66.5 um
     - 515

The worst line stands where the ingress's lines to every stage and to the
register port leave the free region. The spine was sized from 470 nets at a
fill of 40% (specification, section 13.2); on the taller spine the placer
drew more of the ingress into it, and the count rose to 515, a fill of
515 / (36.94 x 31.848) = 43.8%. Global routing overflowed on no gcell edge
at either height.

The congestion map of round 4 (``build/pnr/wdec_fold/wdec_fold.congestion.png``)
is hottest in two places, neither over capacity: the east column where the
turn's wires meet the rank, with the tightest gcell at (294.1, 164.2) um at
102% of what detailed routing can fill, and the corner where the free
region meets the spine beside ``u_stage0``. The map's own channel table
assumes one row of partitions and was not read for the fold.

4. Result
=========

Round 4 was routed (``make route-wdec_fold``) with no router violation, and
flat timing across the routed hierarchy met in both modes and corners (R23).
What the trial did not settle: the spine's crossing count moves with the
placement by about a tenth, and the layout keeps the spine that the first
count asked for.
