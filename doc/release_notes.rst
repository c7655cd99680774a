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
hand-off files keep their digests.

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
       level and equalled the manifest, in R20, and that of release 1.3
       (commit 23adb94, 48 steps, every level PASS, every GDS unchanged) in
       R25
   * - Surviving mutants
     - Three mutants survive the sign-off's draws (two in the stage, one in
       the top's draw), and the assertions bound to the partitions' ports
       catch each of them (R10). Rev C's draw leaves the same one in the top
       (R14)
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
       the ingress; +10.1 ps in flat timing (R19)
   * - Rule check of the 1.2 GHz grade
     - Judged on drawn windows. The top was drawn on its default 223 of
       1,113 windows and with seeds 6 and 7, about 410 windows together;
       the partitions on their default 38 of 187 and 36 of 85 windows only
       (R19)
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
     - Not run; its abstract reads +1.7 ps of setup at SS on the engine bus
       outputs against +16.3 ps flat (R24)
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
