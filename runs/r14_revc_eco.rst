================================================================================
R14 Rev C functional ECO
================================================================================

.. The rev C counter change on rev B's final routed database, its proof and sign-off

1. Design and inputs
====================

Rev C changes the register port's event counters (interface specification,
section 8). ``STALL_COUNT`` also counts the cycles in which a codebook
payload beat is written, and the four counters saturate at 0xFFFFFFFF. The
frozen RTL stays as it is. ``eco/revc/rtl.patch`` changes
``wdec_core_regs`` and its instance in ``wdec``, and ``eco/revc/tb.patch``
changes the testbench. ``make revc-sources`` applies both to a copy under
``build/revc/src``, which rev C's design file names. No register is added,
removed or renamed.

``make route-wdec_revc`` synthesizes the patched RTL with rev A's script and
options (7,232 cells, the same 2,472 registers), computes the patch
(``scripts/eco_patch.py``), applies it to rev B's final database
(``flow/eco_revc_edit.tcl``), runs the top's own route and finish steps and
the GDS merge into ``build/pnr/wdec_revc``, and proves the routed netlist
equal to the patched RTL.

2. Patch
========

Copying the changed registers' fan-in cones whole would have replaced the
four 32-bit incrementers and the drop adder. The patch script instead
compares the next state of every register and clock-gate enable of rev B's
routed netlist with the new netlist's, over their shared leaves (register
outputs by name, ports and partition pins), by random simulation of the
cells' Liberty functions. For each endpoint that changed, it copies only
the gates of the new cone whose output has no equal net in the routed
netlist, and confirms each reused net exactly. Random simulation matched
one word that the exact check then refused. The edit step connects the
patch, removes the gates left without a load, places the new cells beside
their connections and legalizes them with every other cell locked.

.. code-block:: text

   registers compared                     2472
   registers with a new next state         128
   clock-gate enables driven anew            6
   register inputs driven anew              32
   routed nets reused                      157
   cells added                              93
   cells removed (dead gates)               48

The group, load and stall counters keep their incrementers, and only the
enables of their six clock gates change. The drop counter's 32 data inputs
take the saturated sum.

Setup repair of the patch runs with every other cell and net held, so no
other endpoint can change. At placement, the patched endpoints had +11.0 ps
at SS against the repair's 25 ps margin, and one inverter of the patch,
which drives the drop counter's overflow to its 32 bits, was sized from
INVx3 to INVx5 (+28.7 ps). The route step's hold repair added no buffer.
After routing and extraction the patched endpoints have +38.6 ps of setup
at SS and +38.4 ps of hold at FF.

3. Changes
==========

