================================================================================
WDEC release notes
================================================================================

.. Targets of the specification against the measured figures of each revision

1. Release
==========

WDEC expands residual vector-quantized weights to FP16 for one matrix engine.
It is built in ASAP7 at 1.1 GHz and signed off at SS, 0.63 V, 100 C. It is
delivered in three revisions, each as a signed-off routed database, GDS,
timing views and chip-top constraints, built by ``make handoff REV=a``,
``REV=b`` and ``REV=c`` and listed with their sizes and SHA-256 digests in
``doc/handoff_manifest.csv``. Rev A goes on the first samples. Rev B is a
timing ECO on rev A's routed database that gives the matrix-engine bus 65% of
the period and moves the ingress to the western third of the north edge.
Rev C is a functional ECO on rev B's routed database. Its ``STALL_COUNT``
also counts the cycles in which a codebook payload beat is written, and its
four event counters stop at 0xFFFFFFFF instead of wrapping (WDEC interface
specification, section 8). Its pins, constraints, budgets, outline and clock
tree are rev B's. Every revision takes the same partitions. How the chip top
uses the block is described in the WDEC integration notes.

Release 1.0 delivered rev A and rev B. Release 1.0.1 completed their
hand-off with the routed databases, the top's timing views for each mode and
the port constraints, added the layout pictures and two seeded DRC draws of
the top in each revision, and kept 1.0's layouts and GDS (run record R13).
Release 1.1 delivers rev C beside rev A and rev B, whose files are those of
release 1.0.1. Release 1.2 adds the 1.2 GHz grade, rev C's function with
rev B's interface closed at 833 ps as three levels of its own
(``wdec_stage_1200``, ``wdec_scale_1200``, ``wdec_1200``) in rev C's die,
built by ``make handoff REV=1200`` (section 8). Rev A's, rev B's and rev C's
files are those of release 1.1. Release 1.3 adds the folded derivative
``wdec_fold``, rev C's function with rev B's budgets in a tall die over the
released partitions, built by ``make handoff REV=fold`` (section 9), and
records every level's power and IR drop again on ``u_stage3``, the stage
copy that draws most (R21, R24). No released GDS changes, and the other
hand-off files keep their digests. Release 1.4 adds stepping A1 of the fold
(``wdec_fold_a1``), a metal-only change of the released fold whose
``DROP_COUNT`` no longer counts load headers that ``LOAD_EN`` refuses and
whose register 0x2 names the stepping, built by ``make handoff REV=fold_a1``
(section 10). Every released file, A0's included, is unchanged. Release
1.4.1 reissues the top's timing views and port constraints of every
revision, checked port by port against the routed netlists, with every
layout unchanged (section 11).

Every measured figure names its run record. R10 is the closure of rev A and
of the partitions, R11 the ECO of rev B and R14 the ECO of rev C.
``runs/signoff.csv`` holds the figures that the whole sign-off runs record.
The release runs of 1.0 (``signoff run --release``), which ``make signoff``
starts on a clean checkout of the release commit, gave SIGNOFF PASS at every
level of rev A and rev B (run record R12). The clean-checkout run
of release 1.1 is recorded in run record R15, and that of release 1.2
(commit 2f6fe14, every level of the three revisions and of the 1.2 GHz
grade SIGNOFF PASS under ``--release``) in run record R20.

2. Sign-off
===========

Every level passed its whole sign-off run (``signoff run
signoff/<level>.toml --record``) on the final layouts. The verdicts are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 16 28 16 20

   * - Level
     - Revision
     - Verdict
     - Checks passed
     - Run
   * - ``wdec_stage``
     - A, B and C
     - SIGNOFF PASS
     - 27
     - R10
   * - ``wdec_scale``
     - A, B and C
     - SIGNOFF PASS
     - 26
     - R10
   * - ``wdec``
     - A
     - SIGNOFF PASS
     - 29
     - R10
   * - ``wdec_revb``
     - B
     - SIGNOFF PASS
     - 30
     - R11
   * - ``wdec_revc``
     - C
     - SIGNOFF PASS
     - 30
     - R14
   * - ``wdec_stage_1200``
     - 1.2 GHz grade
     - SIGNOFF PASS
     - 27
     - R19
   * - ``wdec_scale_1200``
     - 1.2 GHz grade
     - SIGNOFF PASS
     - 26
     - R19
   * - ``wdec_1200``
     - 1.2 GHz grade
     - SIGNOFF PASS
     - 30
     - R19
   * - Every level, release run of 1.0 (``--release``, clean checkout of
       commit ec992cb)
     - A and B
     - SIGNOFF PASS at every level
     - 28, 27, 30 and 31
     - R12

Rev B's run adds the frozen check, which finds no change of logic, clock
tree, outline, ports, pins or pin order outside the ``in_*`` ports and the
exempt ``clk`` pin, and the goal of at most 1,500 changed cells, which it
meets with 34 (R11). Rev C's run makes the frozen check against rev B's
database, without the logic, which rev C changes. It finds no change of
clock tree, outline, ports, pins or pin order, and rev C meets its goal of
at most 500 changed cells with 141. Its equivalence check proves the routed
netlist equal to rev C's patched RTL, and its testbench runs the
``load_stalls`` test (R14).

The worst slacks of the whole runs are listed below in ps, at SS and FF. Hold
in mode ``shift`` equals hold in mode ``func`` at every level.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 24 20

   * - Level
     - Setup ``func``
     - Hold ``func``
     - Setup ``shift``
     - Run
   * - ``wdec_stage``
     - +57.5 / +147.3
     - +15.1 / +9.8
     - +6,655.0 / +6,815.3
     - R10
   * - ``wdec_scale``
     - +32.3 / +123.9
     - +10.0 / +9.2
     - +6,698.1 / +6,795.1
     - R10
   * - ``wdec``, rev A
     - +92.4 / +225.2
     - +14.7 / +7.5
     - +6,169.3 / +6,560.8
     - R10
   * - ``wdec``, rev B
     - +26.7 / +143.8
     - +15.1 / +3.9
     - +6,169.5 / +6,560.9
     - R11
   * - ``wdec``, rev C
     - +27.1 / +143.9
     - +15.7 / +4.0
     - +6,168.7 / +6,560.6
     - R14
   * - ``wdec_stage_1200``
     - +51.1 / +146.8
     - +15.2 / +8.8
     - +6,719.1 / +6,842.5
     - R19
   * - ``wdec_scale_1200``
     - +13.7 / +96.0
     - +12.1 / +8.9
     - +6,683.7 / +6,808.0
     - R19
   * - ``wdec_1200``
     - +17.8 / +120.9
     - +11.6 / +4.8
     - +6,418.8 / +6,673.3
     - R19

