================================================================================
R17 1.2 GHz grade: engine-bus trial
================================================================================

.. me_ready and the me_* outputs at the grade's budgets, before the rest of closure

1. Question
===========

At 909 ps rev C kept +26.7 ps of ``me_ready``'s 292 ps (R14), so at the
grade's 264 ps it would land near -1.3 ps. The same path held rev C's worst
FF hold, +4.0 ps. The trial lays out the scale partition at the grade's
budgets (specification, section 12.2: 595 ps at its ``me_*`` pins, 211 ps
inside) and the top in rev C's die, and reads setup at SS and hold at FF on
``me_ready`` and the ``me_*`` outputs, in the partition alone and in flat
timing across the routed hierarchy (``make route-1200 flat-timing-1200``).
The output stage is rev C's RTL, unchanged.

2. First layout
===============

The scale partition alone (``build/pnr/wdec_scale_1200/reports/final_summary.rpt``):
setup +12.6 ps at SS, the worst path being ``me_ready`` into
``g_out_group[28].u_data_gate.u_icg/ENA``; hold +11.6 / +10.1 ps (SS / FF).

Flat timing of the first top (func, extracted parasitics of every level):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Section
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``me_ready`` into ``u_scale``
     - +19.4
     - +26.9
     - +121.4
     - +17.8
   * - ``u_scale`` to the ``me_*`` outputs
     - **-35.3**
     - +53.7
     - +123.1
     - +26.5
   * - Rev C, ``me_ready`` (at 909 ps)
     - +28.8
     - +15.7
     - +139.8
     - +8.8
   * - Rev C, ``me_*`` outputs (at 909 ps)
     - +47.8
     - +96.5
     - +159.7
     - +25.8

``me_ready`` met. Its top terms came to 19.3 ps for the pin and an SLVT
``BUFx6f`` port buffer, against the 24 ps that the budget takes, and its FF
hold rose from rev C's +8.8 ps to +17.8 ps.

The outputs missed. The worst, ``me_data[339]``, had two ``BUFx4`` hold
buffers between ``u_scale``'s pin and its port buffer, 41.5 and 40.8 ps at
SS. The top's timing repair put them there on global routes: the grade's top
inserted 699 hold buffers at that step (rev A's: 482), since the top's clock
wires read later at FF before extraction than after (R10, section 5). On the
extracted layout that output read +56.0 ps of FF hold in the top's own
timing, of which the two buffers gave 31.5 ps, so about +24 ps without them;
``me_data[221]``, which had no hold buffer, read +26.0 ps.

3. Change
=========

The outputs of the engine bus leave ``u_scale``'s output registers, which
stand at its east edge; their clock-to-output at FF holds the die's pins
with no padding. The grade's top (``flow/wdec_1200.cfg.tcl``,
``hold_partition_outputs``) therefore holds the net from each partition
output to the repeater at its port, as every port's own net is already
held, so that no repair pads it; the port repeaters may still be sized. 523
nets were held. Hold at FF is then judged on the extracted layout by the
route step's repair and by flat timing.

4. Result
=========

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Section, flat timing
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``me_ready`` into ``u_scale``
     - +18.2
     - +27.7
     - +120.4
     - +18.1
   * - ``u_scale`` to the ``me_*`` outputs
     - +18.1
     - +58.1
     - +140.3
     - +18.5

The top alone reads +11.4 ps of setup at SS and +11.0 / +10.1 ps of hold
(SS / FF) after the route step (``final_summary.rpt``). The output stage
needed no redesign: ``me_ready`` stays unregistered with rev C's endpoints,
and no register rank was added.
