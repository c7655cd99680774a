================================================================================
R21 Stage power of each copy
================================================================================

.. Sign-off power of u_stage0 to u_stage3 at both grades, and rev C's power split

1. Question
===========

The stage's sign-off power is that of the one instance that its design file
names, ``dut.u_stage0``, on the top's workload, and the top counts every
copy at that figure. ``u_stage0``'s partial-sum input is the constant
negative zero, so its input registers hold still and its adders have one
moving operand, while stages 1 to 3 add two. Each copy was therefore
measured on its own at both grades, and rev C's power was split by unit and
by kind.

2. Runs
=======

``scripts/power_copies.py`` writes a copy of the level's design file with
another bench instance, and a copy of its configuration that names it,
under ``build/power_copies/``. It then runs ``signoff run CONFIG --only power
--out build/signoff/power_LEVEL_COPY -j 4`` for each copy, two side by side,
and reads each run's ``report.json``. The copies keep the level's name. With
``--corner`` the copy also sets the power corner. ``--only power`` needs no
other group: each run wrote its own final netlist, parasitics and workload
activity, annotated 100% of the pins and passed alone. The layouts are the
released ones under ``build/pnr/``, unchanged.

.. code-block:: sh

   python3 scripts/power_copies.py signoff/wdec_stage.toml --instances u_stage0 u_stage1 u_stage2 u_stage3 --jobs 2
   python3 scripts/power_copies.py signoff/wdec_stage_1200.toml --instances u_stage0 u_stage1 u_stage2 u_stage3 --jobs 2
   python3 scripts/power_copies.py signoff/wdec_revc.toml --corner SS
   python3 scripts/power_copies.py signoff/wdec_stage.toml --corner SS
   python3 scripts/power_copies.py signoff/wdec_stage.toml --instances u_stage3 --corner SS
   python3 scripts/power_copies.py signoff/wdec_scale.toml --corner SS
   python3 scripts/power_split.py

A copy that names ``u_stage9``, which the top does not have, failed as it
should. The power check ended in error with "the workload test=workload
fails on the final netlist: it is not in the bench", and the script exited
1 after 158 s. ``scripts/power_split.py`` exits 2 when a report is missing,
when a run has no power check (tried on ``build/signoff/layout_wdec_stage``)
and when the SS run it is given ran at TT.

3. Power of each copy
=====================

Power at TT on the workload run, from each run's power check, in mW. Every
run passed, with ``clk`` at the period that the level signs off.

.. list-table:: ``wdec_stage``, 909 ps, ``build/signoff/power_wdec_stage_u_stageN``
   :header-rows: 1
   :widths: 16 11 11 11 10 9 11 12 9

   * - Copy
     - Total
     - Internal
     - Switching
     - Leakage
     - Clock
     - Sequential
     - Combinational
     - Macro
   * - ``u_stage0``
     - 51.762
     - 14.508
     - 4.676
     - 0.578
     - 1.526
     - 3.486
     - 4.349
     - 42.401
   * - ``u_stage1``
     - 54.852
     - 15.866
     - 6.414
     - 0.572
     - 1.526
     - 4.121
     - 6.798
     - 42.406
   * - ``u_stage2``
     - 55.059
     - 15.960
     - 6.527
     - 0.572
     - 1.526
     - 4.206
     - 6.926
     - 42.400
   * - ``u_stage3``
     - **55.184**
     - 16.016
     - 6.596
     - 0.572
     - 1.526
     - 4.266
     - 6.989
     - 42.402

.. list-table:: ``wdec_stage_1200``, 833 ps, ``build/signoff/power_wdec_stage_1200_u_stageN``
   :header-rows: 1
   :widths: 16 11 11 11 10 9 11 12 9

   * - Copy
     - Total
     - Internal
     - Switching
     - Leakage
     - Clock
     - Sequential
     - Combinational
     - Macro
   * - ``u_stage0``
     - 56.781
     - 15.837
     - 5.166
     - 0.578
     - 1.814
     - 3.755
     - 4.783
     - 46.429
   * - ``u_stage1``
     - 60.171
     - 17.345
     - 7.054
     - 0.572
     - 1.814
     - 4.411
     - 7.513
     - 46.434
   * - ``u_stage2``
     - 60.397
     - 17.447
     - 7.178
     - 0.572
     - 1.814
     - 4.496
     - 7.660
     - 46.427
   * - ``u_stage3``
     - **60.530**
     - 17.505
     - 7.254
     - 0.572
     - 1.814
     - 4.557
     - 7.731
     - 46.429

