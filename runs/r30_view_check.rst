================================================================================
R30 Hand-off timing views against the routed reference
================================================================================

.. The top's timing views of every revision compared port by port with the routed netlists, before and after the views were reissued

1. Reference and comparison
===========================

The reference for a revision is its routed top, linked over the
partitions' routed netlists and parasitics, and timed with the hand-off's
constraints of the mode (``build/handoff/<rev>/wdec/wdec.<mode>.sdc``, whose
port budgets name the reference registers) with the clock reconvergence
credit switched off. It never reads the port constraints. The abstract is
the top's timing view of the mode and corner in a wrapper, timed with the
port constraints of the same name. ``make view-check-<rev>`` runs both in
12 sessions (two modes, SS, TT and FF, each side) and times every ``in_*``,
``me_*``, ``reg_*`` and ``scan_*`` port for setup and hold at five drives:
the budget's ``BUFx4_ASAP7_75t_R`` and 5 fF, and ``BUFx2_ASAP7_75t_R`` and
``BUFx12_ASAP7_75t_R`` each with 0 and 20 fF of outside wire. At a chip
cell the inputs are driven by the cell through the wire, and the outputs
see its input pin and the wire. Each revision's check compares 9,990 port
checks at each drive.

The release 1.4 views were compared first (``VIEW_CHECK_DIR=build/view_check/before``),
then the reissued ones of section 3 (``build/view_check/after``). The bars
apply at the budget's drive.

2. Release 1.4 views
====================

Every revision failed the check. The differences at the budget's drive,
abstract less reference over both modes and the three corners, are listed
below in ps. A positive figure is optimism.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Ports, check
     - Rev A
     - Rev B
     - Rev C
     - Grade
     - A0
     - A1
   * - Inputs ``in_*``, hold
     - +11.1
     - +10.9
     - +11.6
     - +13.5
     - +10.4
     - +8.6
   * - Inputs ``in_*``, setup
     - -21.2
     - -13.6
     - -12.6
     - -15.9
     - -12.5
     - -14.8
   * - ``me_data``, ``me_valid``, hold
     - +0.9
     - +3.6
     - +4.1
     - +5.3
     - +3.7
     - +3.5
   * - ``me_data``, ``me_valid``, setup
     - -6.4
     - -5.2
     - -4.5
     - -6.0
     - -4.8
     - -7.1
   * - ``reg_*`` inputs, hold
     - +7.8
     - +7.8
     - +7.8
     - +6.1
     - +2.1
     - +2.1
   * - ``reg_ack``, ``reg_rdata``, hold
     - +2.2
     - +2.2
     - +2.2
     - +2.6
     - +1.3
     - +1.4
   * - ``scan_in``, hold
     - +5.9
     - +5.5
     - +5.8
     - +4.8
     - +4.4
     - +4.5
   * - Worst abstract slack
     - +9.1
     - +6.3
     - +6.4
     - +1.0
     - +1.7
     - -0.6

The reference reads rev B's ``in_data[134]`` 10.9 ps optimistic on hold at
SS, as the comparison of release 1.0.1 did with the credit (R13): the
credit does not touch a path from an input. The lines of the two paths
show the cause:

.. code-block:: text

   abstract   1   22.22   67.17   32.67  400.47 v in_data[134] (in)
   reference  1   22.22   81.97   20.89  388.65 v in_data[134] (in)
                         112.87   25.52  414.16 v rebuffer202/A (BUFx4_ASAP7_75t_R)

Liberty gives the pin one capacitance, so the view lumps its 22 fF of wire
onto the chip's driver, which then takes 32.7 ps where the routed wire's
resistance shields its far end and the driver takes 20.9 ps. The wire's own
delay is inside the view's arc on both sides.

