================================================================================
R19 1.2 GHz grade: whole sign-off and the grade's own checks
================================================================================

.. The grade's three levels signed off, its project checks and its hand-off

1. Runs
=======

The layouts are those of R18, built from commit fba0856. Each level's whole
sign-off ran alone, partitions first, with ``-j 6`` and ``--record``
(``make signoff-wdec_scale_1200 signoff-wdec_stage_1200 signoff-wdec_1200
SIGNOFF_FLAGS=--record``), and wrote its figures to ``runs/signoff.csv``. A
first run of the stage without ``--record`` passed every check but
``record``, which found no row of the new level; it was run again with
``--record``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 42

   * - Level
     - Verdict
     - Time
     - Not applicable
   * - ``wdec_scale_1200``
     - SIGNOFF PASS, 26 passed
     - 7 min
     - frozen, macros, antenna, rebuilt, levels, goals, faults, record
   * - ``wdec_stage_1200``
     - SIGNOFF PASS, 27 passed
     - 10 min
     - frozen, antenna, rebuilt, levels, goals, faults, record
   * - ``wdec_1200``
     - SIGNOFF PASS, 30 passed
     - 33 min
     - antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes the figures; the release
run compares them.

2. Timing
=========

Worst slack of each mode and corner from the ``slack`` check, in ps, with
the path that holds it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Setup func SS / TT / FF
     - Hold func SS / TT / FF
     - Setup shift SS / FF
     - Worst setup path at SS
   * - ``wdec_stage_1200``
     - +51.1 / +115.4 / +146.8
     - +15.2 / +10.7 / +8.8
     - +6,719.1 / +6,842.5
     - ``centroid_q[14]`` to an adder's ``mid_total[14]``, lane 2
   * - ``wdec_scale_1200``
     - +13.7 / +67.5 / +96.0
     - +12.1 / +11.7 / +8.9
     - +6,683.7 / +6,808.0
     - ``me_ready`` to ``g_out_group[28].u_data_gate.u_icg/ENA``
   * - ``wdec_1200``
     - +17.8 / +85.3 / +120.9
     - +11.6 / +11.6 / +4.8
     - +6,418.8 / +6,673.3
     - ``me_ready`` to ``u_scale/me_ready``

Hold in ``shift`` equals hold in ``func`` at every level. The top's worst
FF hold, +4.8 ps, is ``in_data[51]`` into ``u_ingress.row_data[3][51]``. The
top's sign-off takes the port budgets from the mean arrival at the top's
own registers; flat timing (R18) takes it over all 18,335 registers of the
hierarchy and reads +10.1 ps at FF.

The top's port skew is 6.6 / 6.1 / 6.2 ps at SS / TT / FF (limit 41.65 ps)
over 1,032 port registers of ``clk``, with a mean arrival at its registers
of 416.1 / 300.3 / 235.1 ps. ``frozen`` found 0 changes to the outline,
ports, pins and pin order of rev C's final layout. The goals hold: 32
weights a cycle, latency 24 cycles (limit 28), die area 110,320 um2 and
ratio 2.533. ``levels`` read both partitions' runs as PASS.

3. Power, drop, function and rules
==================================

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``wdec_stage_1200``
     - ``wdec_scale_1200``
     - ``wdec_1200``
   * - Power, TT, workload (1.1 GHz level)
     - 56.8 mW (51.8)
     - 12.7 mW (11.7)
     - 247.0 mW, whole design (rev C 225.2)
   * - IR drop VDD / VSS (limit)
     - 0.54% / 0.57% (1%)
     - 0.32% / 0.27% (1%)
     - 1.40% / 1.42% (2%)
   * - Mutants, all / control
     - 96.7% / 100%
     - 100% / 100%
     - 100% / 95%
   * - Coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
     - 100% / 99.6%
   * - DRC, windows drawn, judged markers
     - 38 of 187, 0
     - 36 of 85, 0
     - 223 of 1,113, 0