``u_stage0`` repeats the recorded figures of ``signoff.csv`` exactly
(51.762 mW and 56.781 mW). ``u_stage3`` draws most at both grades, 3.422 mW (6.6%)
above ``u_stage0`` at 1.1 GHz and 3.749 mW (6.6%) at 1.2 GHz. The rise is
in the sequential and combinational cells. Clock and macro power are the
same in every copy, and copies 1 to 3 leak 6 uW less. Each run took 194 to
205 s at 1.1 GHz and 185 to 186 s at 1.2 GHz, and each set of four took
6 min 43 s and 6 min 13 s, two runs at a time.

4. Rev C's power split at TT
============================

Rev C's whole run (``build/signoff/full_wdec_revc``, SIGNOFF PASS) was read,
not run again, because every input that its report lists is unchanged. Its
power check counts each hardened partition at the power of the run that
its ``[[macro]]`` report names, so every stage copy counts at
``build/signoff/full_wdec_stage``'s 51.762 mW, which is ``u_stage0``'s, and
``u_scale`` at ``build/signoff/full_wdec_scale``'s 11.682 mW. The
partitions' rows in the top's ``power/instances.tsv`` are therefore zero,
and their figures below come from those runs.

.. list-table:: Sign-off figures, mW
   :header-rows: 1
   :widths: 22 10 9 11 12 9 9 10 10

   * - Run
     - Total
     - Clock
     - Sequential
     - Combinational
     - Macro
     - Leakage
     - Internal
     - Switching
   * - Rev C top
     - 225.154
     - 2.423
     - 1.972
     - 2.029
     - 218.730
     - 0.011
     - 3.750
     - 2.663
   * - ``wdec_stage``, counted
     - 51.762
     - 1.526
     - 3.486
     - 4.349
     - 42.401
     - 0.578
     - 14.508
     - 4.676
   * - ``wdec_scale``, counted
     - 11.682
     - 2.319
     - 5.218
     - 4.145
     - 0.000
     - 0.044
     - 7.114
     - 4.523

The top's macro figure is its five partitions, and its clock, sequential,
combinational, internal, switching and leakage figures are its own cells
alone. The split by top-level instance follows. A partition's internal,
switching and leakage include its macros' Liberty power, and the fixed
column is the 8.0 mW that the stage's limits add to each macro. The last
column counts each copy at its own run of section 3.

.. list-table:: Rev C by unit, mW
   :header-rows: 1
   :widths: 22 9 11 11 10 10 12 15

   * - Unit
     - Cells
     - Internal
     - Switching
     - Leakage
     - Fixed
     - Counted
     - Own copy run
   * - ``u_stage0``
     - partition
     - 14.508
     - 4.676
     - 0.578
     - 32.000
     - 51.762
     - 51.762
   * - ``u_stage1``
     - partition
     - 14.508
     - 4.676
     - 0.578
     - 32.000
     - 51.762
     - 54.852
   * - ``u_stage2``
     - partition
     - 14.508
     - 4.676
     - 0.578
     - 32.000
     - 51.762
     - 55.059
   * - ``u_stage3``
     - partition
     - 14.508
     - 4.676
     - 0.578
     - 32.000
     - 51.762
     - 55.184
   * - ``u_scale``
     - partition
     - 7.114
     - 4.523
     - 0.044
     - 0
     - 11.682
     - 11.682
   * - ``u_code_skew``
     - 703
     - 0.958
     - 0.108
     - 0.000
     - 0
     - 1.066
     - 1.066
   * - ``u_ingress``
     - 1,551
     - 0.697
     - 0.122
     - 0.001
     - 0
     - 0.820
     - 0.820
   * - ``u_core_regs``
     - 168
     - 0.077
     - 0.001
     - 0.000
     - 0
     - 0.077
     - 0.077
   * - ``u_regfile``
     - 45
     - 0.004
     - 0.000
     - 0.000
     - 0
     - 0.004
     - 0.004
   * - Reset synchronizers
     - 4
     - 0.004
     - 0.000
     - 0.000
     - 0
     - 0.004
     - 0.004
   * - Clock tree buffers
     - 318
     - 0.969
     - 0.885
     - 0.000
     - 0
     - 1.855
     - 1.855
   * - Clock gates
     - 150
     - 0.284
     - 0.280
     - 0.006
     - 0
     - 0.569
     - 0.569
   * - Other top cells
     - 7,874
     - 0.758
     - 1.268
     - 0.005
     - 0
     - 2.030
     - 2.030
   * - Total
     -
     - 68.897
     - 25.890
     - 2.367
     - 128.000
     - **225.154**
     - **234.963**

