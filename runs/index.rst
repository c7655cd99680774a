================================================================================
Runs
================================================================================

.. Table of layout and synthesis runs with their main figures

The runs that decided something are listed below, newest last. The figures
of the last whole sign-off of each level are in ``signoff.csv``, written by
``signoff run --record``. Slack is setup
at the slow corner unless the column says otherwise, and each row names the
record that holds its reports and diagnosis.

.. list-table::
   :header-rows: 1
   :widths: 6 16 14 9 9 9 9 8 10 10

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R01
     - all levels
     - synthesis
     - +3.0 (est.)
     - 0
     - not timed
     - n/a
     - n/a
     - 16,242
     - r01_first_synthesis
   * - R02
     - all levels, flat
     - legal placement
     - -1.8 (flat)
     - -1.8
     - +11.5 (FF)
     - not run
     - not run
     - 18,460
     - r02_placement
   * - R03
     - testbench
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r03_bench_mutants
   * - R04
     - wdec_stage, wdec_scale
     - routed, GDS
     - +31.7 / +15.4
     - 0
     - +14.4 / +12.1 (FF)
     - 0
     - 0 router, 13 deck
     - 3,213 (stage)
     - r04_partition_route
   * - R05
     - wdec_stage, wdec_scale
     - routed, sign-off subset
     - +34.9 / +26.2
     - 0
     - +11.9 / +11.9 (FF)
     - 0
     - 0 judged
     - n/a
     - r05_partition_signoff_fixes
   * - R06
     - wdec_stage
     - whole sign-off, PASS
     - +34.9
     - 0
     - +11.9
     - 0
     - 0
     - 3,209
     - r06_stage_signoff
   * - R07
     - wdec_scale
     - whole sign-off, PASS
     - +26.2
     - 0
     - +11.9
     - 0
     - 0
     - 4,314
     - r07_scale_signoff
   * - R08
     - wdec
     - routed, GDS; flat timing routed
     - +17.2 (flat +0.07)
     - 0
     - +13.1 (FF; flat +9.7)
     - 0
     - 0 router
     - 2,619
     - r08_top_route
   * - R09
     - testbench
     - assertions bound to partition ports
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r09_bench_assertions
   * - R10
     - wdec_stage
     - whole sign-off, PASS
     - +57.5
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 3,116
     - r10_closure
   * - R10
     - wdec_scale
     - whole sign-off, PASS
     - +32.3
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 4,218
     - r10_closure
   * - R10
     - wdec
     - whole sign-off, PASS; flat timing routed
     - +92.4 (flat +30.8)
     - 0
     - +7.5 (FF; flat +5.8)
     - 0
     - 0
     - 1,804
     - r10_closure
   * - R11
     - wdec_revb
     - ECO, whole sign-off, PASS; flat timing routed
     - +26.7 (flat +22.8)
     - 0
     - +3.9 (FF; flat +8.4)
     - 0
     - 0
     - 1,806
     - r11_revb_eco
   * - R12
     - all levels, rev A and B
     - clean checkout, make signoff with --release, all PASS
     - as R10, R11
     - 0
     - as R10, R11
     - 0
     - 0
     - n/a
     - r12_release_runs
   * - R13
     - all levels, rev A and B
     - seeded DRC draws of the top; clean checkout, make signoff with --release
     - as R10, R11
     - 0
     - as R10, R11
     - 0
     - 0
     - n/a
     - r13_release_1_0_1
   * - R14
     - wdec_revc
     - functional ECO, whole sign-off, PASS; flat timing routed
     - +27.1 (flat +28.8)
     - 0
     - +4.0 (FF; flat +7.9)
     - 0
     - 0
     - 1,810
     - r14_revc_eco
   * - R15
     - all levels, rev A, B and C
     - clean checkout, make signoff with --release, all PASS
     - as R10, R11, R14
     - 0
     - as R10, R11, R14
     - 0
     - 0
     - n/a
     - r15_release_1_1
   * - R16
     - 1.2 GHz grade, all levels
     - synthesis at 833 ps; outlines sized again
     - +4.8 / -11.1 / +0.3 (est.)
     - n/a
     - not timed
     - n/a
     - n/a
     - 15,956
     - r16_grade_synthesis
   * - R17
     - wdec_scale_1200, wdec_1200
     - engine-bus trial, routed, flat timing
     - -35.3 then +18.1 (engine bus, flat)
     - 0 after
     - +18.1 (FF, me_ready)
     - 0
     - 0
     - n/a
     - r17_grade_engine_bus
   * - R18
     - 1.2 GHz grade, all levels
     - routed, GDS; flat timing met
     - +13.1 (flat)
     - 0
     - +8.8 (flat SS), +10.1 (flat FF)
     - 0
     - 0
     - 18,867
     - r18_grade_closure
   * - R19
     - 1.2 GHz grade, all levels
     - whole sign-off, all PASS; grade's checks; hand-off
     - +51.1 / +13.7 / +17.8
     - 0
     - +8.8 / +8.9 / +4.8 (FF)
     - 0
     - 0
     - 18,867
     - r19_grade_signoff
   * - R20
     - all levels, rev A, B and C, 1.2 GHz grade
     - clean checkout, make signoff with --release, all PASS
     - as R10, R11, R14, R19
     - 0
     - as R10, R11, R14, R19
     - 0
     - 0
     - n/a
     - r20_release_1_2
   * - R21
     - ``wdec_stage``, ``wdec_stage_1200``, rev C
     - power of each stage copy, power split
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r21_stage_power_copies
   * - R22
     - ``wdec_fold``
     - floorplan and placement trial, global route
     - -11.6 (flat, placed)
     - -13.2
     - +30.2 (flat, placed)
     - 0
     - n/a
     - 114,369 (die)
     - r22_fold_floorplan
   * - R23
     - ``wdec_fold``
     - routed, GDS, closure ECO; flat timing met
     - +16.3 (flat)
     - 0
     - +8.1 (flat SS), +10.1 (flat FF)
     - 0
     - 0
     - 2,046.6 (cells)
     - r23_fold_closure
   * - R24
     - ``wdec_fold``; power and IR of every level
     - whole sign-off PASS; fold's checks; hand-off
     - +20.9 / +138.9 (SS / FF)
     - 0
     - +13.4 / +6.9 (SS / FF)
     - 0
     - 0
     - 2,046.6 (cells)
     - r24_fold_signoff
   * - R25
     - all levels, revisions A, B, C, the grade and the fold
     - clean checkout, make signoff with --release, all PASS
     - as R10, R11, R14, R19, R24
     - 0
     - as R10, R11, R14, R19, R24
     - 0
     - 0
     - n/a
     - r25_release_1_3
   * - R26
     - ``wdec_fold_a1``
     - cut points and spare map, proved against the patched RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r26_fold_a1_points
   * - R27
     - ``wdec_fold_a1``
     - metal-only stage on A0's final database, routed, GDS
     - +44.6 (``drop_event[0]``)
     - 0
     - +12.2 (SS), +10.2 (FF)
     - 0
     - 0
     - 2,046.6 (cells, as A0)
     - r27_fold_a1_stage
   * - R28
     - ``wdec_fold_a1``; the fold's abstract against flat timing
     - whole sign-off PASS; A1's checks; hand-off
     - +21.6 / +139.3 (SS / FF)
     - 0
     - +14.4 / +7.1 (SS / FF)
     - 0
     - 0
     - 2,046.6 (cells)
     - r28_fold_a1_signoff
   * - R29
     - all levels, revisions A, B, C, the grade, the fold and A1
     - clean checkout, make signoff with --release, all PASS
     - as R10, R11, R14, R19, R24, R28
     - 0
     - as R10, R11, R14, R19, R24, R28
     - 0
     - 0
     - n/a
     - r29_release_1_4
   * - R30
     - top timing views of every revision against the routed reference
     - views reissued, view check PASS for every revision
     - +4.1 (worst port from the abstract, the grade)
     - 0
     - +8.1 (worst hold port from the abstract, FF, rev C)
     - n/a
     - n/a
     - n/a
     - r30_view_check
   * - R31
     - partition views against their routed netlists in every top
     - compared, optimism listed
     - +3.9 (worst optimism, A0 and A1)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r31_partition_views
   * - R32
     - all levels; rev B and rev C scan enable; A1's seeded DRC; CI
     - clean checkout, make signoff with --release, all PASS
     - +4,919.3 (scan enable setup, rev C)
     - 0
     - n/a
     - n/a
     - 0
     - n/a
     - r32_release_1_4_1