The engine-bus outputs and ``me_ready`` read 3 to 5 ps off in both
directions, from the partitions' views folded into the top's view. A view
of rev B at SS written over the partitions' routed netlists took
``me_data`` from -5.2 to -0.9 ps on setup and from +3.1 to +0.1 ps on hold,
and ``me_ready`` setup from +2.8 to +0.2 ps. A1's ``me_data[99]`` read
-0.6 ps because its port constraints took the register nearest the mean in
the view's own session (``u_ingress.scales[119]``), where the hand-off's
constraints and the reference name ``u_turn.g_value[25].sum_q[0]``.

3. Fix
======

The views are written where they were (``flow/handoff_views.tcl``,
``tools/handoff.mk``), with three changes:

- The top's view is written over the partitions' routed netlists and
  parasitics (``build/pnr/views/<partition>.v`` and ``.spef``), linked
  hierarchically, instead of over their timing views.
- The port constraints take the early and late arrival at the reference
  register that the hand-off's constraints of the mode name.
- ``scripts/view_margins.py`` compares the written view with the reference
  at the budget's drive, mode by mode and corner by corner, and where the
  view reads more slack it adds a copy of that port's arcs of the check,
  shifted by the difference rounded up to 0.01 ps and 0.01 ps more: a
  check arc grows, a delay arc into an output is copied later for setup and
  earlier for hold, so the other check keeps the arcs as written. The view
  states the number of margins and the largest.

The derates need no change. The writer leaves them out of the delay arcs,
which the port constraints derate, and takes them into the check arcs. The
pessimism on input setup that the lumped wire gives (section 2) stays,
because a smaller pin capacitance would make setup optimistic at a weaker
driver. It is listed with its cause in ``flow/view_causes.txt``, bounded at
20 ps.

The margins written into the six views of each revision are listed below,
as the number of port checks and the largest margin in ps.

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 22 24

   * - Revision
     - Margins
     - Input hold
     - Input setup
     - Output hold
   * - Rev A
     - 3,708
     - 1,206, 12.28 (``in_data[149]``)
     - 434, 0.28
     - 2,068, 2.12
   * - Rev B
     - 3,720
     - 1,640, 10.94 (``in_data[134]``)
     - 20, 0.17
     - 2,059, 2.14
   * - Rev C
     - 3,718
     - 1,636, 10.90 (``in_data[134]``)
     - 20, 0.19
     - 2,062, 2.14
   * - Grade
     - 4,909
     - 1,068, 13.66 (``in_data[148]``)
     - 520, 1.12
     - 3,321, 1.68
   * - A0, A1
     - 4,812
     - 1,438, 9.00 (``in_data[227]``)
     - 56, 0.71 / 0.72
     - 3,318, 1.06 / 1.07

Rev B also has one output setup margin of 0.02 ps. Every largest margin is
in ``func`` at SS.

4. Reissued views
=================

``make view-check`` passed for every revision. Its summary lines:

.. code-block:: text

   VIEW CHECK PASS a: 9990 port checks at the budget's drive, worst abstract slack 9.4 ps at in_data[121] hold (func fast), worst optimism +0.1 ps at reg_rdata[28] hold (func slow), input hold optimism over every drive +4.7 ps (x2_0, in_data[149])
   VIEW CHECK PASS b: ... worst abstract slack 8.2 ps at me_ready hold (func fast), worst optimism +0.1 ps at reg_rdata[1] hold (func slow), input hold optimism over every drive +3.5 ps (x2_0, in_data[199])
   VIEW CHECK PASS 1200: ... worst abstract slack 4.1 ps at me_data[413] setup (func slow), worst optimism +0.1 ps at reg_rdata[7] hold (func slow), input hold optimism over every drive +4.8 ps (x2_0, in_data[181])
   VIEW CHECK PASS fold_a1: ... worst abstract slack 4.6 ps at me_data[99] setup (func slow), worst optimism +0.1 ps at reg_rdata[9] hold (func typical), input hold optimism over every drive +3.4 ps (x2_0, in_data[227])

