================================================================================
R32 Release 1.4.1: clean-checkout run, scan enable of rev B and rev C, A1's seeded DRC, CI
================================================================================

.. make signoff with the release bars on a fresh clone of the release commit, the scan-enable timing that release 1.4 had not run on rev B and rev C, A1's DRC draw with the fold's seed, and CI with its steps side by side

1. Scan enable of rev B and rev C
=================================

``make scan-enable-revb`` and ``make scan-enable-revc`` time ``scan_en``
across the routed hierarchy in ``shift`` at SS and FF, with rev B's
constraints, as ``make scan-enable-routed`` does for rev A. Every scan
multiplexer and clock gate of the top and of the five partitions is
reached within the specification's 6,973 ps, and no load of the tree is
over its slew limit:

.. code-block:: text

   rev B, slow
   ok    slew         no load of the tree over its library slew limit
   ok    arrival      worst 1915.5 ps at u_stage0/lane[2].u_lane.value[3].u_add.mid_exp[2]$_DFFE_PP_/SE, limit 6973.0 ps
   ok    setup        worst 4919.8 ps at u_stage0/clockgate$_56/SE

The figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Revision
     - Latest arrival, SS
     - Setup, SS
     - Latest arrival, FF
     - Setup, FF
   * - Rev A (``make scan-enable-routed``)
     - 1,915.2 ps
     -
     -
     -
   * - Rev B
     - 1,915.5 ps
     - +4,919.8 ps
     - 968.5 ps
     - +5,930.6 ps
   * - Rev C
     - 1,915.6 ps
     - +4,919.3 ps
     - 968.5 ps
     - +5,930.5 ps

The two ECOs left the tree of rev A, so the figures differ from rev A's by
0.4 ps at most. The reports are ``build/pnr/wdec_revb/reports/scan_enable.<corner>.rpt``
and the same under ``wdec_revc``.

2. A1's seeded DRC draw
=======================

``signoff run signoff/wdec_fold_a1.toml --only drc --seed 6 --out
build/signoff/drc_fold_a1_seed6 -j 4``, the seed with which A0 was drawn
(R24), ran on 237 windows other than the default ones and passed in
2,438 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2438 s
           note: the deck ran on 237 of the die's 1184 windows; --seed draws others
           note: 221412 markers lie in 14 rules that stock blocks break too, and are not judged

With the default draw of R28, about 470 of A1's 1,184 windows are covered
(an estimate, since the draws may overlap), as for A0.

3. CI with its steps side by side
=================================

``make test`` runs the 36 steps of ``CI_STEPS`` through
``scripts/ci_lanes.py``, on 15 threads in all. Each step's thread counts are
pinned on its make command (the testbench with coverage and mutants at 7,
synthesis and layout at 4, as the released layouts are rebuilt), and a step
starts once the steps that build what it reads have ended: rev A's
placement before the early sign-off and the fold's placement, rev A's
routing before rev B's ECO and rev B's before rev C's, the first reader of
rev C's and A1's patched sources before the others. Each step's output goes
to ``build/ci/<step>.log`` and is printed whole when it ends. Every step
runs when another fails, and the run ends with the same count line and exit
status as before.

``.ci/run`` on a fresh clone of commit 3c0371e, with an empty HOME and the
machine to itself, passed all 36 steps in 623 s (10.4 minutes). Release
1.4's sequential run took 1,371 s alone (R29). The longest steps are listed
below, in s.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Time
     - Ended at
     - CPU time
   * - ``bench`` (coverage and mutants, 7 threads)
     - 484
     - 484
     - 1,800
   * - ``early``
     - 305
     - 543
     - 739
   * - ``place-wdec``
     - 142
     - 162
     - 325
   * - ``bench-fold-negative``
     - 136
     - 237
     - 354
   * - ``route-wdec_revc``
     - 110
     - 432
     - 149
   * - ``bench-revc``
     - 93
     - 578
     - 153

The testbench bounds the run: the benches of rev C, the grade and A1 start
when it frees its threads. A step's failure was tried on a copy in which
``bumps-check`` failed: the run went on with the others and ended with
``3 passed, 1 failed`` and exit 1 on that subset. The ordering after a failed
step was not tried on a full run.

4. Release run
==============

Release 1.4.1 is commit 3c0371e. On a fresh clone of it, with an empty build
folder and the machine to itself, ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_THREADS=8`` passed all 70 steps in 14,349 s (239 minutes). The
four new steps are the view check and the partition views' comparison with
their negative runs; ``scan-enable-revb`` and ``scan-enable-revc`` run
there too. The whole runs took longer than in R29 (the tops 1,278 to
1,765 s each).

Every whole run ended in SIGNOFF PASS under ``--release``, with its
``record`` check passing:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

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
   * - ``wdec_fold``, ``wdec_fold_a1``
     - SIGNOFF PASS
     - 30, 31

Every released GDS was rebuilt byte for byte: rev A, rev B and rev C
(``8405e8a8``, ``d5ab328b``, ``aa867d67``), the partitions (``3b23915d``,
``cb7857a2``), the grade (``13e77eb4``, ``c51201d4``, ``51aacd2e``), A0
(``0c61b7cc``) and A1 (``018a3b41``). ``handoff-check`` passed for every
revision, so the reissued views and port constraints were rebuilt equal to
the manifest's rows, and the port constraints passed in 6 of 6 modes and
corners. The view check and the partition views' comparison gave the
figures of R30 and R31 again:

.. code-block:: text

   HANDOFF CHECK PASS revision fold_a1: 51 files equal the manifest
   VIEW CHECK PASS 1200: 9990 port checks at the budget's drive, worst abstract slack 4.1 ps at me_data[413] setup (func slow), worst optimism +0.1 ps at reg_rdata[7] hold (func slow), input hold optimism over every drive +4.8 ps (x2_0, in_data[181])
   VIEW CHECK NEGATIVE PASS: the optimistic view and the unfinished listing were refused
   PARTITION VIEWS fold_a1: 31932 pin checks, worst optimism 3.9 ps at u_scale/me_data[74] (slow, hold), 7101 over 1 ps
   PARTITION VIEWS NEGATIVE PASS: the altered hold arc was listed and the unfinished listing refused
   70 passed, 0 failed

CI ran alone before the release run, on its own fresh clone (section 3).
