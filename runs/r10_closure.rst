================================================================================
R10 Outline of about 5:2, top IR drop, flat timing and hold recovery
================================================================================

.. The reshaped partitions, the data-flow placement of the top, the grid, the budgets and the runs that closed them

1. Outline
==========

The locked limits gained two goals for the top: a die area of at most
120,300 um2 and a ratio of width over height between 2.3 and 2.7. The
frozen outline of R08 met the area (120,251 um2) but had a ratio of 1.98,
because the partitions had grown north when the stage's cell count came in
above the first estimate, and the strip was 56.43 um tall. The RTL stayed
frozen. The partitions were reshaped at the same utilization targets, lower
and wider, with their core height fixed at 592 rows (``core_rows`` in
``flow/wdec_stage.cfg.tcl``), the lowest height whose logic band above the
macros still takes the 513 partial-sum pins at 0.144 um. The allowances for
tree and repair came from the routed partitions of R08: 5% for the stage
(one hold buffer a SRAM input besides) and 7% for the scale. The outlines
before and after are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Level
     - R08
     - R10
   * - ``wdec_stage``
     - die 97.146 x 185.760, core 94.986 x 181.440
     - die 106.218 x 164.160, core 104.058 x 159.840
   * - ``wdec_scale``
     - die 44.388 x 185.760, core 42.228 x 181.440
     - die 48.762 x 164.160, core 46.602 x 159.840
   * - Strip
     - 56.43 um
     - 40.23 um
   * - ``wdec``
     - die 487.812 x 246.510 (120,251 um2), ratio 1.98
     - die 528.474 x 208.710 (110,298 um2), ratio 2.53

The scale partition first routed at 60.7% against 58% with an allowance of
6%: repair had upsized its 398 output clock gates from 104 to 278 um2 on
``me_ready``'s paths to their enables. At 11% it routed at 55.3%, with the
gates at 127 um2, and at 7% at 57.7%. The same placement does not always
lead repair to the same gates, so the allowance sits between.

2. Placement of the top's logic
===============================

In R08 the ingress settled between x = 160 and 300 um, over ``u_stage1``
and ``u_stage2``. The fences now follow the data flow: the ingress, the
register file and the event counters from the west core edge to the middle
of ``u_stage1``, each code line above the stage that it feeds, and the
scale's line above ``u_scale``. Three attempts decided how the fences are
built. The nets across each vertical line of the strip were counted with
``scripts/strip_crossings.tcl`` on each placed top.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Placement
     - Worst line (nets)
     - At x (um)
   * - R08, ingress unfenced (old outline)
     - 950
     - 160.5
   * - Fences of registers only, ingress to the east edge of ``u_stage0``
     - 3,004
     - 113.5
   * - Fences with the logic between the registers, clock gates and
       timing-driven buffers outside
     - 813
     - 177.5
   * - Fences lifted after global placement (final)
     - 604
     - 36.5

With registers alone, the ingress's logic stood just east of its fence and
cut its own nets at the edge. The logic now joins a fence by its data flow:
a gate goes with the one fence whose registers feed it, else with the one
fence that it feeds; a clock gate goes with the registers that it clocks.
The next count showed 388 nets from ingress cells to buffers that
timing-driven placement had added outside the fence, and 146 port buffers of
``in_data`` at x = 232 um. Detailed placement keeps every other cell out of
a region, so the port and repair buffers had gone into the gaps between the
fences. The fences therefore guide global placement only and are lifted
before detailed placement. The final count puts the worst line inside the
ingress, and the strip was sized from 594 nets (the first count with these
fences) at the 40% track fill of R08.

Global routing of the first fenced top overflowed on 2 gcell edges inside
the ingress (98% of what detailed routing can fill at x = 85 um).
Routability-driven placement took it to 0, with the tightest spot at 80%.

3. IR drop at the top
=====================

