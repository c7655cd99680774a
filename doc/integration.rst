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

Three revisions are delivered, with the same supplies, partitions and clock
tree. Rev A goes on the first samples. Rev B gives the matrix-engine bus a
larger budget and moves the ingress to the north edge, and it is used only
where the engine's revised operand staging and the moved NoC router are both
present. Rev B is a timing ECO on rev A's routed database, with the clock tree
frozen, at most 1,500 instances added, moved or resized, no sequential change,
and the result equivalent to the frozen RTL. Rev A and rev B have the same
function.

Rev C is a functional ECO on rev B's routed database. It changes only the
event counters of the register port (section 7). Its pins, clock tree,
outline, constraints and budgets are rev B's, so it can stand wherever rev B
stands. The ECO changed 141 of at most 500
cells, made no sequential change and left the clock tree, outline, ports and
pins as they were (R14).

Every level passes its whole sign-off run in every revision, and the release
runs of ``make signoff`` on a clean checkout of release 1.0 gave SIGNOFF PASS
at every level of rev A and rev B (run record R12). Figures measured on a
layout name the run record that gave them. Run record R10 holds the closure
of rev A and of the partitions, R11 the ECO of rev B, and R14 the ECO of
rev C with its whole sign-off run. ``runs/signoff.csv`` holds the figures
that the whole runs record. The codebook macro has a typical view only,
taken with 10% derates at every corner and 8 mW of power, so slack at its
pins, the power and the IR drop are estimates.

The levels are listed below with their final outlines.

.. list-table::
   :header-rows: 1
   :widths: 16 9 25 17 19 14

   * - Level
     - Copies
     - Die (um)
     - Placed cells
     - Utilization
     - Run
   * - ``wdec``
     - 1
     - 528.582 x 208.710
     - 10,746
     - 74.8%, partitions as macros
     - R10
   * - ``wdec_stage``
     - 4
     - 106.218 x 164.160
     - 25,009 each
     - 53.1%
     - R10
   * - ``wdec_scale``
     - 1
     - 48.870 x 164.160
     - 24,145
     - 57.2%
     - R10

The top's die is 110,320 um2 with a ratio of 2.533, within the
specification's outline of at most 120,300 um2 and a ratio of 2.3 to 2.7
(R10). The design holds 134,927 placed cells and 16 codebook macros (R10).
Rev B keeps the outline, and its ECO added, moved or resized 34 of the top's
cells (R11). Rev C keeps it too. Its ECO added 93 cells and removed 48, which
leaves the top with 10,813 placed cells (R14).

2. Ports and pins
=================

