================================================================================
R12 Release runs from clean checkouts
================================================================================

.. make signoff with the release bars on fresh clones, and what the release runs report

1. Runs
=======

``make signoff SIGNOFF_FLAGS=--release`` was run on fresh clones with an
empty build folder, at eight sign-off threads and six or eight layout
threads. It synthesizes and lays out every level and rev B's ECO from the
committed files, runs the whole sign-off of each level with ``signoff run
--release`` one at a time, then the project's checks and the hand-off of
both revisions against the committed manifest. ``--release`` runs every
check, and nothing may be open under it.

The first run, on commit 2277fe6, passed every step but the last. The
hand-off's nine SPEF files differed from the manifest in their ``*DATE``
line alone, where the extractor stamps the time of the run. The hand-off
copy now leaves that stamp empty, the manifest was taken again, and the
second run, on commit ec992cb, repeated the whole command.

2. First run (commit 2277fe6)
=============================

The steps are listed below with their times.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Step
     - Result
     - Time (s)
   * - ``route`` (synthesis and every level to GDS)
     - passed
     - 115
   * - ``signoff-wdec_stage``
     - SIGNOFF PASS, 28 checks passed
     - 329
   * - ``signoff-wdec_scale``
     - SIGNOFF PASS, 27 checks passed
     - 415
   * - ``signoff-wdec``
     - SIGNOFF PASS, 30 checks passed
     - 1,233
   * - ``signoff-wdec_revb`` (rev B's ECO first)
     - SIGNOFF PASS, 31 checks passed
     - 1,324
   * - Insertion delay, flat timing of both revisions, scan enable, bumps,
       SLVT share, floorplan check, reset simulations, bound assertions, scan
       shift
     - passed
     - 87 in all
   * - ``handoff-revisions``
     - failed: nine SPEF files differed from the manifest
     - 27

Under ``--release`` each run also passed its ``record`` check: every figure
of ``runs/signoff.csv`` was reproduced (16 of 16 for each partition, 18 of
18 for the top and 19 of 19 for rev B). The
checks that the runs give as not applicable are the same in every run:
``frozen`` (rev A freezes nothing), ``antenna`` (the kit has no antenna
rules), ``rebuilt`` (no rebuilt view is listed), ``faults`` (no fault is
listed), for the partitions ``levels`` and ``goals``, and for the scale
``macros``. Rev B's run judges ``frozen``.

3. Second run (commit ec992cb)
==============================

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Step
     - Result
     - Time (s)
   * - ``route``
     - passed
     - 156
   * - ``signoff-wdec_stage``
     - SIGNOFF PASS, 28 checks passed, ``record`` 16 of 16
     - 494
   * - ``signoff-wdec_scale``
     - SIGNOFF PASS, 27 checks passed, ``record`` 16 of 16
     - 432
   * - ``signoff-wdec``
     - SIGNOFF PASS, 30 checks passed, ``record`` 18 of 18
     - 1,166
   * - ``signoff-wdec_revb`` (rev B's ECO first)
     - SIGNOFF PASS, 31 checks passed, ``record`` 19 of 19
     - 1,087
   * - The project's checks, as in the first run
     - passed
     - 83 in all
   * - ``handoff-revisions``
     - passed: 36 files of each revision equal the manifest
     - 44

All 18 steps passed in 3,464 s. The run's layouts equal the main build's
byte for byte (the top's DEF and rev B's GDS were compared), and its flat
timing gives the same figures as R10 and R11 to the tenth of a picosecond:
rev A +30.8 / +5.8 ps (setup / hold, SS) and +219.9 / +9.8 ps (FF), rev B
+22.8 / +8.4 ps and +140.0 / +9.0 ps.

4. What was not run
===================

No seeded DRC draw was run on the clean checkouts; each release run judged
its default windows. ``.ci/run`` on a fresh clone of commit ec992cb with an
empty HOME passed 16 steps in 850 s, beside the second run.
