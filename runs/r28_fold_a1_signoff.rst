================================================================================
R28 Stepping A1: sign-off, own checks, hand-off and abstract against flat
================================================================================

.. A1's whole run, the project's checks on its layout, its hand-off views, and the port-by-port comparison for A0 and A1

1. Whole run
============

``signoff run signoff/wdec_fold_a1.toml --record`` on the final layout of
R27 gave **SIGNOFF PASS, 30 checks** (antenna, rebuilt, faults and record
not applicable). The configuration includes the fold's locked limits and
bumps unchanged. A first whole run was stopped at ten minutes, because the
testbench patch changed while it ran; the figures below are all from the
second.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A1
     - A0 (R24)
   * - Setup, ``func``, SS / FF
     - +21.6 / +139.3 ps
     - +20.9 / +138.9 ps
   * - Hold, ``func``, SS / FF
     - +14.4 / +7.1 ps
     - +13.4 / +6.9 ps
   * - Setup, ``shift``, SS / FF
     - +6,425.9 / +6,690.4 ps
     - +6,448.2 / +6,696.6 ps
   * - Frozen: base layers, placement, clock tree, ports, pins, pin order,
       outline
     - 0 changes each; 0 cells added, removed, resized or moved; 30 nets
       rerouted by the check's own count
     - 
   * - Equivalence with the patched RTL (equiv, rtl)
     - passed
     - passed
   * - Testbench, gate simulation, on the patched RTL and on A1's netlist
     - 16 and 24 items passed; 32 weights a cycle, latency 25
     - 32; 25
   * - Mutants, all / control; coverage, lines / branches
     - 100% / 95%; 100% / 99.6%
     - 100% / 95%; 100% / 99.6%
   * - Worst slew, SS
     - 247.5 ps at ``spare_13_123/A`` (bit 7's old data net), limit 320 ps
     - 
   * - Clock slew at a register, TT; port registers from the mean, SS
     - 28.2 ps; 9.2 ps
     - 28.2 ps; 10.2 ps
   * - IR drop, ``VDD`` / ``VSS``; power, TT, workload
     - 1.473% / 1.327%; 240.7 mW
     - 1.473% / 1.327%; 240.7 mW
   * - DRC
     - the default 237 of 1,184 windows, no judged marker
     - the same windows and seed 6

The frozen check counts 30 rerouted nets where the stage routed 29 again.
A comparison of both DEF files' routes names the thirtieth: ``_05347_``, a
signal net from ``_10529_`` to ``rebuffer1472`` in the spine, which the
detailed router moved as a neighbour of the new wires. No clock net moved.

2. Own checks on A1
===================

Each ran on A1's final layout and netlist:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Result
   * - ``make flat-timing-fold-a1``, ``func``, setup SS / FF
     - +18.8 / +132.8 ps (A0 +16.3 / +134.7)
   * - Flat, ``func``, hold SS / FF
     - +10.6 / +10.1 ps (A0 +8.1 / +10.1)
   * - Flat, ``shift``, setup SS / FF; hold SS / FF
     - +6,394.3 / +6,676.1 ps; +10.6 / +10.1 ps
   * - Flat: ``me_ready``; engine-bus outputs; issue path into
       ``u_stage0``, setup SS
     - +20.4; +18.8; +148.7 ps (A0 +18.0; +16.3; +149.0)
   * - Flat: turn into and out of the rank, setup SS
     - +425.8; +402.9 ps, as A0
   * - Insertion delay at SS, largest over 18,937 clock pins (M3)
     - 415.6 ps, as A0 (limit 595 ps)
   * - Port registers from the mean, SS / FF (M3)
     - 10.2 / 11.1 ps, as A0 (limit 30 ps)
   * - Clock slew at a register clock pin, SS / FF (M3)
     - 45.4 / 25.8 ps, as A0
   * - ``make equivalence-routed-fold-a1``
     - EQUIVALENT
   * - ``make scan-shift-fold-a1``: the top, and all 13 chains assembled
     - SCAN SHIFT PASS, 1,764 and 3,437 cycles
   * - ``make reset-x-fold-a1``
     - RESET X PASS
   * - ``make floorplan-check-fold-a1``
     - passed, with 14 spare gates used as the edit list gives them
   * - ``make floorplan-check-fold-a1-negative`` (without the edit list)
     - refused: 42 faults at the used spares
   * - ``make scan-enable-fold-a1``
     - every SE pin within 6,973 ps; worst setup +4,808.8 ps at SS
   * - ``make slvt-share-fold-a1``
     - 18.2%, limit 25%
   * - ``make bench-fold-a1-rtl`` on A1's RTL
     - all ten directed tests passed
   * - ``make bench-fold-a1-negative`` on A0's RTL (M2)
     - the five differing tests failed with their own mismatch (disabled
       load: grew by 1, expected 0; disabled cut: grew by 2, expected 1;
       in-range load meeting a ``CTRL`` write: discarded and counted;
       ``STEPPING`` read and write then read: reads 0, expected 0xA1); the
       five others passed
   * - ``make mask-changes-fold-a1``
     - PASS: M2 to M7 and V1 to V6 change; every base layer, M1, V0, V7,
       V8, M8, M9 and the outline equal A0's
   * - ``make mask-changes-negative``
     - a copy of A0 with one cell moved by a site failed with 14 base
       layers named
   * - ``make eco-fold-a1-start-negative`` (M1)
     - the stage stopped before any edit
   * - ``make points-fold-a1-negative``
     - the proof refused a wrong cut point

The in-range load that meets a ``CTRL`` write is a fifth test whose outcome
differs between the steppings: A0 counts every load header that it
discards, so the test's check that none is discarded and counted fails
there. Its past-the-end twin passes on both, as the design review's M2 asks
of the race.

3. Hand-off
===========

``make handoff REV=fold_a1`` wrote 51 files, and ``make handoff-manifest``
added their rows. ``make handoff-check REV=fold_a1`` passed: the files equal
the manifest, and the port constraints load against the abstract in all six
modes and corners. Against A0's rows, the LEF abstract, the pin table and
both modes' constraints are identical, and so are the partitions' files. The
GDS, DEF, database, netlist, parasitics, timing views and port constraints
change. The port constraints change because the register nearest the mean
clock arrival is another one on A1 (``u_ingress.scales[119]``, early and
late 342.8 and 404.1 ps at SS, against ``u_ingress.row_data[3][112]`` at
345.1 and 401.8 ps on A0), while the mean moved by 0.1 ps.

4. Abstract against flat timing
===============================

``make abstract-flat-fold`` and ``make abstract-flat-fold-a1`` timed every
``in_*``, ``me_*`` and ``reg_*`` port from the top's timing view with its
port constraints, and flat across the routed hierarchy, setup at SS and
hold at FF. The worst slack by group (ps):

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Group, check
     - A0 abstract / flat
     - A1 abstract / flat
     - A0 difference range
     - A1 difference range
   * - ``in_*``, setup
     - +103.5 / +103.5
     - +101.0 / +105.8
     - -12.6 to 0.0
     - -17.4 to -4.8
   * - ``in_*``, hold
     - +10.2 / +13.9
     - +10.7 / +12.1
     - -12.3 to +1.2
     - -2.2 to +3.7
   * - ``me_*``, setup
     - +1.7 / +16.3
     - -0.6 / +18.8
     - -14.9 to +3.3
     - -19.7 to -1.4
   * - ``me_*``, hold
     - +11.8 / +19.1
     - +12.4 / +17.2
     - -7.3 to -6.3
     - -4.8 to +0.3
   * - ``reg_*``, setup
     - +1,908.4 / +1,928.0
     - +1,907.0 / +1,926.6
     - -33.5 to -0.6
     - -33.5 to -0.6
   * - ``reg_*``, hold
     - +80.3 / +78.5
     - +83.2 / +81.7
     - -17.4 to +2.1
     - -17.4 to +2.1

The difference is the abstract's slack less the flat one. It exceeds 5 ps
at 1,121 port checks on A0 and 837 on A1, and at every one of them the
abstract reads less slack than flat timing. The abstract is optimistic by
at most 3.3 ps (A0, ``me_ready`` setup) and 3.7 ps (A1, ``in_data[227]``
hold). The terms, read from the full clock-expanded paths on A0:

- Clock reconvergence credit: flat timing credits the clock path that the
  launching register shares with the reference register, and a virtual
  clock has none. 13.5 ps at SS and 11.8 to 15.3 ps at FF on the outputs in
  ``clk``, 18.3 to 31.8 ps on the ``reg_*`` outputs.
- The reference register: the view's session takes the top's register
  nearest the mean, flat timing the nearest over all 18,921 registers of
  the hierarchy. +4.8 ps on output setup and +2.7 ps on output hold on A0.
- Arcs folded into the views: the scale partition's view and the top's
  view writer give ``me_data`` 5.9 ps more launch delay at SS, and
  ``me_ready`` 3.3 ps less setup need. The abstract puts the port driver
  on a pin's whole capacitance, up to 14.2 ps more on ``in_data``.

On A1, ``me_data[99]`` reads -0.6 ps in the abstract against +18.8 ps flat
(-19.4 ps). Against A0's -14.6 ps, 2.3 ps come from the new reference
register's earlier early arrival (section 3) and 2.5 ps from flat timing's
gain on the re-extracted layout. The abstract's -0.6 ps is pessimism of
the view against the budget of 590 ps; the sign-off's output check on A1,
which takes the reconvergence credit, reads +59.3 ps there. The views were
not changed: writing the top's view over the partitions' routed netlists
and parasitics raised ``me_*`` setup from +1.7 to +6.0 ps on A0 in a trial,
but it would change A0's released views too. It is listed as open.

5. Not checked
==============

- DRC of A1 ran on the default windows only, with no seeded draw.
- The saturation test presets ``DROP_COUNT`` through a wrapper that reaches
  into the design, so it runs on the RTL only, not in the sign-off's runs
  or on the netlist.
- The race test finds a wrong ``LOAD_EN`` sample only when a header is
  parsed in the cycle in which ``LOAD_EN`` changes, and for a load past the
  end no outcome shows which sample decided the count.
- The extracted capacitance of 1,347 nets that were not routed again
  changed by coupling to the new wires; the whole run and flat timing read
  them, and nothing else did.
