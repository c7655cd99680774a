================================================================================
R13 Release 1.0.1
================================================================================

.. Seeded DRC draws of the top, the completed hand-off and the clean-checkout run

1. Seeded DRC draws of the top
==============================

The sign-off judges DRC on windows that it draws from the die, 223 of the
top's 1,113 in each run. Until release 1.0 the top had been drawn on its
default windows only. Two further draws of each revision's final GDS were
run, each with its own folder:

.. code-block:: sh

   signoff run signoff/wdec.toml --only drc --seed 6 --out build/signoff/drc_wdec_s6 -j 4
   signoff run signoff/wdec_revb.toml --only drc --seed 6 --out build/signoff/drc_wdec_revb_s6 -j 4

and the same with ``--seed 7``. The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 16 18 18

   * - Layout
     - Seed
     - Windows
     - Result
     - Stock markers
     - Wall time (s)
   * - Rev A
     - 6
     - 223 of 1,113
     - PASS, 0 judged
     - 205,454
     - 1,741
   * - Rev A
     - 7
     - 223 of 1,113
     - PASS, 0 judged
     - 198,850
     - 1,639
   * - Rev B
     - 6
     - 223 of 1,113
     - PASS, 0 judged
     - 205,207
     - 1,741
   * - Rev B
     - 7
     - 223 of 1,113
     - PASS, 0 judged
     - 198,337
     - 1,666

Each draw also passed ``gds/wires`` and ``gds/cells``: no wire, via, pin or
cell of the database is missing from the GDS. The stock markers lie in the
13 rules that the kit's stock blocks break too, which the sign-off does not
judge. Each run took about 4 GB.

A seed draws the same windows in both revisions, because their dies are
equal, and the draws overlap in part. The sign-off reports only how many
windows it drew, so ``scripts/drc_windows.py`` places each drawn window on
the die's grid of 53 by 21 windows by the centre of the shapes that it
holds:

.. code-block:: text

   run                                               drawn  placed   new  union
   build/signoff/full_wdec                             223     221   221    221
   build/signoff/drc_wdec_s6                           223     223   107    328
   build/signoff/drc_wdec_s7                           223     218    82    410
   build/signoff/full_wdec_revb                        223     221     0    410
   build/signoff/drc_wdec_revb_s6                      223     223     0    410
   build/signoff/drc_wdec_revb_s7                      223     218     0    410
   windows covered 410 of 1113

The default draw and seeds 6 and 7 together cover about 410 of the 1,113
windows in each revision. After the release, rev A was drawn with seeds 8
and 9 as well (``-j 3``, 1,892 and 2,297 s), and both passed with 0 judged
markers (201,641 and 206,648 stock markers):

.. code-block:: text

   build/signoff/drc_wdec_s8                           223     221    78    488
   build/signoff/drc_wdec_s9                           223     222    56    544
   windows covered 544 of 1113

Rev A's top is thus covered on about 544 of its 1,113 windows, and rev B's
and rev C's on about 410. The figure is an estimate: a few windows of one
draw fall on the same grid place (221 and 218 places for 223 windows), so
the union may be a few windows low. The grid is taken from the count of
1,113 windows over the die of 528.582 by 208.710 um.

2. Hand-off
===========

``make handoff REV=a`` and ``REV=b`` now give 51 files a revision: the
routed DEF and the router's database of every level, the top's timing view
for each mode and corner, and the top's port constraints for each mode and
corner. The manifest was generated again from the main build. Every GDS
digest in it is 1.0's, and the 66 files that 1.0 also had are unchanged but
for the top's three timing views, which became six. ``make handoff-check``
passed for both revisions: the manifest, and the port constraints of each
mode and corner loaded against the top's LEF and timing view alone.

The first port constraints, at release commit 4a9eabb, gave each virtual
clock one source latency, the mean arrival of the sign-off run, and left
out the derates. Timed from the abstract, ``me_ready`` then read +55.4 ps of
setup at SS in rev B, against +25.9 ps in the routed netlist (rev A +121.2
ps at its 500 ps budget), and the outputs up to 52 ps more than the netlist.
A term-by-term comparison of the two paths on rev B found two causes:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Term of ``me_ready`` setup, SS
     - Routed netlist (ps)
     - Abstract, first constraints (ps)
   * - Launch reference: the register nearest the mean, late and derated
     - 428.9
     - 399.9, the mean
   * - Port driver, data, setup less capture clock
     - -155.7
     - -155.4
   * - Slack
     - +25.9
     - +55.4