The ``shift`` setup of every level is the worst over every path of its
whole run. Release 1.0 gave +6,785.2 / +6,870.3 ps for the stage and
+6,391.8 / +6,659.3 ps for rev B, which were not the worst paths of those
runs; they are corrected here (R13).

Flat timing across the routed hierarchy (``make flat-timing-routed`` for rev
A, ``make flat-timing-revb`` for rev B, ``make flat-timing-revc`` for rev C)
gives the worst slacks listed below, in ps, at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 24 20

   * - Revision
     - Setup ``func``
     - Hold ``func``
     - Setup ``shift``
     - Run
   * - Rev A
     - +30.8 / +219.9
     - +5.8 / +9.8
     - +6,163.4 / +6,574.3
     - R10
   * - Rev B
     - +22.8 / +140.0
     - +8.4 / +9.0
     - +6,163.6 / +6,574.4
     - R11
   * - Rev C
     - +28.8 / +139.8
     - +7.9 / +8.8
     - +6,163.5 / +6,574.4
     - R14
   * - 1.2 GHz grade (``make flat-timing-1200``)
     - +13.1 / +120.4
     - +8.8 / +10.1
     - +6,393.7 / +6,674.6
     - R18

3. Targets
==========

The specification's targets are listed below with the figures measured on
each revision. Slack is the worst of mode ``func`` at the named corner.