The stage's survivor is the SRAM clock gate's enable held at 1, and the
top's control survivor ``u_scale.rst_q`` held at 1, both as at 1.1 GHz
(R10, R14). The top's one uncovered branch is ``DROP_COUNT``'s saturating
arm, as in rev C; rev C's counter proof covers it (R14). The power check
reports that the workload runs ``clk`` at 0.833 ns, the period that the
mode signs off, and every bench run prints ``clk period 833 ps``.

The top was also drawn with seeds 6 and 7, each in a run of its own
(``signoff run signoff/wdec_1200.toml --only drc --seed N --out
build/signoff/drc_wdec_1200_seedN -j 4``). Each passed on 223 windows with
0 judged markers. A seed draws the same windows on every layout of this
die, so with the default draw they cover about 410 of 1,113 windows, as for
rev C (estimate of ``scripts/drc_windows.py``; the sign-off reports only the
count). The partitions were drawn on their default windows only.

4. The grade's own checks
=========================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Result
   * - ``make flat-timing-1200``
     - Met in both modes and corners (R18)
   * - ``make scan-enable-1200``
     - Every SE pin within 1,866.0 ps at SS and 938.7 ps at FF in ``shift``
       (budget 6,973 ps), no load over its slew limit
   * - ``make insertion-delay-1200``
     - Partitions alone at most 215.6 ps (stage) and 242.1 ps (scale),
       limit 378 ps; across the hierarchy 455.9 ps (R18)
   * - ``make slvt-share-1200``
     - 22,671 of 139,298 cells, 16.3% (limit 25%): top 4.5%, stage 19.7%,
       scale 7.5%
   * - ``make floorplan-check-1200``
     - Both partitions meet every target
   * - ``make bumps-check-1200``
     - The committed feed points equal the grid's, the same 240 a rail as rev C's
   * - ``make equivalence-routed-1200``
     - Each routed netlist EQUIVALENT to rev C's patched RTL
   * - ``make constraints-check-1200``
     - No 909 in the grade's nine constraint files; the negative run's copy
       with a 909 ps crossing bound is refused
   * - ``make bench-1200``
     - 12 bench runs at 833 ps pass
   * - ``make handoff REV=1200``, ``handoff-check REV=1200``
     - 51 files; they equal the manifest's rows, and the port constraints of
       all six modes and corners pass

5. Interfaces against rev C
===========================

``make interface-slack-1200``: the worst slack at each interface of the
routed top, timed with the partitions' views (func, ps). Rev C's budgets
are rev B's at 909 ps, the grade's its own at 833 ps.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Interface
     - SS setup, rev C / grade
     - SS hold
     - FF setup
     - FF hold
   * - ``in_valid``, ``in_first``, ``in_data``
     - +100.0 / +53.8
     - +17.8 / +11.0
     - +272.6 / +240.4
     - +11.3 / +11.5
   * - ``in_ready``
     - +211.1 / +197.6
     - +122.6 / +140.3
     - +354.8 / +310.0
     - +72.2 / +66.8
   * - ``me_ready``
     - +26.7 / +18.5
     - +22.1 / +27.4
     - +145.1 / +124.4
     - +6.6 / +17.2
   * - ``me_valid``, ``me_data``
     - +28.7 / +11.4
     - +68.7 / +52.7
     - +157.4 / +139.0
     - +31.0 / +23.0
   * - Register port inputs
     - +1,954.4 / +1,954.0
     - +247.2 / +238.1
     - +2,154.4 / +2,147.9
     - +133.8 / +127.1
   * - Register port outputs
     - +1,563.5 / +1,856.7
     - +178.2 / +193.0
     - +1,974.4 / +2,109.3
     - +96.4 / +103.0
   * - ``scan_in``
     - +110.0 / +85.7
     - +63.2 / +18.0
     - +265.2 / +229.9
     - +24.8 / +16.7

The hand-off's port constraints, read against the grade's abstract and
timing view (``make handoff-check REV=1200``), give a worst setup slack at
SS of +1.0 ps, on ``me_data[413]``, where flat timing reads +18.1 ps on the
engine bus outputs: a virtual clock is not credited the common clock path
(integration notes, section 11.2). ``me_ready`` reads +19.6 ps there.
