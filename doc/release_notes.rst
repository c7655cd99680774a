================================================================================
WDEC release notes
================================================================================

.. Targets of the specification against the measured figures of each revision

1. Release
==========

WDEC expands residual vector-quantized weights to FP16 for one matrix engine.
It is built in ASAP7 at 1.1 GHz and signed off at SS, 0.63 V, 100 C. The
release delivers it in two revisions, each as a signed-off routed database,
GDS, timing views and chip-top constraints, built by ``make handoff REV=a``
and ``make handoff REV=b`` and listed with their sizes and SHA-256 digests in
``doc/handoff_manifest.csv``. Rev A goes on the first samples. Rev B is a
timing ECO on rev A's routed database that gives the matrix-engine bus 65% of
the period and moves the ingress to the western third of the north edge.
Both revisions take the same partitions. How the chip top uses the block is
described in the WDEC integration notes.

Every measured figure names its run record. R10 is the closure of rev A and
of the partitions, and R11 the ECO of rev B. ``runs/signoff.csv`` holds the
figures that the whole sign-off runs record. The release runs (``signoff run
--release``), which ``make signoff`` starts on a clean checkout of the
release commit, gave SIGNOFF PASS at every level of both revisions (run
record R12).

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
     - A and B
     - SIGNOFF PASS
     - 27
     - R10
   * - ``wdec_scale``
     - A and B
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
   * - Every level, release run (``--release``, clean checkout of commit
       ec992cb)
     - A and B
     - SIGNOFF PASS at every level
     - 28, 27, 30 and 31
     - R12

Rev B's run adds the frozen check, which finds no change of logic, clock
tree, outline, ports, pins or pin order outside the ``in_*`` ports and the
exempt ``clk`` pin, and the goal of at most 1,500 changed cells, which it
meets with 34 (R11).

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
     - +6,785.2 / +6,870.3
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
     - +6,391.8 / +6,659.3
     - R11

Flat timing across the routed hierarchy (``make flat-timing-routed`` for rev
A, ``make flat-timing-revb`` for rev B) gives the worst slacks listed below,
in ps, at SS and FF.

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

3. Targets
==========

The specification's targets are listed below with the figures measured on
each revision. Slack is the worst of mode ``func`` at the named corner.

