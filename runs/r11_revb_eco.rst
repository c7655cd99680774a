================================================================================
R11 Rev B timing ECO
================================================================================

.. The rev B ECO on rev A's final routed database, its causes, changes and sign-off

1. Design and inputs
====================

Rev B takes rev A's final routed top (``build/pnr/wdec/final.odb`` with its
extracted parasitics and the partitions' views, R10) and changes it in
place. The 259 ingress pins move to the western third of the north edge,
the matrix-engine budgets rise from 500 to 590 ps, and the clock tree, the
registers, the outline and every other pin stay. ``make route-wdec_revb``
runs the edit step (``flow/eco_revb_edit.tcl``), the top's own route and
finish steps and the GDS merge into ``build/pnr/wdec_revb``, and
``scripts/eco_report.py`` compares the result with rev A. Both revisions
use the same partitions.

2. Cause of the me_ready miss
=============================

The scripts were first run on the R08 layout, where ``me_ready`` missed
setup by 29.6 ps at 590 ps in the sign-off's timing. The die pin and the
partition pin lie 7 um apart, and the wire adds under 1 ps. The top's share
is its port buffer, a regular-threshold ``BUFx4`` of 45.4 ps at SS:

.. code-block:: text

   500.0  909.6 v input external delay
     1.5  911.2 v me_ready (in)
    45.4  956.6 v port_buffer3346/Y (BUFx4_ASAP7_75t_R)
     0.5  957.1 v u_scale/me_ready (wdec_scale)

Of sixteen buffers of the three flavours tried in its place,
``BUFx6f_ASAP7_75t_SL`` was the fastest, at about 22 ps. The port needs a
buffer (the sign-off's ``port_buffers`` item failed on a trial without one),
so the top cannot go lower. The scale partition had left the top 20 ps, and
rev B's first whole sign-off on the R10 layout still missed by 7.5 ps at SS.
The route step's hold repair had also sized the faster buffer back to the
``BUFx4``. Rev A's scale partition now closes ``me_ready`` at 630 ps at its
pin, leaving the top 40 ps, and the ECO holds its buffer with
``set_dont_touch``.

3. ECO steps and pins
=====================

The edit step reads rev A's database with its extracted parasitics, holds
every cell and net of the clock network, resizes the ``me_ready`` port
buffer and places the ingress pins. Unchanged cells are locked while the
changed ones are legalized, and the wires of every net whose pins or cells
changed are removed before the incremental global route. The ingress pins
take the north-west corner of the north edge in rev A's order:
``in_valid``, ``in_ready``, ``in_first`` and ``in_data[127:0]`` on M5 at
0.096 um (x = 1.020 to 13.500 um), and ``in_data[255:128]`` on M7 at
0.128 um (x = 1.040 to 17.296 um). On the R08 layout, pins at the east end
of the western third (next to where that layout's ingress sat) made the
route step add 681 to 766 hold buffers; rev A's ingress now stands in the
north-west corner, beside both pin sets.

4. Changes
==========

The changed cells and nets are listed below, from ``scripts/eco_report.py``
and the sign-off's ``frozen`` check, which agree.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Cells added, removed, resized, moved
     - 22, 0, 10, 2 (34 of the goal's 1,500)
   * - Nets rerouted
     - 288, and 22 new nets
   * - Hold buffers on extracted wires
     - 22
   * - Router and antenna violations
     - 0 and 0
   * - ``frozen``: logic, clock tree, outline, ports, pins, pin order
     - 0 changes outside ``in_*``

The ingress wires from each pin to its net's cells are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Layout
     - Edge
     - Layer
     - Ports
     - Total (um)
     - Mean (um)
     - Longest (um)
   * - Rev A
     - West
     - M4
     - 131
     - 5,502.1
     - 42.0
     - 126.4
   * - Rev A
     - West
     - M6
     - 128
     - 14,404.9
     - 112.5
     - 168.7
   * - Rev B
     - North
     - M5
     - 131
     - 6,987.3
     - 53.3
     - 129.3
   * - Rev B
     - North
     - M7
     - 128
     - 14,989.1
     - 117.1
     - 179.4

5. Timing
=========

The worst slack of each interface under rev B's constraints is listed
below in ps, rev A's layout then rev B's, from ``scripts/interface_slack.tcl``
with one corner a session. Mode ``func``:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Interface
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Ingress inputs
     - +107.2, +99.2
     - +14.0, +16.9
     - +278.3, +272.6
     - +9.4, +11.3
   * - ``in_ready``
     - +191.1, +210.4
     - +134.5, +121.5
     - +328.8, +354.9
     - +76.6, +72.1
   * - ``me_ready``
     - -0.0, +25.9
     - +38.8, +21.1
     - +133.8, +145.1
     - +13.9, +6.5
   * - ``me_data``, ``me_valid``
     - +26.8, +27.7
     - +64.5, +67.9
     - +156.6, +157.3
     - +28.8, +31.0
   * - Register inputs
     - +1,954.2, +1,954.4
     - +247.2, +247.2
     - +2,154.5, +2,154.4
     - +133.8, +133.8
   * - Register outputs
     - +1,563.4, +1,563.6
     - +178.3, +178.2
     - +1,974.3, +1,974.4
     - +96.4, +96.4
   * - Scan inputs
     - +105.7, +109.2
     - +60.3, +62.3
     - +262.9, +265.1
     - +24.0, +24.7

In mode ``shift`` every setup slack is above +6,163 ps in both layouts and
hold equals ``func``. The scan outputs' setup is false in ``func`` and was
not reported.

6. Sign-off
===========

``signoff run signoff/wdec_revb.toml --record`` on rev B's final layout:

.. code-block:: text

   frozen: logic, clock_tree, outline, ports, pins, pin_order 0 changes
   goals:  eco_changed_cells 34 (at most 1500)
   slack:  setup/func/SS +26.7 ps, setup/func/FF +143.8 ps
           hold/func/SS +15.1 ps, hold/func/FF +3.9 ps
   ir:     1.27% (VDD), 1.28% (VSS), at most 2%
   SIGNOFF PASS wdec_revb: 30 passed

Flat timing of rev B (``make flat-timing-revb``) meets setup by +22.8 ps
(SS) and +140.0 ps (FF) and hold by +8.4 and +9.0 ps in ``func``, with
``me_ready`` at +29.4 ps and the engine bus at +22.8 ps at SS; ``shift``
setup +6,163.6 / +6,574.4 ps.

7. Not run
==========

No DRC window beyond the sign-off's default draw (223 of 1,113) was run on
rev B. The scale partition's change is a change of rev A before its
closure, not a partition ECO.
