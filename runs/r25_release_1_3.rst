================================================================================
R25 Release 1.3
================================================================================

.. make signoff with the release bars on a clean checkout of release 1.3

1. Run
======

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=8`` was run on a
fresh clone of the release commit 23adb94, beside the folder that holds the
locked limits, with an empty build folder and four layout threads. It
rebuilds every level, the ECOs of rev B and rev C, the 1.2 GHz grade's three
levels and the folded derivative's top with its closure ECO from the
committed files, runs each whole sign-off with ``--release`` one at a time,
then the project's checks and the hand-off of all four revisions and of the
grade against the committed manifest. All 48 steps passed in 8,908 s (148
minutes). A CI run (``.ci/run``) and one seeded DRC draw of the fold shared
the machine for part of that time.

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
     - 431
   * - ``signoff-wdec_scale``
     - SIGNOFF PASS, 27 checks passed, ``record`` 16 of 16
     - 392
   * - ``signoff-wdec``
     - SIGNOFF PASS, 30 checks passed, ``record`` 18 of 18
     - 1,137
   * - ``signoff-wdec_revb`` (rev B's ECO first)
     - SIGNOFF PASS, 31 checks passed, ``record`` 19 of 19
     - 1,401
   * - ``signoff-wdec_revc`` (rev C's synthesis, patch and ECO first)
     - SIGNOFF PASS, 31 checks passed, ``record`` 19 of 19
     - 1,271
   * - ``route-1200``
     - passed
     - 197
   * - ``signoff-wdec_stage_1200``
     - SIGNOFF PASS, 28 checks passed, ``record`` 16 of 16
     - 400
   * - ``signoff-wdec_scale_1200``
     - SIGNOFF PASS, 27 checks passed, ``record`` 16 of 16
     - 466
   * - ``signoff-wdec_1200``
     - SIGNOFF PASS, 31 checks passed, ``record`` 18 of 18
     - 1,140
   * - The 1.1 GHz levels' and the grade's checks (insertion delay, flat
       timing, interface slack, proofs and equivalence, scan enable,
       bumps, SLVT share, floorplans, reset and scan simulations, the
       bench's assertions on the routed netlists, the grade's constraint
       search)
     - 27 steps passed
     - 3 to 33 each
   * - ``route-fold`` (the fold's synthesis, top, congestion map and
       closure ECO)
     - passed
     - 98
   * - ``signoff-wdec_fold``
     - SIGNOFF PASS, 30 checks passed, ``record`` 18 of 18
     - 1,204
   * - The fold's checks: flat timing, routed floorplan check, scan shift,
       four-state reset, scan enable, bumps, SLVT share, equivalence
     - 8 steps passed
     - 2 to 49 each
   * - ``handoff-revisions`` (revisions a, b, c, 1200 and fold)
     - every file equal to the manifest; port constraints 6 of 6 in each
     - 223

2. Results
==========

Every whole run reproduced the figures that ``runs/signoff.csv`` records,
the power figures recorded on ``u_stage3`` (R24) among them. The grade top's
IR drop on that power is 1.489% (``VDD``) and 1.510% (``VSS``) against 2%,
from its whole run here. Flat timing of the fold gave R24's figures: in
``func`` setup +16.3 / +134.7 ps and hold +8.1 / +10.1 ps (SS / FF).

The clean build reproduced every GDS byte for byte. The digests below are
the first eight hex digits of SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - Clean build
     - Release 1.2
   * - ``wdec`` rev A, ``wdec_revb``, ``wdec_revc``
     - 8405e8a8, d5ab328b, aa867d67
     - the same
   * - ``wdec_stage``, ``wdec_scale``
     - 3b23915d, cb7857a2
     - the same
   * - ``wdec_1200``, ``wdec_stage_1200``, ``wdec_scale_1200``
     - 13e77eb4, c51201d4, 51aacd2e
     - the same
   * - ``wdec_fold`` (the closure ECO's layout)
     - 0c61b7cc
     - new; equal to the working build's

3. Not run
==========

The release run draws the default DRC windows only; the fold's seed-6 draw
is R24's.
