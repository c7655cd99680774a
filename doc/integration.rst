================================================================================
WDEC integration notes
================================================================================

.. What the chip top needs to place, clock, reset, test and power the block

1. Block
========

WDEC is a hardened ASAP7 block that expands residual vector-quantized weights
to FP16 for one matrix engine. The accelerator carries 64 copies, one beside
each engine. The block runs at 1.1 GHz at SS, 0.63 V, 100 C. Its trial
floorplan is 479.172 x 212.220 um (aspect 2.26), long side east-west. The
outline is frozen at RTL freeze, which has not happened yet, and the final
size comes with the LEF view. The ports, packets, registers and resets are
defined in the WDEC interface specification, and the design in the WDEC
specification.

2. Ports and edges
==================

The port groups are listed below with their clocks and edges, as the trial
floorplan places them. Positions are measured from the block's lower left
corner, and the LEF view gives every pin's exact place.

.. list-table::
   :header-rows: 1
   :widths: 18 30 10 42

   * - Group
     - Ports
     - Clock
     - Edge and position
   * - Ingress (NoC)
     - ``in_valid``, ``in_ready``, ``in_first``, ``in_data[255:0]``
     - ``clk``
     - Rev A: west, y = 208.59 to 224.85 um (in the strip, 21.8 um below the
       north edge), on M4 (``in_data[127:0]`` and the control ports) and M6
       (``in_data[255:128]``). Rev B: north, western third
   * - Matrix-engine bus
     - ``me_valid``, ``me_ready``, ``me_data[511:0]``
     - ``clk``
     - East on M4, y = 21.18 to 168.92 um, in line with the scale
       partition's pins, ``me_valid`` and ``me_ready`` at the centre
   * - Core clock
     - ``clk``
     - 
     - North on M5, at the middle (x = 239.58 um)
   * - Register port
     - ``reg_req``, ``reg_ack``, ``reg_we``, ``reg_addr[3:0]``,
       ``reg_wdata[31:0]``, ``reg_rdata[31:0]``, ``cfg_clk``, ``cfg_rst_n``
     - ``cfg_clk``
     - South on M5, at the mouth of the first channel between partitions
       (x = 101.63 to 108.73 um)
   * - Core reset and scan enable
     - ``rst_n``, ``scan_en``
     - 
     - South on M5, at the mouth of the second channel (x = 211.88 to
       212.08 um)
   * - Scan chains
     - ``scan_in[12:0]``, ``scan_out[12:0]``
     - ``clk``, ``cfg_clk``
     - South on M5. Chain 0 with the register port, chains 1 and 2 at the
       second channel, chains 3 to 12 each under its partition
       (x = 27.80 to 454.33 um)
   * - Supplies
     - ``VDD``, ``VSS``
     - 
     - M9 straps over the whole block

3. Clocks
=========

``clk`` is 1.1 GHz (909 ps) and ``cfg_clk`` 250 MHz (4 ns), asynchronous to
each other. In shift mode both run at 100 MHz. The block's insertion delay,
from the ``clk`` pin to every register and SRAM clock, is at most 595 ps at
SS, and the timing views give the exact figure.

The port budgets count from the mean clock arrival at the block's port
registers. They assume that the chip's clock network delivers ``clk`` to the
interface registers of the matrix engine and of the NoC router with that same
latency. Any difference between the two latencies comes out of the chip's
share of the budget on that interface.

4. Port budgets
===============

The budgets are listed below. Input and output delays are the chip's share of
each path, from its launching register's clock to the block's pin and from
the block's pin to its capturing register's setup. The block keeps the rest of
the period less 27 ps of setup uncertainty. Every port is budgeted with a
``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 24 14 20 20 22

   * - Ports
     - Mode
     - Input delay (chip)
     - Output delay (chip)
     - Left in the block
   * - ``in_*``
     - functional
     - 410 ps
     - 410 ps
     - 472 ps
   * - ``me_*``, rev A
     - functional
     - 500 ps
     - 500 ps
     - 382 ps
   * - ``me_*``, rev B
     - functional
     - 590 ps
     - 590 ps
     - 292 ps
   * - ``scan_in[12:1]``, ``scan_out[12:1]``
     - functional
     - 410 ps
     - 410 ps
     - 472 ps
   * - ``reg_*``, ``scan_in[0]``, ``scan_out[0]``
     - functional
     - 1.6 ns
     - 1.6 ns
     - 2.373 ns
   * - every port
     - shift
     - 3 ns
     - 3 ns
     - 6.973 ns

Every ingress and matrix-engine port except ``me_ready`` is registered at its
pin inside the block. ``in_ready`` and ``me_valid`` never depend on
``in_valid`` or ``me_ready`` in the same cycle. ``me_ready`` is the one
unregistered input and reaches only the output stage next to its pin.