.. list-table::
   :header-rows: 1
   :widths: 15 16 21 18 18 12

   * - Target
     - Specification
     - Rev A
     - Rev B
     - Rev C
     - Run
   * - Core clock at SS, 0.63 V, 100 C
     - 1.1 GHz (909 ps)
     - Setup +92.4 ps (top), +57.5 ps (stage), +32.3 ps (scale). Flat across
       the hierarchy +30.8 ps
     - Setup +26.7 ps (top). Flat across the hierarchy +22.8 ps
     - Setup +27.1 ps (top). Flat across the hierarchy +28.8 ps
     - R10, R11, R14
   * - Hold
     - 0 ps or more (sign-off limit)
     - +7.5 ps at FF (top), +9.8 ps (stage), +9.2 ps (scale). Flat +5.8 ps at
       SS
     - +3.9 ps at FF (top). Flat +8.4 ps at SS
     - +4.0 ps at FF (top). Flat +7.9 ps at SS
     - R10, R11, R14
   * - Clock uncertainty
     - 27 ps setup, 8 ps hold
     - As constrained, checked by the whole run
     - As rev A
     - As rev A
     - R10, R11, R14
   * - Configuration clock
     - 250 MHz, asynchronous to the core
     - As constrained, every crossing through two-flop synchronizers, checked
       by the whole run
     - As rev A
     - As rev A
     - R10, R11, R14
   * - Scan shift
     - 100 MHz, full scan, clock gating throughout
     - 13 chains, the longest of 3,179 flip-flops. Setup +6,169.3 ps at SS
       (top). ``scan_en`` settles in 1,915.2 ps of 6,973 ps
     - Chains as rev A. Setup +6,169.5 ps at SS (top). ``scan_en`` not timed
       on rev B's layout
     - Chains as rev A. Setup +6,168.7 ps at SS (top). ``scan_en`` not timed
       on rev C's layout
     - R10, R11, R14
   * - Ingress budget
     - 410 ps in and out
     - Inputs +107.2 ps, ``in_ready`` +191.1 ps at SS, west pins, timed under
       rev B's constraints, whose ingress budget is the same
     - Inputs +99.2 ps, ``in_ready`` +210.4 ps at SS, north pins
     - Inputs +100.0 ps, ``in_ready`` +211.1 ps at SS, north pins
     - R11, R14
   * - Matrix-engine bus budget
     - Rev A 500 ps, rev B 590 ps, in and out
     - Met at 500 ps by the whole run. At 590 ps, ``me_ready`` -0.0 ps at SS,
       so rev A serves the 500 ps budget only
     - ``me_ready`` +25.9 ps, ``me_valid`` and ``me_data`` +27.7 ps at SS
     - ``me_ready`` +26.7 ps, ``me_valid`` and ``me_data`` +28.7 ps at SS
     - R10, R11, R14
   * - Register port budget
     - 1.6 ns
     - Met, checked by the whole run
     - As rev A
     - As rev A
     - R10, R11, R14
   * - Insertion delay
     - 595 ps or less, equal latency at the engine
     - 441.3 ps at SS. Port registers within 18.1 ps of the mean (30 ps), mean
       arrival 401.6 ps at SS
     - Rev A's tree, unchanged by the frozen check
     - Rev A's tree, unchanged by the frozen check. Mean arrival 400.0 ps at
       SS
     - R10, R11, R14
   * - SLVT share
     - 25% of cells or less
     - 18.5% (stage 21.7%, scale 11.9%, top 3.6%)
     - Not measured. The 34 changed cells can move the share by at most 0.03
       points
     - Not measured. The 141 changed cells can move the share by at most 0.11
       points
     - R10, R11, R14
   * - Utilization
     - Stage 53%, scale 58%
     - Stage 53.1%, scale 57.2%
     - As rev A
     - As rev A
     - R10
   * - Channels between partitions
     - 12 um or less
     - 10.038 um as floorplanned (specification, section 9.1), not measured on
       the routed layout
     - As rev A
     - As rev A
     - None
   * - Static IR drop, per rail
     - 3% in total (2% top, 1% partition), 8 mW per macro
     - Stage 0.57% / 0.60% (on ``u_stage3``), scale 0.33% / 0.33%, top
       1.36% / 1.37% (``VDD`` / ``VSS``). Top and stage together 1.93% /
       1.97%. Before release 1.3, on ``u_stage0``: stage 0.57% / 0.59%,
       top 1.27% / 1.28%
     - Top 1.36% / 1.37%
     - Top 1.36% / 1.37%
     - R24 (before: R10, R11, R14)
   * - Latency
     - 28 cycles or less
     - 24 cycles
     - 24 cycles
     - 24 cycles
     - ``runs/signoff.csv``
   * - Throughput
     - 32 weights per cycle
     - 32 weights per cycle
     - 32 weights per cycle
     - 32 weights per cycle
     - ``runs/signoff.csv``
   * - Full codebook reload
     - 512 cycles, decoding stalled
     - The cycle count is not kept in a run record. The testbench's load test
       fails above 516 cycles and passes in the whole run
     - As rev A
     - As rev A
     - R10, R11, R14
   * - Placed cells
     - About 113,000 with 16 macros (estimate)
     - 134,927 with 16 macros, of which 3,064 hold buffers
     - Rev A's partitions. The ECO changed 34 of the top's cells
     - Rev A's partitions. The ECO added 93 and removed 48 of the top's cells
     - R10, R11, R14
   * - Lanes
     - 4 (3 to 5 accepted)
     - 4
     - 4
     - 4
     - RTL
   * - Outline
     - About 5:2, long side east-west (at most 120,300 um2, ratio 2.3 to 2.7)
     - 528.582 x 208.710 um, 110,320 um2, ratio 2.533
     - As rev A, unchanged by the frozen check
     - As rev A, unchanged by the frozen check
     - R10, R11, R14
   * - Floorplan
     - Stages west to east in chain order, scale at the east end
     - As specified
     - As rev A
     - As rev A
     - R10
   * - Pin edges
     - Rev A: ingress west. Rev B: ingress in the western third of the north
       edge. Engine bus east, register port and scan south
     - As specified
     - Ingress from x = 1.020 to 17.296 um on the north edge, all other pins
       unchanged
     - As rev B, unchanged by the frozen check
     - R10, R11, R14
   * - Routing layers
     - Partitions M1 to M6, top M1 to M7, M8 and M9 for power
     - Checked by the whole run
     - As rev A
     - As rev A
     - R10, R11, R14
   * - Rev B: clock tree
     - Frozen, no clock cell added, moved or resized
     - Not applicable
     - No change by the frozen check
     - Not applicable
     - R11
   * - Rev B: instances changed
     - 1,500 or fewer, no sequential change
     - Not applicable
     - 34, no change of logic by the frozen check
     - Not applicable
     - R11
   * - Rev B: equivalence
     - Equivalent to the frozen RTL
     - Not applicable
     - Proved by the whole run's equivalence check
     - Not applicable
     - R11
   * - Rev C: counters
     - ``STALL_COUNT`` also counts written load payload beats, and the four
       event counters stop at 0xFFFFFFFF (WDEC interface specification,
       section 8)
     - Not applicable
     - Not applicable
     - 20 assertions on the patched counters proved by ``make revc-proof``.
       ``load_stalls`` reads 1,131 as expected
     - R14
   * - Rev C: frozen design
     - Rev B's clock tree, outline, ports, pins and pin order
     - Not applicable
     - Not applicable
     - No change by the frozen check
     - R14
   * - Rev C: instances changed
     - 500 or fewer, no sequential change
     - Not applicable
     - Not applicable
     - 141 (93 added, 48 removed), the same 2,472 registers
     - R14
   * - Rev C: equivalence
     - Routed netlist equal to the patched RTL, which differs from the frozen
       RTL in the counters only
     - Not applicable
     - Not applicable
     - Routed netlist proved equal to the patched RTL. ``make
       revc-equivalence`` finds exactly the 128 counter registers differing
     - R14
   * - Hand-off
     - Signed-off routed database, GDS, timing abstract and chip-top
       constraints of each revision
     - Built from the signed-off layouts, ``make handoff-check REV=a`` passed
     - Built from the signed-off layouts, ``make handoff-check REV=b`` passed
     - Built from the signed-off layouts, ``make handoff-check REV=c`` passed
     - R10, R11, R14

4. Changes in rev B
===================

The changes of rev B against rev A are listed below. Everything else,
including the partitions and the clock tree, is rev A's.

.. list-table::
   :header-rows: 1
   :widths: 30 26 26 18

   * - Item
     - Rev A
     - Rev B
     - Run
   * - ``me_valid``, ``me_data``, ``me_ready`` budget
     - 500 ps (55% of the period)
     - 590 ps (65%)
     -
   * - ``me_ready`` setup slack at 590 ps, SS
     - -0.0 ps
     - +25.9 ps
     - R11
   * - ``in_valid``, ``in_first``, ``in_data``, ``in_ready`` pins
     - West edge
     - Western third of the north edge, budget kept at 410 ps
     - R11
   * - Worst setup slack of the top, SS
     - +92.4 ps
     - +26.7 ps
     - R10, R11
   * - Worst hold slack of the top, FF
     - +7.5 ps
     - +3.9 ps, on ``me_ready`` into ``u_scale``
     - R10, R11
   * - Instances added, moved or resized
     - Not applicable
     - 34 of at most 1,500
     - R11

5. Changes in rev C
===================

The changes of rev C against rev B are listed below. Everything else,
including the pins, constraints, budgets, partitions and clock tree, is rev
B's.