.. list-table::
   :header-rows: 1
   :widths: 18 18 26 24 14

   * - Target
     - Specification
     - Rev A
     - Rev B
     - Run
   * - Core clock at SS, 0.63 V, 100 C
     - 1.1 GHz (909 ps)
     - Setup +92.4 ps (top), +57.5 ps (stage), +32.3 ps (scale). Flat
       across the hierarchy +30.8 ps
     - Setup +26.7 ps (top). Flat across the hierarchy +22.8 ps
     - R10, R11
   * - Hold
     - 0 ps or more (sign-off limit)
     - +7.5 ps at FF (top), +9.8 ps (stage), +9.2 ps (scale). Flat +5.8 ps
       at SS
     - +3.9 ps at FF (top). Flat +8.4 ps at SS
     - R10, R11
   * - Clock uncertainty
     - 27 ps setup, 8 ps hold
     - As constrained, checked by the whole run
     - As rev A
     - R10, R11
   * - Configuration clock
     - 250 MHz, asynchronous to the core
     - As constrained, every crossing through two-flop synchronizers,
       checked by the whole run
     - As rev A
     - R10, R11
   * - Scan shift
     - 100 MHz, full scan, clock gating throughout
     - 13 chains, the longest of 3,179 flip-flops. Setup +6,169.3 ps at SS
       (top). ``scan_en`` settles in 1,915.2 ps of 6,973 ps
     - Chains as rev A. Setup +6,391.8 ps at SS (top). ``scan_en`` not
       timed on rev B's layout
     - R10, R11
   * - Ingress budget
     - 410 ps in and out
     - Inputs +107.2 ps, ``in_ready`` +191.1 ps at SS, west pins, timed
       under rev B's constraints, whose ingress budget is the same
     - Inputs +99.2 ps, ``in_ready`` +210.4 ps at SS, north pins
     - R11
   * - Matrix-engine bus budget
     - Rev A 500 ps, rev B 590 ps, in and out
     - Met at 500 ps by the whole run. At 590 ps, ``me_ready`` -0.0 ps at
       SS, so rev A serves the 500 ps budget only
     - ``me_ready`` +25.9 ps, ``me_valid`` and ``me_data`` +27.7 ps at SS
     - R10, R11
   * - Register port budget
     - 1.6 ns
     - Met, checked by the whole run
     - As rev A
     - R10, R11
   * - Insertion delay
     - 595 ps or less, equal latency at the engine
     - 441.3 ps at SS. Port registers within 18.1 ps of the mean (30 ps),
       mean arrival 401.6 ps at SS
     - Rev A's tree, unchanged by the frozen check
     - R10, R11
   * - SLVT share
     - 25% of cells or less
     - 18.5% (stage 21.7%, scale 11.9%, top 3.6%)
     - Not measured. The 34 changed cells can move the share by at most
       0.03 points
     - R10
   * - Utilization
     - Stage 53%, scale 58%
     - Stage 53.1%, scale 57.2%
     - As rev A
     - R10
   * - Channels between partitions
     - 12 um or less
     - 10.038 um as floorplanned (specification, section 9.1), not
       measured on the routed layout
     - As rev A
     - None
   * - Static IR drop, per rail
     - 3% in total (2% top, 1% partition), 8 mW per macro
     - Stage 0.57% / 0.59%, scale 0.33% / 0.33%, top 1.27% / 1.28%
       (``VDD`` / ``VSS``). Top and stage together 1.84% / 1.87%
     - Top 1.27% / 1.28%
     - R10, R11
   * - Latency
     - 28 cycles or less
     - 24 cycles
     - 24 cycles
     - ``runs/signoff.csv``
   * - Throughput
     - 32 weights per cycle
     - 32 weights per cycle
     - 32 weights per cycle
     - ``runs/signoff.csv``
   * - Full codebook reload
     - 512 cycles, decoding stalled
     - The cycle count is not kept in a run record. The testbench's load
       test fails above 516 cycles and passes in the whole run
     - As rev A
     - R10, R11
   * - Placed cells
     - About 113,000 with 16 macros (estimate)
     - 134,927 with 16 macros, of which 3,064 hold buffers
     - Rev A's partitions. The ECO changed 34 of the top's cells
     - R10, R11
   * - Lanes
     - 4 (3 to 5 accepted)
     - 4
     - 4
     - RTL
   * - Outline
     - About 5:2, long side east-west (at most 120,300 um2, ratio 2.3 to
       2.7)
     - 528.582 x 208.710 um, 110,320 um2, ratio 2.533
     - As rev A, unchanged by the frozen check
     - R10, R11
   * - Floorplan
     - Stages west to east in chain order, scale at the east end
     - As specified
     - As rev A
     - R10
   * - Pin edges
     - Rev A: ingress west. Rev B: ingress in the western third of the
       north edge. Engine bus east, register port and scan south
     - As specified
     - Ingress from x = 1.020 to 17.296 um on the north edge, all other
       pins unchanged
     - R10, R11
   * - Routing layers
     - Partitions M1 to M6, top M1 to M7, M8 and M9 for power
     - Checked by the whole run
     - As rev A
     - R10, R11
   * - Rev B: clock tree
     - Frozen, no clock cell added, moved or resized
     - Not applicable
     - No change by the frozen check
     - R11
   * - Rev B: instances changed
     - 1,500 or fewer, no sequential change
     - Not applicable
     - 34, no change of logic by the frozen check
     - R11
   * - Rev B: equivalence
     - Equivalent to the frozen RTL
     - Not applicable
     - Proved by the whole run's equivalence check
     - R11
   * - Hand-off
     - Signed-off routed database, GDS, timing abstract and chip-top
       constraints of each revision
     - Built from the signed-off layouts, ``make handoff-check REV=a``
       passed
     - Built from the signed-off layouts, ``make handoff-check REV=b``
       passed
     - R10, R11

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
     - +3.9 ps, in the ingress
     - R10, R11
   * - Instances added, moved or resized
     - Not applicable
     - 34 of at most 1,500
     - R11

5. Open items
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
     - None open: every level passed under ``--release`` on a clean
       checkout of commit ec992cb, and the hand-off views equal the
       manifest (R12)
   * - Surviving mutants
     - Three mutants survive the sign-off's draws (two in the stage, one in
       the top's draw), and the assertions bound to the partitions' ports
       catch each of them (R10)
   * - Rule check
     - Judged on drawn windows. The top was drawn on its default 223 of
       1,113 windows only (R10, R11); the stage and the scale partitions
       also on two further draws each (R10)
   * - Hold at FF in rev B
     - +3.9 ps at its worst, in the ingress (R11)
   * - Figures not taken
     - Rev B's SLVT share and scan-enable timing were not measured. The
       cycle count of a full codebook reload is not kept in a run record.
       The interface slack of rev A at its own 500 ps budget was not taken
       apart from its whole run

6. Hand-off views
=================

The views of each revision are listed in the WDEC integration notes, section
11. ``doc/handoff_manifest.csv`` lists every file of both revisions with its
size and SHA-256 digest, 51 files for each revision: 23 of the top and 14 of
each partition. It is generated from the final layouts and their whole
sign-off runs (``make handoff-manifest REV=a`` and ``REV=b``). ``make
handoff-check REV=a`` and ``make handoff-check REV=b`` compare a build with
it and load the top's port constraints against its abstract, and both
passed.
