================================================================================
R05 Port buffers, supply grid and V1 spacing of the partitions
================================================================================

.. Fixes for the electrical, IR-drop and DRC misses of the routed partitions

1. Failing items
================

The whole sign-off of the routed stage in R04 failed three checks, and a run
of the same checks on the scale partition failed the same three. The items
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Check
     - ``wdec_stage``
     - ``wdec_scale``
   * - electrical
     - ``code_valid``, ``wr_en``, ``scan_out[0]`` and ``scan_out[1]`` meet
       logic with no buffer
     - ``me_ready``, ``stall``, ``sum_valid``, ``scan_out[0]`` and
       ``scan_out[1]`` meet logic with no buffer
   * - ir
     - 1.36% on VDD and 1.32% on VSS, at ``clkbuf_leaf_3_clk``
       (34.29, 114.21) um
     - 1.40% on VDD and 1.29% on VSS, at ``clkbuf_3_1__f_clk``
       (21.55, 140.67) um
   * - drc
     - V1.S.3 at 13 places in 38 of 190 windows
     - V1.S.3 at 23 places in 36 of 95 windows

The partition's share of the IR-drop limit is 1% of the supply.

2. Diagnosis
============

Port buffers. The flow buffered no port on purpose. Most inputs ended on a
buffer only because hold repair put one behind them, and an input with two
loads or a lone flop load was left as it was. The scan outputs are driven
straight by the AND gates that hold them low while ``scan_en`` is low, and no
step put a buffer after them.

IR drop. The drop was rebuilt outside sign-off on the routed databases, with
the same instance powers, layer resistances and M6 pins as sources, and came
within 0.02% of sign-off's figure on both partitions. Varying the grid alone
on those placements showed three parts:

- The 18 nm M1 rails carried most of the drop. A cell midway between two M5
  sets 10.8 um apart is fed over 5.4 um of rail at about 70 ohm/um, and the
  clock buffers there showed the worst drop.
- Halving the M5 pitch alone left 0.81% at the stage's clock buffers.
- Once the logic was fixed, the SRAMs came next: their 8 mW each came down
  two M5 pairs of 0.12 um, which dropped 1.11% at the macros.

V1.S.3. Every marker sat where a rail's V1 array under an M5 strap met a V1 on
the next M2 track. At (28.224, 89.39) um the GDS holds the grid's array with
cuts from x = 28.227 um on the rail at y = 89.361 to 89.379 um, and a signal
V1 at x = 28.206 to 28.224 um, y = 89.406 to 89.424 um:

.. code-block:: text

   V1  28.2270 89.3610 28.2450 89.3790  VIA_via1_2_120_18_1_3_36_36
   V1  28.2060 89.4060 28.2240 89.4240  VIA_VIA12
   M2  28.2250 89.3610 28.3190 89.3790  VIA_via1_2_120_18_1_3_36_36

The corners stand 27.2 nm apart. The kit's rule for the rail via leaves 2 nm
of M2 past its outer cuts, so neither cut has a 5 nm M2 end cap and the deck
asks 30 nm. Two of the 13 stage markers were V1s inside ``SDFHx1`` cells, so
keeping signal vias away could not have cleared them. The rail's own cuts
needed M2 end caps.

3. Fix
======

Placement now buffers the ports right after the scan stitch and before
electrical repair. Each input that drives anything but one repeater gets a
``BUFx4`` behind it, and each output driven by logic gets one in front of it.
The buffer starts at its pin, and the port's net is held, so that later
repairs buffer behind the port buffer. Clock ports and nets without logic are
left out. The stage got 689 port buffers and the scale partition 529, and all
of them were still in place after routing.

The grid of both partitions now runs its rails on M1 and M2 together, as the
kit's own grid does, with vias M1 to M2 along each rail and M2 to M5 under
the straps. The M2 rail lowers the rail resistance to about 40% of M1 alone,
and it gives every rail V1 an end cap, which removes the cause of V1.S.3.
The core M5 pairs stand 5.4 um apart in place of 10.8 um, and each SRAM's two
M5 pairs are 0.216 um wide in place of 0.120 um. The M6 straps, the
partition's pins, are unchanged, so the tracks over the macros on M6 are as
they were, and the wider macro straps take about 8 more of the 348 M5 tracks
over a macro.

A first attempt kept the M1-only rails and drew the rail via's M2 on to
10 nm past its outer cuts. It cleared V1.S.3, but the router's checker in
sign-off then found 24 LEF58 end-of-line keepout markers on M2 between those
caps and signal wires on the rail's track, which the router had taken as
legal. The M2 rail leaves no line end there.

4. Figures before and after
===========================

The figures of both levels are listed below. Before is R04's whole sign-off
of the stage and a run of the same checks on R04's scale layout. After is
``signoff run signoff/LEVEL.toml --only
electrical,ir,drc,power,routing,placement,grid,slack`` on the layouts of
``make route-wdec_stage route-wdec_scale``.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Check and figure
     - Stage before
     - Stage after
     - Scale before
     - Scale after
   * - electrical, ports on logic
     - FAIL, 4
     - pass, 0
     - FAIL, 5
     - pass, 0
   * - ir, VDD / VSS (%)
     - FAIL, 1.361 / 1.318
     - pass, 0.460 / 0.450
     - FAIL, 1.399 / 1.291
     - pass, 0.446 / 0.439
   * - ir, worst place
     - clock buffer
     - SRAM ``lane[3]``
     - clock buffer
     - clock buffer
   * - drc, judged markers
     - FAIL, 13
     - pass, 0
     - FAIL, 23
     - pass, 0
   * - drc, stock markers (not judged)
     - 9,238
     - 13,048
     - 9,705
     - 13,163
   * - power (mW)
     - pass, 51.22
     - pass, 51.31
     - pass, 11.76
     - pass, 11.71
   * - routing, violations
     - pass, 0
     - pass, 0
     - pass, 0
     - pass, 0
   * - routing, wire length (um)
     - 209,118
     - 208,249
     - 128,235
     - 127,536
   * - placement, utilization (%)
     - pass, 51.76
     - pass, 51.73
     - pass, 57.39
     - pass, 57.08
   * - grid
     - pass
     - pass
     - pass
     - pass
   * - slack, setup at SS (ps)
     - pass, +39.5
     - pass, +34.9
     - pass, +18.1
     - pass, +26.2
   * - slack, hold at FF (ps)
     - pass, +13.9
     - pass, +11.9
     - pass, +11.6
     - pass, +11.9

The stock markers rose in V2.M3.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2, the via
arrays under wide straps, because the halved M5 pitch doubles the via stacks.
A second draw of the stage's windows (``--seed 7``) found no judged marker
either. Global route ended with no overflow on both levels, and M5 stayed at
24% (stage) and 22% (scale) of its capacity. The stage's pin channels are 24%
to 34% full at their middles and mouths, as before. Placement passed its
strict checks, the floorplan check (chains gated by ``scan_en``) and the
equivalence check of the placed netlist on both levels, and the clock trees
stayed at 206 ps (stage) and 235 ps (scale) against the 378 ps limit.

5. Not checked
==============

Only the eight checks above were run after the fix. Bench, gatesim, equiv
and rtl on the routed netlists, lvs, clocks, sdc and the other checks of a
whole sign-off were not rerun, and no whole sign-off of the scale partition
has been run. The DRC deck saw 38 of the stage's 190 windows in each of two
draws and 36 of the scale's 95. The top's grid shares the new M2 rails; its
placement runs with them, but the top has not been routed or signed off. The
partition views still come from placement and were not rebuilt.