The figures at the budget's drive are listed below, in ps.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - Rev A
     - Rev B
     - Rev C
     - Grade
     - A0
     - A1
   * - Worst optimism, any port
     - +0.1
     - +0.1
     - +0.1
     - +0.1
     - +0.1
     - +0.1
   * - Most pessimistic, input setup (listed)
     - -15.9
     - -13.6
     - -13.6
     - -17.5
     - -12.0
     - -12.0
   * - Most pessimistic, any other check
     - -3.2
     - -3.3
     - -3.3
     - -2.8
     - -2.0
     - -1.9
   * - Input setup checks over 5 ps pessimistic
     - 630
     - 602
     - 604
     - 510
     - 78
     - 78
   * - Worst abstract slack
     - +9.4
     - +8.2
     - +8.1
     - +4.1
     - +4.6
     - +4.6
   * - Worst reference slack
     - +9.6
     - +8.4
     - +8.3
     - +6.3
     - +6.2
     - +6.2

No reference reads below 0, so no port misses its budget as a chip times
it and ``signoff/pending`` stays empty. The worst abstract slack is in
``func`` at FF for rev A (``in_data[121]`` hold) and rev B and rev C
(``me_ready`` hold), and in ``func`` at SS for the grade (``me_data[413]``)
and both steppings (``me_data[99]``).

Absent checks are named by the comparison. In ``func`` they are
``scan_out[12:0]`` and ``scan_en`` (14 ports), in ``shift`` ``scan_en``
alone. Both sides must read a named port absent. ``reg_wdata[31:1]`` drive
no cell in any revision (the register port writes bit 0 only), so the
reference reads them unconnected and the view has no arc from them. The
comparison accepts only that pair for them, and any other port without a
timed path fails the session that lists it.

5. Other drives
===============

The worst optimism at the other four drives, over every revision, mode and
corner, is listed below in ps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Check
     - ``BUFx2``, 0 fF
     - ``BUFx2``, 20 fF
     - ``BUFx12``, 0 fF
     - ``BUFx12``, 20 fF
   * - Input hold
     - +4.8 (grade, ``in_data[181]``)
     - -0.4
     - +0.3
     - 0.0
   * - Input setup
     - +0.6
     - +2.7 (grade, ``scan_in[1]``)
     - +0.2
     - +1.6
   * - Output hold
     - +0.6
     - +0.5
     - +0.4
     - +0.5
   * - Output setup
     - -0.2
     - +0.1
     - -0.1
     - +0.2

A weaker driver is shielded less by the wire, so the lumped load that the
margin was fitted to at ``BUFx4`` overstates its delay by more. The input
hold margin that a chip top needs is therefore 4.8 ps (revisions: rev A
4.7, rev B and rev C 3.5, the grade 4.8, A0 and A1 3.4), in place of the
11 ps of release 1.4. At ``BUFx2`` with 20 fF, setup at the inputs reads up
to 2.7 ps optimistic.

6. Negative run
===============

``make view-check-negative`` took rev B's ``func`` view at FF, lowered every
hold arc of ``in_first`` (the first input with a fitted hold margin) by
2 ps, and timed it again. The comparison failed on that port alone:

.. code-block:: text

   optimistic in_first: exit 1, in_first hold (func fast): abstract 23.1, reference 21.1, +2.0 ps optimistic
   unfinished: exit 1, VIEW CHECK FAIL negative: .../reference.shift.slow.x2_20.ports has no end line: its session did not finish
   VIEW CHECK NEGATIVE PASS: the optimistic view and the unfinished listing were refused

7. Not checked
==============

- The margins are fitted at the budget's drive, so that drive meets bars 1
  and 2 by construction. The other drives measure what they leave.
- Inputs other than the port groups (``clk``, ``cfg_clk``, ``rst_n``,
  ``cfg_rst_n``) are not compared.
- Only the routed reference of this run was read. No other extraction or
  timer was used.
