================================================================================
R24 Folded derivative: sign-off, and every level's power recorded again
================================================================================

.. The fold's whole run and own checks, and the power and IR of every level on the stage's highest-drawing copy

1. Power and IR of every level
==============================

R21 found ``u_stage3`` the stage copy that draws most at both grades, so
``designs/wdec_stage.json`` and ``designs/wdec_stage_1200.json`` name it as
the instance whose power the stage level signs off. The GDS do not change.
Each stage level then had a whole run with ``--record``, and every other
level renewed its power and IR with ``signoff run CONFIG --only power,ir
--record``, after the stages, since a top counts each partition copy at its
partition's run. Power is at TT on the workload; IR drop is VDD / VSS.

.. list-table::
   :header-rows: 1
   :widths: 20 28 18 18 16

   * - Level
     - Run
     - Power (mW), before / now
     - IR drop, now
     - IR drop before
   * - ``wdec_stage``
     - whole, PASS (27 checks), 497 s
     - 51.762 / 55.184
     - 0.573% / 0.600%
     - 0.57% / 0.59%
   * - ``wdec_stage_1200``
     - whole, PASS (27 checks), 482 s
     - 56.781 / 60.530
     - 0.579% / 0.611%
     - 0.54% / 0.57%
   * - ``wdec_scale``
     - ``--only power,ir``, 274 s
     - 11.682 / 11.682
     - 0.329% / 0.328%
     - 0.33% / 0.33%
   * - ``wdec_scale_1200``
     - ``--only power,ir``, 302 s
     - 12.674 / 12.674
     - 0.324% / 0.266%
     - 0.32% / 0.27%
   * - ``wdec`` rev A
     - ``--only power,ir``, 469 s
     - 225.143 / 238.832
     - 1.357% / 1.369%
     - 1.27% / 1.28%
   * - ``wdec_revb``
     - ``--only power,ir``, 489 s
     - 225.141 / 238.829
     - 1.357% / 1.369%
     - 1.27% / 1.28%
   * - ``wdec_revc``
     - ``--only power,ir``, 460 s
     - 225.154 / 238.843
     - 1.357% / 1.369%
     - 1.27% / 1.28%
   * - ``wdec_1200``
     - ``--only power,ir``, 506 s
     - 247.025 / 262.023
     - 1.489% / 1.510% (R25)
     - 1.40% / 1.42%
   * - ``wdec_fold``
     - whole, PASS (29 checks), 1,431 s
     - 240.713
     - 1.473% / 1.327%
     - 

Every drop stays within its share, 1% in a partition and 2% at the top.
The tops' worst node is in ``u_stage3`` (rev A, B, C) and ``u_stage2`` (the
fold), whose partitions now draw their own highest copy's current. The
grade top's IR figure of this run was not kept; the release run's whole
run gives it (R25). The scale partitions' runs read the same power as before, since no
scale instance changed.

With each copy at 55.184 mW, rev C's 238.843 mW split by the sign-off's
figures is 232.418 mW in the partitions as counted (4 x 55.184 + 11.682)
and 6.425 mW in the top's own cells. Of the partitions' power, 128.0 mW is
the fixed 8.0 mW that the stage's limits add to each of the 16 macros
(53.6% of the whole design), and 41.6 mW is the macros' own Liberty power
(R21), which leaves 69.2 mW in cells across the design. The split by unit
and the leakage at SS are in R21, whose stage copies each count there at
their own run's figure (234.963 mW, with ``u_stage0`` at its own 51.762 mW
rather than at ``u_stage3``'s).

2. Whole sign-off of the fold
=============================

``signoff run signoff/wdec_fold.toml --out build/signoff/full_wdec_fold -j 8
--record``, on the layout of the closure ECO (R23) built from commit
b17df72: SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna,
rebuilt, faults, record.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, ``func`` (ps)
     - +20.9 (``me_ready``)
     - +97.6
     - +138.9
   * - Output setup, ``func`` (ps)
     - +60.2 (``me_data[99]``)
     - +138.0
     - +180.8
   * - Hold, ``func`` (ps)
     - +13.4 (``in_data[229]``)
     - +13.2
     - +6.9 (code skew)
   * - Setup, ``shift`` (ps)
     - +6,448.2
     - +6,608.1
     - +6,696.6
   * - Port skew, ``clk`` (ps, limit 45.45)
     - 9.2
     - 6.5
     - 7.0

