================================================================================
WDEC integration notes
================================================================================

.. What the chip top needs to place, clock, power, reset, load and test the block

1. Block
========

WDEC is a hardened ASAP7 block that expands residual vector-quantized weights
to FP16 for one matrix engine. The accelerator carries 64 copies, one beside
each engine. The block runs at 1.1 GHz (909 ps) and is signed off at SS,
0.63 V, 100 C. It is built in three levels: the top ``wdec``, four stage
partitions ``u_stage0`` to ``u_stage3`` (``wdec_stage``) in chain order from
west to east along the south edge, and the scale partition ``u_scale``
(``wdec_scale``) at the east end. The chip places one merged block. The
ports, packets, registers and resets are defined in the WDEC interface
specification, and the design in the WDEC specification.

Two revisions are delivered, with the same function, supplies and clock tree.
Rev A goes on the first samples. Rev B gives the matrix-engine bus a larger
budget and moves the ingress to the north edge, and it is used only where the
engine's revised operand staging and the moved NoC router are both present.
Rev B is a timing ECO on rev A's routed database, with the clock tree frozen,
at most 1,500 instances added, moved or resized, no sequential change, and
the result equivalent to the frozen RTL.

Figures measured on a layout name the run record that gave them. They come
from the layouts of run record R08, which the release build replaces, and
they will be refreshed from the release run. The block is not yet signed
off, and the open items are listed in section 10.

The sizes of the levels are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 14 36 30

   * - Level
     - Copies
     - Die (um)
     - Run
   * - ``wdec``
     - 1
     - 487.812 x 246.510
     - R08
   * - ``wdec_stage``
     - 4
     - 97.146 x 185.760
     - R08
   * - ``wdec_scale``
     - 1
     - 44.388 x 185.760
     - R08

The top's die in R08 has an aspect of 1.98. The specification's outline is
2.3 to 2.7 at no more than 120,300 um2, so the release layout will have
another size and other pin positions, which its LEF and pin tables give.

2. Ports and pins
=================