The changes are listed below, from ``scripts/eco_report.py`` and the
sign-off's ``frozen`` and ``goals`` checks, which agree on the cells.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Cells added, removed, resized, moved
     - 93, 48, 0, 0 (141 of the goal's 500)
   * - Nets rerouted (``scripts/eco_report.py``)
     - 180, with 93 new nets and 48 gone
   * - Nets rerouted (sign-off figure ``nets_rerouted``)
     - 321
   * - Clock nets rerouted
     - 0
   * - Router, DRC and antenna violations after routing
     - 0
   * - ``frozen``: clock tree, outline, ports, pins, pin order
     - 0 changes

The two net counts differ in what they count. The report compares each
net's wires between the two DEFs by name, and the sign-off counts every net
whose routing it finds changed, neighbours included. The ingress wires are
unchanged from rev B.

4. Timing
=========

The worst slack of each interface under rev B's constraints is listed below
in ps, rev B's layout then rev C's, from ``make interface-slack-revc``
(``scripts/interface_slack.tcl``, one corner a session). Mode ``func``:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Interface
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Ingress inputs
     - +99.2, +100.0
     - +16.9, +17.8
     - +272.6, +272.6
     - +11.3, +11.3
   * - ``in_ready``
     - +210.4, +211.1
     - +121.5, +122.6
     - +354.9, +354.8
     - +72.1, +72.2
   * - ``me_ready``
     - +25.9, +26.7
     - +21.1, +22.1
     - +145.1, +145.1
     - +6.5, +6.6
   * - ``me_data``, ``me_valid``
     - +27.7, +28.7
     - +67.9, +68.7
     - +157.3, +157.4
     - +31.0, +31.0
   * - Register inputs
     - +1,954.4, +1,954.4
     - +247.2, +247.2
     - +2,154.4, +2,154.4
     - +133.8, +133.8
   * - Register outputs
     - +1,563.6, +1,563.5
     - +178.2, +178.2
     - +1,974.4, +1,974.4
     - +96.4, +96.4
   * - Scan inputs
     - +109.2, +110.0
     - +62.3, +63.2
     - +265.1, +265.2
     - +24.7, +24.8

Mode ``shift`` is listed below in the same way. The scan outputs' setup is
false in ``func``, and their hold is as in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Interface
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Ingress inputs
     - +6,600.2, +6,601.0
     - +16.9, +17.8
     - +6,773.6, +6,773.6
     - +11.3, +11.3
   * - ``in_ready``
     - +6,711.4, +6,712.1
     - +121.5, +122.6
     - +6,855.9, +6,855.8
     - +72.1, +72.2
   * - ``me_ready``
     - +6,706.9, +6,707.7
     - +21.1, +22.1
     - +6,826.1, +6,826.1
     - +6.5, +6.6
   * - ``me_data``, ``me_valid``
     - +6,708.7, +6,709.7
     - +67.9, +68.7
     - +6,838.3, +6,838.4
     - +31.0, +31.0
   * - Register inputs
     - +6,554.4, +6,554.4
     - +247.2, +247.2
     - +6,754.4, +6,754.4
     - +133.8, +133.8
   * - Register outputs
     - +6,163.6, +6,163.5
     - +178.2, +178.2
     - +6,574.4, +6,574.4
     - +96.4, +96.4
   * - Scan inputs
     - +6,607.7, +6,607.7
     - +62.3, +63.2
     - +6,766.1, +6,766.2
     - +24.7, +24.8
   * - Scan outputs
     - +6,392.5, +6,393.5
     - +163.6, +164.4
     - +6,656.4, +6,656.5
     - +83.9, +83.9

The small changes at the ports that the patch does not touch come from the
port budgets' reference register. The constraints take the register whose
clock arrival lies nearest the mean, and the patch moved the mean enough to
pick another one, with its own clock pessimism. The paths themselves are
rev B's.

Flat timing of rev C across the routed hierarchy (``make
flat-timing-revc``) is listed below in ps, with rev B's (R11) for
comparison.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Revision
     - ``func`` SS, setup / hold
     - ``func`` FF, setup / hold
     - ``shift`` SS, setup / hold
     - ``shift`` FF, setup / hold
   * - Rev B
     - +22.8 / +8.4
     - +140.0 / +9.0
     - +6,163.6 / +8.4
     - +6,574.4 / +9.0
   * - Rev C
     - +28.8 / +7.9
     - +139.8 / +8.8
     - +6,163.5 / +7.9
     - +6,574.4 / +8.8

The write-enable registers of the ingress now also feed the stall counter.
``wr_en[0]`` to stage 0's clock gate went from +445.5 to +334.3 ps, and
``wr_en[3]`` to stage 3's from +221.9 to +190.1 ps.

5. Proofs
=========

``make revc-proof`` proves, with SymbiYosys on smtbmc and Z3 in prove mode,
20 assertions on the patched ``wdec_core_regs``, five for each counter:
reset gives 0, a clear wins over an event, 0xFFFFFFFF stays without a
clear, a count never falls without a clear or reset, and otherwise the next
value is min(count + increment, 0xFFFFFFFF), the stall increment being one
for a held cycle, a beat written, or both. No reset is assumed at the start,
so the proof starts from every count. All 20 were proved by k-induction in
2 s. ``make revc-proof-frozen`` runs the same properties on the frozen
module, with the load-write input tied low. It fails as it must: the start
state breaks ``no_wrap``, ``saturation`` and ``next_value`` of all four
counters, with one trace a counter. The step passes only when each
counter's ``no_wrap`` is broken.

``make revc-equivalence`` compares the frozen RTL with the patched RTL. The
checker cannot pair their registers straight from the RTL, because the
clock gates that synthesis infers have no partner in its reference, so both
sides are synthesized without inferred clock gates, each netlist is proven
equal to its own RTL, and the two netlists are then compared register by
register. Each round lists at most 108 differing points, so the listed
register inputs are cut on both sides and the run repeats:

.. code-block:: text

   round 2, 108 points cut: exit 1
   round 3, 128 points cut: exit 0
   compare points        8784 (outputs 560, register inputs 4944, box pins 3280)
   differing points      128
   proven equal          8656
   PASS the 128 differing points are exactly the four counters' registers

The check fails on a list that is not exactly the 128 counter registers. It
was seen to fail on a copy with one more change in the register file (129
points) and on the frozen RTL against itself (0 points). The routed netlist
of rev C is proven equal to the patched RTL (``make route-wdec_revc``,
``EQUIVALENT wdec``).

6. Sign-off
===========

``signoff run signoff/wdec_revc.toml --record`` on rev C's final layout:

.. code-block:: text

   frozen: clock_tree, outline, ports, pins, pin_order 0 changes
   goals:  eco_changed_cells 141 (at most 500)
   slack:  setup/func/SS +27.1 ps, setup/func/FF +143.9 ps
           hold/func/SS +15.7 ps, hold/func/FF +4.0 ps
   bench:  12 runs, BENCH PASS, load_stalls in the loads run
   coverage: lines 100% (405 of 405), branches 99.6% (242 of 243)
   mutants: 100% (30 of 30, 1 proved equivalent), control 95% (19 of 20)
   ir:     1.28% (VDD and VSS), at most 2%
   SIGNOFF PASS wdec_revc: 30 passed

The branch that no run covers is the saturating arm of ``DROP_COUNT``
(``wdec_core_regs.v``, ``drop_sum[32]``), which needs 2^32 drops. The
control survivor is rev A's ``u_scale.rst_q`` in the stall-request register
(R09). A seeded draw (``--seed 2``, on the patched RTL before layout) left
``~stall_full`` stuck at 1 alive, which removes ``STALL_COUNT``'s
saturation and shows only after 2^32 - 1 counted cycles. Mutants held by
hand in the simulator survive for the same reason: each counter's full flag
held at 0, and the drop counter's carry held at 0. ``make
revc-proof-mutants`` runs the proof of section 5 on each of these four, and
each breaks that counter's ``saturation`` assertion; the step fails when a
mutation does not apply, as on the frozen counters. A held-and-written
cycle counted twice, or not at all, is caught only by ``load_stalls``.

The S1 test (``+test=loads +then=load_stalls``) runs the ``reload`` case
(1,072 payload beats written) with six refusals of 1, 4, 7, 2, 30 and 3
cycles, five of them while a load is written, and expects the beats written
plus n + 2 cycles for each refusal of n. On the frozen RTL the same bench
reads 59 where it expects 1,131, and fails.

7. Hand-off
===========

``make handoff REV=c`` built rev C's 51 files, the same set as rev A's and
rev B's, with rev B's constraints and rev C's own layout and whole run.
``make handoff-manifest REV=c`` added them to the manifest, and ``make
handoff-check REV=c`` passed, the port constraints of each mode and corner
loading against the top's LEF and timing view alone. The source latencies of
rev C's port constraints are 400.0, 287.6 and 223.7 ps for ``clk`` and
163.4, 119.4 and 93.9 ps for ``cfg_clk`` (SS, TT, FF).

8. What was not run
===================

The rev C bench ran in the sign-off's simulator and in the project's own,
with the partitions' assertions bound. The hand-made mutants of section 6
were run in the project's simulator only, outside the sign-off's draw.
Besides its default windows, the top's DRC of rev C was drawn with seeds 6
and 7 (``signoff run signoff/wdec_revc.toml --only drc --seed N``, 223 of
1,113 windows each), the same windows as rev A's and rev B's draws. Both
passed, with 0 judged markers (205,224 and 198,353 stock markers).