"Other top cells" are those whose names carry no unit: cells that synthesis
numbered, the buffers that layout added for repair, hold and ports, and rev
C's patch cells. The clock tree buffers and gates together give the top's
clock figure (2.423 mW). The same design by kind:

.. list-table:: Rev C by kind, mW
   :header-rows: 1
   :widths: 34 16 10 16 10

   * - Kind
     - Counted
     - Share
     - Own copy runs
     - Share
   * - Clock (cells)
     - 10.848
     - 4.8%
     - 10.848
     - 4.6%
   * - Sequential (cells)
     - 21.132
     - 9.4%
     - 23.270
     - 9.9%
   * - Combinational (cells)
     - 23.569
     - 10.5%
     - 31.236
     - 13.3%
   * - Macros' Liberty power (16)
     - 41.605
     - 18.5%
     - 41.609
     - 17.7%
   * - Fixed macro power (16 x 8.0)
     - 128.000
     - 56.8%
     - 128.000
     - 54.5%
   * - Total
     - 225.154
     - 100%
     - 234.963
     - 100%

The 128.0 mW is the fixed 8.0 mW that the stage's limits add to each of the
16 macros, apart from the cells' power and from the macros' own Liberty
power, which is 2.600 mW a macro (0.129 mW of it leakage). The cells draw
55.5 mW as counted, and 65.4 mW with each copy at its own run.

5. Leakage at SS
================

Each SS run sets the power corner to ``SS`` (0.63 V, 100 C). The top's SS run
(``build/signoff/power_wdec_revc_ss``) still counts its partitions at their
TT runs, as its report notes, so the stage and the scale partition were run
at SS as well (``power_wdec_stage_u_stage0_ss``, ``power_wdec_scale_u_scale_ss``).
Leakage in mW:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Part
     - TT
     - SS
   * - Top's own cells
     - 0.011
     - 0.086
   * - Stage cells, each of 4 copies
     - 0.062
     - 0.416
   * - Stage macros, each of 4 copies (estimate)
     - 0.516
     - 0.516
   * - Scale partition
     - 0.044
     - 0.302
   * - Whole design, cells
     - 0.304
     - 2.050
   * - Whole design
     - 2.367
     - 4.113

The macros have one Liberty model, typical only (0.7 V, 25 C), which serves
both corners, so their leakage is the same estimate at SS. ``u_stage3`` at SS
(``power_wdec_stage_u_stage3_ss``) leaks 0.890 mW against ``u_stage0``'s
0.931 mW. The SS runs took 190 s (top), 222 s and 211 s (stage) and 202 s
(scale), and gave totals of 223.920 mW (top, partitions at TT), 50.509 mW
(``u_stage0``), 53.379 mW (``u_stage3``) and 9.769 mW (scale).

6. Not run
==========

No whole sign-off was run, and no IR check. The stage's design files and
configurations still name ``u_stage0``, so the released figures stand until
the stage's named instance is changed and every level is run again. With
``u_stage3`` named, the top would count about 238.8 mW for rev C and about
262.0 mW for the 1.2 GHz top (four times the difference of section 3 added
to the 225.154 mW and 247.025 mW of ``signoff.csv``). Both are estimates, not runs. The 1.2 GHz
grade was neither split nor run at SS. The power check leaves glitches out,
as its note says.
