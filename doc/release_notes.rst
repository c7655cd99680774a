================================================================================
WDEC release notes
================================================================================

.. Targets of the specification against the measured figures of each revision

1. Release
==========

The release delivers the WDEC weight decoder in two revisions, each as a
routed database, GDS, timing views and chip-top constraints, built by
``make handoff REV=a`` and ``make handoff REV=b`` and listed with their
digests in ``doc/handoff_manifest.csv``. Rev A goes on the first samples. Rev
B is a timing ECO on rev A's routed database that gives the matrix-engine bus
65% of the period and moves the ingress to the north edge. How the chip top
uses the block is described in the WDEC integration notes.

This is a draft. Every measured figure names the run record that gave it,
and the figures of run record R08 are from layouts that the release build
replaces, so each will be taken again from the release run. Every figure not
yet measured reads "pending release run".

2. Sign-off
===========

The verdicts of the whole sign-off runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Rev A
     - Rev B
     - Run
   * - ``wdec_stage``
     - SIGNOFF PASS
     - as rev A
     - R08
   * - ``wdec_scale``
     - SIGNOFF PASS
     - as rev A
     - R08
   * - ``wdec``
     - SIGNOFF OPEN, ``ir`` only (a fault of the sign-off's tool)
     - pending release run
     - R08
   * - Release run of every level
     - pending release run
     - pending release run
     - pending release run

3. Targets
==========

The specification's targets are listed below with the figures measured on
each revision. Slack is the worst of the functional mode at the named
corner.

.. list-table::
   :header-rows: 1
   :widths: 20 18 28 18 16

   * - Target
     - Specification
     - Rev A
     - Rev B
     - Run (rev A)
   * - Core clock at SS, 0.63 V, 100 C
     - 1.1 GHz (909 ps)
     - Setup +44.5 ps (top), +35.5 ps (stage), +26.2 ps (scale). Flat
       across the hierarchy -2.4 ps
     - pending release run
     - R08
   * - Hold at FF
     - 0 ps or more
     - +14.9 ps (top), +12.2 ps (stage), +11.9 ps (scale)
     - pending release run
     - R08
   * - Clock uncertainty
     - 27 ps setup, 8 ps hold
     - As constrained, checked by the whole sign-off
     - pending release run
     - R08
   * - Configuration clock
     - 250 MHz, asynchronous to the core
     - As constrained, every crossing through two-flop synchronizers
     - pending release run
     - R08
   * - Scan shift
     - 100 MHz, full scan, clock gating throughout
     - Setup +6,174.6 ps, hold +15.7 ps at SS (top). All 13 chains
       shifted in simulation on the assembled top
     - pending release run
     - R08
   * - Ingress budget
     - 410 ps in and out
     - Met at the west pins
     - pending release run
     - R08
   * - Matrix-engine bus budget
     - Rev A 500 ps, rev B 590 ps, in and out
     - ``me_ready`` +69.1 ps at 500 ps. At 590 ps on rev A's layout,
       -20.9 ps
     - pending release run
     - R08
   * - Register port budget
     - 1.6 ns
     - Met
     - pending release run
     - R08
   * - Insertion delay
     - 595 ps or less, equal latency at the engine
     - 421.2 ps. Level means within 27 ps, port registers within 13.8 ps
       of the mean
     - pending release run
     - R08
   * - SLVT share
     - 25% of cells or less
     - 4.9%
     - pending release run
     - R08
   * - Utilization
     - Stage 53%, scale 58%
     - Stage 51.8%, scale 57.1%
     - pending release run
     - R08
   * - Channels between partitions
     - 12 um or less
     - 10.038 um
     - pending release run
     - R08
   * - Static IR drop, per rail
     - 3% in total (2% top, 1% partition), 8 mW per macro
     - Stage 0.52% / 0.51%, scale 0.45% / 0.44%. Top 3.41% / 3.47% by
       the sign-off's solver, 0.97% / 0.90% by ``make top-ir``. Top and
       stage together 1.49% / 1.41% (``VDD`` / ``VSS``)
     - pending release run
     - R08
   * - Latency
     - 28 cycles or less
     - 24 cycles
     - pending release run
     - R08
   * - Throughput
     - 32 weights per cycle
     - 32.0 weights per cycle
     - pending release run
     - R08
   * - Full codebook reload
     - 512 cycles, decoding stalled
     - pending release run
     - pending release run
     - pending release run
   * - Placed cells
     - About 113,000 with 16 macros (estimate)
     - 147,830 with 16 macros
     - pending release run
     - R08
   * - Lanes
     - 4 (3 to 5 accepted)
     - 4
     - 4
     - R01
   * - Outline
     - About 5:2, long side east-west (aspect 2.3 to 2.7, at most
       120,300 um2)
     - 487.812 x 246.510 um, aspect 1.98, 120,251 um2. Aspect missed
     - pending release run
     - R08
   * - Floorplan
     - Stages west to east in chain order, scale at the east end
     - As specified
     - As rev A
     - R08
   * - Pin edges
     - Rev A: ingress west. Rev B: ingress in the western third of the
       north edge. Engine bus east, register port and scan south
     - As specified for rev A
     - pending release run
     - R08
   * - Routing layers
     - Partitions M1 to M6, top M1 to M7, M8 and M9 for power
     - As specified
     - pending release run
     - R08
   * - Rev B: clock tree
     - Frozen, no clock cell added, moved or resized
     - Not applicable
     - pending release run
     - pending release run
   * - Rev B: instances changed
     - 1,500 or fewer, no sequential change
     - Not applicable
     - pending release run
     - pending release run
   * - Rev B: equivalence
     - Equivalent to the frozen RTL
     - Not applicable
     - pending release run
     - pending release run
   * - Hand-off
     - Signed-off routed database, GDS, timing abstract and chip-top
       constraints of each revision
     - Views built from the R08 layouts, not signed off
     - pending release run
     - R08

4. Changes in rev B
===================

The changes of rev B against rev A are listed below. Everything else,
including the partitions, is rev A's.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Rev A
     - Rev B
   * - ``me_valid``, ``me_data``, ``me_ready`` budget
     - 500 ps (55% of the period)
     - 590 ps (65%)
   * - ``in_valid``, ``in_first``, ``in_data``, ``in_ready`` pins
     - West edge
     - Western third of the north edge, budget kept at 410 ps
   * - Instances added, moved or resized
     - Not applicable
     - pending release run

5. Open items
=============

The items that stand open in ``signoff/pending`` are ``wdec:ir``, a fault of
the sign-off's drop solver at the top, and ``flat_timing``, a 2.4 ps setup
miss across the routed hierarchy that the partition alone does not show. The
WDEC integration notes, section 10, give each with its reason, together with
the other limitations that the chip should know.

6. Hand-off views
=================

The views of each revision are listed in the WDEC integration notes, section
11. ``make handoff-check REV=a`` and ``make handoff-check REV=b`` compare a
build with ``doc/handoff_manifest.csv``. The committed manifest was generated
from a test build of the R08 layouts, and it is regenerated from the release
build of both revisions (``make handoff-manifest REV=a`` and ``REV=b``)
before the release is tagged.