The port groups are listed below with their clocks and edges. Every signal
pin is on the level's edge. Exact positions are given by the pin tables of
the hand-off (section 11), generated from the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 17 25 9 19 19 11

   * - Group
     - Ports
     - Clock
     - Rev A
     - Rev B
     - Rev C
   * - Ingress (NoC)
     - ``in_valid``, ``in_ready``, ``in_first``, ``in_data[255:0]``
     - ``clk``
     - West edge, within the strip along the north edge: control ports and
       ``in_data[127:0]`` on M4, ``in_data[255:128]`` on M6
     - Western third of the north edge: control ports and
       ``in_data[127:0]`` on M5 at 0.096 um from x = 1.020 to 13.500 um,
       ``in_data[255:128]`` on M7 at 0.128 um from x = 1.040 to
       17.296 um (R11)
     - As rev B
   * - Matrix-engine bus
     - ``me_valid``, ``me_ready``, ``me_data[511:0]``
     - ``clk``
     - East edge on M4, each pin in line with its pin on ``u_scale``
       (y = 10.380 to 158.124 um), ``me_valid`` at y = 84.108 um and
       ``me_ready`` at y = 84.396 um (R10)
     - As rev A
     - As rev B
   * - Core clock
     - ``clk``
     -
     - Middle of the north edge, M5
     - As rev A
     - As rev B
   * - Register port
     - ``cfg_clk``, ``cfg_rst_n``, ``reg_req``, ``reg_ack``, ``reg_we``,
       ``reg_addr[3:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - ``cfg_clk``
     - South edge on M5, at the mouth of the channel between ``u_stage0``
       and ``u_stage1``
     - As rev A
     - As rev B
   * - Core reset and scan enable
     - ``rst_n``, ``scan_en``
     -
     - South edge on M5, at the mouth of the channel between ``u_stage1``
       and ``u_stage2``
     - As rev A
     - As rev B
   * - Scan chains
     - ``scan_in[12:0]``, ``scan_out[12:0]``
     - ``clk``, ``cfg_clk``
     - South edge on M5: chain 0 with the register port, chains 1 and 2
       with ``rst_n``, chains 3 to 12 each under its partition
     - As rev A
     - As rev B
   * - Supplies
     - ``VDD``, ``VSS``
     -
     - M9 straps over the whole block
     - As rev A
     - As rev B

Rev B's frozen check finds no pin, port or pin order changed outside the
``in_*`` ports and ``clk``, which is exempt because its western neighbour on
the north edge is now the last ingress pin (R11). ``clk`` keeps its place.
Rev C's frozen check, made against rev B's routed database, finds no port,
pin or pin order changed (R14).

3. Clocks
=========

``clk`` runs at 909 ps and ``cfg_clk`` at 4 ns in the functional mode, and
both at 10 ns in the shift mode. The two clocks are asynchronous, and the
block passes every crossing through its own two-flop synchronizers. The
ratios at which they may run and the rules for stopping either of them are
given in the interface specification, section 7. Clock uncertainty is 27 ps
for setup and 8 ps for hold on both clocks in both modes.

The clock figures of ``clk`` on rev A are listed below. Flat timing of the
routed hierarchy (``make flat-timing-routed``, mode ``func``, late arrivals
with derates at every register and SRAM clock pin) gives the insertion delay,
the spread of the port registers and the slew. The top's whole sign-off run
gives the mean arrival at its registers and its own port skew.

.. list-table::
   :header-rows: 1
   :widths: 40 24 16 20

   * - Figure
     - Value
     - Limit
     - Run
   * - Largest insertion delay, SS
     - 441.3 ps
     - 595 ps
     - R10, flat timing
   * - Mean arrival at the top's registers, SS / TT / FF
     - 401.6 / 289 / 225 ps
     -
     - R10, top's sign-off
   * - Port registers from the mean arrival, SS
     - 18.1 ps at most
     - 30 ps
     - R10, flat timing
   * - Port skew of the top's sign-off, SS / FF
     - 9.0 / 6.6 ps
     - 45.45 ps
     - R10, top's sign-off
   * - Slew at a clock pin, SS
     - 40.9 ps at most
     -
     - R10, flat timing

Rev B keeps this tree. Its frozen check finds no clock cell added, moved or
resized, and its whole run passes the same skew and slew limits (R11). Rev C
keeps rev B's tree in the same way. Its frozen check finds the clock tree
unchanged, no clock net was rerouted, and the patch only drives the enables
of six of the counters' clock gates anew. Its whole run gives a mean arrival
of 400.0 / 287.6 / 223.7 ps at SS / TT / FF and a port skew of 9.7 / 5.5 ps
at SS / FF (R14).

Every port budget counts from the mean clock arrival at the block's
registers. The budgets therefore assume that the chip delivers ``clk`` to
the interface registers of the matrix engine and of the NoC router with that
same latency, which is its own latency to the block's ``clk`` pin plus about
400 ps at SS (401.6 ps in R10). The chip top must balance the engine's clock
tree to the block's insertion delay. Any difference between the two
latencies comes out of the chip's share of the budget on that interface. The
timing views carry the block's tree as the clock tree path of each arc, so a
chip that times the block from its Liberty view sees the insertion delay of
its corner. The port constraints of the hand-off give that mean
arrival as the source latency of a virtual clock at each corner (section
11.2).

4. Port budgets
===============

The budgets are listed below for rev A and rev B. Rev C is timed with rev
B's constraint files, unchanged, so its budgets are rev B's. Input and output
delays are the chip's share of each path, from its launching register's clock
to the block's pin and from the block's pin to its capturing register's
setup. The block keeps the rest of the period less 27 ps of setup
uncertainty. The minimum input and output delay is 0 ps on every port, and
every port is budgeted with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.
The same budgets stand in the port constraints of the hand-off, which name
the block's ports and clocks only (section 11.2).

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
in each mode, so no budget binds it, and its network is timed in a session of
its own (section 9). In the functional mode the scan outputs are held low,
and their setup paths are not timed.

Every ingress and matrix-engine port except ``me_ready`` is the input or
output of a register next to its pin, and ``in_ready`` and ``me_valid``
never depend on ``in_valid`` or ``me_ready`` in the same cycle. ``me_ready``
is the one unregistered input: it reaches the output stage's clock gates
beside its pin.

The worst slack at each interface under rev B's constraints is listed below,
in ps, on the layouts of rev A and rev B (R11) and of rev C (R14, ``make
interface-slack-revc``). It was taken in mode ``func`` by
``scripts/interface_slack.tcl``, one corner a session. The ingress budget is
410 ps in every revision, and the engine bus is at 590 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Interface
     - Layout
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``in_valid``, ``in_first``, ``in_data``
     - Rev A
     - +107.2
     - +14.0
     - +278.3
     - +9.4
   * -
     - Rev B
     - +99.2
     - +16.9
     - +272.6
     - +11.3
   * -
     - Rev C
     - +100.0
     - +17.8
     - +272.6
     - +11.3
   * - ``in_ready``
     - Rev A
     - +191.1
     - +134.5
     - +328.8
     - +76.6
   * -
     - Rev B
     - +210.4
     - +121.5
     - +354.9
     - +72.1
   * -
     - Rev C
     - +211.1
     - +122.6
     - +354.8
     - +72.2
   * - ``me_ready``
     - Rev A
     - -0.0
     - +38.8
     - +133.8
     - +13.9
   * -
     - Rev B
     - +25.9
     - +21.1
     - +145.1
     - +6.5
   * -
     - Rev C
     - +26.7
     - +22.1
     - +145.1
     - +6.6
   * - ``me_valid``, ``me_data``
     - Rev A
     - +26.8
     - +64.5
     - +156.6
     - +28.8
   * -
     - Rev B
     - +27.7
     - +67.9
     - +157.3
     - +31.0
   * -
     - Rev C
     - +28.7
     - +68.7
     - +157.4
     - +31.0

Rev A's layout has no margin on ``me_ready`` at 590 ps (-0.0 ps at SS), so
rev A must be used with the engine's 500 ps budget only. Rev B's ECO gives
``me_ready`` +25.9 ps and keeps the ingress met at its north pins (R11). The
script was not run on rev A under its own constraints, so no interface slack
at 500 ps is listed. Rev A's whole run covers that budget, with a worst
setup slack of +92.4 ps at SS in mode ``func`` (R10).

Rev C's patch changes only the logic of the event counters, which lies on
none of these paths. Its figures differ from rev B's by at most 1.1 ps,
because the patch moved the mean clock arrival enough for the constraints
to take another register, with its own clock pessimism, as the reference of
the port budgets (R14).

5. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, and the drop analysis
takes a supply of 0.7 V. Its grid runs from M1 to M9, with M8 and M9 for
power only, and its supply pins are the M9 straps over the whole block. The
abstract blocks every layer over the die, so the chip routes no signal over
the block.

The block is fed from bumps over the die. The feed points that the sign-off
uses are committed in ``signoff/wdec.bumps.toml`` (written by the grid step of
the layout) and are listed below (R10).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Bump array
     - Checkerboard of 20 columns from x = 26.791 um and 8 rows from
       y = 16.855 um, 25 um apart
   * - Rails
     - ``VDD`` where column plus row is even (80 bumps), ``VSS`` elsewhere
       (80 bumps)
   * - Feed points
     - Three for each bump on its rail's M9 strap under the pad, 240 for
       each rail

A sparser feed must be checked again, because the bump pitch was derived to
keep the top's drop well inside its share (specification, section 10.3).

The static IR drop is limited to 3% of the supply per rail, shared as 2% at
the top and 1% in each partition, because the drops of the levels add. A
stage partition's figures are those of ``u_stage3``, the copy that draws
most on the workload (run record R21): ``u_stage0``'s partial-sum input is
a constant, so it draws about 6% less than the copies behind it, and the
figures released before 1.3 took it for every copy. The drops on the
workload's power are listed below (R24).

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 16 26

   * - Level
     - Limit
     - ``VDD``
     - ``VSS``
     - Run
   * - ``wdec_stage``
     - 1%
     - 0.57%
     - 0.60%
     - R24, whole run
   * - ``wdec_scale``
     - 1%
     - 0.33%
     - 0.33%
     - R24
   * - ``wdec``, rev A, rev B and rev C
     - 2%
     - 1.36%
     - 1.37%
     - R24
   * - Top and stage partition together
     - 3%
     - 1.93%
     - 1.97%
     - R24, sum of the two runs

The top's worst drop lies at the M6 supply pins of ``u_stage3`` in every
revision.

The power on the testbench's workload (test ``workload``, mode ``func``, TT)
is listed below. Every codebook macro is taken as 8.0 mW on top of its own
Liberty power, because the SRAM model has no power view, so the 128 mW of
the 16 macros is an estimate. The top counts each partition copy at its
partition's own figure.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Level
     - Power (mW)
     - Run
   * - ``wdec_stage``, ``u_stage3`` (``u_stage0`` / ``u_stage1`` / ``u_stage2``)
     - 55.2 (51.8 / 54.9 / 55.1)
     - R21, R24
   * - ``wdec_scale``
     - 11.7
     - R24
   * - Partitions together, as the top counts them
     - 232.4
     - R24
   * - The top's own cells
     - 6.4
     - R24
   * - ``wdec``, whole design, rev A
     - 238.8
     - R24
   * - ``wdec``, whole design, rev B
     - 238.8
     - R24
   * - ``wdec``, whole design, rev C
     - 238.8
     - R24

Releases before 1.3 gave 51.8 mW for a stage and 225.1 to 225.2 mW for the
whole design, with every stage copy at ``u_stage0``'s figure. Of rev C's
238.8 mW, 128.0 mW is the macros' fixed estimate, 41.6 mW the macros' own
Liberty power and about 69 mW the cells of all levels (R21, R24).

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
``in_ready`` rises no earlier than the third and no later than the fifth
``clk`` edge after ``rst_n`` rises. The first register request may be raised
in the first ``cfg_clk`` cycle after ``cfg_rst_n`` rises, and one raised in
the first two cycles takes up to two ``cfg_clk`` cycles more than usual
(interface specification, section 7.2). The codebooks are neither reset nor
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
while the core runs at the functional frequencies, counted as the interface
specification, section 5.1, states.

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
     - ``clk`` cycles in which the decoding pipeline is held by backpressure.
       Rev C also counts one cycle for every load payload beat written

The counters are 32 bits wide. In rev A and rev B they wrap to 0 after
0xFFFFFFFF, and in rev C they stop at 0xFFFFFFFF until a write or a core
reset clears them. A write clears a counter whatever the data. Only bit 0 of
the write data is used (``CTRL``). The outcomes where an access meets
traffic or a reset are given in the WDEC interface specification, section 5,
and rev C's counting rules in its section 8 (Revision C).

Firmware sees two differences in rev C. ``STALL_COUNT`` read across a
codebook load includes the payload beats written, 512 for a full reload, so
the held cycles are the count less those beats. A counter that reads
0xFFFFFFFF has saturated and no longer advances, so firmware that takes the
difference between two reads must clear the counter before it can saturate
instead of relying on a wrap.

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
before the reload to the first after it. The testbench's load test fails
above 516 cycles and passes in the whole runs (R10, R11, R14), but the cycle
count that it measures is not kept in a run record, so no figure is given
here.

A load is dropped, and counted in ``DROP_COUNT``, when ``LOAD_EN`` is 0 at
its header, when it would run past entry 511, or when a new header cuts it
short. In the last case the entries whose beats arrived stay written. The
header fields and packet rules are given in the interface specification,
section 3.

9. Scan
=======

The block has full scan with 13 chains, and every clock gate opens while
``scan_en`` is high. Each chain stays within one clock domain and one level,
so no lock-up latch is needed. The stitched chains of the routed design are
listed below (R10). Rev B and rev C make no sequential change, so their
chains are the same.

.. list-table::
   :header-rows: 1
   :widths: 9 11 22 13 20 25

   * - Chain
     - Clock
     - Registers
     - Flip-flops
     - Ports
     - Pins
   * - 0
     - ``cfg_clk``
     - Configuration domain of the top
     - 47
     - ``scan_in[0]``, ``scan_out[0]``
     - South edge, with the register port
   * - 1
     - ``clk``
     - Core registers of the top
     - 1,213
     - ``scan_in[1]``, ``scan_out[1]``
     - South edge, beside ``rst_n``
   * - 2
     - ``clk``
     - Core registers of the top
     - 1,212
     - ``scan_in[2]``, ``scan_out[2]``
     - South edge, beside ``rst_n``
   * - 3, 4
     - ``clk``
     - ``u_stage0``
     - 1,192 each
     - ``scan_in[4:3]``, ``scan_out[4:3]``
     - South edge, under ``u_stage0``
   * - 5, 6
     - ``clk``
     - ``u_stage1``
     - 1,192 each
     - ``scan_in[6:5]``, ``scan_out[6:5]``
     - South edge, under ``u_stage1``
   * - 7, 8
     - ``clk``
     - ``u_stage2``
     - 1,192 each
     - ``scan_in[8:7]``, ``scan_out[8:7]``
     - South edge, under ``u_stage2``
   * - 9, 10
     - ``clk``
     - ``u_stage3``
     - 1,192 each
     - ``scan_in[10:9]``, ``scan_out[10:9]``
     - South edge, under ``u_stage3``
   * - 11, 12
     - ``clk``
     - ``u_scale``
     - 3,179 each
     - ``scan_in[12:11]``, ``scan_out[12:11]``
     - South edge, under ``u_scale``

To shift, the tester raises ``scan_en``, waits for it to settle at every scan
flip-flop and clock gate, and runs ``clk`` and ``cfg_clk`` at 10 ns each,
without a fixed phase between them. The longest chain (3,179 flip-flops) sets
the shift time, about 32 us for one load at 100 MHz. ``scan_en`` low returns
the flip-flops to their functional inputs for the capture cycle, which the
functional mode's timing covers. ASAP7's scan flip-flop has an inverting
output, so a chain may invert its data, and each chain's polarity follows
from the hand-off netlist. The scan outputs are low while ``scan_en`` is low,
so they can be left unconnected in functional use. Both resets and a full
reload must follow a scan shift before decoding (interface specification,
section 6).

Both modes hold ``scan_en`` constant, so no mode times its network and no
timing view covers it. ``make scan-enable-routed`` lifts the case analysis in
a session of its own and times ``scan_en`` across rev A's routed hierarchy in
mode ``shift`` at SS. Its figures are listed below (R10).

.. list-table::
   :header-rows: 1
   :widths: 48 22 30

   * - Figure
     - Value
     - Limit
   * - Latest arrival at a scan-enable pin, after the port
     - 1,915.2 ps
     - 6,973 ps
   * - Worst setup slack at a scan-enable pin
     - +4,920.1 ps
     - 0 ps
   * - Scan-enable pins over their library slew limit
     - 0
     - 0

The limit is the 10 ns shift period less the 3 ns input delay and 27 ps of
setup uncertainty, so ``scan_en`` may change up to 3 ns after a shift edge
and still settle before the next. The layouts of rev B and rev C were not
timed this way.

10. Known limitations
=====================

Every level passes its whole sign-off run in every revision, and
``signoff/pending`` is empty. The limitations that the chip should know are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Item
     - Figure
     - Limitation
   * - Surviving mutants
     - 3 (R10)
     - Three mutants survive the sign-off's draws: an SRAM clock gate's
       enable held at 1 (stage), ``u_scale.rst_q`` held at 1 in the
       stall-request register (top's draw), and ``rst_n_q`` held at 1
       (stage, seed 11). Rev C's draw leaves the same survivor in the top
       (R14). The assertions bound to the partitions' ports catch each of
       them in ``make bench-checks``, but the sign-off's testbench may not
       use those assertions
   * - Rule check on windows
     - Stage 38 of 187 windows, scale 36 of 85, top 223 of 1,113 (R10)
     - DRC is judged on windows that the sign-off draws. Besides the default
       draws, the stage was drawn with seeds 4 and 5 (38 windows each) and
       the scale with seeds 3 and 4 (36 windows each), all on the final
       layouts (R10). The top of rev A and of rev B was also drawn with
       seeds 6 and 7, which with the default draw cover about 410 of its
       1,113 windows (R13), and so was rev C's (R14). Rev A's was drawn
       with seeds 8 and 9 as well, about 544 windows in all (R13). Every
       draw passed
   * - Hold at FF in rev B
     - +3.9 ps (R11), rev A +7.5 ps (R10)
     - Rev B's worst hold at FF lies on ``me_ready``, from the port to its
       pin on ``u_scale``, and has less margin than rev A's
   * - Hold at FF in rev C
     - +4.0 ps (R14), rev B +3.9 ps (R11)
     - Rev C's worst hold at FF has less margin than rev A's. It lies on
       ``me_ready``, from the port to its pin on ``u_scale``, a path that
       the patch does not touch
   * - Saturation in rev C's tests
     - 242 of 243 branches (R14)
     - Saturation shows only after 2^32 - 1 counted events, which no
       simulation of practical length reaches. The saturating arm of
       ``DROP_COUNT``, which needs 2^32 drops, is the one branch that no run
       covers. Mutants that remove saturation survive any short run: each
       counter's full flag held at 0, the drop counter's carry held at 0,
       and ``~stall_full`` stuck at 1 in a seeded draw. The proof of the
       counters (``make revc-proof``) covers saturation instead, and each of
       these mutants breaks it (``make revc-proof-mutants``)
   * - Port timing from the abstract
     - Hold up to 4.8 ps optimistic at the inputs with a weaker chip
       driver (R30)
     - The view lumps a pin's wire onto the chip's driver, which Liberty
       cannot avoid. Margins in the view's arcs remove the optimism at the
       budget's ``BUFx4_ASAP7_75t_R`` and 5 fF, and a chip top that times
       the block from its abstract keeps 4.8 ps of hold margin at the
       inputs for other drivers (section 11.3)

11. Hand-off views
==================

``make handoff REV=a`` (or ``REV=b``, ``REV=c``) builds the views of one
revision from the repository and the routed layouts into
``build/handoff/<rev>/<level>/``, for the top ``wdec`` and for each
partition. It needs the whole sign-off run of every level on the same
layouts, and it never starts one. Like the layouts, the views are built into
``build/`` and never committed. The files that every level has are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``<level>.def``
     - The routed DEF, the one that the level's whole sign-off run judged
   * - ``<level>.odb``
     - The router's own database of the same layout, written with the DEF
       by the finish step. A clean rebuild gives the same bytes
   * - ``<level>.gds``
     - The router's GDS. The top's holds the partitions' layouts in place of
       their abstracts
   * - ``<level>.lef``
     - Abstract: outline, signal pins, supply pins on the level's supply
       layer (M6 in a partition, M9 at the top), and every layer up to it
       blocked over the die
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

The timing views and the port constraints depend on the level. They are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - File
     - Level
     - Contents
   * - ``<level>.slow.lib``, ``.typical.lib``, ``.fast.lib``
     - Partition
     - The timing views that the top was built with and signed off
       against, one for each corner, written from the functional
       constraints with ``scan_en`` left free
   * - ``wdec.<mode>.<corner>.lib``
     - Top
     - Timing view of one mode (``func``, ``shift``) at one corner
       (``slow``, ``typical``, ``fast``), six files, written over the
       partitions' routed netlists and checked against the routed top
       (sections 11.1 and 11.3)
   * - ``wdec.<mode>.<corner>.ports.sdc``
     - Top
     - Port constraints of one mode at one corner, for the timing view of
       the same name, six files (section 11.2)

The sources of each revision are listed below. Every revision takes the
partitions of rev A, and rev C takes the constraints of rev B.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Source
     - Rev A
     - Rev B
     - Rev C
   * - Top's RTL
     - ``rtl/``
     - As rev A
     - ``build/revc/src/rtl/``, made by ``make revc-sources`` from
       ``rtl/`` and ``eco/revc/*.patch``
   * - Top's layout
     - ``build/pnr/wdec/final.*``
     - ``build/pnr/wdec_revb/final.*``
     - ``build/pnr/wdec_revc/final.*``
   * - Top's constraints
     - ``constraints/wdec.func.sdc``, ``constraints/wdec.shift.sdc``
     - ``constraints/wdec_revb.func.sdc``,
       ``constraints/wdec_revb.shift.sdc``
     - As rev B
   * - Top's whole sign-off run, also for the mean clock arrival
     - ``build/signoff/full_wdec``
     - ``build/signoff/full_wdec_revb``
     - ``build/signoff/full_wdec_revc``
   * - Partitions
     - ``build/pnr/<partition>/final.*`` and ``build/pnr/views/``, with the
       runs ``build/signoff/full_<partition>``
     - As rev A
     - As rev A

Some properties of the views matter when they are used. They are listed
below.

- The parasitics are copied from a run only when its report lists the same
  DEF and GDS (and, for the top, the same partition views and layouts) as
  the hand-off, so the SPEF always belongs to the GDS beside it. The port
  constraints are made only where the same holds.
- ASAP7 has one set of extraction rules, so the three SPEF files of a level
  hold the same values. The corners differ in the cell libraries and the
  timing views.
- The timing views use the router's extraction, which the partitions'
  views were built from and the top was built against.
- The ``<level>.<mode>.sdc`` constraints name registers inside the block as
  reference pins, so they serve timing with the netlist and the SPEF. The
  port constraints serve timing with the abstract and the top's timing
  view.

``doc/handoff_manifest.csv`` lists every file of the three revisions with
its size and SHA-256: 23 files of the top and 14 of each partition, 51 for
each revision. It is generated from the final layouts and their whole
sign-off runs by ``make handoff-manifest REV=a`` (or ``REV=b``, ``REV=c``)
after the build. ``make handoff-check REV=a`` (or ``REV=b``, ``REV=c``)
compares ``build/handoff/<rev>`` with it and fails on any missing, extra or
differing file, and then checks the port constraints of every mode and
corner (section 11.2). Both targets passed for each revision.

11.1 Timing views by mode
-------------------------

The top has one timing view for each mode and corner, so that neither mode
carries an arc that only the other has. Each is written in a session with
that corner alone loaded, from the mode's constraints without the port
driver and with the mode's case analysis. The session links the routed
top's netlist over the partitions' routed netlists and reads the router's
extracted parasitics of all of them, so no arc of a partition's own timing
view is folded into the top's. The functional mode holds ``scan_en`` at 0,
which holds every scan output at 0, through the top's scan output gates and
the partitions' alike. The shift mode holds ``scan_en`` at 1, and each scan
output keeps its arc from its chain's clock. No view has an arc from
``scan_en``, which both modes hold constant. Its network is timed in a
session of its own (section 9).

The view as written is then compared with the routed reference at the
budget's port driver and load (section 11.3), and wherever it reads more
slack at a port, ``scripts/view_margins.py`` adds a copy of that port's arcs of
the check, shifted by the difference: a setup or hold arc grows, and a
delay arc into an output is copied later for setup or earlier for hold, so
that the other check keeps the arcs as written. A comment at the head of
each view gives the number of margins and the largest.

The arcs into ``scan_out[12:0]`` are listed below, as each view's session
reads them back from the written file (``make handoff`` of each revision).
The writer gives every arc two timing groups, one with the early and one
with the late times. The figures are the same at every corner and in every
revision, and count the groups before the margins.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - View
     - Timing groups into ``scan_out[12:0]``
     - Related pins
     - Timing groups in the view
   * - ``wdec.func.<corner>.lib``
     - 0
     -
     - 1,662
   * - ``wdec.shift.<corner>.lib``
     - 26, two into each pin
     - ``clk`` (chains 1 to 12), ``cfg_clk`` (chain 0)
     - 1,688

The session fails if a ``func`` view keeps an arc into a scan output or a
``shift`` view lacks one. The partitions' views stay as the top was built
with them, with ``scan_en`` free, so they keep their arcs into their scan
outputs (section 11.4).

11.2 Port constraints
---------------------

Each ``wdec.<mode>.<corner>.ports.sdc`` names the block's ports and clocks
only, so that a chip top can time the block from its abstract and the
timing view of the same mode and corner. It is generated by
``scripts/handoff_port_sdc.tcl`` from the revision's constraints of the mode
and from the clock arrivals that the session of the timing view measures.
It holds the following, in the order of the constraint files, with their
comments:

- the clocks ``clk`` and ``cfg_clk`` with their periods and uncertainties;
- the derates of the block's constraints;
- ``scan_en`` held at 0 in ``func`` and at 1 in ``shift``, and in
  ``func`` the scan outputs held at 0 as well;
- the port driver and load;
- one virtual clock for each clock, ``clk_io`` and ``cfg_clk_io``, with its
  period and uncertainty and an early and a late source latency;
- every port budget, against the virtual clock of its clock;
- every exception with its reason, the bounds and hold exceptions between
  ``clk`` and ``cfg_clk`` covering their virtual clocks as well.

The port budgets count from the mean arrival at the block's registers
(section 3). A source latency on ``clk`` itself cannot state that, because
it delays the block's own registers by the same amount and cancels out.
The virtual clocks stand for the neighbours' registers instead. The block's
own timing takes a budget from its reference register, the register
nearest the mean that the hand-off's constraints of the mode name
(``wdec.<mode>.sdc``), at that register's late arrival for setup and its
early arrival for hold, both derated. The session of each timing view
measures both at that register on the routed layout, with the port drivers
set, and they become the virtual clock's early and late source latency. The
arrivals differ from corner to corner and SDC has no corners, so one file
is written for each corner and is read with the timing view of that corner.

The derates are set because the writer of the timing view leaves them out
of the view's delay arcs (from ``clk`` to an output, 5% short at SS). A
timing check arc, which the writer takes with the derates, takes none
again. The source latencies of ``func`` are listed below, in ps, as early
/ late. ``shift`` has the same.

.. list-table::
   :header-rows: 1
   :widths: 16 10 22 22 22 8

   * - Virtual clock
     - Corner
     - Rev A
     - Rev B
     - Rev C
     - Clock
   * - ``clk_io``
     - SS
     - 368.0 / 427.0
     - 367.8 / 428.9
     - 368.0 / 429.1
     - ``clk``
   * - ``clk_io``
     - TT
     - 264.4 / 306.2
     - 264.3 / 307.5
     - 264.3 / 307.4
     - ``clk``
   * - ``clk_io``
     - FF
     - 205.7 / 237.4
     - 205.7 / 238.8
     - 205.6 / 238.6
     - ``clk``
   * - ``cfg_clk_io``
     - SS
     - 150.5 / 177.5
     - 150.5 / 177.5
     - 150.5 / 177.5
     - ``cfg_clk``
   * - ``cfg_clk_io``
     - TT
     - 110.0 / 129.8
     - 110.0 / 129.8
     - 110.0 / 129.8
     - ``cfg_clk``
   * - ``cfg_clk_io``
     - FF
     - 86.7 / 102.1
     - 86.7 / 102.2
     - 86.7 / 102.2
     - ``cfg_clk``

``rst_n`` and ``cfg_rst_n``, bounded by ``set_max_delay
-ignore_clock_latency``, read several hundred ps more in the abstract than
in the netlist, because the view folds the clock insertion into their
arcs. Both pass by a wide margin either way.

``make handoff-check`` reads each file in a session of the layout tool that
links only the top's LEF and its timing view of the same mode and corner,
through a generated wrapper whose ports are the block's signal pins. The
check fails on any warning or error while the constraints are read (an
object that matches nothing, among others), on any finding of the timer's
constraint check (a port without a delay, an unconstrained endpoint), on an
unconstrained path, on a missing file, and on a session that ends without
its pass line. ``make handoff-check-ports-negative`` runs it on a renamed
port, an output without its delays and a missing file, and passes only if
the check refuses each of them with the expected reason.

11.3 Timing views against the routed netlists
----------------------------------------------

``make view-check-<rev>`` (``a``, ``b``, ``c``, ``1200``, ``fold``,
``fold_a1``) compares each of the six timing views of a revision, with its
port constraints, against a reference: the routed top linked over the
partitions' routed netlists and parasitics, timed with the hand-off's
constraints of the mode (``wdec.<mode>.sdc``) and with the clock
reconvergence credit switched off. That is the signed-off budget less the
credit that a neighbour's register, which shares none of the block's tree,
cannot take. The reference never reads the port constraints, so an error in
their latencies or derates cannot cancel. Every ``in_*``, ``me_*``,
``reg_*`` and ``scan_*`` port is timed for setup and hold, in both modes at
SS, TT and FF, at the budget's ``BUFx4_ASAP7_75t_R`` and 5 fF and at four
other drives: ``BUFx2_ASAP7_75t_R`` and ``BUFx12_ASAP7_75t_R``, each with 0
and 20 fF of outside wire. At such a cell the inputs are driven by it
through the wire, and the outputs see its input pin and the wire.

At the budget's drive the check fails on any port check that reads more
than 1 ps more slack from the abstract than from the reference, more than
5 ps less without a listed cause, or below 0 from the abstract. A port
whose reference reads below 0 misses its budget as the chip times it and
must stand in ``signoff/pending``. None does. The ports that a mode holds
constant have no path on either side and are named: ``scan_out[12:0]`` and
``scan_en`` in ``func``, ``scan_en`` in ``shift``. ``reg_wdata[31:1]``
drive no cell (section 7), so the view has no arc from them. Any other port
without a timed path fails.

The results of the reissued views at the budget's drive are listed below,
in ps (R30). The figures of the release 1.4 views are given for
comparison.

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
   * - Worst optimism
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
   * - Most pessimistic, other checks
     - -3.2
     - -3.3
     - -3.3
     - -2.8
     - -2.0
     - -1.9
   * - Release 1.4 views: worst optimism
     - +11.1
     - +10.9
     - +11.6
     - +13.5
     - +10.4
     - +8.6
   * - Release 1.4 views: worst abstract slack
     - +9.1
     - +6.3
     - +6.4
     - +1.0
     - +1.7
     - -0.6

The worst abstract slack is on hold at FF in rev A (``in_data[121]``),
rev B and rev C (``me_ready``), and on setup at SS on the engine-bus
outputs of the grade (``me_data[413]``) and both steppings
(``me_data[99]``). The input setup checks read pessimistic because Liberty
gives a pin one capacitance, so the view lumps the pin's wire onto the
chip's driver, whose delay into the routed wire is shorter because the
wire's resistance shields its far end (rev B's ``in_data[27]`` at SS:
27.9 ps against 20.5 ps). A smaller pin capacitance would make setup
optimistic with a weaker driver, so the total capacitance stays. The
cause is listed in ``flow/view_causes.txt`` for up to 20 ps.

The same lumping makes input hold optimistic by more than the margins
remove when the chip's driver is weaker than ``BUFx4``. The worst optimism
at the other drives, over every revision, mode and corner, is listed
below, in ps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Check
     - ``BUFx2``, 0 fF
     - ``BUFx2``, 20 fF
     - ``BUFx12``, 0 fF
     - ``BUFx12``, 20 fF
   * - Input hold
     - +4.8
     - -0.4
     - +0.3
     - 0.0
   * - Input setup
     - +0.6
     - +2.7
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

A chip top that times the block from its abstract must keep 4.8 ps of hold
margin at the inputs, whatever its driver (rev A 4.7 ps, rev B and rev C
3.5 ps, the grade 4.8 ps, A0 and A1 3.4 ps). With a driver as weak as
``BUFx2`` behind 20 fF of wire, it must keep 2.7 ps of setup margin at the
inputs as well. Release 1.4 asked for 11 ps of hold margin.

11.4 Partition views in the tops
--------------------------------

The partitions' timing views are the ones the tops were built and signed
off with, and they stay as released. ``make partition-views-<rev>`` times
every partition pin in each top in ``func`` at SS, TT and FF, once over the
views and once over the partitions' routed netlists, both with the
hand-off's functional constraints (R31). The views read up to 3.5 ps more
slack than the netlists in rev A to rev C, 3.7 ps in the grade and 3.9 ps
in A0 and A1, mostly on hold at ``u_scale``'s outputs and on setup at the
partitions' inputs from the top's registers. The cause is the partition's
clock pin load, which the view lumps onto the top's last clock buffer and
which then arrives 1 to 3 ps late. A chip top that builds on a partition's
view must allow for that much. The tops' own figures in this document come
from their whole runs over the views and from flat timing over the
netlists, and both are given where they differ.

12. The 1.2 GHz grade
=====================

The 1.2 GHz grade is rev C's function with rev B's interface, closed at
833 ps, for a chip variant whose core clock is one eighth of a 9.6 Gb/s
HBM3E pin rate (WDEC specification, section 12). A chip floorplan takes it
in place of rev C: its die, ports, pins and pin order are rev C's, so every
section of these notes on ports, pins, power, resets, the register port,
the load protocol and scan applies unchanged. The differences are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Rev C
     - 1.2 GHz grade
   * - ``clk``, mode ``func``
     - 909 ps
     - 833 ps; ``cfg_clk`` stays 4 ns, every clock 10 ns in ``shift``
   * - ``in_*`` budget
     - 410 ps
     - 376 ps, 45.1% of the period
   * - ``me_*`` budget
     - 590 ps
     - 542 ps, 65% of the period
   * - ``reg_*``; ``shift`` ports
     - 1.6 ns; 3 ns
     - unchanged
   * - Left in the block, ``in_*``; ``me_*``
     - 472 ps; 292 ps
     - 430 ps; 264 ps
   * - Register crossing bound
     - one 909 ps period
     - one 833 ps period
   * - Function, register map, latency, throughput
     - rev C's
     - unchanged: the grade's RTL is rev C's, and latency is 24 cycles on
       the workload (26 at worst, limit 28) at 32 weights a cycle
   * - Layout
     - rev B's database with rev C's ECO
     - laid out anew: its own partitions (stage 106.812 um and scale
       49.086 um wide), channels of 9.396 um, its own clock tree and cells
   * - Power, TT, workload
     - 238.8 mW
     - 262.0 mW, each stage copy at ``u_stage3``'s 60.5 mW (R24)
   * - Hand-off
     - ``make handoff REV=c``
     - ``make handoff REV=1200``, 51 files in ``build/handoff/1200``

**Clock.** The chip top must balance the engine's and the NoC's clock to
the grade's insertion delay, as section 3 says for rev A. Flat timing of
the grade (run record R18) gives a largest insertion delay of 455.9 ps at
SS (limit 595 ps), a mean late arrival of 442.6 ps over the 18,335 ``clk``
registers, and the port registers within 8.5 ps of that mean (limit 30 ps).
The top's whole sign-off gives a mean arrival at the top's own registers of
416.1 / 300.3 / 235.1 ps at SS / TT / FF and a port skew of 6.6 / 6.1 /
6.2 ps (R19).

**Port constraints.** The grade's ``wdec.<mode>.<corner>.ports.sdc`` are
built as section 11.2 says, from ``constraints/wdec_1200.func.sdc`` and
``constraints/wdec_1200.shift.sdc`` and the arrivals of the grade's timing
view sessions. The source latencies of ``func`` are listed below, in ps,
as early / late; ``shift`` has the same.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Virtual clock
     - Corner
     - Rev C
     - 1.2 GHz grade
   * - ``clk_io``
     - SS
     - 368.0 / 429.1
     - 379.8 / 445.6
   * - ``clk_io``
     - TT
     - 264.3 / 307.4
     - 273.7 / 320.3
   * - ``clk_io``
     - FF
     - 205.6 / 238.6
     - 214.0 / 249.6
   * - ``cfg_clk_io``
     - SS
     - 150.5 / 177.5
     - 147.3 / 174.1
   * - ``cfg_clk_io``
     - TT
     - 110.0 / 129.8
     - 108.0 / 127.9
   * - ``cfg_clk_io``
     - FF
     - 86.7 / 102.2
     - 85.8 / 101.4

Timed from the grade's abstract and timing view with these constraints,
the worst slack is +4.1 ps, setup at SS on ``me_data[413]``, where the
routed reference of section 11.3 reads +6.3 ps and flat timing with the
reconvergence credit +18.1 ps on the engine bus outputs. The 12 ps between
the last two is the credit on the common clock path, which a neighbour's
register cannot take. The abstract reads at most 0.1 ps more slack than
the reference at any port, and input hold is optimistic by up to 4.8 ps
with a ``BUFx2`` driver (R30), the largest of any revision.

**Engine bus.** ``me_ready`` stays unregistered and drives the output
register's clock gates through the scale partition's logic, as in rev C.
At 264 ps flat timing keeps +18.2 ps of setup at SS and +18.1 ps of hold at
FF on it, and +18.1 ps and +18.5 ps on the outputs (R18).

13. The folded derivative
=========================

The folded derivative ``wdec_fold`` is rev C's function with rev B's budgets
at 909 ps, for a slot beside the matrix engine that is taller than it is
wide, with the engine on the west side and the NoC router on the north side
(WDEC specification, section 13). The same partitions are placed in two
rows, so the die, the pins and the latency differ from rev C; the ports, the
clocks, the resets, the register port and its map, the load protocol and the
scan chains are rev C's. The differences are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Rev C
     - Folded derivative
   * - Die
     - 528.582 x 208.710 um, 110,320 um2
     - 313.770 x 364.500 um, 114,369 um2, ratio 0.861
   * - Budgets
     - rev B's: ``in_*`` 410 ps, ``me_*`` 590 ps, ``reg_*`` 1.6 ns
     - the same
   * - Latency, first beat of a group that does not wait / latest weight
     - 19 / 26 cycles
     - 20 / 27 cycles (limit 28), 25 on the workload
   * - Drain spacing before a load's first write to stages 2 and 3
     - 9 cycles
     - 10 cycles (interface specification, section 10)
   * - Insertion delay, SS; port registers from the mean
     - 440.4 ps; 17.7 ps
     - 415.6 ps; 10.2 ps (limits 595 ps and 30 ps)
   * - Power, TT, workload
     - 238.8 mW
     - 240.7 mW
   * - IR drop at the top, ``VDD`` / ``VSS``
     - 1.36% / 1.37%
     - 1.47% / 1.33%
   * - Layout
     - rev B's database with rev C's ECO
     - a top of its own over the released partitions, with a register rank
       on the partial sum in the east column and 126 spare gates
   * - Hand-off
     - ``make handoff REV=c``
     - ``make handoff REV=fold``, 51 files in ``build/handoff/fold``

**Pins.** Every signal pin is on M4 (west edge) or M5 (north and south
edges), as the routed layout places it (R24).

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - Ports
     - Edge
     - Place
   * - ``in_valid``, ``in_ready``, ``in_first``, ``in_data[255:0]``
     - north
     - M5 every 0.192 um from x = 9.324 to 58.860 um, over the free region
   * - ``scan_in[2:1]``, ``scan_out[2:1]``
     - north
     - beside the ingress pins, x = 8.940, 9.132, 59.052 and 59.244 um
   * - ``scan_in[6:3]``, ``scan_out[6:3]``
     - north
     - over the scan pins of ``u_stage0`` (x = 91.0 to 147.8 um) and
       ``u_stage1`` (207.3 to 264.0 um)
   * - ``me_valid``, ``me_ready``, ``me_data[511:0]``
     - west
     - M4, each in line with its pin on ``u_scale``, y = 10.380 to
       158.124 um; ``me_valid`` at 84.108 um and ``me_ready`` at 84.396 um
   * - ``clk``
     - west
     - M4 at y = 182.124 um, the spine's middle height
   * - ``cfg_clk``, ``cfg_rst_n``, ``reg_*``, ``scan_in[0]``, ``scan_out[0]``
     - south
     - x = 57.708 to 64.812 um, at the mouth of the channel between
       ``u_scale`` and ``u_stage3``
   * - ``rst_n``, ``scan_en``
     - south
     - x = 177.420 and 177.612 um
   * - ``scan_in[12:7]``, ``scan_out[12:7]``
     - south
     - under the scan pins of ``u_scale``, ``u_stage3`` and ``u_stage2``

**Clock.** ``clk`` enters on the west edge, and the top's trunk runs east
along the spine between the rows. The chip top balances the engine's and
the NoC's clock to the block's arrivals as section 3 says: flat timing of
the routed fold gives a mean late arrival of 400.8 ps at its 18,921 ``clk``
registers at SS, and the top's whole run a mean arrival at its port
registers of 376.7 / 272.0 / 212.5 ps at SS / TT / FF (R24).

**Port constraints.** The fold's ``wdec.<mode>.<corner>.ports.sdc`` are
built as section 11.2 says, from ``constraints/wdec_fold.func.sdc`` and
``constraints/wdec_fold.shift.sdc``, which read rev B's. The source
latencies of ``func``, early / late in ps, are 343.7 / 401.3 (SS),
246.8 / 287.5 (TT) and 192.4 / 223.7 (FF) for ``clk_io``, and
188.8 / 220.9, 136.7 / 159.7 and 107.6 / 125.6 for ``cfg_clk_io``, at the
reference registers ``u_turn.g_value[25].sum_q[0]`` and
``u_regfile.reg_rdata[1]``. Timed from the fold's abstract with them, the
worst slack is +4.6 ps, setup at SS on ``me_data[99]``, where the routed
reference of section 11.3 reads +6.2 ps and flat timing with the
reconvergence credit +16.3 ps. The abstract reads at most 0.1 ps more
slack than the reference at any port, and input hold is optimistic by up
to 3.4 ps with a ``BUFx2`` driver (R30).

**Engine bus.** ``me_ready`` stays unregistered, and flat timing keeps
+18.0 ps of setup at SS and +19.1 ps of hold at FF on it, and +16.3 ps and
+36.4 ps on the outputs (R24). The engine bus's port buffers stand in the
west column beside ``u_scale``'s pins.

14. Stepping A1 of the folded derivative
========================================

The folded derivative of section 13, as released, is stepping A0. Stepping
A1 (``wdec_fold_a1``) is a metal-only change of A0 that firmware sees in two
places: a load header refused by ``LOAD_EN`` no longer adds to
``DROP_COUNT``, and a read-only register ``STEPPING`` at address 0x2 names
the stepping (interface specification, section 11). Everything else in
section 13 applies to A1 unchanged.

**Drop-in replacement.** A1 keeps A0's base layers, placement, clock tree,
ports, pins, pin order and outline (WDEC specification, section 13.9). A
chip floorplan takes it in place of A0 with the same LEF, pins, outline,
bumps, constraints and clock tree, and A0's base masks are used again. A1's
stage changed no cell and no clock net's wire (R27). The views of A1 are
compared with A0's in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - View
     - A1 against A0
   * - ``wdec.lef``
     - The same abstract
   * - ``wdec.pins.csv``
     - The same pin table
   * - ``wdec.func.sdc``, ``wdec.shift.sdc``
     - The same constraints, from the fold's constraint files
   * - ``wdec.gds``, ``wdec.def``, ``wdec.odb``
     - Changed, in metal and via layers only. The mask-change list is
       ``doc/fold_a1_mask_changes.txt``
   * - ``wdec.v``
     - Changed, with 14 spare gates connected
   * - ``wdec.<corner>.spef``
     - Changed, with 29 nets routed again and 1,347 neighbours' coupling
   * - ``wdec.<mode>.<corner>.lib``, ``wdec.<mode>.<corner>.ports.sdc``
     - Changed, written from A1's layout. The port constraints count from
       the same reference registers as A0's, and their source latencies
       equal A0's but for ``cfg_clk_io`` at SS (188.9 / 220.9 ps)
   * - Partitions' views
     - The released partitions', unchanged

``make handoff REV=fold_a1`` builds A1's views into ``build/handoff/fold_a1``,
and ``make handoff-check REV=fold_a1`` compares them with the hand-off
manifest. A file of A1 whose SHA-256 equals that of A0's file of the same
name in the manifest is the same file.

**Clock.** The new wires run beside the spine's clock trunk, so insertion
delay, port-register skew and clock slew were measured again on A1's
extracted layout. They equal A0's: 415.6 ps of insertion at SS, port
registers within 10.2 ps of the mean at SS and 11.1 ps at FF, and 45.4 ps of
clock slew at SS (R28).

**Timing from the abstract.** A1's timing view, with its port constraints,
reads +4.6 ps of setup at SS on ``me_data[99]`` against the 590 ps budget,
its worst port, where the routed reference of section 11.3 reads +6.2 ps
and flat timing with the reconvergence credit +18.8 ps. Release 1.4's view
read -0.6 ps there, because its port constraints counted from another
register than the hand-off's constraints and the view folded in the
partitions' views (R30). The abstract reads at most 0.1 ps more slack than
the reference at any port, and input hold is optimistic by up to 3.4 ps
with a ``BUFx2`` driver, within the 4.8 ps margin of section 11.3.

**Software.** A read of address 0x2 returns 0x000000A1 on A1. A0, rev A to
rev C and the 1.2 GHz grade return 0, because the address is unlisted there.
``STEPPING`` is a constant, so it reads the same after either reset, and
firmware can read it once at start-up to choose the ``DROP_COUNT`` rule.

**Firmware that multicasts loads.** On A0, every decoder that receives a
multicast load with ``LOAD_EN`` at 0 discards it and counts it as a drop,
so firmware must discount those loads before it reads ``DROP_COUNT`` as an
error count. On A1 such a decoder discards the load and counts nothing, so
``DROP_COUNT`` counts only headers of unknown ``KIND``, load headers past
the last entry parsed while ``LOAD_EN`` is 1, and packets cut short by a new
header. A refused load header that cuts a packet short adds 1, for the cut.
The count follows the same ``LOAD_EN`` sample as the discard. A load header
parsed within four ``clk`` cycles after a ``CTRL`` write is therefore taken,
or discarded and not counted, or, past the last entry, discarded and
counted, and never discarded on one sample and counted on the other. Where
section 8 says that a load refused by ``LOAD_EN`` is counted in
``DROP_COUNT``, that holds for A0. The load protocol itself is unchanged.