- IR drop 1.473% (VDD, 10.3 mV at ``u_stage2``) and 1.327% (VSS, 9.29 mV
  at ``u_stage1``), against 2%, with the 84 bumps of each rail fed at 252
  points.
- Power 240.7 mW at TT on the workload, each stage copy at 55.18 mW and
  ``u_scale`` at 11.68 mW of their own runs.
- Goals: 32 weights per cycle, latency 25 cycles on the workload (limit
  28), die 114,369 um2 (limit 120,300 um2), ratio 0.861 (0.75 to 1.0).
- Cells 8,422 (the sign-off's count of the synthesized top, buffers and
  ties aside; ceiling 22,000).
- ``levels``: both partitions' runs PASS on the same GDS and RTL.
- ``lvs`` and ``drc``: no cell differs between the GDS and the database,
  and the deck ran on the default 237 of the die's 1,184 windows with no
  judged marker. A second draw, ``signoff run signoff/wdec_fold.toml --only
  drc --seed 6`` (1,836 s on 4 cores), ran on 237 other windows and passed
  with no judged marker, so about 470 windows are covered together
  (estimate; the draws may overlap).
- ``mutants`` passed with one control survivor, ``u_scale.rst_q`` stuck at 1,
  as in rev C.
- Clock: 3,063 clock pins at the top, clock slew at most 28.2 ps at TT,
  mean arrival at the top's port registers 376.7 / 272.0 / 212.5 ps at
  SS / TT / FF.

3. The project's own checks
===========================

On the same layout (``make flat-timing-fold floorplan-check-fold-routed
scan-shift-fold reset-x-fold scan-enable-fold slvt-share-fold
equivalence-routed-fold``), every check passed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Flat timing, ``func``, setup SS / FF
     - +16.3 / +134.7 ps
   * - Flat timing, ``func``, hold SS / FF
     - +8.1 / +10.1 ps
   * - Flat timing, ``shift``, setup SS / FF
     - +6,384.8 / +6,674.0 ps, hold as in ``func``
   * - Turn, SS setup (FF hold)
     - ``u_stage1`` to the rank +425.8 ps (+29.4 ps); the rank to
       ``u_stage2`` +402.9 ps (+36.8 ps)
   * - Engine bus, SS setup (FF hold)
     - ``me_ready`` +18.0 ps (+19.1 ps); outputs +16.3 ps (+36.4 ps)
   * - Issue path into ``u_stage0``, SS
     - +149.0 ps
   * - North row's scan inputs, SS setup (FF hold)
     - ``u_stage0`` +181.2 ps (+31.2 ps), ``u_stage1`` +167.3 ps (+29.7 ps)
   * - Insertion delay, SS
     - at most 415.6 ps over 18,937 clock pins (limit 595 ps); mean late
       arrival 400.8 ps at the 18,921 ``clk`` registers
   * - Port registers from the mean, SS / FF
     - 10.2 / 11.1 ps (limit 30 ps)
   * - Floorplan check, routed
     - all targets met: orientations, origins, 5,851 pins on track, pins
       facing the spine, channels 10.038 um, columns 4.338 and 22.026 um,
       spine 31.848 um, die pin edges, 126 spare gates
   * - Scan shift
     - the top's 3 chains alone, and all 13 chains assembled (18,952 scan
       flops, longest 3,179)
   * - Four-state reset
     - RESET X PASS on the routed netlists
   * - Scan enable, ``shift``
     - worst setup +4,806.4 ps at SS and +5,851.2 ps at FF
   * - SLVT share
     - 18.2% of 136,506 cells (limit 25%)
   * - Equivalence of the routed top
     - EQUIVALENT to the fold's patched RTL
   * - Hand-off, ``make handoff REV=fold``
     - 51 files; port constraints pass in 6 of 6 modes and corners

The design holds 136,506 placed cells by ``scripts/cell_census.py`` (the
top 12,325, of them 126 spare gates and 488 hold buffers), against rev C's
134,994 by the same count. Rev C's insertion delay is 440.4 ps and its port
registers 17.7 ps from the mean (R14).

4. Not run
==========

No DRC draw of the fold beyond the default windows and seed 6, and no
port-by-port comparison of its abstract against the routed netlist. The grade top's IR drop on the
renewed power is taken from the release run (R25).
