================================================================================
R15 Release 1.1
================================================================================

.. make signoff with the release bars on a clean checkout of release 1.1

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` was run on a fresh clone of the
release commit 91d0d50, beside the folder that holds the locked limits, with
an empty build folder, at eight sign-off threads and six layout threads. It
rebuilds every level and the ECOs of rev B and rev C from the committed
files, runs each whole sign-off with ``--release`` one at a time, then the
project's checks, rev C's proofs and equivalence, and the hand-off of all
three revisions against the committed manifest. The steps are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Step
     - Result
     - Time (s)
   * - ``route`` (synthesis and every level to GDS)
     - passed
     - 139
   * - ``signoff-wdec_stage``
     - SIGNOFF PASS, 28 checks passed, ``record`` 16 of 16
     - 485
   * - ``signoff-wdec_scale``
     - SIGNOFF PASS, 27 checks passed, ``record`` 16 of 16
     - 417
   * - ``signoff-wdec``
     - SIGNOFF PASS, 30 checks passed, ``record`` 18 of 18
     - 1,109
   * - ``signoff-wdec_revb`` (rev B's ECO first)
     - SIGNOFF PASS, 31 checks passed, ``record`` 19 of 19
     - 1,351
   * - ``signoff-wdec_revc`` (rev C's synthesis, patch, ECO and routed
       equivalence first)
     - SIGNOFF PASS, 31 checks passed, ``record`` 19 of 19; ``EQUIVALENT
       wdec`` for the routed netlist
     - 1,216
   * - Insertion delay, flat timing of the three revisions, rev C's
       interface slack
     - passed
     - 98 in all
   * - ``revc-proof``, ``revc-proof-frozen``, ``revc-proof-mutants``,
       ``revc-equivalence``
     - passed: 20 assertions proved; the frozen counters broken (12
       assertions); each of 4 saturation mutants broken; 128 differing
       points, exactly the counters
     - 18 in all
   * - Scan enable, bumps, SLVT share, floorplan check, reset simulations,
       bound assertions, scan shift
     - passed
     - 62 in all
   * - ``handoff-revisions``
     - passed: 51 files of each revision equal the manifest, the port
       constraints of six modes and corners load against the abstract in
       each, and the check refused its three bad inputs
     - 119

All 25 steps passed in 5,016 s. The clone lay beside the locked limits, so
every run judged ``lock`` as well, one check more than the runs of R13.

2. Figures
==========

The GDS of every level and revision equal the main build's byte for byte.
Rev A's and rev B's keep release 1.0's digests, as the manifest states:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - GDS
     - SHA-256, first 16 digits
   * - ``wdec`` (rev A)
     - 8405e8a8f18a33e1
   * - ``wdec_revb``
     - d5ab328b335ea8cf
   * - ``wdec_revc``
     - aa867d6798564265
   * - ``wdec_stage``
     - 3b23915d878afd60
   * - ``wdec_scale``
     - cb7857a2dbe737c9

Flat timing across the routed hierarchy gave R10's, R11's and R14's figures
to the tenth of a picosecond. They are listed below in ps, setup / hold.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Revision
     - ``func`` SS
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` FF
   * - Rev A
     - +30.8 / +5.8
     - +219.9 / +9.8
     - +6,163.4 / +5.8
     - +6,574.3 / +9.8
   * - Rev B
     - +22.8 / +8.4
     - +140.0 / +9.0
     - +6,163.6 / +8.4
     - +6,574.4 / +9.0
   * - Rev C
     - +28.8 / +7.9
     - +139.8 / +8.8
     - +6,163.5 / +7.9
     - +6,574.4 / +8.8

Rev C's interface slack (``make interface-slack-revc``) equals R14's in
every figure, in both modes and at both corners.

3. What was not run
===================

No seeded DRC draw was run on the clean checkout; each whole run judged its
default windows. The seeded draws of R13 and R14 were run on the main
build's layouts, which this run reproduced byte for byte.