.. list-table::
   :header-rows: 1
   :widths: 30 26 26 18

   * - Item
     - Rev B
     - Rev C
     - Run
   * - ``STALL_COUNT``
     - Cycles held by backpressure
     - Cycles held by backpressure, plus one for every load payload beat
       written
     -
   * - ``GROUP_COUNT``, ``LOAD_COUNT``, ``DROP_COUNT``, ``STALL_COUNT`` at
       0xFFFFFFFF
     - Wrap to 0
     - Stop at 0xFFFFFFFF until cleared, proved for all four counters
     - R14
   * - ``STALL_COUNT`` after the reload case with six refusals (test
       ``load_stalls``)
     - 59, the held cycles only
     - 1,131, the held cycles and 1,072 payload beats
     - R14
   * - Worst setup slack of the top, SS
     - +26.7 ps
     - +27.1 ps
     - R11, R14
   * - Worst hold slack of the top, FF
     - +3.9 ps
     - +4.0 ps, on ``me_ready``
     - R11, R14
   * - Instances added, removed, moved or resized
     - Not applicable
     - 141 of at most 500 (93 added, 48 removed)
     - R14
   * - ``me_ready`` setup slack at 590 ps, SS
     - +25.9 ps
     - +26.7 ps
     - R11, R14
   * - ``me_valid``, ``me_data`` setup slack at 590 ps, SS
     - +27.7 ps
     - +28.7 ps
     - R11, R14
   * - Ingress setup slack at 410 ps, SS (inputs, ``in_ready``)
     - +99.2 ps, +210.4 ps
     - +100.0 ps, +211.1 ps
     - R11, R14

The patch changes only the counters' logic, which lies on no interface
path. Every interface slack of rev C lies within 1.1 ps of rev B's, because
the patch moved the mean clock arrival enough for the constraints to take
another register as the reference of the port budgets (R14). The meaning of
the counters in rev C is given in the WDEC interface specification, section
8, and what it changes for firmware in the WDEC integration notes, section
7.

6. Open items
=============