The port groups are listed below with their clocks and edges. Every signal
pin is on the level's edge. Exact positions are given by the pin tables of
the hand-off (section 11), generated from the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 20 28 10 21 21

   * - Group
     - Ports
     - Clock
     - Rev A
     - Rev B
   * - Ingress (NoC)
     - ``in_valid``, ``in_ready``, ``in_first``, ``in_data[255:0]``
     - ``clk``
     - West edge, within the strip along the north edge: control ports and
       ``in_data[127:0]`` on M4, ``in_data[255:128]`` on M6
     - Western third of the north edge
   * - Matrix-engine bus
     - ``me_valid``, ``me_ready``, ``me_data[511:0]``
     - ``clk``
     - East edge on M4, each pin in line with its pin on ``u_scale``,
       ``me_valid`` and ``me_ready`` at the centre
     - As rev A
   * - Core clock
     - ``clk``
     -
     - Middle of the north edge, M5
     - As rev A
   * - Register port
     - ``cfg_clk``, ``cfg_rst_n``, ``reg_req``, ``reg_ack``, ``reg_we``,
       ``reg_addr[3:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - ``cfg_clk``
     - South edge on M5, at the mouth of the channel between ``u_stage0``
       and ``u_stage1``
     - As rev A
   * - Core reset and scan enable
     - ``rst_n``, ``scan_en``
     -
     - South edge on M5, at the mouth of the channel between ``u_stage1``
       and ``u_stage2``
     - As rev A
   * - Scan chains
     - ``scan_in[12:0]``, ``scan_out[12:0]``
     - ``clk``, ``cfg_clk``
     - South edge on M5: chain 0 with the register port, chains 1 and 2
       with ``rst_n``, chains 3 to 12 each under its partition
     - As rev A
   * - Supplies
     - ``VDD``, ``VSS``
     -
     - M9 straps over the whole block
     - As rev A

3. Clocks
=========

``clk`` runs at 909 ps and ``cfg_clk`` at 4 ns in the functional mode, and
both at 10 ns in the shift mode. The two clocks are asynchronous, and the
block passes every crossing through its own two-flop synchronizers. Clock
uncertainty is 27 ps for setup and 8 ps for hold on both clocks in both
modes.

The insertion delay of ``clk`` is listed below by level, as flat timing of
the routed design measured it (``make flat-timing-routed``, mode ``func`` at
SS, late arrivals with derates, at every register and SRAM clock pin).

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Level
     - Pins
     - Min (ps)
     - Max (ps)
     - Mean (ps)
     - Run
   * - ``wdec``
     - 2,425
     - 397.8
     - 410.5
     - 404.6
     - R08
   * - ``u_stage0``
     - 2,392
     - 397.5
     - 413.8
     - 402.3
     - R08
   * - ``u_stage1``
     - 2,392
     - 396.8
     - 413.0
     - 401.5
     - R08
   * - ``u_stage2``
     - 2,392
     - 404.9
     - 421.2
     - 409.7
     - R08
   * - ``u_stage3``
     - 2,392
     - 387.3
     - 403.6
     - 392.1
     - R08
   * - ``u_scale``
     - 6,358
     - 374.3
     - 392.1
     - 383.4
     - R08

The largest insertion delay is 421.2 ps against the specification's 595 ps,
and the means of the six levels lie within 27 ps of each other (R08). The
1,033 registers on port paths lie within 13.8 ps (SS) and 6.5 ps (FF) of the
mean late arrival, against 30 ps, and the largest slew at a register clock
pin is 45.5 ps at SS (R08). The top's whole sign-off run gives a clock
latency of 378.7 ps (R08).

Every port budget counts from the mean clock arrival at the block's
registers. The budgets assume that the chip delivers ``clk`` to the
interface registers of the matrix engine and of the NoC router with that same
latency, that is, its own latency to the block's ``clk`` pin plus the
block's insertion delay above. Any difference between the two latencies
comes out of the chip's share of the budget on that interface. The timing
views carry the block's tree as the clock tree path of each arc, so a chip
that times the block from its Liberty view sees the insertion delay of its
corner.

4. Port budgets
===============

The budgets are listed below for both revisions. Input and output delays are
the chip's share of each path, from its launching register's clock to the
block's pin and from the block's pin to its capturing register's setup. The
block keeps the rest of the period less 27 ps of setup uncertainty. The
minimum input and output delay is 0 ps on every port, and every port is
budgeted with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 10 12 12 20

   * - Ports
     - Dir
     - Clock
     - Mode
     - Rev A
     - Rev B
     - Left in the block (A / B)
   * - ``in_valid``, ``in_first``, ``in_data[255:0]``
     - in
     - ``clk``
     - func
     - 410 ps
     - 410 ps
     - 472 ps / 472 ps
   * - ``in_ready``
     - out
     - ``clk``
     - func
     - 410 ps
     - 410 ps
     - 472 ps / 472 ps
   * - ``me_valid``, ``me_data[511:0]``
     - out
     - ``clk``
     - func
     - 500 ps
     - 590 ps
     - 382 ps / 292 ps
   * - ``me_ready``
     - in
     - ``clk``
     - func
     - 500 ps
     - 590 ps
     - 382 ps / 292 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr[3:0]``, ``reg_wdata[31:0]``
     - in
     - ``cfg_clk``
     - func
     - 1.6 ns
     - 1.6 ns
     - 2.373 ns
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - ``cfg_clk``
     - func
     - 1.6 ns
     - 1.6 ns
     - 2.373 ns
   * - ``scan_in[12:1]``, ``scan_out[12:1]``
     - in, out
     - ``clk``
     - func
     - 410 ps
     - 410 ps
     - 472 ps
   * - ``scan_in[0]``, ``scan_out[0]``
     - in, out
     - ``cfg_clk``
     - func
     - 1.6 ns
     - 1.6 ns
     - 2.373 ns
   * - Every port
     - in, out
     - both
     - shift
     - 3 ns
     - 3 ns
     - 6.973 ns

The resets have no budget. ``rst_n`` and ``cfg_rst_n`` may change at any
time, and the block bounds the wire from each pin to its synchronizer at one
core period (909 ps) without hold check. ``scan_en`` is held by case analysis
in each mode, so no budget binds it (section 9). In the functional mode the
scan outputs are held low, and their setup paths are not timed.

Every ingress and matrix-engine port except ``me_ready`` is the input or
output of a register next to its pin, and ``in_ready`` and ``me_valid``
never depend on ``in_valid`` or ``me_ready`` in the same cycle. ``me_ready``
is the one unregistered input: it reaches the output stage's clock gates
beside its pin.

The margins of ``me_ready`` at the two budgets of the matrix-engine bus are
listed below (flat timing of the routed design, mode ``func``, SS).

.. list-table::
   :header-rows: 1
   :widths: 24 22 24 30

   * - Layout
     - At 500 ps
     - At 590 ps
     - Run
   * - Rev A
     - +69.1 ps
     - -20.9 ps (TNS -70.0 ps)
     - R08
   * - Rev B
     - not timed
     - pending release run
     - pending release run

Rev A meets the 410 ps ingress budget at the west pins (R08). Rev B's timing
ECO closes ``me_ready`` at 590 ps and the ingress at its north pins. Its
figures are pending release run.

5. Power
========

The block has one supply pair, ``VDD`` and ``VSS``. Its grid runs from M1 to
M9, with M8 and M9 for power only, and its supply pins are the M9 straps over
the whole block. The abstract blocks every layer over the die, so the chip
routes no signal over the block.

The block is fed from bumps over the die. The feed points that the sign-off
uses are committed in ``signoff/wdec.bumps.toml`` (written by the grid step of
the layout) and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Bump array
     - Checkerboard of 19 columns from x = 18.906 um and 9 rows from
       y = 23.255 um, 25.0 um apart, each bump on a 10 um square pad
   * - Rails
     - ``VDD`` where column plus row is even (86 bumps), ``VSS`` elsewhere
       (85 bumps)
   * - Feed points
     - Three for each bump on its rail's M9 strap: at the pad's centre row
       and 4 um above and below it (258 for ``VDD``, 255 for ``VSS``)

The array belongs to the R08 die and follows the release outline. A sparser
feed must be checked again, because a 50 um grid for each rail is estimated
to use most of the top's share of the drop on its own (specification,
section 10.3).

