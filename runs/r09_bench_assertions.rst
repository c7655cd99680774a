================================================================================
R09 Assertions inside the partitions
================================================================================

.. Reset and SRAM clock assertions for the mutants that no port shows

1. Cause
========

Three control mutants survive every draw that contains them, because their
only effect stays inside a partition or inside the reset. They are listed
below as the sign-off's mutant reports give them.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Draw
     - Mutant
     - Effect
   * - ``wdec_stage``, default draw, mutant 2
     - ``rtl/wdec_clock_gate.v:12: lane[0].u_lane.u_ram.u_clock_gate.enable
       stuck at 1 at pin ENA of lane[3].u_lane.u_ram.u_clock_gate.u_icg``
     - The macro is clocked in idle and stalled cycles with its chip enable
       low. Only power changes.
   * - ``wdec``, control draw, mutant 98
     - ``rtl/wdec_scale.v:156: u_scale.rst_q stuck at 1 in 'if (!rst_q)
       begin', in the logic of u_scale.stall_req_reg``
     - A stall request from before a reset stays high for one more edge,
       while every counter is still in reset.
   * - ``wdec_stage``, ``--seed 11``, mutant 96
     - ``rtl/wdec_stage.v:31: rst_n_q stuck at 1``
     - The stage's valid bits and its write register are not reset. They
       drain once the stall is released during the reset, so a write held by
       the stall still lands.

With the copies of the RTL that carry each mutant by hand, every run of the
testbench passed on all three in the simulator, so none of them reaches a
port.

2. Fix
======

The specification defines each of these behaviours inside a partition, so
they are checked by assertions bound to the ports of the partitions and of
the macro (``tb/wdec_checks.sv``). A port exists under the same name in the
RTL and in every netlist, so the same checks run on both, and a missing port
stops the elaboration. Each check prints its count of checked cycles, and a
run fails if one of the 21 checks did not report or never saw its condition.

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - Bound to
     - Assertion
     - Source
   * - ``fakeram_256x128``
     - No clock edge with ``ce_in`` low
     - Specification, sections 4.1 and 5.3
   * - ``wdec_stage``
     - ``sum_valid`` low two edges after ``rst_n`` is seen low
     - Specification, sections 4.1, 7.2 and 7.4
   * - ``wdec_scale``
     - ``stall_req`` and ``me_valid`` low two edges after ``rst_n`` is seen
       low
     - Specification, sections 4.2, 7.2 and 7.4

The checks run with every run of the testbench in ``make bench-checks`` (RTL)
and ``make bench-checks-routed`` (the routed netlists of all three levels).
They stay out of the sign-off's testbench, because the sign-off's design
check does not let a testbench reach inside the design. They therefore do not
count in the sign-off's mutant score.

The core reset test also gained a port test for a reset while the stall
holds a codebook load in its write path. A payload beat accepted at or after
the refusal edge must not be written, and the written entries must form a
prefix of the load (interface, section 7.1). The specification does not fix
the delay from a payload beat's acceptance to its write, so the test cannot
say which beat before the refusal is the last written. On the design, entries
0 to 8 are written and the beat of entry 10 came at the refusal. With mutant
96, entry 9 is also written, which the test allows.

The four-state reset simulation now has a second target,
``make reset-x-routed``, which runs the same testbench on the routed
netlists. The cell models gained the fill cells of every threshold flavour,
which only the routed netlists contain.

3. Results
==========

The sign-off's function checks were run before and after the change
(``signoff run signoff/<level>.toml --only
lock,design,bench,coverage,mutants -j 4``). Both runs of each level and seed drew the
same mutants. The figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - ``wdec_stage`` default draw, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - ``wdec_stage`` ``--seed 11``, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
   * - ``wdec``, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
   * - Lines and branches covered, ``wdec``
     - 405 of 405, 241 of 241
     - 405 of 405, 241 of 241
   * - RTL simulation of all runs, ``wdec_stage``
     - 4.1 s
     - 5.1 s
   * - ``make bench-checks``, RTL / routed netlists
     - not present
     - 12 of 12 / 12 of 12 runs pass
   * - ``make reset-x-routed``
     - not present
     - ``RESET X PASS``

Each check was seen to fail once, on the copies below. The RTL copies were
made in the build folder, and the netlist copies were never written back.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Bad input
     - Result
   * - RTL, SRAM clock gate enable tied high
     - Macro clock check failed in all 12 runs
   * - Routed ``wdec_stage``, one SRAM gate's ENA tied high
     - Macro clock check failed in all 12 runs, for ``lane[2]`` only
   * - RTL, mutant 98 applied
     - Scale reset check failed in all 12 runs. From a zero start it failed
       at both resets under a held ``me_ready`` (``stall_req`` 1)
   * - RTL, mutant 96 applied
     - Stage reset check failed in all 12 runs, in every stage
   * - Routed ``wdec_stage``, ``rst_n_q`` input tied high
     - Stage reset check failed in all 12 runs
   * - Check bound to a port name that does not exist
     - Elaboration stopped (``is not declared``), exit 1
   * - RTL, mutant 96 and the top's write register without reset
     - Held load test failed: entry 10 written although its beat came at
       the refusal
   * - Routed ``wdec_scale``, ``rst_q`` input cut
     - ``reset-x-routed`` failed: 62 unknown control outputs

4. Misses
=========

All three mutants still survive in the sign-off, because only a testbench
that reaches inside the design can see them. They are caught by
``make bench-checks``, which the sign-off does not run, and which is not yet
in the step lists of ``make ci`` and ``make signoff``. Neither is
``make reset-x-routed``.

The routed netlists were those of the build at the time of the runs, before
the layouts are built again. The changed testbench passed the sign-off's
gate-level check of ``wdec_stage`` (``--only gatesim``, 24 of 24 items, the
synthesized and the final netlist from three random starts and from all
ones). That check was not run for ``wdec`` and ``wdec_scale``, and the
assertions were not run on the synthesized netlists.