``signoff/pending`` is empty, and no check of any level is open. The items
that stay open are listed below. The WDEC integration notes, section 10,
give the limitations with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State
   * - Release runs
     - Release 1.0: none open. Every level passed under ``--release`` on a
       clean checkout of commit ec992cb, and the hand-off views equal the
       manifest (R12). The clean-checkout run of release 1.1 is recorded in
       run record R15, that of release 1.2, which also passed at every
       level and equalled the manifest, in R20, that of release 1.3
       (commit 23adb94, 48 steps, every level PASS, every GDS unchanged) in
       R25, and that of release 1.4 (commit 02dfb0e, 66 steps, every level
       PASS, every GDS unchanged and A1's reproduced) in R29
   * - Surviving mutants
     - Three mutants survive the sign-off's draws because no port shows
       them: an SRAM clock gate's enable held at 1 and, in the ``--seed 11``
       draw, the registered reset held at 1, both in the stage, and the
       scale's stall-request reset (``u_scale.rst_q``) held at 1 in the
       top's draw. The assertions bound to the partitions' ports catch each
       of them in ``make bench-checks``, which the sign-off's testbench may
       not use (R09, R10). Rev C's draw leaves the same one in the top
       (R14), and so does the fold's (R24)
   * - Saturation in rev C
     - No simulation reaches saturation, which takes 2^32 - 1 counted
       events. The saturating arm of ``DROP_COUNT`` is the one branch of
       243 that no run covers, and mutants that remove saturation survive
       any short run (each counter's full flag held at 0, the drop
       counter's carry held at 0, ``~stall_full`` stuck at 1 in a seeded
       draw). ``make revc-proof`` covers saturation instead, and each of
       these mutants breaks it (R14)
   * - Rule check
     - Judged on drawn windows. The top of rev A and rev B was drawn on its
       default 223 of 1,113 windows (R10, R11) and with seeds 6 and 7,
       about 410 windows together (R13), and rev C's likewise (R14). Rev
       A's was also drawn with seeds 8 and 9, about 544 windows (R13). The
       stage and the scale partitions were
       also drawn twice more each (R10)
   * - Hold at FF in rev B
     - +3.9 ps at its worst, on ``me_ready`` into ``u_scale`` (R11)
   * - Hold at FF in rev C
     - +4.0 ps at its worst, on ``me_ready`` (R14)
   * - Hold at FF in the 1.2 GHz grade
     - +4.8 ps at its worst in the top's sign-off, on ``in_data[51]`` into
       the ingress; +10.1 ps in flat timing, whose budgets count from the
       mean arrival over every register of the hierarchy (R19)
   * - Rule check of the 1.2 GHz grade
     - Judged on drawn windows. The top was drawn on its default 223 of
       1,113 windows and with seeds 6 and 7, about 410 windows together;
       the partitions on their default 38 of 187 and 36 of 85 windows only,
       every draw with 0 judged markers (R19)
   * - Port-by-port comparison of the 1.2 GHz grade
     - The comparison of the abstract's port slack with the routed
       netlist's was run on rev B (R13), not on the grade; the grade's
       abstract reads +1.0 ps of setup at SS on ``me_data[413]`` against
       +18.1 ps flat (R19)
   * - Hold at FF in the folded derivative
     - +6.9 ps at its worst in the top's sign-off, between two registers of
       the code skew; +10.1 ps in flat timing (R24)
   * - Rule check of the folded derivative
     - Judged on drawn windows: the top on its default 237 of 1,184 windows
       and with seed 6, about 470 windows together, each with 0 judged
       markers (R24)
   * - Port-by-port comparison of the folded derivative
     - Run for A0 and A1 in release 1.4 (R28). At every port that differs
       by more than 5 ps the abstract reads less slack than flat timing,
       from the clock reconvergence credit that a virtual clock cannot
       take, the reference register and arcs folded into the views; it
       reads at most 3.3 ps more elsewhere. The engine-bus outputs read
       +1.7 ps on A0 and -0.6 ps on A1 against +16.3 and +18.8 ps flat. A
       view written over the partitions' routed netlists gained 4.3 ps on
       A0 in a trial and was not adopted, since it would change A0's
       released views
   * - Stepping A1's checks
     - Its saturation test presets ``DROP_COUNT`` through a wrapper and runs
       on the RTL only. The race test finds a wrong ``LOAD_EN`` sample only
       in the cycle in which ``LOAD_EN`` changes. Its DRC covers the default
       237 of 1,184 windows (R28)
   * - Spine of the folded derivative
     - Sized on 470 nets across its worst line, counted on a placement with
       the plan's 27.8 um spine. On the final spine the count is 515, a
       fill of 43.8% against the 40% of the sizing rule; global routing
       overflowed nowhere and detailed routing left no violation (R22)
   * - Figures not taken
     - The SLVT share and scan-enable timing of rev B and rev C were not
       measured. The cycle count of a full codebook reload is not kept in a
       run record. The interface slack of rev A at its own 500 ps budget
       was not taken apart from its whole run

7. Hand-off views
=================

The views of each revision are listed in the WDEC integration notes, section
11, and the 1.2 GHz grade's in section 12. ``doc/handoff_manifest.csv``
lists every file of the three revisions and of the grade
with its size and SHA-256 digest, 51 files for each revision: 23 of the top
and 14 of each partition. It is generated from the final layouts and their
whole sign-off runs (``make handoff-manifest REV=a``, ``REV=b`` and
``REV=c``). ``make handoff-check REV=a``, ``REV=b`` and ``REV=c`` compare a
build with it and load the top's port constraints against its abstract, and
all three passed. Rev C's hand-off is built from rev C's top
(``build/pnr/wdec_revc``), rev B's constraints and rev C's whole sign-off
run (``build/signoff/full_wdec_revc``), with rev A's partitions. The rows of
rev A and rev B are those of release 1.0.1 but for the six port-constraint
files of each. Release 1.1 corrects them: they take the early and late
arrival at the budgets' reference register as the virtual clocks' source
latency, and the block's derates, where 1.0.1's took the mean arrival alone
and no derate and read up to 52 ps too much slack at the outputs (R13; the
integration notes, section 11.2).
The grade's rows come from ``make handoff-manifest REV=1200``, and ``make
handoff-check REV=1200`` passed on them (R19). The fold's rows come from
``make handoff-manifest REV=fold``, and ``make handoff-check REV=fold``
passed on them, with the port constraints in 6 of 6 modes and corners
(R24). The stage partition's views are unchanged by its new power figure.

8. The 1.2 GHz grade
====================

The grade implements rev C's function with rev B's interface at 833 ps
(WDEC specification, section 12). Its targets against the measured figures
are listed below, with rev C's beside them.

.. list-table::
   :header-rows: 1
   :widths: 28 22 26 24

   * - Target
     - Limit
     - 1.2 GHz grade
     - Rev C
   * - Verdicts of the whole runs
     - SIGNOFF PASS
     - PASS at all three levels (27, 26, 30 checks; R19)
     - PASS (R14)
   * - Flat timing, ``func``, setup SS / FF
     - 0
     - +13.1 / +120.4 ps (R18)
     - +28.8 / +139.8 ps at 909 ps
   * - Flat timing, ``func``, hold SS / FF
     - 0
     - +8.8 / +10.1 ps
     - +7.9 / +8.8 ps
   * - ``me_ready`` setup SS / hold FF, flat
     - 0
     - +18.2 / +18.1 ps at 264 ps
     - +28.8 / +8.8 ps at 292 ps
   * - ``me_*`` outputs setup SS / hold FF, flat
     - 0
     - +18.1 / +18.5 ps
     - +47.8 / +25.8 ps
   * - Issue path into ``u_stage0``, flat, SS
     - 0
     - +129.5 ps
     - +178.7 ps
   * - Throughput; latency on the workload
     - 32 weights a cycle; 28 cycles
     - 32; 24 cycles (RTL unchanged)
     - 32; 24 cycles
   * - Placed cells, whole design
     - 
     - 139,298
     - 134,927
   * - SLVT share
     - 25%
     - 16.3%
     - 18.5%
   * - Utilization, stage / scale
     - 53% / 58%
     - 53.2% / 57.3%
     - 53.1% / 57.2%
   * - Channels
     - 12 um
     - 9.396 um
     - 10.038 um
   * - Insertion delay, SS, across the hierarchy
     - 595 ps
     - 455.9 ps
     - 440.4 ps
   * - Port registers from the mean arrival, SS
     - 30 ps
     - 8.5 ps
     - 17.7 ps
   * - IR drop, top / stage / scale
     - 2% / 1% / 1%
     - 1.51% / 0.61% / 0.32% (R24, R25)
     - 1.37% / 0.60% / 0.33% (R24)
   * - Power, TT, workload
     - 
     - 262.0 mW (R24; 247.0 mW with every copy at ``u_stage0``)
     - 238.8 mW (R24; 225.2 mW with every copy at ``u_stage0``)
   * - Die, ports, pins, pin order
     - rev C's
     - 0 changes (``frozen``)
     - 
   * - Die area, ratio
     - 120,300 um2; 2.3 to 2.7
     - 110,320 um2; 2.533
     - the same

What differs from rev C: the clock, the ``in_*`` and ``me_*`` budgets and
the crossing bound of the constraints; the partitions' outlines (stage
106.812 um, scale 49.086 um wide), the channels and the whole layout, which
was done anew; and the top's repairs, which keep off the nets between the
scale partition's outputs and their port repeaters (R17). The RTL, the
register map, the testbench and the latency are rev C's.


9. The folded derivative
========================

The folded derivative implements rev C's function with rev B's budgets at
909 ps, in a die for a tall slot, over the released partitions (WDEC
specification, section 13). Its targets against the measured figures are
listed below, with rev C's beside them.