R08 showed that the sign-off's solver draws each partition's power at one
node of its M6 supply pins, and that most of the top's 3.41% lay in those
pins (1.03% with M6 at a tenth of its resistance). The partitions' M6 pins
are now 0.608 um straps every 5.4 um (0.288 um every 10.8 um before), the
widest that M6 takes, and the top's M7 pairs stand every 5.4 um, so that
each pin strap is crossed every 5.4 um. A via from the macro grid's M5 to an
M6 strap that straddled the SRAMs' top edge could not be built (24 vias), so
the straps start at an offset of 1.35 um. At the top, an M7 strap that
grazes the end of a channel's M6 strap leaves a sliver narrower than one cut
(15 of them); the grid step now counts these and still stops on any other
missing via.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R08
     - R10
   * - Top's drop, sign-off, VDD / VSS
     - 3.41% / 3.47%
     - 1.27% / 1.28%
   * - Stage's M6 usage in global route
     - 18.8%
     - 25.5%

The sign-off's drop is now under the top's 2% on its own, so the ``tool:``
row of ``signoff/pending`` is gone and ``make top-ir`` is no longer a
stand-in. On the final layout that solve of the same grid reads 0.58% (VDD)
and 0.70% (VSS).

4. Flat timing
==============

Routed flat timing missed setup by 2.4 ps in ``u_stage0`` in R08. The cause
is the router's timer. It adds delay where it finds that several inputs of
a gate switch together, and only where the inputs come from the same set of
live registers. The top ties ``u_stage0``'s ``sum_in`` to -0, so with
``scan_en`` held low every ``partial_q`` register of that copy loads a
constant and drops out as a source; the adders' remaining inputs then fall
into common groups. On the worst path the AND3 ``_33378_`` read
(39.714 + 9.915) x 1.05 = 52.11 ps flat against 41.70 ps alone, and the
path 42.0 ps more. Parasitics, slews, loads, derates and Liberty arcs were
the same flat and alone on every arc. The stage alone with copy 0's
``sum_in`` set by case analysis reproduced the flat result to 0.001 ps, and
OpenSTA, which reads table delays only, read 41.70 ps in every session. The
miss is real under the router's model, at the first load after reset or a
scan load, when those registers change together. The old layout's worst
setup slack by path class at SS in ``func`` is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Alone (ps)
     - Flat (ps)
     - Flat, no adder (ps)
   * - Inside ``u_stage0``
     - +29.82
     - -2.35
     - +29.98
   * - Inside ``u_stage1`` to ``u_stage3``
     - +29.82
     - +29.82
     - +29.98
   * - Inside ``u_scale``
     - +23.33
     - +23.33
     - +27.50
   * - Stage to stage, stage 3 to scale
     - budgets only
     - +317 to +365
     - same
   * - Top to ``u_stage0`` / ``u_scale``
     - budgets only
     - +33.4 / +65.6
     - +34.2 / +66.5

The stage's setup repair now aims 25 ps further (``flat_setup_margin``).
A first try at 35 ps overflowed one gcell edge at a pin channel's mouth.
The final flat figures are in section 8.

5. Hold buffers
===============

The partitions' minimum input delays were 0 ps, and about 1,800 of each
stage's cells were hold buffers behind its inputs. Every partition input
but ``scan_in`` and ``me_ready`` comes from a register, whose clock-to-output
is at least 22.26 ps at FF, 21.1 ps with the early derate. Those inputs now
keep 20 ps as their minimum delay, in both modes and in the sign-off
configurations.

The 908 hold buffers of R08 on the engine bus came from the top's clock
wires, which read about 55 ps late at FF on global routes (the reference
register of the port budgets at 308.6 ps against 250.2 ps extracted). The top
now repairs hold on extracted wires only. Routed, hold repair still put
buffers on the engine bus outputs: with one scan hop in the ingress to mend,
it added 30 buffers, one on ``me_data[384]``, whose hold at FF was 43.7 ps
without them. Hold repair by default keeps slack in hand at ends that already
meet the margin, and every hold repair now takes ``-hold_missed_only``. The
placed cells and hold buffers of the routed netlists, counted by
``scripts/cell_census.py``, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Placed, R08
     - Hold, R08
     - Placed, R10
     - Hold, R10
   * - ``wdec_stage`` (each)
     - 26,446
     - 1,819
     - 25,009
     - 435
   * - ``wdec_scale``
     - 25,557
     - 2,023
     - 24,145
     - 525
   * - ``wdec``
     - 16,617
     - 1,940
     - 10,746
     - 799
   * - Design
     - 147,958
     - 11,239
     - 134,927
     - 3,064

