================================================================================
R20 Release 1.2
================================================================================

.. make signoff with the release bars on a clean checkout of release 1.2

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` was run on a fresh clone of the
release commit 2f6fe14, beside the folder that holds the locked limits, with
an empty build folder, at the Makefile's defaults (six sign-off threads, four
layout threads). It rebuilds every level, the ECOs of rev B and rev C and
the 1.2 GHz grade's three levels from the committed files, runs each whole
sign-off with ``--release`` one at a time, then the project's checks and the
hand-off of all three revisions and of the grade against the committed
manifest. All 38 steps passed in 9,026 s (150 minutes). The steps are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Step
     - Result
     - Time (s)
   * - ``route`` (synthesis and every 1.1 GHz level to GDS)
     - passed
     - 171
   * - ``signoff-wdec_stage``
     - SIGNOFF PASS, 28 checks passed, ``record`` 16 of 16
     - 561
   * - ``signoff-wdec_scale``
     - SIGNOFF PASS, 27 checks passed, ``record`` 16 of 16
     - 626
   * - ``signoff-wdec``
     - SIGNOFF PASS, 30 checks passed, ``record`` 18 of 18
     - 1,499
   * - ``signoff-wdec_revb`` (rev B's ECO first)
     - SIGNOFF PASS, 31 checks passed, ``record`` 19 of 19
     - 1,391
   * - ``signoff-wdec_revc`` (rev C's synthesis, patch and ECO first)
     - SIGNOFF PASS, 31 checks passed, ``record`` 19 of 19
     - 1,609
   * - ``route-1200`` (the grade's synthesis and three levels to GDS)
     - passed
     - 205
   * - ``signoff-wdec_stage_1200``
     - SIGNOFF PASS, 28 checks passed, ``record`` 16 of 16
     - 556
   * - ``signoff-wdec_scale_1200``
     - SIGNOFF PASS, 27 checks passed, ``record`` 16 of 16
     - 618
   * - ``signoff-wdec_1200``
     - SIGNOFF PASS, 31 checks passed, ``record`` 18 of 18
     - 1,374
   * - The 1.1 GHz levels' checks: insertion delay, flat timing of rev A,
       rev B and rev C, rev C's interface slack, proofs and equivalence,
       scan enable, bumps, SLVT share, floorplans, reset and scan
       simulations, the bench's assertions on the routed netlists
     - passed
     - 176 together
   * - The grade's checks: the period search, insertion delay, flat
       timing, interface slack, scan enable, bumps, SLVT share,
       floorplans, routed equivalence
     - passed
     - 98 together
   * - ``handoff-revisions``: revisions a, b, c and 1200, each against the
       manifest, with the port constraints and their bad inputs
     - passed; 51 files each equal the manifest
     - 141

2. Results
==========

- Every level's ``lock`` check passed, and every ``record`` check found the
  figures of ``runs/signoff.csv`` again.
- The GDS digests are those of the working layouts: rev A 8405e8a8, rev B
  d5ab328b, rev C aa867d67, the 1.1 GHz stage 3b23915d and scale cb7857a2
  (release 1.0's), and the grade's stage c51201d4, scale 51aacd2e and top
  13e77eb4. The grade's layouts, built here at four layout threads, equal
  those of R18, which were built at six (partitions) and eight (top).
- Flat timing of the grade gave R18's figures: in ``func`` setup +13.1 /
  +120.4 ps and hold +8.8 / +10.1 ps (SS / FF), in ``shift`` setup
  +6,393.7 / +6,674.6 ps. The engine bus kept +18.2 / +18.1 ps of setup at
  SS and +18.1 / +18.5 ps of hold at FF. Flat timing of rev A, rev B and
  rev C gave R10's, R11's and R14's figures.
- Under ``--release`` the grade's stage and scale partitions pass 28 and 27
  checks, and the grade's top 31, ``record`` included.
- ``make handoff-check`` passed for revisions a, b, c and 1200.
