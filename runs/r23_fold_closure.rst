================================================================================
R23 Folded derivative: closure
================================================================================

.. The folded top from its clock tree to its closure ECO, read in flat timing after each routed round

1. Rounds
=========

Each round was routed to GDS (``make route-wdec_fold``) and read in flat
timing across the routed hierarchy, with every level's extracted parasitics
and propagated clocks (``make flat-timing-fold``). The top's own figures are
those of its finish step, timed over the partitions' views.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Round
     - Layout
   * - 1
     - Spine of 27.768 um, the plan's, with the top's core chains beside the
       ingress and the shared code-line fences of R22 round 3
   * - 2
     - Spine of 31.848 um, sized on the 470 crossing nets (R22)
   * - 3
     - Round 2 with the 126 spare gates
   * - ECO
     - Round 3 with the closure ECO (section 2), the layout signed off in
       R24

Worst slack by class in ``func`` (ps):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Class
     - Round 1
     - Round 2
     - Round 3
     - ECO
   * - ``me_ready`` into ``u_scale``, setup SS
     - +6.9
     - +4.3
     - +19.3
     - +18.0
   * - ``me_ready``, hold FF
     - +16.5
     - +20.1
     - +17.6
     - +19.1
   * - ``u_scale`` to the ``me_*`` outputs, setup SS
     - +15.8
     - +30.2
     - +17.6
     - +16.3
   * - ``me_*`` outputs, hold FF
     - +25.1
     - +42.8
     - +42.4
     - +36.4
   * - Issue path into ``u_stage0``, setup SS
     - +152.7
     - +160.3
     - +149.0
     - +149.0
   * - Turn, ``u_stage1`` to the rank, setup SS / hold FF
     - 
     - 
     - +425.8 / not read
     - +425.8 / +29.4
   * - Turn, the rank to ``u_stage2``, setup SS / hold FF
     - +412.9 / +43.5
     - +400.5 / +35.8
     - +403.0 / not read
     - +402.9 / +36.8
   * - Scan into ``u_stage0`` / ``u_stage1``, setup SS
     - 
     - 
     - +182.5 / +168.6
     - +181.2 / +167.3
   * - Whole design, setup SS / FF
     - +6.9 / +129.7
     - +4.3 / +127.2
     - +17.6 / +133.2
     - +16.3 / +134.7
   * - Whole design, hold SS / FF
     - +17.0 / +10.1
     - +16.9 / +10.1
     - +9.4 / +10.1
     - +8.1 / +10.1
   * - Insertion delay, SS
     - 433.9
     - 429.5
     - 415.6
     - 415.6
   * - Port registers from the mean, SS
     - 9.3
     - 11.7
     - 10.2
     - 10.2

The turn and the scan inputs became sections of their own before round 3's
reading; earlier rounds show them only where a figure was read by hand. In
``shift`` every round met with over +6,380 ps of setup, and hold as in
``func``. The engine bus moved by up to 15 ps between rounds with no change
near it: its window is rev B's 292 ps, and the routes of its 512 wires
through the west column change with each placement. Every round kept the
specification's insertion delay (595 ps) and port-register skew (30 ps).

2. Closure ECO
==============

The first whole sign-off of round 3 failed one item (``electrical``, slew in
``func`` and ``shift`` at SS): ``load_slew3687/A`` at 379.7 ps against
320 ps. The pin is fed by ``load_slew3686``, a ``BUFx2`` of the scan
enable's tree at the foot of the east column, at (290.0, 24.6) um, which
drove 255 um of wire up to the spine at (177.8, 167.4) um. The tree was
built at placement against estimated wires, and the scan enable is held
by case analysis in both modes, so no timing repair saw it later.

The fix is a scripted stage on the routed database (``flow/eco_fold.tcl``,
``make route-wdec_fold``): it reads the routed top with its extracted wires
at both corners, holds the clock network, sizes up the driver of every pin
over its slew limit to the first buffer of its flavour that leaves a fifth
of the limit, legalizes with every other cell locked, and routes the
touched nets again. A whole ``repair_design`` on the routed top was tried
first and added 640 buffers and moved 336 cells for this one pin, so it was
not kept.

.. code-block:: text

   Drivers sized up
   load_slew3686  BUFx2_ASAP7_75t_R -> BUFx16f_ASAP7_75t_R  load_slew3687/A: 382.6 ps, now 251.6 ps (limit 320.0 ps)
   cells                              0 added, 1 resized or moved, 0 removed
   nets whose wires were removed      2

The top's own slack is unchanged by the ECO (+16.1 ps setup at SS, +10.2 ps
hold at FF), and the router left no violation.

3. What else was found
======================

- The GDS merge placed the mirrored partitions at their DEF points without
  the offset that mirroring needs, and the first whole sign-off's ``lvs``
  found all five partitions off their places. ``flow/merge_gds.py`` now
  moves each mirrored block onto its DEF point; R0 blocks already stand
  there, so the released GDS are unchanged.
- The bump feed points committed with the first floorplan were those of
  the die of 360.450 um; ``make bumps-check-fold`` found them off the final
  grid of the 364.500 um die, and they were copied over before the fold's
  sign-off.