The static IR drop is limited to 3% of the supply per rail, shared as 2% at
the top and 1% in each partition, because the drops of the levels add. The
drops measured on the workload's power are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 32

   * - Level
     - Limit
     - ``VDD``
     - ``VSS``
     - Run
   * - ``wdec_stage``
     - 1%
     - 0.52%
     - 0.51%
     - R08, whole sign-off
   * - ``wdec_scale``
     - 1%
     - 0.45%
     - 0.44%
     - R08, whole sign-off
   * - ``wdec``, the sign-off's solver
     - 2%
     - 3.41%
     - 3.47%
     - R08, whole sign-off (open item, section 10)
   * - ``wdec``, ``make top-ir``
     - 2%
     - 0.97%
     - 0.90%
     - R08, section 9
   * - Top and stage partition together
     - 3%
     - 1.49%
     - 1.41%
     - R08, ``make top-ir`` and the stage's run

The power on the testbench's workload is listed below, from the whole
sign-off runs. Every codebook macro is taken as 8 mW, because the SRAM model
has no power view, so the 128 mW of the 16 macros is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Power (mW)
     - Run
   * - ``wdec_stage``, each
     - 51.3
     - R08
   * - ``wdec_scale``
     - 11.7
     - R08
   * - ``wdec``, partitions included
     - 223.7
     - R08

6. Resets
=========

Both resets are active low, may be asserted at any time, and are
synchronized inside the block, where every reset is synchronous. Both clocks
must therefore run while a reset is held. The minimum lengths are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Reset
     - Minimum length
     - Domain cleared
   * - ``rst_n``
     - 32 ``clk`` cycles and 6 ``cfg_clk`` cycles
     - Core: pipeline, group buffer, framing, loads in progress, counters
   * - ``cfg_rst_n``
     - 8 ``clk`` cycles and 8 ``cfg_clk`` cycles
     - Configuration: ``CTRL`` and the register port

