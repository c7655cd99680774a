================================================================================
R29 Release 1.4: clean-checkout run
================================================================================

.. make signoff with the release bars on a fresh clone of the release commit, and CI beside it

1. Run
======

Release 1.4 is commit 02dfb0e. On a fresh clone of it, with an empty build
folder, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=8`` passed
all 66 steps in 10,665 s (178 minutes). The CI run of section 3 shared the
machine for its first 22 minutes.

Every whole run ended in SIGNOFF PASS under ``--release``, and each
``record`` check found its figures within the bars of ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Verdict
     - Checks passed
   * - ``wdec_stage``, ``wdec_scale``
     - SIGNOFF PASS
     - 28, 27
   * - ``wdec`` rev A, ``wdec_revb``, ``wdec_revc``
     - SIGNOFF PASS
     - 30, 31, 31
   * - ``wdec_stage_1200``, ``wdec_scale_1200``, ``wdec_1200``
     - SIGNOFF PASS
     - 28, 27, 31
   * - ``wdec_fold`` (A0)
     - SIGNOFF PASS
     - 30
   * - ``wdec_fold_a1`` (A1)
     - SIGNOFF PASS
     - 31

A1 counts 31 checks here against 30 in R28, because ``record`` compares its
figures under ``--release``, where R28's run wrote them.

2. GDS and hand-off
===================

Every GDS was rebuilt byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Layout
     - SHA-256, first digits
   * - Rev A, rev B, rev C
     - 8405e8a8, d5ab328b, aa867d67
   * - ``wdec_stage``, ``wdec_scale``
     - 3b23915d, cb7857a2
   * - The grade: ``wdec_1200``, ``wdec_stage_1200``, ``wdec_scale_1200``
     - 13e77eb4, c51201d4, 51aacd2e
   * - A0, the fold's final layout
     - 0c61b7cc
   * - A1
     - 018a3b41

A1's stage found the rebuilt A0's GDS equal to the released digest before
it edited anything, and ``make handoff-check`` found the 51 files of each of
revisions a, b, c, 1200, fold and fold_a1 equal to the manifest. The
mask-change list written by the run equals the committed one.

3. CI
=====

``.ci/run`` on a fresh clone of 02dfb0e with an empty HOME passed 36 steps
in 1,308 s while the release run shared the machine. A1's three steps
(its bench through the sign-off, its model's tests and its early check)
took 90 s of that. A second run on another fresh clone, with the machine to
itself after the release run, passed the same 36 steps in 1,371 s, over the
20 minutes aimed at. Its longest steps were the testbench with coverage and
mutants (366 s), the early sign-off of every level (187 s) and rev A's top
through placement (109 s).

4. Not checked
==============

The release run draws each top's DRC on its default windows only; the
seeded draws of earlier releases were not repeated.