5. Resets
=========

Both resets are active low and may be asserted at any time, asynchronously to
both clocks. Each is synchronized inside the block, and every reset is
synchronous, so both clocks must run while a reset is held. The minimum
lengths are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Minimum length
     - Domain cleared
   * - ``rst_n``
     - 32 ``clk`` cycles and 6 ``cfg_clk`` cycles
     - Core: pipeline, group buffer, framing, loads in progress, counters
   * - ``cfg_rst_n``
     - 8 ``clk`` cycles and 8 ``cfg_clk`` cycles
     - Configuration: ``CTRL`` and the register port

The resets may be held together or alone. Codebook contents survive both.
While the core is in reset, ``in_ready`` and ``me_valid`` are low, and the
NoC may keep presenting beats, which the block discards until the next header.
After the reset, the first beat and the first register access are served
normally.

6. Register port
================

The register port is a four-phase request and acknowledge handshake,
synchronous to ``cfg_clk``. The chip's requester must run on ``cfg_clk``, or
synchronize to it. It drives ``reg_we``, ``reg_addr`` and ``reg_wdata``,
holds them stable while ``reg_req`` is high, and raises ``reg_req``. The block
raises ``reg_ack``, and after a read ``reg_rdata`` is valid while ``reg_ack``
is high. The requester then lowers ``reg_req``, the block lowers ``reg_ack``,
and the requester may raise ``reg_req`` again in the cycle after it sees
``reg_ack`` low. An access to ``ID`` or ``CTRL`` completes within 4
``cfg_clk`` cycles and an access to a counter within 12 while the core runs.
Counter accesses wait while the core is in reset, and any access made during a
configuration reset is dropped and must be repeated.

7. Scan
=======

The block has full scan with 13 chains. Chain 0 holds the ``cfg_clk``
registers and is shifted by ``cfg_clk``. Chains 1 to 12 hold the core
registers and are shifted by ``clk``. The chip's test controller runs both
clocks at 100 MHz with ``scan_en`` high to shift. ``scan_en`` also opens every
clock gate in the block. The scan outputs are low while ``scan_en`` is low,
so they can be left unconnected in functional use. The longest chains, 11 and
12, hold about 3,180 flip-flops each, half of the scale partition's 6,358, and
the chain order and each chain's polarity follow from the hand-off netlist.

``scan_en`` is held at 0 in the functional mode and at 1 in the shift mode, so
no timing view covers the delay of its network. It must be settled before the
first shift edge after it changes. The delay of the buffered network on the
routed block is still to be measured and will be given with the views.

8. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, brought out as M9 straps
over the whole block. Its own grid runs from M1 to M9, with M8 and M9 for
power only, so the chip routes no signal over the block.

The block's IR-drop budget of 3% per rail is shared as 2% in its top level and
1% in each partition, and it assumes that the supplies are fed from bumps over
the block. VDD and VSS bumps alternate in a checkerboard on a 25 um square
grid, each on a 10 um square pad landing on the block's M9 straps. A sparser
feed must be checked again, because a 50 um grid for each rail is estimated to
use most of the top's share on its own. The block draws about 230 mW at the
typical corner (estimate), of which 128 mW is taken for its 16 SRAM macros at
8 mW each. The workload run gives the measured figure.

9. Revisions
============

Two revisions are delivered, with the same footprint, supplies, clock tree
and function. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Item
     - Rev A
     - Rev B
   * - ``me_*`` budget
     - 500 ps in and out (55%)
     - 590 ps in and out (65%)
   * - Ingress pins
     - West edge, y = 208.59 to 224.85 um
     - North edge, western third (x below 162.6 um)
   * - Build
     - Full implementation. The scale partition holds ``me_ready``'s logic
       to rev B's 590 ps; the top constrains the port at 500 ps, and the
       routed design misses 590 ps by 20.9 ps (specification, section 5.4)
     - Timing ECO on rev A's routed database: clock tree frozen, at most
       1,500 instances added, moved or resized, no sequential change,
       equivalent to rev A's RTL

Rev B depends on the engine's revised operand staging and on the moved NoC
router, so it is used only where both neighbours follow it.

10. Hand-off views
==================

Each revision is handed off as the views listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - The merged layout of the block, partitions and macros included
   * - LEF
     - Outline, pins on their edges and layers, supply straps and
       obstructions on every layer the block uses
   * - Liberty
     - One timing view for each corner (slow, typical and fast), each written
       with that corner alone loaded and without the port driver in the
       arcs, so that it holds the block's own clock-to-output and hold
   * - Netlist
     - The routed Verilog netlist with the scan chains stitched
   * - SPEF
     - Extracted parasitics for each corner
   * - SDC
     - The chip-top constraints: both clocks, the port budgets of section 4
       by mode, and case analysis of ``scan_en`` in the functional mode
