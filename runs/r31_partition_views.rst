================================================================================
R31 Partition views against their routed netlists in each top
================================================================================

.. The partitions' timing views compared pin by pin with their routed netlists, as the tops' whole runs use them

1. Comparison
=============

The partitions' timing views (``build/pnr/views/``, the grade's in
``build/pnr/views_1200/``) stay as released, since the tops' layout stages,
ECOs and whole sign-off runs read them and every released GDS must be
rebuilt from them. ``make partition-views-<rev>`` compares them as those
runs use them. In ``func`` at SS, TT and FF, every pin of every partition
instance of the top is timed for setup and hold through the pin
(``find_timing_paths -through``), once with the top's routed netlist and
parasitics over the partitions' views and LEF, and once over the
partitions' routed netlists and parasitics. Both sides read the hand-off's
functional constraints of the revision, whose port budgets name the
reference registers that the top was signed off with, so both count from
the same register. Each revision's report lists every pin check that the
view reads more than 1 ps optimistic, with the share of the clock (the
arrival at the top's last clock buffer before the partition), the
reconvergence credit and the rest. The run of all six tops took 195 s.

A first run in which each side read the revision's own constraint files
let the reference-register helper choose from the registers that each side
sees. With the netlists it chose partition registers (rev B at SS:
``u_stage0`` against ``u_ingress.row_data[1][169]``), which moved port
budgets by up to 8.5 ps and the reconvergence credit by up to 7 ps, and the
worst optimism read 11.8 ps. Neither figure belongs to the views, so the
constraints were changed to the hand-off's.

2. Results
==========

Each top has 10,642 pin checks a corner (10,644 on the fold's tops). The
worst figures, view less netlist in ps, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 22 20

   * - Top
     - Worst optimism, SS / TT / FF
     - At
     - Worst pessimism
     - Over 1 ps, SS / TT / FF
   * - Rev A, rev B, rev C
     - +3.53 / +3.30 / +2.45
     - ``u_scale/stall_req`` hold
     - -4.32 (``me_data[210]`` setup, SS)
     - 1,223 / 1,223 / 1,220
   * - Grade
     - +3.51 / +3.71 / +3.20
     - ``u_stage2/sum_out[396]`` hold
     - -5.17 (the same pin, setup, SS)
     - 1,299 / 1,278 / 1,269
   * - A0
     - +3.91 / +3.39 / +2.47
     - ``u_scale/me_data`` hold
     - -4.91 (``stall_req`` setup, SS)
     - 2,923 / 3,053 / 1,121
   * - A1
     - +3.92 / +3.39 / +2.48
     - ``u_scale/me_data`` hold
     - -4.90 (``stall_req`` setup, SS)
     - 2,923 / 3,051 / 1,127

The pin groups over 1 ps are listed below, with the largest optimism over
the three corners.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 14 22

   * - Pins
     - Check
     - Rev A to C
     - Grade
     - A0, A1
   * - ``u_scale`` ``me_data``, ``me_valid``, ``stall_req`` (outputs)
     - hold
     - +3.53
     - +2.78
     - +3.92
   * - ``u_scale`` inputs from top registers (``scale``, ``stall``,
       ``me_ready``, ``rst_n``, ``scan_in``)
     - setup
     - +2.70
     - +2.08
     - +3.30
   * - Stage inputs from top registers (``code``, ``code_valid``,
       ``wr_*``, ``stall``, ``rst_n``, ``scan_in``)
     - setup
     - +1.89
     - +2.33
     - +1.30
   * - Stage to stage, ``sum_out`` into ``sum_in``
     - hold
     - not over 1 ps
     - +3.71
     - +2.29 (``u_stage1`` into ``u_turn``)
   * - Into ``u_scale``, ``sum_in``, ``sum_valid``
     - setup (A0, A1), hold (grade)
     - not over 1 ps
     - +1.13
     - +1.73

3. Causes
=========

The paths of the worst pins of each group were read on both sides. Three
terms give the optimism:

- The clock pin. The view lumps the partition's clock pin load onto the
  top's last clock buffer, which is then slower than into the routed net:
  ``u_scale/clk`` at SS arrives at 205.97 ps late with the view and at
  202.58 ps with the netlist on A0. Every register inside the partition is
  clocked that much later, which adds setup slack at the inputs from the
  top's registers and hold slack at the outputs into the top's registers
  and ports. This is the clock share of the report, 1.1 to 3.4 ps.
- A data pin's load. A top buffer driving a partition input is slower into
  the lumped pin load: on the grade, ``load_slew2660`` takes 50.09 ps with
  the view and 47.13 ps with the netlist into ``u_stage3/sum_in[396]``,
  which gives the stage-to-stage hold optimism.
- The views' output slew and arcs, 0.3 to 1.3 ps on top of the others.

4. Checks that read the views
=============================

The views are read by:

- the whole sign-off run of every top, through its ``[[macro]]`` entries
  (``signoff/wdec.toml``, ``wdec_revb.toml``, ``wdec_revc.toml``,
  ``wdec_fold.toml``, ``wdec_fold_a1.toml`` read ``build/pnr/views``,
  ``wdec_1200.toml`` reads ``build/pnr/views_1200``), in every timing check
  of those runs;
- the tops' layout stages from the floorplan to the finish (rev A, the
  grade, A0) and the ECO stages of rev B, rev C, A0 and A1;
- ``scripts/interface_slack.tcl`` (rev C and the grade) and
  ``scripts/report_scan_enable.tcl``;
- the session that writes each revision's hand-off constraints
  (``wdec.<mode>.sdc``), which resolves the reference registers over them.

The tops' hold and setup slack in their whole runs can therefore read up to
3.9 ps better than the routed netlists give. The flat timing of every top
in ``make signoff`` (``flat-timing-routed``, ``-revb``, ``-revc``,
``-1200``, ``-fold``, ``-fold-a1``) times the partitions' routed netlists
at SS and FF in both modes and passed in R29. The top's hand-off views are
no longer written over the partitions' views (R30).

5. Negative run
===============

``make partition-views-negative`` lowered the hold tables of the stage
view's ``sum_in[115]`` at FF by 2 ps, a pin whose released view is not over
1 ps. The join listed it at ``u_stage1``, ``u_stage2`` and ``u_stage3``
(+1.95, +1.99 and +1.48 ps) and exited 1 with its optimism bar, and it
refused a listing whose end line was removed.

6. Not checked
==============

- ``shift`` is not compared. The partitions' views are written from
  ``func`` with ``scan_en`` free, and the tops' shift timing is checked
  flat.
- The checks that only the view times are named in the report and not
  compared: the partitions' ``clk`` pins, through which no data path passes
  with the netlist, and ``scan_out`` hold, which the netlist holds at 0 in
  ``func``.
- The over-1 ps optimism is listed, not removed, because the views stay as
  released.