At power-up the chip starts both clocks, holds both resets low for at least
32 ``clk`` and 8 ``cfg_clk`` cycles, and releases them in either order.
``in_ready`` rises no earlier than the third ``clk`` edge after ``rst_n``
rises, and the first register request may be raised in the first ``cfg_clk``
cycle after ``cfg_rst_n`` rises. The codebooks are neither reset nor
initialized, so a full reload (section 8) must precede the first decode
packet.

Either reset may also be used alone. A core reset discards every beat and
group in flight (none accepted before it is presented after it), abandons a
load in progress, clears the counters and keeps ``CTRL`` and the codebooks.
From the fifth ``clk`` edge after ``rst_n`` falls until the reset ends,
``in_ready`` and ``me_valid`` are low, and the ingress then discards beats
until the next header. A configuration reset clears ``CTRL``, so later load
packets are refused, and abandons a register transfer without acknowledge.
The requester lowers ``reg_req`` and starts again after the reset. Decoding
goes on through it. The full outcomes are given in the interface
specification, section 7.

7. Register port and register map
=================================

The register port is a four-phase request and acknowledge handshake,
synchronous to ``cfg_clk``. The requester drives ``reg_we``, ``reg_addr`` and
``reg_wdata``, holds them stable while ``reg_req`` is high and raises
``reg_req``. The block raises ``reg_ack``, with the read data on
``reg_rdata`` while ``reg_ack`` is high. The requester then lowers
``reg_req``, the block lowers ``reg_ack``, and the next request may be raised
in the cycle after ``reg_ack`` is seen low. An access to ``ID`` or ``CTRL``
completes within 4 ``cfg_clk`` cycles and an access to a counter within 12
while the core runs.

The registers are listed below. Addresses are word addresses on
``reg_addr``. Unlisted addresses read as 0, ignore writes and acknowledge
normally.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 54

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0
     - ``ID``
     - RO
     - 0x57444543
   * - 0x1
     - ``CTRL``
     - RW
     - Bit 0 ``LOAD_EN``: load packets are accepted when 1. Reset value 0
   * - 0x4
     - ``GROUP_COUNT``
     - RO, write clears
     - Groups whose last vector has entered stage 0
   * - 0x5
     - ``LOAD_COUNT``
     - RO, write clears
     - Load packets whose last payload beat has been written
   * - 0x6
     - ``DROP_COUNT``
     - RO, write clears
     - Packets dropped
   * - 0x7
     - ``STALL_COUNT``
     - RO, write clears
     - ``clk`` cycles in which the decoding pipeline is held by backpressure

The counters are 32 bits wide and wrap, and a write clears a counter whatever
the data. Only bit 0 of the write data is used (``CTRL``). The outcomes where
an access meets traffic or a reset are given in the interface specification,
section 5.

8. Codebook load protocol
=========================

The codebooks are written through the ingress stream by load packets, and
each entry is written into all four replicas of its stage at once. A load
runs as below.

1. Write ``CTRL`` with ``LOAD_EN`` = 1 and wait for ``reg_ack``. The change
   reaches the ingress parser within four ``clk`` cycles after the
   acknowledge, and a load header parsed in that window may see either value.
2. Send a load header (``in_first`` high) with ``KIND`` = 2 in bits
   [255:252], ``PAIR`` in bit 251, ``FIRST`` in bits [247:240] and
   ``BEATS_M1`` in bits [232:224].
3. Send ``BEATS_M1`` + 1 payload beats. Payload beat i writes entry
   ``FIRST`` + i of stage pair ``PAIR``: bits [127:0] go to the lower stage of
   the pair (stage 0 or 2) and bits [255:128] to the upper stage (stage 1 or
   3).
4. Read ``LOAD_COUNT`` and ``DROP_COUNT`` to confirm the load, and write
   ``CTRL`` with ``LOAD_EN`` = 0 to refuse further loads.