- The budgets count from the reference register's late arrival for setup
  and its early arrival for hold (367.8 and 428.9 ps at SS), not from the
  mean midway between them. One latency at the mean gave 29 ps of setup and
  32 ps of hold away at that port.
- The writer of the timing view leaves the derates out of its delay arcs:
  the late arc from ``clk`` to ``me_data[99]`` is 599.9 ps, where the same
  session times 629.2 ps. Its timing check arcs carry them.

The session of each timing view now measures the reference register's early
and late arrival, with the port drivers set, and the port constraints set
them as the virtual clock's early and late source latency, with the
block's derates. ``me_ready`` then reads within 0.3 ps of the netlist. The
remaining differences at SS in ``func`` are listed in the integration
notes, section 11.2: the outputs read 10 to 30 ps pessimistic (the netlist
credits the clock tree's common path), and the inputs up to 10.9 ps
optimistic on hold (the abstract lumps a port's load onto its driver). Only
the 18 port-constraint files changed in the manifest, in all three
revisions. ``make handoff-check`` passed again for rev A, rev B and rev C.

``make handoff-check-ports-negative`` gave the check three bad inputs, and
the check refused each:

.. code-block:: text

   renamed_port: exit 1, PORT CONSTRAINTS FAIL renamed_port.sdc: ... port 'in_valid_renamed' not found. Near it: in_valid.
   no_delay: exit 1, PORT CONSTRAINTS FAIL no_delay.sdc: check_setup: Warning: There is 1 output port missing set_output_delay. | in_ready | ...
   missing_file: exit 1, PORT CONSTRAINTS FAIL missing_file.sdc: ... missing_file.sdc is missing
   PORT CONSTRAINTS NEGATIVE PASS: the check refused every bad input

The top's timing views were read back by their sessions: no timing group
into ``scan_out[12:0]`` in any ``func`` view, and 26 in each ``shift``
view, two into each scan output.

3. Clean-checkout run
=====================

``make signoff SIGNOFF_FLAGS=--release`` was run on a fresh clone of the
release commit 4a9eabb with an empty build folder, at eight sign-off
threads and six layout threads, beside the seeded DRC draws of rev C. It
rebuilds every level and rev B's ECO from the committed files, runs each
whole sign-off with ``--release`` one at a time, then the project's checks
and the hand-off of both revisions against the committed manifest. The
steps are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Step
     - Result
     - Time (s)
   * - ``route`` (synthesis and every level to GDS)
     - passed
     - 168
   * - ``signoff-wdec_stage``
     - SIGNOFF PASS, 27 checks passed, ``record`` 16 of 16
     - 460
   * - ``signoff-wdec_scale``
     - SIGNOFF PASS, 26 checks passed, ``record`` 16 of 16
     - 443
   * - ``signoff-wdec``
     - SIGNOFF PASS, 29 checks passed, ``record`` 18 of 18
     - 1,190
   * - ``signoff-wdec_revb`` (rev B's ECO first)
     - SIGNOFF PASS, 30 checks passed, ``record`` 19 of 19
     - 1,150
   * - Insertion delay, flat timing of both revisions, scan enable, bumps,
       SLVT share, floorplan check, reset simulations, bound assertions,
       scan shift
     - passed
     - 59 in all
   * - ``handoff-revisions``
     - passed: 51 files of each revision equal the manifest, the port
       constraints of six modes and corners load against the abstract in
       each, and the check refused its three bad inputs
     - 64

All 18 steps passed in 3,551 s. The clone lay outside the folder that holds
the locked limits, so each run gave ``lock`` as not applicable, one check
fewer than R12. The lock is compared in CI and in every run of the main
checkout, and passed there. The GDS of every level of both revisions have
1.0's digests (rev A's top 8405e8a8, rev B's d5ab328b, the stage 3b23915d,
the scale cb7857a2), and flat timing gave R10's and R11's figures: rev A
+30.8 / +5.8 ps (setup / hold, SS) and +219.9 / +9.8 ps (FF), rev B +22.8 /
+8.4 ps and +140.0 / +9.0 ps.

4. Corrections
==============

The whole runs' ``shift`` setup of the stage is +6,655.0 / +6,815.3 ps (SS /
FF), and of rev B +6,169.5 / +6,560.9 ps, in the runs of R10, R11, R12 and
this record alike. The README, the release notes and R10 had given
+6,785.2 / +6,870.3 and +6,391.8 / +6,659.3 ps, which are not the worst
paths of those runs. They are corrected. Rev B's worst hold at FF, +3.9 ps,
lies on ``me_ready`` from the port to ``u_scale``, not in the ingress as
the notes had said.