.. list-table::
   :header-rows: 1
   :widths: 28 22 26 24

   * - Target
     - Limit
     - Folded derivative
     - Rev C
   * - Verdict of the whole run
     - SIGNOFF PASS
     - PASS, 29 checks (R24)
     - PASS (R14)
   * - Setup SS / FF, top's run
     - 0
     - +20.9 / +138.9 ps
     - +27.1 / +143.9 ps
   * - Hold SS / FF, top's run
     - 0
     - +13.4 / +6.9 ps
     - +15.7 / +4.0 ps
   * - Flat timing, ``func``, setup SS / FF
     - 0
     - +16.3 / +134.7 ps
     - +28.8 / +139.8 ps
   * - Flat timing, ``func``, hold SS / FF
     - 0
     - +8.1 / +10.1 ps
     - +7.9 / +8.8 ps
   * - Turn, flat, setup SS
     - 0
     - +425.8 ps into the rank, +402.9 ps out of it
     - 
   * - ``me_ready``; ``me_*`` outputs, flat, setup SS
     - 0
     - +18.0 ps; +16.3 ps
     - +28.8 ps; +47.8 ps
   * - Issue path into ``u_stage0``, flat, SS
     - 0
     - +149.0 ps
     - +178.7 ps
   * - North row's scan inputs, flat, SS
     - 0
     - +181.2 ps (``u_stage0``), +167.3 ps (``u_stage1``)
     - 
   * - Throughput; latency
     - 32 weights a cycle; 28 cycles
     - 32; 25 on the workload, 27 at worst
     - 32; 24, 26 at worst
   * - Die area, ratio
     - 120,300 um2; 0.75 to 1.0
     - 114,369 um2; 0.861
     - 110,320 um2; 2.533
   * - Cells at the top
     - 22,000
     - 8,422 synthesized; 12,325 placed, 126 of them spare gates
     - 10,813 placed
   * - Placed cells, whole design
     - 
     - 136,506
     - 134,994 (same count)
   * - SLVT share
     - 25%
     - 18.2%
     - 18.5%
   * - Insertion delay, SS; port registers from the mean
     - 595 ps; 30 ps
     - 415.6 ps; 10.2 ps
     - 440.4 ps; 17.7 ps
   * - IR drop at the top, ``VDD`` / ``VSS``
     - 2%
     - 1.47% / 1.33%
     - 1.36% / 1.37%
   * - Power, TT, workload
     - 
     - 240.7 mW
     - 238.8 mW
   * - Channels
     - 12 um
     - 10.038 um in both rows
     - 10.038 um

What differs from rev C: the die and its pins (north: ingress and the north
row's scan chains; west: engine bus and ``clk``; south: register port,
resets and the south row's scan chains), the layout of the top, which was
done anew around the mirrored partitions, one register rank on the partial
sum between stages 1 and 2, the code skew one cycle longer for stages 2 and
3 and the group scale, and a drain spacing of 10 cycles before a load's
first write to stages 2 and 3 (interface specification, section 10). The
partitions, their sign-off and their views are rev C's, the budgets rev
B's. The fold's own constraints read rev B's unchanged.

10. Stepping A1 of the folded derivative
========================================

Stepping A1 (``wdec_fold_a1``) is a metal-only change of the released fold,
stepping A0. A load header that ``LOAD_EN`` refuses no longer adds to
``DROP_COUNT``, and a read-only register ``STEPPING`` at address 0x2 reads
0x000000A1 (interface specification, section 11). Every cell of A0 keeps
its master and place, fill included, so A0's base masks serve A1, and only
M2 to M7 and V1 to V6 change (``doc/fold_a1_mask_changes.txt``). It is
built by ``make handoff REV=fold_a1`` on A0's final database. Its targets
against the measured figures are listed below, with A0's beside them.

.. list-table::
   :header-rows: 1
   :widths: 28 22 26 24

   * - Target
     - Limit
     - Stepping A1
     - A0
   * - Verdict of the whole run
     - SIGNOFF PASS
     - PASS, 30 checks (R28)
     - PASS, 29 checks (R24)
   * - Setup SS / FF, top's run
     - 0
     - +21.6 / +139.3 ps
     - +20.9 / +138.9 ps
   * - Hold SS / FF, top's run
     - 0
     - +14.4 / +7.1 ps
     - +13.4 / +6.9 ps
   * - Flat timing, ``func``, setup SS / FF
     - 0
     - +18.8 / +132.8 ps (R28)
     - +16.3 / +134.7 ps
   * - Flat timing, ``func``, hold SS / FF
     - 0
     - +10.6 / +10.1 ps (R28)
     - +8.1 / +10.1 ps
   * - Flat timing, ``shift``, setup SS / FF
     - 0
     - +6,394.3 / +6,676.1 ps (R28)
     - +6,384.8 / +6,674.0 ps
   * - New paths, setup SS: drop count; ``STEPPING`` read
     - 0
     - +44.6 ps (``drop_event[0]``, A0 +146.1); +439.8 ps (bit 7,
       ``cfg_clk``) (R27)
     - 
   * - Cells changed (added, removed, resized, moved)
     - 0
     - 0 (the frozen check: base layers, placement, clock tree, ports,
       pins, pin order and outline unchanged)
     - 
   * - Spare gates used; left
     - 
     - 14; 112 of 126 (R26)
     - 0; 126
   * - Nets routed again; clock nets whose wires changed
     - 
     - 29; 0 of 534 (R27)
     - 
   * - Insertion delay, SS; port registers from the mean, SS / FF; clock
       slew at a register, SS / FF
     - 595 ps; 30 ps
     - 415.6 ps; 10.2 / 11.1 ps; 45.4 / 25.8 ps (R28)
     - 415.6 ps; 10.2 / 11.1 ps; 45.4 / 25.8 ps
   * - IR drop at the top, ``VDD`` / ``VSS``; power, TT, workload
     - 2%
     - 1.47% / 1.33%; 240.7 mW (R28)
     - 1.47% / 1.33%; 240.7 mW
   * - Throughput; latency
     - 32 weights a cycle; 28 cycles
     - 32; 25 on the workload, as A0
     - 32; 25 on the workload, 27 at worst

The stage starts only from the released A0: it compares its start's GDS
with A0's row of the hand-off manifest and stopped on a copy with one byte
changed (review finding M1). The five directed tests whose outcome differs
between the steppings fail on A0's RTL, and the five others pass on both
(M2). Insertion delay, port-register skew and clock slew were measured
again on A1's extracted layout, where they equal A0's (M3).

11. Release 1.4.1
=================

Release 1.4.1 reissues the top's timing views and port constraints of every
revision (rev A, rev B, rev C, the grade, A0 and A1), with every layout and
every other hand-off file unchanged. The views of release 1.4 read up to
13.5 ps more hold slack at the inputs than the routed netlists (the grade's
``in_data[148]`` at SS), and A1's read -0.6 ps on ``me_data[99]`` (R30).
The changed files of each revision are listed below, 12 a revision.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Change and reason
   * - ``wdec.<mode>.<corner>.lib``, six files
     - Written over the partitions' routed netlists and parasitics instead
       of their timing views, so that no partition view's arc is folded
       in, and given margins in their arcs wherever the written view read
       more slack than the routed reference at the budget's drive
       (integration notes, sections 11.1 and 11.3)
   * - ``wdec.<mode>.<corner>.ports.sdc``, six files
     - The virtual clocks' source latency is the early and late arrival at
       the reference register that the hand-off's constraints name, where
       release 1.4 took the register nearest the mean in the view's own
       session (section 11.2)

The GDS, DEF, database, LEF, netlist, parasitics, mode constraints and pin
table of every level, and the partitions' views, keep their digests in
``doc/handoff_manifest.csv``. The comparison of every view with the routed
reference (``make view-check``, with ``make view-check-negative``) and of
the partitions' views with their netlists in each top (``make
partition-views``, R31) run in ``make signoff``. The chip's input hold
margin is 4.8 ps, measured at four other chip drivers, in place of the
11 ps of release 1.4. The scan-enable timing of rev B and rev C, which had
not been run, is run at SS and FF (``make scan-enable-revb``, ``make
scan-enable-revc``): every scan-enable pin is reached within 1,915.6 ps at
SS against the 6,973 ps budget, with +4,919.3 ps of setup. A1 was drawn for
DRC with seed 6, as A0 was, with no judged marker. CI runs its 36 steps side
by side and passed alone in 623 s (R32).