With the budgets alone (and the default padding) the counts were 921, 1,258
and 2,812. The top's 799 sit behind the ``in_data`` and ``in_first`` ports (529), whose
minimum input delay at the die is 0 ps while the ingress registers clock up
to about 38 ps after the top's mean at FF, and on the skew's, the
ingress's and the counters' own paths (249), with 21 in other logic; none is
on the engine bus.

6. Scan enable
==============

``scripts/scan_enable_routed.tcl`` times ``scan_en`` across the routed
hierarchy in ``shift`` at SS, with its case analysis lifted in a session of
its own. On the first routed top, 10 scan-enable pins took up to 334.4 ps of
slew against the library's 320 ps, which no other check sees because both
modes hold the net. The top's placement now repairs its scan enable as a
switching net with a 20% slew margin. The final figures are in section 8.

7. Rev B
========

Rev B's ECO scripts, run on this rev A, are in run record R11.

8. Final runs
=============

The figures below come from the whole sign-off runs ``signoff run
signoff/<level>.toml --record`` of the final layouts, and from ``make
flat-timing-routed``, ``make scan-enable-routed``, ``make reset-x-routed``
and ``make bench-checks-routed`` on the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``wdec_stage``
     - ``wdec_scale``
     - ``wdec``
     - Limit
   * - Verdict
     - PASS, 27 checks
     - PASS, 26 checks
     - PASS, 29 checks
     - SIGNOFF PASS
   * - Setup ``func`` SS / FF (ps)
     - +57.5 / +147.3
     - +32.3 / +123.9
     - +92.4 / +225.2
     - 0
   * - Hold ``func`` SS / FF (ps)
     - +15.1 / +9.8
     - +10.0 / +9.2
     - +14.7 / +7.5
     - 0
   * - Setup ``shift`` SS / FF (ps)
     - +6,655.0 / +6,815.3
     - +6,698.1 / +6,795.1
     - +6,169.3 / +6,560.8
     - 0
   * - IR drop VDD / VSS
     - 0.57% / 0.59%
     - 0.33% / 0.33%
     - 1.27% / 1.28%
     - 1% / 1% / 2%
   * - Utilization
     - 53.1%
     - 57.2%
     - 74.8% (partitions as macros)
     - 53% / 58% / none
   * - Die (um)
     - 106.218 x 164.160
     - 48.870 x 164.160
     - 528.582 x 208.710
     - area 120,300 um2, ratio 2.3 to 2.7
   * - Mutants all / control
     - 96.7% / 100%
     - 100% / 100%
     - 100% / 95%
     - 85% / 70%
   * - DRC windows drawn
     - 38 of 187
     - 36 of 85
     - 223 of 1,113
     - no judged marker

Hold in ``shift`` equals ``func`` at every level. The top's die is 110,320
um2 with a ratio of 2.533, and its power on the workload is 225.1 mW at TT.
The scale partition was synthesized again for its ``me_ready`` budget of
630 ps (R11), which made its core 46.710 um wide.

Across the hierarchy, ``make flat-timing-routed`` meets setup by +30.8 ps
(SS) and +219.9 ps (FF) and hold by +5.8 and +9.8 ps in ``func``; in
``shift`` setup by +6,163.4 and +6,574.3 ps, hold as in ``func``. The
insertion delay of ``clk`` is at most 441.3 ps at SS (limit 595 ps), the
port registers lie within 18.1 ps of the mean (limit 30 ps) and the clock
pins' slew is at most 40.9 ps. ``make scan-enable-routed`` gives a worst
arrival of 1,915.2 ps of 6,973 ps and no scan-enable pin over its slew
limit. ``make reset-x-routed`` and ``make bench-checks-routed`` passed,
the SLVT share is 18.5% of 134,927 cells (limit 25%; the stage's extra setup
margin took the stage to 21.7%), and the partitions' insertion delay is at
most 214.7 ps (stage) and 234.9 ps (scale) against 378 ps.

Further DRC draws, each ``signoff run --only drc --seed N`` with its own
folder, passed: stage seeds 4 and 5 (38 of 187 windows each) and scale seeds
3 and 4 (36 of 85 each), the scale's on its final layout.

9. What was not run
===================

The three mutants that no port shows still survive the sign-off's draws;
the assertions of R09 catch them in ``make bench-checks``. The top's DRC was
drawn on its default windows only.
