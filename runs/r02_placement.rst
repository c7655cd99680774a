================================================================================
R02 Placement of every level on the designed floorplan
================================================================================

.. First legal placement of the partitions and the top, with flat timing

1. Run
======

Every level was taken from synthesis through the floorplan, the scan flop
swap, taps, the power grid, timing-driven global placement, electrical repair
and legalization (``make place flat-timing``, four threads). The partitions
were sized from their synthesized area and the top was built from the
partitions' outlines and placed with their timing views. Timing is at the slow
corner with placement parasitics and ideal clocks, with the 5% derates and 10%
on the SRAMs.

2. Outlines
===========

The outlines that the floorplan step derived are listed below, from each
level's ``floorplan_sizing.rpt``. The reserve for scan flops, SRAM hold
buffers, the clock tree and repair is added to the synthesized area before
the core is sized to the utilization target.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Area to place (um2)
     - Target
     - Core (um)
     - Die (um)
   * - ``wdec_stage``
     - 9,123 (5,618 of macros)
     - 53%
     - 94.986 x 181.440
     - 97.146 x 185.760
   * - ``wdec_scale``
     - 4,443
     - 58%
     - 42.228 x 181.440
     - 44.388 x 185.760
   * - ``wdec``
     - 1,538 in the top strip
     - 50% of the strip
     - 473.148 x 207.900
     - 479.172 x 212.220

The partitions came out 185.76 um tall against the plan's 160 um, because the
stage holds 23,433 cells against the 20,000 of the estimate. The die is
therefore 2.26:1 rather than 5:2. The top strip is 22.14 um tall: its cells
need only 7.6 um at 50%, but the 378 nets that run along it past
``u_stage0`` need 21.9 um at 65% of the M4 and M6 tracks.

3. Results
==========

The placed figures are listed below, from ``placed_summary.rpt`` and
``flat_timing.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Level
     - Utilization
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - ``wdec_stage``
     - 50.3%
     - +20.9
     - 0
     - not timed alone
   * - ``wdec_scale``
     - 53.7%
     - +14.5
     - 0
     - not timed alone
   * - ``wdec``
     - 83.9% with blocks
     - +50.5
     - 0
     - not timed alone
   * - flat, slow corner
     - 
     - -1.8
     - -1.8
     - +31.5
   * - flat, fast corner
     - 
     - +133.4
     - 0
     - +11.5

The worst boundary paths in flat timing at the slow corner are the codes from
the ingress into ``u_stage0`` (+104.7 ps), ``me_ready`` at 590 ps into the
scale's FIFO count (+89.6 ps) and the ``me_data`` output register to the east
pins (+86.1 ps). The partial sums between stages keep +529 ps.

4. Diagnosis and fixes
======================

The first placement of the top missed by 14.1 ps (TNS -56.4 ps). The path lay
inside the ingress, where a BUFx2 drove 27 fF with a 222 ps slew, and global
placement had left the wide enables unbuffered. ``repair_design`` and
detailed placement were added after global placement. The top then met with
+50.5 ps and flat timing went from -6.1 to -1.8 ps.

The legality check then failed on 1,248 taps under the pin channels' density
caps. The caps only guide global placement, so they are removed once the cells
are legal, which also leaves the channels free for the SRAM hold buffers
that later steps add.

Without a fence, the ingress landed at x = 120 um and the counters in channel
2, and the top missed by 168 ps. The ingress, the counters, the register file
and the first rank of each code-skew line are fenced into the western third of
the top strip, and ``stall_mid`` at the middle of the die.

5. Not checked
==============

The top's placement still reports ten unconstrained ``scan_out`` ports, which
the partitions tie low until the chains are stitched. The -1.8 ps flat miss
lies inside a stage and is left to timing repair after the clock tree. No
global route was run, so the pin channels' congestion (review R12) is not yet
measured. Hold is with ideal clocks only.