Release 1.4.1 is commit 3c0371e, and the commits after it change documents
only. ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of it
passed all 70 steps in 239 minutes. Every level was SIGNOFF PASS under the
release bars, every released GDS was rebuilt byte for byte, and
``handoff-check`` passed for every revision with the reissued views (R32).

12. Release history
===================

Each release is summarized below, newest first, with the figures that the
sections above do not give. A release run is ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of the release commit.

12.1 Release 1.4
----------------

Release 1.4 is commit 02dfb0e. It added stepping A1 of the fold (section
10), with no released file changed. Its release run passed all 66 steps in
178 minutes, every level SIGNOFF PASS under the release bars (R29).

12.2 Release 1.3
----------------

Release 1.3 is commit 23adb94, and the commits after it up to run record R25
change documents only. Its figures come from the layouts built from commit
b17df72, whose layout inputs are unchanged since, from the whole runs
``signoff run --record`` of ``wdec_fold``, ``wdec_stage`` and
``wdec_stage_1200``, from ``signoff run --only power,ir --record`` of every
other level, and from run records R21 to R24.

The fold's floorplan follows the WDEC specification, section 13. The spine
is 31.848 um high, derived from the 470 nets across its worst line, the west
column is 4.338 um and the east column 22.026 um wide. The mirrored
partitions' origins stand off the 0.048 um grid, so that all 5,851 partition
pins lie on the top's tracks (R22). In the first whole run one pin of the
scan enable's tree was over its slew limit, and a scripted ECO on the routed
top sized its driver up, which changed one cell (R23).

The turn's register rank adds one cycle, so the first vector of a group that
does not wait comes 20 cycles after the completing beat. A load's first write to stages 2 and 3 waits 10
cycles after the last issue. The directed test ``upper_load`` passes, and it
fails on four output beats with the spacing left at 9 cycles (``make
bench-fold-negative``).

Release 1.3 also records every level's power again on the stage copy that
draws most. The power of each copy is listed below, in mW at TT on the
workload (R21).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Copy
     - ``wdec_stage``, 909 ps
     - ``wdec_stage_1200``, 833 ps
   * - ``u_stage0``
     - 51.762
     - 56.781
   * - ``u_stage1``
     - 54.852
     - 60.171
   * - ``u_stage2``
     - 55.059
     - 60.397
   * - ``u_stage3``
     - 55.184
     - 60.530

The partial-sum input of ``u_stage0`` is a constant, so it draws least, and
every figure released before 1.3 took it for every copy. ``u_stage3`` is now
the stage level's named instance at both grades. Recorded again (R24), rev A,
rev B and rev C draw 238.8 mW, against 225.1 to 225.2 mW before. Of rev C's 238.8 mW, 128.0 mW is the fixed 8.0 mW
that the limits add to each of the 16 macros, 41.6 mW the macros' own
Liberty power and about 69 mW the cells (R21, R24).

The release run passed all 48 steps in 148 minutes (R25). Every level gave
SIGNOFF PASS with the check counts of release 1.2, and ``wdec_fold`` with 30
checks. Every whole run reproduced the figures that ``runs/signoff.csv``
records, and the fold's flat timing gave R24's figures. Every GDS came out byte
for byte as released, with the digests 8405e8a8, d5ab328b and aa867d67 (rev
A, B and C), 3b23915d and cb7857a2 (partitions) and 13e77eb4, c51201d4 and
51aacd2e (grade), and the fold's as built (0c61b7cc). The hand-off of all
four revisions and of the grade equalled the manifest. The grade top's IR
drop on the renewed power is 1.49% / 1.51%.

12.3 Release 1.2
----------------