A full reload of all four codebooks is one packet with ``PAIR`` = 0,
``FIRST`` = 0 and 512 payload beats. A load takes effect in stream order:
every group accepted before the load header is decoded with the old
codebooks, and every group accepted after the last payload beat with the new
ones. Decoding stalls during the load, and with the load and the decode
packets sent without gaps, at most 516 cycles pass from the last output beat
before the reload to the first after it (the measured figure is pending
release run).

A load is dropped, and counted in ``DROP_COUNT``, when ``LOAD_EN`` is 0 at
its header, when it would run past entry 511, or when a new header cuts it
short. In the last case the entries whose beats arrived stay written. The
header fields and packet rules are given in the interface specification,
section 3.

9. Scan
=======

The block has full scan with 13 chains, and every clock gate opens while
``scan_en`` is high. Each chain stays within one clock domain and one level,
so no lock-up latch is needed. The chains are listed below. Their lengths
are the specification's split of the synthesized flip-flops (specification,
section 7.5). The lengths of the stitched chains are pending release run.

.. list-table::
   :header-rows: 1
   :widths: 12 14 28 18 28

   * - Chain
     - Clock
     - Registers
     - Length (planned)
     - Pins
   * - 0
     - ``cfg_clk``
     - Configuration domain of the top
     - about 50
     - South edge, with the register port
   * - 1, 2
     - ``clk``
     - Core registers of the top
     - about 1,210 each
     - South edge, beside ``rst_n``
   * - 3 to 10
     - ``clk``
     - ``u_stage0`` to ``u_stage3``, two each
     - 1,192 each
     - South edge, under each partition
   * - 11, 12
     - ``clk``
     - ``u_scale``
     - 3,179 each
     - South edge, under ``u_scale``

To shift, the tester raises ``scan_en``, waits for it to settle at every scan
flip-flop and clock gate, and runs ``clk`` and ``cfg_clk`` at 10 ns each,
without a fixed phase between them. The longest chain sets the shift time,
about 32 us for one load at 100 MHz. ``scan_en`` low returns the flip-flops to
their functional inputs for the capture cycle, which the functional mode's
timing covers. The delay of the buffered ``scan_en`` network on the routed
block is pending release run, since both modes hold ``scan_en`` constant and
no timing view covers it. ASAP7's scan flip-flop has an inverting output, so
a chain may invert its data, and each chain's polarity follows from the
hand-off netlist. The scan outputs are low while ``scan_en`` is low, so they
can be left unconnected in functional use.

10. Known limitations
=====================