Release 1.2 (commit 2f6fe14) adds the 1.2 GHz grade for a chip variant whose
core clock is one eighth of a 9.6 Gb/s HBM3E pin rate. The grade is laid out
anew from rev C's patched RTL, unchanged, in rev C's die with its ports, pins
and pin order, which the top's sign-off keeps under ``[frozen]``. ``make``
still builds the GDS of rev A, rev B and rev C with the manifest's digests.
The WDEC specification derives the grade's budgets in section 12. Each
806 ps hop keeps 36 ps for the clock derate that the partitions' timing
views do not show, the scale partition's engine bus takes 595 ps from the
top's measured terms, and one 833 ps period bounds the register crossing.
Its figures come from the layouts built from commit fba0856, whose layout
inputs are unchanged since, from the whole runs ``signoff run --record`` on
them and from run records R16 to R19.

Synthesis at 833 ps grew cell area by 0.5 to 1.8%. The partitions were sized
again at 53% and 58% (cores 104.652 and 46.926 um wide) and fitted into rev
C's die (R16). In the engine-bus trial, ``me_ready`` met 264 ps with rev C's
output stage. The outputs first missed by 35.3 ps behind two hold buffers
that the top's repair had put on estimated clock wires (R17). No RTL change
and no register rank were needed, so latency stays 24 cycles on the
workload and 26 at worst (limit 28). Each routed netlist of the grade is
proven equal to rev C's patched RTL (``make equivalence-routed-1200``), and
its constraints hold no figure of the 909 ps period (``make
constraints-check-1200``) (R18, R19).

The release run passed all 38 steps in 150 minutes (R20), with the verdicts
listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Level or revision
     - Verdict, ``signoff run --release`` on the release commit
   * - ``wdec_stage``, ``wdec_scale``
     - SIGNOFF PASS, 28 and 27 checks
   * - ``wdec`` rev A, ``wdec_revb``, ``wdec_revc``
     - SIGNOFF PASS, 30, 31 and 31 checks
   * - ``wdec_stage_1200``, ``wdec_scale_1200``
     - SIGNOFF PASS, 28 and 27 checks
   * - ``wdec_1200``
     - SIGNOFF PASS, 31 checks

Every whole run reproduced the figures that ``runs/signoff.csv`` records.
Flat timing of the three revisions and of the grade gave R10's, R11's,
R14's and R18's figures, the GDS of rev A, rev B and rev C kept their digests
(8405e8a8, d5ab328b, aa867d67, partitions 3b23915d, cb7857a2), and the
hand-off of all three revisions and of the grade equalled the manifest.

12.4 Release 1.1
----------------

Release 1.1 (commit 91d0d50) adds rev C for firmware that reads the
register port's event counters. A cycle in which a load payload beat is
written and which backpressure also holds counts once in ``STALL_COUNT``. A
write still clears a saturated counter, and the clear wins over an event in
the same cycle. The frozen RTL and testbench stay as they are, and rev C's
RTL and test changes are patches in ``eco/revc/``, which make applies to a
copy under ``build/``. The ECO copies only the new logic of the changed
counters' cones into rev B's database, reusing 157 of its nets. The
saturating counters are proven by k-induction (``make revc-proof``), and the
same proof fails on the frozen counters (R14).

The release run passed all 25 steps in 84 minutes (R15), with the verdicts
and closure records listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Level or revision
     - Verdict, ``signoff run --release`` on the release commit
     - Closure record
   * - ``wdec_stage``
     - SIGNOFF PASS, 28 checks
     - R10
   * - ``wdec_scale``
     - SIGNOFF PASS, 27 checks
     - R10
   * - ``wdec``, rev A
     - SIGNOFF PASS, 30 checks
     - R10
   * - ``wdec_revb``, rev B
     - SIGNOFF PASS, 31 checks
     - R11
   * - ``wdec_revc``, rev C
     - SIGNOFF PASS, 31 checks
     - R14

Every whole run reproduced the figures that ``runs/signoff.csv`` records.
Flat timing of the three revisions gave R10's, R11's and R14's figures, rev
C's proofs and equivalence passed, the GDS of rev A and rev B kept 1.0's
digests, and the hand-off of all three revisions equalled the manifest.

Release 1.1 also corrects the port constraints of every revision's hand-off
(section 7). Timed from the abstract with those of 1.0.1, ``me_ready`` read
29 ps too much slack, because the timing view's delay arcs lack the derates
that they left out. With the correction ``me_ready`` reads within 0.3 ps of the
routed netlist (R13). No other hand-off file changed.

12.5 Release 1.0.1
------------------

Release 1.0.1 (commit 4a9eabb) completes the hand-off of rev A and rev B.
Their layouts, constraints and RTL are those of 1.0, and their GDS keep
1.0's digests. The release run passed all 18 steps in 59 minutes (R13). The
changes from 1.0 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change
     - Where
   * - The hand-off of each revision holds the routed DEF and the router's
       database of every level, 51 files a revision
     - ``make handoff REV=a|b``, integration notes, section 11
   * - Port constraints of the top for each mode and corner, in terms of its
       own ports and clocks, loaded against its LEF and timing view alone by
       ``make handoff-check``, which refuses a renamed port
     - Integration notes, section 11.2
   * - The top's timing view is written per mode, and ``func``'s has no arc
       into the scan outputs
     - Integration notes, section 11.1
   * - Layout pictures drawn by cell group, with a caption of the colours
     - ``make pictures``
   * - The equivalence targets are named after their step
     - ``make equivalence-placed-wdec_stage``
   * - Two seeded DRC draws of the top in each revision
     - Run record R13
   * - ``make top-ir`` is removed, because the top's whole sign-off judges
       its drop
     -

12.6 Release 1.0
----------------

Release 1.0 (commit ec992cb) delivers rev A for the first samples and rev B.
Every level of both revisions is signed off, nothing is pending, and ``make
handoff REV=a|b`` builds the hand-off views that ``doc/handoff_manifest.csv``
lists. The release run passed all 18 steps in 58 minutes, and each level
reproduced every recorded figure (R12).