The items that stand open in the design's sign-off are listed below, one for
each row of ``signoff/pending``, with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Item
     - Figure
     - Reason
   * - ``wdec:ir`` (a fault of the sign-off's tool)
     - 3.41% (``VDD``) and 3.47% (``VSS``) against 2% (R08)
     - The sign-off's drop solver draws each partition's whole current at one
       node of its abstract's M6 supply pins, so the current runs along the
       partition's 0.288 um pin straps toward it. The drop peaks at the
       partitions' centres, falls to about 1.0% when M6's resistance is cut
       to a tenth in the same solve, and is at most 0.6% at the top's own
       cells. ``make top-ir`` solves the same grid, bumps and powers with the
       router's solver and gives 0.97% and 0.90%
   * - ``flat_timing``
     - Setup -2.4 ps at SS in mode ``func`` (R08)
     - Flat timing of the routed hierarchy misses on an adder path inside
       ``u_stage0`` that keeps +36.4 ps when the stage is timed alone. The
       flat session reads one AND3 arc at 52.1 ps where the stage alone and
       a flat run of the sign-off's timer read 41.7 ps, and the difference
       appears only with the top's case analysis on ``scan_en``. The miss is
       likely the flat session's, not the design's, but that is not proved

Other limitations that the chip should know are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Limitation
   * - Rev B
     - Its timing ECO is not yet in the repository. On rev A's routed
       layout ``me_ready`` misses 590 ps by 20.9 ps (R08)
   * - Outline
     - The R08 die has an aspect of 1.98 against the specification's 2.3 to
       2.7. The release layout is rebuilt to it
   * - SRAM views
     - The codebook macro has a typical view only, taken with 10% derates at
       every corner and 8 mW of power, so slack at its pins, power and drop
       are estimates
   * - ``scan_en``
     - The network is timed in neither mode, and its delay is not yet
       measured (section 9)
   * - Top's rule check
     - The sign-off's deck runs on a sample of the top's windows (245 of
       1,225 in R08, two draws passed)

11. Hand-off views
==================

``make handoff REV=a`` (or ``REV=b``) builds the views of one revision from
the repository and the routed layouts into ``build/handoff/<rev>/<level>/``,
for the top ``wdec`` and for each partition. It needs the whole sign-off run
of every level on the same layouts, and it never starts one. The files of
each level are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``<level>.gds``
     - The router's GDS. The top's holds the partitions' layouts in place of
       their abstracts
   * - ``<level>.lef``
     - Abstract: outline, signal pins, supply pins on the level's supply
       layer (M6 in a partition, M9 at the top), and every layer up to it
       blocked over the die
   * - ``<level>.slow.lib``, ``.typical.lib``, ``.fast.lib``
     - Timing view at SS, TT and FF, each written in a session with that
       corner alone loaded, from the functional constraints without the
       port driver and with ``scan_en`` left free so that the arcs to the
       scan outputs stay, on the router's extracted parasitics
   * - ``<level>.v``
     - The router's final netlist, with the chains stitched. It also holds
       the fill and tap instances, which have no signal pins
   * - ``<level>.slow.spef``, ``.typical.spef``, ``.fast.spef``
     - The parasitics of the level's whole sign-off run at SS, TT and FF.
       The top's file holds the top's own nets, and each partition's file
       its own
   * - ``<level>.func.sdc``, ``.shift.sdc``
     - The level's constraints of each mode as the routed layout reads them,
       with each port budget's reference register resolved. The reasons for
       the exceptions stand in the constraint files of the repository
   * - ``<level>.pins.csv``
     - Pin table by edge (north, east, south, west): port, direction, edge,
       layer, position along the edge from its west or south end, and the
       pin's centre, in um, from the routed DEF

The sources of each revision are listed below. Both revisions take the
partitions of rev A.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Source
     - Rev A
     - Rev B
   * - Top's layout
     - ``build/pnr/wdec/final.*``
     - ``build/pnr/wdec_revb/final.*``
   * - Top's constraints
     - ``constraints/wdec.func.sdc``, ``constraints/wdec.shift.sdc``
     - ``constraints/wdec_revb.func.sdc``, ``constraints/wdec_revb.shift.sdc``
   * - Top's whole sign-off run
     - ``build/signoff/full_wdec``
     - ``build/signoff/full_wdec_revb``
   * - Partitions
     - ``build/pnr/<partition>/final.*`` and ``build/pnr/views/``, with the
       runs ``build/signoff/full_<partition>``
     - As rev A

Some properties of the views matter when they are used. They are listed
below.

- The parasitics are copied from a run only when its report lists the same
  DEF and GDS (and, for the top, the same partition views and layouts) as
  the hand-off, so the SPEF always belongs to the GDS beside it.
- ASAP7 has one set of extraction rules, so the three SPEF files of a level
  hold the same values. The corners differ in the cell libraries and the
  timing views.
- The timing views use the router's extraction, which the partitions'
  views were built from and the top was built against.
- The Liberty writer leaves out exceptions with ``-through`` or ``-to``, so
  the top's view keeps a setup arc from ``clk`` to ``scan_out[12:1]``,
  which the functional constraints declare false. The view is tighter than
  the block there.
- The constraints name registers inside the block as reference pins, so
  they serve timing with the netlist and the SPEF, not with the timing
  view.

``doc/handoff_manifest.csv`` lists every file of each revision with its size
and SHA-256. ``make handoff-check REV=a`` compares ``build/handoff/a`` with
it and fails on any missing, extra or differing file. ``make
handoff-manifest REV=a`` writes the revision's rows after building it. The
committed manifest was generated from a test build of the R08 layouts, and
it must be regenerated from the release build of both revisions.
