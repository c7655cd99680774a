================================================================================
WDEC specification
================================================================================

.. Design, partitions, pipeline, clocks and floorplan of the weight decoder

1. Design
=========

The weight decoder (WDEC) expands residual vector-quantized weights to FP16
for one matrix engine of an inference accelerator that carries 64 copies of
it. A group of 128 weights arrives on a 256-bit ingress stream as one E4M3
scale and four planes of 8-bit codes. Residual stage k looks up the centroid
that its code names in its own codebook, the four centroids of a vector are
added in FP16 in stage order, and the sum is multiplied by the group scale and
rounded to nearest even. The weights leave on a 512-bit valid/ready bus, one
group in four beats. Codebooks are written by load packets on the same stream,
and a register port on its own clock holds the load enable and four event
counters. Ports, packets, registers and resets are defined in the WDEC
interface specification.

The design is built in ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V,
100 C). It decodes 32 weights per cycle, one group every four cycles, and
presents every weight within 28 cycles of the ingress beat that completes its
codes.

The parameter ``LANES`` sets the number of codebook replicas in each stage.
Each replica, or lane, reads one code per cycle and so decodes one vector of
eight weights. ``LANES`` = 4 gives 32 weights per cycle, a 512-bit output bus
and 16 macros, and it is the only value built. Three lanes are excluded. They
give 24 weights per cycle, below the 32 that the workload must reach, and a
group of 16 vectors then takes six issue cycles, so the last weight of a
waiting group needs at least 19 + 6 + 5 = 30 cycles (section 3) against the
limit of 28. Five lanes would need a 640-bit bus, 20 macros and a stage
partition with five macros and three pin channels, and every group would end
in a partly filled beat. Five is chosen only if the cell count projected for
it comes nearer the planned 113,000 placed cells than the count at four. With
N4 the measured count at four lanes and f the share of cells that grows with
the lane count, the projection is N5 = N4 (1 + f/4), and five comes nearer
only if N4 < 226,000 / (2 + f/4), that is below about 100,400 to 102,700 for f
between 1 and 0.8. In that case the stage floorplan, the bus and the partly
filled beats are redesigned and reviewed before the RTL goes on. Otherwise
``LANES`` stays 4 and a count far from 113,000 corrects the planned size in
section 2. No logic is added or removed to reach a size.

The first synthesis counted 125,037 placed cells at four lanes, 12,037 from
the planned size. Its partitions built with ``LANES`` = 5 give a projection of
155,298 cells, 42,298 from it, so f is about 0.97. ``LANES`` therefore stays 4,
and section 2 takes the measured count as the planned size.

2. Levels and sizes
===================

The design has three levels. Each partition is hardened on its own and placed
as a block at the top. The sizes are listed below, as estimated before the RTL
and as counted by synthesis. The first synthesis decided the lane count. The
present synthesis gates only enables of 16 bits or more, which removed about
2,000 cells from the first count.

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 10 10 10 10 8

   * - Level
     - Instances
     - Contents
     - Cells (estimate)
     - Cells (first synthesis)
     - Cells (synthesis)
     - Flops (synthesis)
     - Macros
   * - ``wdec``
     - 1
     - Ingress and group buffer, code and scale skew, write register, stall
       register, register port, reset synchronizers
     - 11,000
     - 6,938
     - 7,169
     - 2,472
     - 0
   * - ``wdec_stage``
     - 4 (``u_stage0`` to ``u_stage3``)
     - Four codebook replicas, code and write registers, FP16 vector adder
     - 20,000 each
     - 23,845 each
     - 23,433 each
     - 2,384 each
     - 4 each
   * - ``wdec_scale``
     - 1 (``u_scale``)
     - FP16 by E4M3 multipliers, rounding, output FIFO, output register
     - 22,000
     - 22,719
     - 22,122
     - 6,358
     - 0

The planned size is therefore 7,169 + 4 x 23,433 + 22,122 = 123,023 placed
cells with 16 macros, and 52,724 unique cells. It replaces the first estimate
of 113,000. The stage is 17% over its estimate, because each adder holds a
21-bit middle register and the full binary16 rules in both halves. The top is
35% under its estimate, because the group buffer holds four beats rather than
two full groups. The design holds 18,366 flip-flops, of which the scale
partition's eight-entry FIFO takes 4,096.

Each codebook replica is one ``fakeram_256x128`` macro of the ASAP7 platform:
256 words of 128 bits, 16.72 x 84 um, with its 267 signal pins on the west
edge on M4 at a pitch of 0.288 um and its area obstructed on M1 to M4 only.
Its Liberty view is typical only, with 218 ps clock-to-output and 50 ps setup
and hold, so every timing figure that rests on it in this specification is an
estimate. The platform's behavioural model ORs a write into the old word, so
the design is simulated with its own model of the macro, which has the same
pins. Every SRAM, clock gate and synchronizer stands behind a wrapper module.

3. Pipeline and latency
=======================

3.1 Issue
---------

The group buffer holds the group being issued and at most one group ahead,
that is four code beats. It also holds the payload beats of a load packet
(section 6). It is written straight from ``in_data`` at the edge that accepts
a beat, with no input register in front of it. A group is issued only once
both of its code beats are held. It is then issued as four vector sets in four
consecutive cycles, and in set b lane l takes vector 4b + l.

The issue select is a one-hot register of 16 bits, one for each buffer row and
vector set, decoded from the next head row and issue step. The codes of the
set being issued are an AND-OR of the buffer rows under that select, planes 0
and 1 from the head row and planes 2 and 3 from the row after it. The AND-OR
drives the stage 0 code port and the first register of each skew line
directly, so no rank is added. Stage 0's ``code_valid`` is the issue signal of
the issue logic, formed in the same cycle from its registers and the
registered stall. Stage 0's ``code`` and ``code_valid`` are therefore the one
partition input with logic on the top's side (section 8.2).

The code skew delays stage k's codes and valid bit by 3k registers, so that
they meet that stage's partial sum. The code lines hold 3, 6 and 9 registers
for stages 1 to 3 and run along the top strip toward their stages, so they
also serve as the wire pipeline. One valid line of 13 registers serves every
stage, and the group scale takes its own line of 14 registers and reaches
``u_scale`` together with stage 3's ``sum_out``.

3.2 Register ranks
------------------

Latency is counted from edge A, which accepts the beat that completes a
group's codes (its second code beat), to the first edge at which a weight is
presented with ``me_valid`` high, while ``me_ready`` is held high. The
register ranks from that beat to the output are listed below. Rank n captures
at edge A + n - 1.

.. list-table::
   :header-rows: 1
   :widths: 12 14 54 20

   * - Rank
     - Edge
     - Register
     - Level
   * - 1
     - A
     - Group buffer and issue select
     - top
   * - 2
     - A + 1
     - Stage 0 code register (SRAM address), first register of each skew
       line
     - stage 0, top
   * - 3
     - A + 2
     - SRAM read
     - stage 0
   * - 4
     - A + 3
     - SRAM data register and partial-sum input register
     - stage 0
   * - 5, 6
     - A + 4, A + 5
     - Adder middle and result register
     - stage 0
   * - 7 to 9
     - A + 6 to A + 8
     - Input, middle and result of stage 1
     - stage 1
   * - 10 to 12
     - A + 9 to A + 11
     - Input, middle and result of stage 2
     - stage 2
   * - 13 to 15
     - A + 12 to A + 14
     - Input, middle and result of stage 3
     - stage 3
   * - 16
     - A + 15
     - Input register (sum, scale and valid)
     - scale
   * - 17, 18
     - A + 16, A + 17
     - Product and rounded result
     - scale
   * - 19
     - A + 18
     - Output register, driving ``me_data`` and ``me_valid``, loaded from the
       rounded result while the FIFO is empty
     - scale

Stage k's code register is rank 2 + 3k, and its partial-sum input register is
rank 4 + 3k, one edge after the previous stage's result register. This is the
stage timing of section 4.1 with E = A + 1 + 3k.

3.3 Latency
-----------

Vector set b of a group that waits w cycles in the group buffer is captured
by stage 0's code register at A + 1 + w + b and presented at A + 19 + w + b.
Without a wait, the first set is presented 19 cycles after A and the last
set 22 cycles after it.

A group waits only for the group ahead of it, which is being issued when the
group completes and has at most four sets left. So w is at most 4, and the
worst weight is presented 19 + 4 + 3 = 26 cycles after A. That leaves 2 cycles
against the limit of 28. A NoC gap between a group's two code beats costs the
design nothing, because the count starts at the second beat.

3.4 Throughput
--------------

A group occupies the lanes for exactly four cycles, and the next group is
complete by then whenever the ingress keeps up, so sets are issued in every
cycle and the output carries one beat per cycle. The ingress needs two code
beats for every group and one header for every 16 groups, that is at most 33
beats in 64 cycles. ``in_ready`` is therefore low for about half of the time
in a sustained workload.

4. Partitions
=============

The design has three levels. Every partition boundary is registered on both
sides, except stage 0's ``code`` and ``code_valid``, which the issue logic
drives through one AND-OR (section 3.1). The top level ``wdec`` holds the
ingress, the code skew, the stall broadcast, the register port and the reset
synchronizers. It instantiates four stage partitions ``u_stage0`` to
``u_stage3`` (module ``wdec_stage``) and one scale partition ``u_scale``
(module ``wdec_scale``), with no parameter override.

4.1 Stage partition
-------------------

The ports of ``wdec_stage`` are listed in the table below. Every input is
registered on entry and every output is driven by a register.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock
   * - ``rst_n``
     - in
     - Synchronized core reset from the top, active low
   * - ``stall``
     - in
     - Pipeline hold from the top's stall register
   * - ``code_valid``
     - in
     - One vector per lane is issued in this cycle
   * - ``code[31:0]``
     - in
     - Lane l code at [8l+7:8l]
   * - ``wr_en``
     - in
     - Codebook write
   * - ``wr_addr[7:0]``
     - in
     - Codebook entry
   * - ``wr_data[127:0]``
     - in
     - Centroid, value w at [16w+15:16w]
   * - ``sum_in[511:0]``
     - in
     - Partial sum from the previous stage, lane l at [128l+127:128l]
   * - ``sum_out[511:0]``
     - out
     - Partial sum including this stage
   * - ``sum_valid``
     - out
     - ``sum_out`` holds a new vector set (used from stage 3 only)
   * - ``scan_en``
     - in
     - Scan shift enable
   * - ``scan_in[1:0]``
     - in
     - Scan chain inputs
   * - ``scan_out[1:0]``
     - out
     - Scan chain outputs

The stage pipeline is listed in the table below, counted from edge E at which
the stage's code register captures ``code`` and ``code_valid``. ``sum_in``
must hold the partial sum of the same vectors in the cycle before edge E + 2.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register
   * - E
     - Code register and valid (SRAM address), and write register
   * - E + 1
     - SRAM read
   * - E + 2
     - SRAM data register and partial-sum input register
   * - E + 3
     - Adder middle register
   * - E + 4
     - Adder result register, driving ``sum_out`` and ``sum_valid``

A codebook write is captured in the write register at one edge and written to
all four replicas at the next. The top never sends a write to a stage in a
cycle in which that stage's SRAMs would read.

While the registered ``stall`` is high, every pipeline register and every SRAM
clock of the partition holds. The write register and the SRAM write hold with
them.

4.2 Scale partition
-------------------

The ports of ``wdec_scale`` are listed in the table below. Every input except
``me_ready`` is registered on entry, and every output is driven by a register.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock
   * - ``rst_n``
     - in
     - Synchronized core reset from the top, active low
   * - ``stall``
     - in
     - Pipeline hold from the top's stall register
   * - ``sum_valid``
     - in
     - ``sum_in`` holds a new vector set
   * - ``sum_in[511:0]``
     - in
     - Final partial sum from stage 3
   * - ``scale[7:0]``
     - in
     - E4M3 group scale of the vectors in ``sum_in``, in the same cycle
   * - ``stall_req``
     - out
     - Request to hold the pipeline
   * - ``me_valid``
     - out
     - Output beat valid
   * - ``me_ready``
     - in
     - Output beat taken, not registered on entry
   * - ``me_data[511:0]``
     - out
     - Output beat
   * - ``scan_en``
     - in
     - Scan shift enable
   * - ``scan_in[1:0]``
     - in
     - Scan chain inputs
   * - ``scan_out[1:0]``
     - out
     - Scan chain outputs

The scale pipeline is an input register (sum, scale and valid), a product
register, a rounded-result register and the output register. The output
register takes a new beat when it is empty or ``me_ready`` is high. It takes
the head of an eight-entry FIFO, or the rounded result while the FIFO is
empty. A rounded result that the output register does not take is written to
the FIFO.

``stall_req`` is a register. It is set while the FIFO holds any entry or the
output register holds a beat that ``me_ready`` refused, and it is cleared only
when the FIFO is empty. The top registers it once (``stall_mid``) and every
partition registers ``stall`` again on entry, so that every pipeline register
holds from the third edge after the refusal. At most four beats enter the FIFO
after a refusal.

``me_ready`` reaches only the output stage: the output register's clock gates,
each of at most 16 flip-flops, the FIFO's head pointer and count, and the
stall request.

4.3 Top level
-------------

Stage k receives its codes 3k cycles after stage 0, from the code skew, so
that they meet that stage's partial sum. Stage 0's ``sum_in`` is tied to -0
(0x8000) in every value. Stages 1 to 3 take their valid bit from the code skew
with their codes, so only stage 3's ``sum_valid`` is used. It leaves stage 3's
east edge just above the partial sum and enters ``u_scale`` on its north edge,
next to ``scale``. The group scale travels through its own skew line and
reaches ``u_scale`` together with stage 3's ``sum_out``.

The stall register ``stall_mid`` is fenced at the middle of the die's width,
on the strip's first row above the partitions (section 9.1). It drives
``stall`` of every partition and the stall input of the ingress issue logic,
which registers it again on entry like the partitions.

5. Backpressure and the stall
=============================

5.1 Output stage
----------------

``me_ready`` arrives with only 292 ps of the cycle left in rev B (section 8),
so it must not reach the pipeline. It is the one port that is not registered
on entry, and it reaches only the output stage. Its endpoints are the 32
clock gates of the output register (16 flip-flops each), the ``me_valid``
flip-flop, the FIFO's head pointer and count, and the stall request, about 40
in all. They are placed next to the ``me_*`` pins.

The FIFO entry at the tail (head plus count) is written whenever the rounded
result is valid, and only the head pointer and the count depend on
``me_ready``. If the entry write itself depended on whether the output
register takes the result, ``me_ready`` would reach the clock gates of all
eight entries (256 gates for 4,096 flip-flops), which cannot be timed at
590 ps. An entry written at the tail without an advance of the count is free,
so it is simply written again later.

5.2 Stall loop
--------------

Everything upstream of the FIFO is held by one stall signal, which runs from
the scale partition to the middle of the die and back to every partition. The
loop is listed below edge by edge, from edge t0, at which ``me_valid`` is high
and ``me_ready`` is low, so the output register refuses its beat and keeps
it.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - t0
     - The rounded result held before t0 is written to the FIFO (entry 1).
       ``stall_req`` is set.
   * - t1
     - ``stall_mid`` in the top is set. The result captured at t0 is written
       to the FIFO (entry 2).
   * - t2
     - The stall register at the entry of every partition and of the ingress
       issue logic is set. Every pipeline register captures for the last time.
       The result captured at t1 is written to the FIFO (entry 3).
   * - t3
     - Every pipeline register, every SRAM clock, the code skew and the issue
       logic hold. The result captured at t2 is written to the FIFO (entry 4)
       and marked as taken, so it is not written again.
   * - t4 onward
     - Nothing enters the FIFO until the stall is released.

The FIFO therefore holds at most four beats, however ``me_ready`` toggles,
because a beat enters it only while ``stall_req`` is set or in the edge that
sets it. ``stall_req`` is cleared at edge u, at which the FIFO gives up its
last entry, and not before, so no entry is left behind to add to the latency
of later groups. ``stall_mid`` clears at u + 1, the partitions' stall
registers at u + 2, and the pipeline captures again from u + 3. From then on,
with ``me_ready`` high, the output register takes the rounded result directly
and section 3's latency holds again.

The FIFO has eight entries. Four are enough for the loop above, so up to four
more ranks could be added to the stall path, such as a repeater register
across the die, without a change to the scale partition. The head pointer
wraps over all eight rows, so every row is written and read in turn, although
at most four are occupied at once.

5.3 Ingress during a stall
--------------------------

The group buffer and ``in_ready`` stay outside the stall. ``in_ready`` depends
only on free space in the group buffer, so a beat accepted in any cycle of a
stall is stored and never lost. The issue logic, the code skew and the write
register are inside the stall and hold on the same edge as the partitions.
The same clock gates also gate idle registers, so the stall adds no logic to
the datapath.

5.4 Timing of me_ready
----------------------

Rev B may add, move or resize up to 1,500 instances but no clock cell. Since
``me_ready`` drives clock gates, the structure that meets rev B's budget must
exist before the clock tree is frozen. Rev A's implementation therefore
constrains ``me_ready`` at rev B's 590 ps, while rev A's sign-off holds it to
500 ps. At 590 ps, 909 - 590 - 27 = 292 ps remain. A clock gate's clock pin is
reached about one gate delay (about 25 ps, estimate) before the mean register
arrival from which the budget counts, so about 265 ps remain for the input
buffer, the wire, the enable logic and the gate's setup. The 514 ``me_*`` pins
span 147.7 um of the east edge at a pitch of 0.288 um, in line with the scale
partition's pins and with ``me_valid`` and ``me_ready`` at their centre, so
the farthest ``me_data`` pin lies about 74 um from ``me_ready``. At placement,
with ideal clocks, the worst ``me_ready`` path kept 89.6 ps at 590 ps (run
record R02).

On the routed design, flat timing keeps 69.1 ps at 500 ps and misses 590 ps
by 20.9 ps at SS (run record R08). The top's clock tree reaches its own
registers at about 400 ps, and the port budget counts from their mean
arrival, so the derates on that tree take from both sides of the port's
window. At the top, ``me_ready`` is therefore constrained at rev A's 500 ps;
the scale partition keeps its logic at 590 ps, and rev B's timing ECO closes
the 20.9 ps.

6. Codebook loads
=================

6.1 Write path
--------------

Load payload beats pass through the group buffer like code beats. The issue
logic moves each payload beat into the top's write register, which drives
``wr_data`` of stage 2p with bits [127:0] and of stage 2p + 1 with bits
[255:128], for the pair p that holds the entry. ``wr_en`` is raised for the
two stages of that pair only. Each stage captures the write in its write
register at the next edge and writes all four replicas at the edge after, as
section 4.1 states. A write therefore reaches the replicas two edges after the
write register captures it, while a code reaches stage 0's SRAM one edge after
it leaves the group buffer.

6.2 Ordering rule
-----------------

A write to a stage must not overtake a read of that stage by a group accepted
before the load header, which may still be in the skew lines, and it must
land before any read by a group accepted after the load. The two timing rules
below follow. Edges are counted at the top, as the edges at which the issue
logic takes an item from the group buffer, and only edges outside a stall
count, because the stall holds reads and writes alike.

The first rule fixes the earliest first write of a pair. A set that leaves the
group buffer at edge G is read by stage k at G + 3k + 1. A write that leaves
at edge W reaches the replicas at W + 2. Both stages of pair p are written by
the same beat, so the later stage 2p + 1 binds, and W + 2 > G + 3(2p + 1) + 1
gives W >= G + 6p + 3. The first write to pair 0 therefore leaves at least 3
edges after the last earlier set, and the first write to pair 1 at least 9.

The second rule fixes the earliest read after the last write. The first set of
a later group is read by stage 0 at G' + 1, and the last write reaches the
replicas at W + 2. G' + 1 > W + 2 gives G' >= W + 2. This matters for a load
that ends in pair 0. Without it, a short pair-0 load that waits for the first
rule, with a decode group already held behind it, would read and write stage
0's replicas in the same edge. For a load that ends in pair 1 the rule costs
at most one cycle, and it is applied after every load to keep the issue logic
simple.

While a load waits, the top never sends a write to a stage in a cycle in which
that stage's SRAMs read, and later groups stay in the group buffer, so the
order of the stream is kept.

6.3 Full reload
---------------

A full reload is one packet of 512 payload beats, sent right after the last
decode group. Its header is accepted while the last groups still decode. The
issue gap, from the last set before the load to the first set after it, is at
most 3 + 511 + 2 = 516 edges: 3 for the first rule at pair 0, 511 more writes
at one per cycle, and 2 for the second rule. The 512 payload beats themselves
take 512 of those cycles, because the group buffer keeps them coming at one
per cycle. Pair 1's first write (entry 256) leaves 259 edges after the last
earlier set, long after the 9 that the first rule asks for. Every group that
follows the load reads the new codebook in every stage.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The clocks are listed below for both modes. Clock uncertainty is 27 ps for
setup and 8 ps for hold on every clock in every mode.

.. list-table::
   :header-rows: 1
   :widths: 18 12 36 34

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
   * - Core
     - ``clk``
     - 909 ps (1.1 GHz)
     - 10 ns (100 MHz)
   * - Configuration
     - ``cfg_clk``
     - 4 ns (250 MHz), asynchronous to ``clk``
     - 10 ns (100 MHz)

The two clocks are asynchronous. The signals that cross between them are the
request and acknowledge levels of the register crossing, the held data behind
them and ``LOAD_EN``. Each level passes through a two-flip-flop synchronizer.
The two reset inputs are asynchronous to both clocks and have their own
synchronizers.

7.2 Resets
----------

Each domain has its own reset port and reset synchronizer (two flip-flops).
Every reset is synchronous and active low, because ASAP7's scan flip-flops
have no asynchronous reset, and only control state (valid bits, pointers,
state machines and counters) is reset. The top's synchronized core reset
drives ``rst_n`` of every partition, which registers it on entry like its
other inputs. Both clocks must run while a reset is held.

The synchronized reset is ORed into the enable of every clock gate that guards
a flip-flop with a reset, so a closed gate can never keep a flip-flop out of
reset. The output register, whose gates ``me_ready`` holds closed while the
engine refuses a beat, is the case that needs it most.

While the core is in reset, ``in_ready`` and ``me_valid`` are low and core
register accesses that the core has not performed are not acknowledged.
While the configuration logic is in reset, ``reg_ack`` is low and the core
keeps decoding.

7.3 Register crossing
---------------------

Core registers are reached through a held-data crossing. The configuration
side holds the address, write data and direction in its registers and raises a
request level. The core synchronizes the level, performs the access, loads the
read data into its held-data register and raises an acknowledge level, which
the configuration side synchronizes before it captures the data and raises
``reg_ack``. The configuration side lowers its request level as soon as it has
seen the acknowledge, without waiting for ``reg_req`` to fall, and the core
lowers its acknowledge when it sees the request low or when its reset takes
effect.

The held-data registers have no reset. A reset of one domain changes only its
own request or acknowledge level, so it never tears a value that the other
domain is capturing. The held data settles at least two receiving-clock edges
before it is captured, because it is launched no later than the level that
announces it. Its paths are therefore bounded by a maximum delay of one
receiving-clock period (909 ps into the core, 4 ns into the configuration
domain), counted without clock latency and with the hold check removed.

7.4 Minimum reset lengths
-------------------------

``rst_n`` must be held low for at least 32 ``clk`` cycles and 6 ``cfg_clk``
cycles, and ``cfg_rst_n`` for at least 8 cycles of each, as the interface
specification states in section 7. The lengths needed are derived below.
Every count allows one extra edge wherever an asynchronous edge can just miss
a synchronizer.

The core's own state is in reset by the fifth ``clk`` edge after ``rst_n``
falls: up to three edges through the synchronizer, one through each
partition's entry register and one to reset. The datapath registers need no
reset, because every rank's valid bit is cleared in that edge.

The register crossing needs more. If the core raised its acknowledge just
before its reset took effect, the configuration side may still see it, lower
its request level and complete the transfer. This takes up to four
``cfg_clk`` edges, and the core's request synchronizer needs up to three
``clk`` edges more to see the level low. If the core left reset earlier, it
would see the old request and perform a completed transfer a second time.
The reset must therefore last 4 ``cfg_clk`` + 4 ``clk`` cycles, 19.6 ns at
the functional frequencies. The minimum of 32 ``clk`` cycles (29.1 ns)
covers it, and so does 6 ``cfg_clk`` cycles (24 ns). Together the two
minimums cover it at any ratio of the two clocks, because 6 ``cfg_clk``
cycles suffice whenever ``cfg_clk`` is at least twice as slow as ``clk`` and
32 ``clk`` cycles suffice otherwise.

A reset that clears the core's acknowledge before the configuration side has
seen it leaves the request level high. The core then performs the access
again after the reset, as the interface specification allows (section 7.1).

``cfg_rst_n`` must last until the register crossing is idle, or a request
raised in the first cycle after the reset could be acknowledged by a stale
level. The configuration side lowers its request level one ``cfg_clk`` edge
after it enters reset. The core sees the level low and lowers its acknowledge
within four ``clk`` edges, and the configuration side's acknowledge
synchronizer, which has no reset, settles low within three ``cfg_clk`` edges.
One more ``cfg_clk`` edge allows for the reset synchronizer. The need is
5 ``cfg_clk`` + 4 ``clk`` cycles, 23.6 ns at the functional frequencies,
against 32 ns for 8 ``cfg_clk`` cycles. Eight cycles of each cover the
sequence at every ratio of the two periods outside 0.8 to 1.33, which includes
the functional ratio of 4.4. Both clocks are equal only in mode ``shift``, in
which the register port is idle.

7.5 Scan
--------

The design has full scan and 13 chains, as the interface specification states
in section 6. Chain 0 holds the ``cfg_clk`` registers, chains 1 and 2 the core
registers of the top, chains 3 to 10 the stage partitions (two each) and
chains 11 and 12 the scale partition. Every chain stays within one clock
domain and one level, so no lock-up latch is needed, and no chain ends on the
first flip-flop of a synchronizer. With the synthesized flip-flops of
section 2 split evenly, chain 0 holds about 50 flip-flops, chains 1 and 2
about 1,210 each, each stage chain 1,192 and each scale chain 3,179. The
longest chain sets the shift time, about 32 us per load at 100 MHz. ASAP7's
scan flip-flop has an inverting output, so a chain may invert its data, and
the scan shift simulation takes each chain's polarity from the netlist.

Every flip-flop is swapped for its scan twin after the floorplan, and every
inferred and wrapper clock gate takes ``scan_en`` on its test enable, so every
register shifts while ``scan_en`` is high. The chains are stitched by
location after global placement, and each ``scan_out`` is ANDed with
``scan_en`` so that it is low in functional operation. The RTL ties every
``scan_out`` low, and until the chains are stitched each scan flip-flop's scan
input is looped to its own output, as in the placed design of run record R02.

Mode ``func`` holds ``scan_en`` at 0 and mode ``shift`` holds it at 1, both by
case analysis. Mode ``shift`` runs both clocks at 100 MHz with a 3 ns budget
on every port, ``scan_en`` included, but the case analysis leaves that budget
no path to bind. The scan-enable network therefore carries a constant in each
mode and is timed in neither. The layout leaves it free as an ordinary net,
which placement buffers to the slew, capacitance and fanout limits. Its delay
from the port to the farthest scan flip-flop and clock gate is to be measured
on the routed design, and ``scan_en`` must settle before the first shift edge
after it changes. ``scan_in[0]`` and ``scan_out[0]`` are timed to ``cfg_clk``
and the other scan ports to ``clk``.

8. Timing budgets
=================

8.1 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers, because the
matrix engine and the NoC are assumed to see the same clock latency as the
design. The budgets are listed below with what is left inside the design after
the setup uncertainty. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded
with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Ports
     - Mode
     - Input delay
     - Output delay
     - Left inside
   * - ``in_*``
     - ``func``
     - 410 ps
     - 410 ps
     - 909 - 410 - 27 = 472 ps
   * - ``me_*``, rev A
     - ``func``
     - 500 ps
     - 500 ps
     - 382 ps
   * - ``me_*``, rev B
     - ``func``
     - 590 ps
     - 590 ps
     - 292 ps
   * - ``reg_*``
     - ``func``
     - 1.6 ns
     - 1.6 ns
     - 4 - 1.6 - 0.027 = 2.373 ns
   * - every port
     - ``shift``
     - 3 ns
     - 3 ns
     - 6.973 ns

Every ``in_*`` and ``me_*`` port except ``me_ready`` is the input or output of
a register next to its pins. ``me_ready`` is constrained as section 5.4
says.

8.2 Partition port budgets
--------------------------

Every signal between two partitions, or between a partition and the top,
leaves a register and enters a register with only buffers and wire between,
apart from ``me_ready`` and stage 0's ``code`` and ``code_valid`` (section
3.1). Each such hop has 909 - 27 = 882 ps. Each partition is closed alone
against input and output delays at its pins. The top is then closed with the
partitions' timing views, and the flat timing script times the whole die.

The hop is shared between the two sides as listed below.

- A partial-sum hop crosses a channel of 12 um or less. It keeps 30 ps for the
  channel and halves the rest, so each side has 426 ps inside its partition
  and sees 456 ps outside.
- Codes, writes, the scale, the stall, the stall request, the reset and, in
  mode ``func``, the scan ports run between the partition and the top's code
  skew, write register, reset synchronizer, ``stall_mid`` or scan pins. The
  partition keeps 250 ps for the register beside its pin and leaves 632 ps to
  the top.
- The matrix-engine outputs take the die's budget of section 8.1 and add
  20 ps for the top's 7.3 um of wire and port buffer from the scale
  partition's east edge to the die's pins. ``me_ready`` adds 40 ps to rev B's
  590 ps: the top's port buffer takes 22 ps at best (an SLVT ``BUFx6f``),
  and with 20 ps rev B's sign-off missed by 7.5 ps at SS (run record R11).
- In mode ``shift`` every partition port has 3 ns, as the die's ports have,
  with nothing added for the top's wire.

The budgets set nothing aside for the late derate on the clock paths that two
boundary registers do not share, about 36 ps for two partition trees
(estimate). It comes out of the slack once the clock trees are built.

Every partition input except ``scan_in`` and ``me_ready`` is launched by a
register of the top or of the neighbouring partition, so it cannot change
earlier than the fastest clock-to-output of a flip-flop. At FF that is
22.26 ps, for the SLVT ``DFFHQNx1`` at its smallest slew and load, and
0.95 x 22.26 = 21.1 ps with the early derate. The scan flip-flop ``SDFHx1``
is slower, at 22.9 ps in SLVT, 26.8 ps in LVT and 33.3 ps in RVT. The
partitions' inputs therefore take a minimum input delay of 20 ps in both
modes. ``scan_in`` and ``me_ready`` come from die pins and keep 0 ps, and
every output keeps a minimum output delay of 0 ps.

The budgets of the partitions' constraint files are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 20 28 10 10 18

   * - Level
     - Ports
     - Other side
     - Input delay
     - Output delay
     - Minimum delay
   * - ``wdec_stage``
     - ``code``, ``code_valid``
     - Issue logic (stage 0) or skew line (stages 1 to 3)
     - 632 ps
     - 
     - 20 ps
   * - ``wdec_stage``
     - ``wr_en``, ``wr_addr``, ``wr_data``
     - Top's write register
     - 632 ps
     - 
     - 20 ps
   * - ``wdec_stage``
     - ``sum_in``, ``sum_out``, ``sum_valid``
     - Previous stage's result register (stage 0: constant -0), next stage's
       or the scale partition's input register
     - 456 ps
     - 456 ps
     - 20 ps in, 0 ps out
   * - ``wdec_stage``, ``wdec_scale``
     - ``stall``, ``rst_n``
     - ``stall_mid`` and the reset synchronizer in the top
     - 632 ps
     - 
     - 20 ps
   * - ``wdec_stage``, ``wdec_scale``
     - ``scan_in``, ``scan_out`` in mode ``func``
     - Top's scan ports
     - 632 ps
     - 632 ps
     - 0 ps
   * - ``wdec_scale``
     - ``sum_in``, ``sum_valid``
     - Stage 3's result register
     - 456 ps
     - 
     - 20 ps
   * - ``wdec_scale``
     - ``scale``
     - Scale skew line
     - 632 ps
     - 
     - 20 ps
   * - ``wdec_scale``
     - ``stall_req``
     - ``stall_mid`` in the top
     - 
     - 632 ps
     - 0 ps
   * - ``wdec_scale``
     - ``me_valid``, ``me_data``
     - Die pins (500 ps) plus the top's wire
     - 
     - 520 ps
     - 0 ps
   * - ``wdec_scale``
     - ``me_ready``
     - Die pin (590 ps) plus the top's port buffer and wire
     - 630 ps
     - 
     - 0 ps
   * - every partition
     - every port in mode ``shift``
     - Die pins (3 ns)
     - 3 ns
     - 3 ns
     - As in mode ``func``

Flat hold at FF across the routed hierarchy checks the minimum delays. Every
partition boundary meets hold by 34.2 ps or more at FF and by 96.5 ps or
more at SS (run record R10).

Hold repair pads only the ends that miss its 10 ps margin, where it used to
pad ends that already met it as well. With that and the minimum input delay,
the routed design holds far fewer hold buffers. The counts of each level's
routed netlist are listed below, before (first frozen outline, minimum input
delay 0 ps) and after.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Hold buffers before
     - Hold buffers after
   * - ``wdec_stage`` (each of four)
     - 1,819
     - 435
   * - ``wdec_scale``
     - 2,023
     - 525
   * - ``wdec`` (own cells)
     - 1,940, of which 908 on the engine bus
     - 799
   * - Design
     - 11,239 of 147,958 placed cells
     - 3,064 of 134,927 placed cells

Setup repair in the stage keeps 25 ps of extra margin for flat timing. In
``u_stage0`` the top ties ``sum_in`` to -0, so with ``scan_en`` low every
``partial_q`` register loads a constant. The router's timer then counts the
remaining inputs of the adder's gates as switching together and reads up to
42 ps more delay at the ``mid_total`` registers than it reads for the stage
alone. The sign-off's timer (OpenSTA) reads table delays only and does not
see this.

Routed flat timing across the hierarchy, on every level's extracted
parasitics with propagated clocks, gives the worst slacks listed below (run
record R10).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +30.8 ps
     - +5.8 ps
   * - ``func``
     - FF
     - +219.9 ps
     - +9.8 ps
   * - ``shift``
     - SS
     - +6,163.4 ps
     - As in ``func``
   * - ``shift``
     - FF
     - +6,574.3 ps
     - As in ``func``

8.3 Clock insertion delay
-------------------------

Insertion delay is at most 595 ps at the slow corner, from ``clk`` to every
register and macro clock pin. It is split into the top's trunk, from the
``clk`` pin to each partition's clock pin, and the partition's own tree, from
that pin through its clock gates to every register and SRAM clock. The trunk
is given 180 ps and each partition tree 360 ps. Together that is 540 ps, or
567 ps with the 5% late derate, which leaves 28 ps under the limit.

The farthest partition clock pin, that of ``u_scale``, stands on the
partition's north edge at x = 472.368 + 24.396 = 496.764 um and
y = 166.320 um. It lies 496.764 - 264.300 = 232.5 um east and
208.710 - 166.320 = 42.4 um south of the ``clk`` pin (sections 9.1 and 9.6).
Buffered about every 80 um on M6 and M7, such a wire takes about 0.4 ps per
um at SS, so the trunk needs about 0.4 x (232.5 + 42.4) = 110 ps of wire and
buffers plus the port buffer and the root, about 145 ps (estimates). A stage
tree drives about 2,540 clock pins through four or five buffer levels and one
clock gate, about 250 to 300 ps at SS (estimate). The top's own registers
hang from the trunk with their own trees. The trunk
delays each partition pin so that trunk and partition tree are equal across
partitions, using each partition's latency from its timing view. The
registers on port paths must lie within the port-skew limit of the mean
arrival, 30 ps at most.

As built (run record R08), the tree builder takes each partition's latency
from the clock tree path of its timing view. The top's tree reaches the
partition pins at 172 to 215 ps at SS, more than the trunk's 180 ps, and its
own registers at 389 to 408 ps; the partitions' registers lie at 362 to
403 ps. The largest insertion delay is 407.5 ps, against the limit of 595 ps.

On the present outline, routed flat timing reads an insertion delay of at
most 441.3 ps against 595 ps, and every register on a port path lies within
18.1 ps of the mean arrival against 30 ps (run record R10).

8.4 Derates and SRAM timing
---------------------------

Timing derates are 5% on cells and nets, early and late, and 10% on the SRAM
instances, which have only a typical view. The SRAM's clock-to-output is then
240 ps and its setup and hold about 55 ps (estimates). The read path has about
240 ps in the macro, about 60 ps of wire and buffers up the pin channel and
30 ps of setup, about 330 ps against 882 ps (estimate), so the SRAMs do not
set the clock. The FP16 adders and the scale partition's multiply and round do,
which is why each of them has two ranks.

Hold at the SRAM inputs needs about 55 ps plus the 8 ps uncertainty, less the
launching register's clock-to-output, so each address, write-data, write
enable and chip enable pin needs up to about five buffers at the fast corner
(estimate). Their room in the pin channels is derived in section 9.2. Each
partition also closes hold with 10 ps of margin, because hold inside a
partition reads a few picoseconds worse in flat timing than alone.

8.5 Threshold voltages
----------------------

At most 25% of the cells are SLVT. The rest are RVT and LVT, with flip-flops
and clock buffers in the first flavour that the flow names.

9. Floorplan
============

9.1 Die and regions
-------------------

The outline in this section is the one frozen in section 11.4. The layout
derives it from the synthesized netlists and the partitions' frozen cores.

The die is a rectangle, long side east-west, of at most 120,300 um2 and with
a ratio of width over height between 2.3 and 2.7. The partitions stand flush
with the core's south edge in chain order, so that each partial-sum hop is a
straight run across one channel, and the top's own logic takes a strip along
the north edge. The outline is derived from the partition sizes of sections
9.2 and 9.3 as follows.

- The width is 3.024 + 4.32 + 4 x 106.218 + 4 x 10.038 + 48.870 = 521.238 um
  to the scale partition's east edge. A column of rows 4.32 um wide stands
  west of ``u_stage0`` and east of ``u_scale``: the first holds the ties of
  ``u_stage0``'s constant partial-sum input beside its pins, the second the
  port buffers of the engine bus. The core runs from x = 3.024 um to the
  east column's edge, 521.238 + 4.32 - 3.024 = 522.534 um, rounded up to the
  site to 522.558 um, and a margin of 3.0 um on the east gives 528.582 um.
  The channels are the planned 10 um, widened to the 0.048 um grid on which
  the partitions' pins meet the top's tracks.
- The height is 2.16 + 164.16 + 40.23 + 2.16 = 208.71 um, with margins of
  2.16 um, the partitions and the top strip (section 9.4).

That gives a die of 528.582 x 208.710 um (110,320 um2) and a core of
522.558 x 204.390 um, with a ratio of 528.582 / 208.710 = 2.533. The
partitions' height of 164.16 um and the strip's 40.23 um set the die's
height, so both are kept low (sections 9.2 and 9.4). The regions are listed
below, west to east, with their lower left corners on the die.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 42

   * - Region
     - Corner (um)
     - Size (um)
     - Contents
   * - ``u_stage0``
     - (7.344, 2.160)
     - 106.218 x 164.160
     - Stage 0
   * - ``u_stage1``
     - (123.600, 2.160)
     - 106.218 x 164.160
     - Stage 1
   * - ``u_stage2``
     - (239.856, 2.160)
     - 106.218 x 164.160
     - Stage 2
   * - ``u_stage3``
     - (356.112, 2.160)
     - 106.218 x 164.160
     - Stage 3
   * - ``u_scale``
     - (472.368, 2.160)
     - 48.870 x 164.160
     - Scale partition
   * - Top strip
     - (3.024, 166.320)
     - 522.558 x 40.230
     - The top's own cells

The channels between partitions are 10.038 um wide, plain channels under the
limit of 12 um. No separate channel lies between the partitions and the strip.
Rows are cut around every partition with a halo of 1.08 um, and the strip's
rows start above that halo. The lowest 16 rows of the strip (4.32 um) are kept
from global placement, so that the wires from the partitions' north pins
spread before they meet the cells' wiring. On the first frozen outline, global
routing overflowed without that band at the middle of ``u_stage1``'s north
edge, where about 140 pins stand within 27 um. The rows left in the channels
and the edge columns take the top's buffers. During global placement they
carry a density cap of 10%, so that the top's logic stays in the strip.

The top's logic is placed along its data flow. Each unit has a fence that
guides global placement, as listed below, west to east.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Unit
     - Fence
   * - Ingress, register file and event counters
     - North-west corner, from the west core edge to the middle of
       ``u_stage1`` (x = 3.0 to 176.7 um)
   * - Code line of stage 1
     - From the middle of ``u_stage1`` to its east edge
   * - Code line of stage 2
     - Over ``u_stage2``
   * - Code line of stage 3
     - Over ``u_stage3``
   * - Scale skew line
     - Over ``u_scale``
   * - ``stall_mid``
     - At the middle of the die's width, at the foot of the strip just
       above the band of free rows, next to the partitions' ``stall`` pins

A fence holds its unit's registers, their clock gates and the logic between
them. Logic joins a fence by its data flow. A gate goes with the one fence
whose registers feed it, or else with the one fence that it feeds. The event
counters take the ingress's events in the same cycle, and the register
file's held data feeds their next state, so both share the ingress's fence.
Each code line stands above the stage that it feeds, so its codes run east
along the strip with the data and drop to that stage's north pins. The
fences of the ingress and the skew lines guide global placement only and are
lifted before detailed placement, because detailed placement keeps every
other cell out of a fence. The ingress's registers settle between x = 51
and 171 um (run record R10), where on the first frozen outline, unfenced,
they settled between x = 160 and 300 um (run record R08).

The cores are sized from the synthesized area with the reserves listed below,
at each level's utilization target. Scan flip-flops grow by the exact area of
their scan twins. Every SRAM signal input (4 x 138 = 552 in a stage) gets one
``BUFx2_ASAP7_75t_R`` hold buffer. The clock tree and timing repair get 5% of
the cells and their scan twins in the stage and 7% in the scale partition,
which holds only while timing is met after placement. Taps are counted for
the sized rows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Area (um2)
     - ``wdec_stage``
     - ``wdec_scale``
   * - Synthesized cells
     - 2,749.3
     - 3,534.4
   * - Scan twins, added
     - 173.8
     - 463.5
   * - SRAM hold buffers
     - 40.2
     - 0
   * - Clock tree and repair
     - 146.2
     - 279.9
   * - Taps
     - 85.1
     - 51.8
   * - Macros
     - 5,617.9
     - 0
   * - Total
     - 8,812.5
     - 4,329.5
   * - Target utilization
     - 53%
     - 58%
   * - Core (um)
     - 104.058 x 159.840
     - 46.710 x 159.840
   * - Die (um)
     - 106.218 x 164.160
     - 48.870 x 164.160
   * - Utilization as sized
     - 53.0%
     - 58.0%

Each partition has margins of 1.08 um west and east and 2.16 um south and
north between its core and its outline.

9.2 Stage partition
-------------------

The stage's core height is fixed at 592 rows (159.840 um), low enough for the
die's ratio, and its width follows from its target. At 53%,
8,812.5 / (0.53 x 159.84) = 104.03 um, rounded up to the site to 104.058 um.
That is 16,632.6 um2, of which the four macros take 4 x 16.72 x 84 = 5,618 um2
(33.8%). At 53%, 0.53 x 16,632.6 - 5,618 = 3,197 um2 is left for standard
cells, against the 8,812.5 - 5,617.9 = 3,195 um2 reserved in section 9.1.

The macros sit in a row along the south core edge in two mirrored pairs, with
the pins of each pair facing a 14 um pin channel between them. Both macros of
a pair obstruct M4 up to their edges, so two pairs standing back to back need
the M4 wide-metal spacing of 0.072 um between them, and the row needs
4 x 16.72 + 2 x 14 + 0.072 = 94.952 um of the 104.058 um core. The row spans
the core's width, and the 104.058 - 94.952 = 9.106 um that the wider core
leaves lies between the pairs, which stand 9.178 um apart. The placement is
listed below, with x measured from the partition's west die edge (the core
starts at x = 1.08 um).

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 48

   * - Lane
     - Lower left x (um)
     - Orientation
     - Pins
   * - 0
     - 1.080
     - MY (mirrored)
     - East, into channel 0 (x = 17.800 to 31.800 um)
   * - 1
     - 31.800
     - R0
     - West, into channel 0
   * - 2
     - 57.698
     - MY (mirrored)
     - East, into channel 1 (x = 74.418 to 88.418 um)
   * - 3
     - 88.418
     - R0
     - West, into channel 1

Each pin channel serves two lanes. About 405 nets run north through it: the
read data of both lanes (2 x 128), the shared write data (128), both lanes'
addresses (2 x 8), their gated clocks and chip enables (2 + 2) and the write
enable. The usable vertical tracks of a 14 um channel are derived below.

- M1 is left to the cells in the channel rows, and M7 lies above the
  partition's top layer, so M3 and M5 carry the channel's nets.
- M3 has 14 / 0.036 = 388 tracks and M5 has 14 / 0.048 = 291, 679 in all.
- The partition's M5 straps are pairs of 0.12 um at a pitch of 5.4 um, so
  two or three pairs fall in a channel, each taking about 10 tracks.
- The router's layer adjustment of 0.25 leaves 0.75 x 659 = 494 usable tracks.

The channel is then filled to about 405 / 494 = 82%. A 9 um channel would
be filled to about 127%. Read data may also run over the macros on M5 and M6, which the
macros do not obstruct. Each macro's own M5 straps, two pairs of 0.216 um
across it, take about 28 of its 348 M5 tracks, so 92% stay open. The routed
stage showed far less demand than this estimate: 148 and 176 wires cross the
channel mouths, because read data mostly runs over the macros on M5 (R04).

The macros' keep-out of 1.08 um leaves rows of 11.84 um in each channel. The
stock tap command leaves rows this short beside a macro without taps, so the
project's tap script places a tap at each end of every row piece, channel
rows included, and more taps at most 25 um apart. The widest tap spacing in
the stage is 23.72 um, against the rule of 30 um. The channel also holds the
hold buffers of the SRAM inputs near their pins. Two lanes have 2 x 138 input
pins, and one buffer of 0.073 um2 on each takes about 20 um2, 2% of the
channel's 995 um2 of rows. The reserve of one buffer a pin is below the five
of the estimate in section 8.4, and the routed stage holds 435 hold buffers
in all (section 8.2), fewer than its 552 SRAM inputs. A density cap of 35%
keeps logic out of the channels in global placement and is removed once the
cells are legal, so that the channels stay free for those buffers.

The logic band above the macros and their keep-out is 104.058 um wide and
159.84 - 84 - 1.08 = 74.76 um tall. The adders of lanes 0 and 1 sit above
channel 0 and those of lanes 2 and 3 above channel 1, with the SRAM data
registers at the channel mouths. The partial sum enters on the west edge and
leaves on the east edge within the band, with its pins in lane order at the
same heights on both edges (section 9.6), so that abutting partitions line
up. On the east edge the 512 ``sum_out`` pins and ``sum_valid`` at 0.144 um
span 512 x 0.144 = 73.728 um, and the height of 592 rows is chosen so that
the band still takes these 513 pins.
Codes, write data, the stall and the reset enter on the north edge, and the
clock pin is at the middle of the north edge, next to the top's trunk.

9.3 Scale partition
-------------------

The scale partition takes the stage's height, so that its partial-sum pins
line up with the stages', and its width follows from its target. At 58%,
4,329.5 / (0.58 x 159.84) = 46.70 um, rounded up to the site to 46.710 um.
The core is 7,466.1 um2, and 58% of it holds the 4,329.5 um2 reserved in
section 9.1. The partial sum and the input register are at the west edge, at
the stages' heights. ``sum_valid`` and ``scale`` enter on the north edge. The
multipliers and rounding fill the middle. The FIFO, the output register and
its 32 clock gates lean toward the east edge and the ``me_*`` pins, which
span 155.964 - 8.220 = 147.7 um in the middle of that edge.

9.4 Top strip
-------------

The strip's height is set by the nets that cross it. A net whose pins lie
on both sides of a vertical line across the strip must cross that line in the
strip, since the partitions close M1 to M6 and M7 runs north-south. The nets
on the north pins of the partitions east of ``u_stage0`` alone are 378: the
write data and address (256 + 8), the write enables of stages 1 to 3 (3),
the code and valid lines of stages 1 to 3 (99), the scale (8), stage 3's
``sum_valid``, ``stall``, ``rst_n`` and ``stall_req``. The ingress's own
datapath and the skew lines run along the strip too. The usable horizontal
tracks of the strip are derived below.

- M2 offers 1 / 0.036 = 27.8 tracks per um, of which half is left to the
  cells' own wiring; M4 offers 1 / 0.048 = 20.8, and M6 offers
  0.93 / 0.064 = 14.5 with 7% of its height under the top's M6 straps.
- The router's layer adjustment of 0.25 leaves 36.94 usable tracks per um.

The nets that cross each vertical line of the strip are counted on the
placed top. On the first frozen outline, with the ingress unfenced, the worst
line carried 950 nets at x = 160.5 um, above ``u_stage1``. With the top's
logic placed along its data flow (section 9.1), the worst line carries 604
nets at x = 36.5 um, inside the ingress's fence (run record R10). The strip
is sized from 594 nets, the first count with the fences in place and the
strip still at its old height. At a fill of 40% they need
594 / (0.40 x 36.94) = 40.2 um, rounded up to 149 rows, 40.23 um. The 604
nets of the final placement fill it to 604 / (36.94 x 40.23) = 40.6%.

The fill of 40% comes from global routing on the first frozen outline. With
the strip sized for a fill of 65% (32.7 um) it overflowed on 7,152 gcell
edges and sent about 3,400 nets down the first channel and back, and at 41%
it overflowed on 3 edges (run record R08). The top's cells need far less.
With their reserves they take 1,538.8 um2, 7.5% of the strip's rows.

9.5 Utilization
---------------

Utilization is defined as the sign-off command defines it for one partition:
standard cells (logic, flip-flops, buffers, clock tree, taps and ties, without
fill or decap) and macros, over the partition's core area. The stage
partitions are sized for 53% and the scale partition for 58%. The project's
floorplan check measures utilization on each partition's placement and
allows 2% either side on the final placement. After placement the clock tree
and the SRAM hold buffers are still to come, so the check's band then reaches
lower by their reserves. The routed figures are listed below (run record
R10).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Target
     - Band on the final placement
     - Routed
   * - ``wdec_stage``
     - 53%
     - 51% to 55%
     - 53.1%
   * - ``wdec_scale``
     - 58%
     - 56% to 60%
     - 57.2%

Both partitions lie within one point of their targets. The top has no
utilization target. With the partitions counted as macros it is about 75%
routed.

9.6 Pin sides
-------------

The pin sides of every level are listed below, as the floorplan scripts place
them. Positions are on each level's own die, from its lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Level
     - Edge
     - Pins
   * - ``wdec``
     - West
     - Rev A: ``in_valid``, ``in_ready``, ``in_first`` and ``in_data[127:0]``
       on M4 at 0.096 um (y = 180.780 to 193.260 um, the three controls
       lowest), ``in_data[255:128]`` on M6 at 0.128 um (y = 178.896 to
       195.152 um), all within the strip
   * - ``wdec``
     - North
     - ``clk`` on M5 at the middle (x = 264.300 um). Rev B: ``in_valid``,
       ``in_ready``, ``in_first`` and ``in_data[127:0]`` on M5 at 0.096 um
       (x = 1.020 to 13.500 um), ``in_data[255:128]`` on M7 at 0.128 um
       (x = 1.040 to 17.296 um), within the western third (x below
       176.2 um)
   * - ``wdec``
     - East
     - ``me_*`` on M4, each in line with its pin on ``u_scale``
       (y = 10.380 to 158.124 um), ``me_valid`` and ``me_ready`` at their
       centre (y = 84.108 and 84.396 um)
   * - ``wdec``
     - South
     - On M5. At the mouth of channel 0 (x = 115.020 to 121.932 um):
       ``cfg_clk``, ``cfg_rst_n``, ``reg_*``, ``scan_in[0]``,
       ``scan_out[0]``. At the mouth of channel 1: ``rst_n``
       (x = 234.348 um) and ``scan_en`` (x = 234.540 um), with
       ``scan_in[2:1]`` and ``scan_out[2:1]`` beside them.
       ``scan_in[12:3]`` and ``scan_out[12:3]`` each right under its
       partition's scan pin (x = 32.124 to 497.148 um in all)
   * - ``wdec_stage``
     - North
     - ``clk`` at the middle (x = 53.100 um). ``code[15:0]`` above pin
       channel 0 and ``code[31:16]`` above pin channel 1 (x = 23.340 to
       82.860 um in all). ``wr_data[63:0]`` (from x = 38.892 um),
       ``wr_addr``, ``wr_en`` and ``code_valid`` west of the middle,
       ``stall``, ``rst_n`` and ``wr_data[127:64]`` (to x = 65.772 um)
       east of it
   * - ``wdec_stage``
     - West
     - ``sum_in`` in lane order within the logic band, on M4 at 0.144 um
       (y = 87.756 to 161.340 um)
   * - ``wdec_stage``
     - East
     - ``sum_out`` at the heights of ``sum_in``, ``sum_valid`` above them
       (y = 161.484 um)
   * - ``wdec_stage``
     - South
     - ``scan_en`` (x = 24.588 um) with ``scan_in[0]`` and ``scan_out[0]``
       beside it at the mouth of pin channel 0, ``scan_in[1]`` and
       ``scan_out[1]`` at the mouth of pin channel 1 (x = 81.324 and
       81.516 um)
   * - ``wdec_scale``
     - North
     - ``clk`` at the middle (x = 24.396 um). ``scale`` (x = 22.668 to
       24.012 um) and ``sum_valid`` (x = 24.204 um) west of it,
       ``stall_req``, ``stall`` and ``rst_n`` east of it (x = 24.588,
       24.780 and 24.972 um)
   * - ``wdec_scale``
     - West
     - ``sum_in`` at the heights of the stages' ``sum_out``
   * - ``wdec_scale``
     - East
     - ``me_data[255:0]``, ``me_valid``, ``me_ready`` and
       ``me_data[511:256]`` on M4 at 0.288 um, centred on the edge
       (y = 8.220 to 155.964 um), ``me_valid`` and ``me_ready`` at
       y = 81.948 and 82.236 um
   * - ``wdec_scale``
     - South
     - ``scan_en`` (x = 24.012 um), ``scan_in`` and ``scan_out``
       (x = 24.204 to 24.780 um) at the middle

The south pins that feed the top's own logic stand at channel mouths, because
their nets run north through the channels to the strip. The register port
takes channel 0, the one nearest the register file. In rev A the 259 ingress
pins take 195.152 - 178.896 = 16.3 um of the west edge within the strip. In
rev B they move to the west end of the north edge, inside the western third.
The ingress's fence covers the north-west corner in both revisions, next to
the pins of either.

10. Power
=========

10.1 Layers and straps
----------------------

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only. The power grid is listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 10 20 24 32

   * - Level
     - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - partition
     - M1, M2
     - 0.018
     - 0.54 for each rail
     - Row rails on both layers
   * - partition
     - M5
     - 0.12, pairs 0.072 apart
     - 5.4 for each pair
     - Straps over the rows
   * - partition
     - M5
     - 0.216, pairs 0.072 apart
     - 8.0, two pairs on each macro
     - Straps across each macro, joined to its M4 supply stripes
   * - partition
     - M6
     - 0.608, pairs 0.096 apart
     - 5.4 for each pair, offset 1.35
     - Straps and the partition's supply pins
   * - top
     - M1, M2
     - as in a partition
     - as in a partition
     - The top's own rows
   * - top
     - M5
     - 0.12, pairs 0.072 apart
     - 5.4 for each pair
     - Straps over the top's rows, close enough to reach every channel row
   * - top
     - M6
     - 0.288, pairs 0.096 apart
     - 10.8 for each pair
     - Straps over the top's rows
   * - top
     - M7
     - 0.544, pairs 0.128 apart
     - 5.4 for each pair
     - Straps joining the partitions' M6 pins
   * - top
     - M8
     - 1.6, pairs 1.6 apart
     - 12.5 for each pair
     - Mesh, a pair under every bump row and one midway
   * - top
     - M9
     - 1.6, pairs 1.6 apart
     - 12.5 for each pair
     - Mesh and bump landing, a pair under every bump column and one midway

Each macro's two M5 pairs join its M4 supply stripes at every crossing, and
the partition's M6 straps cross them. The M2 rails halve the resistance of the
thin M1 rails and give every rail via the M2 end cap that the kit's V1
spacing rule asks for. With M1 rails alone and M5 pairs 10.8 um apart the
routed partitions dropped 1.4% of the supply against their 1% share. Their
drop on the present grid is given in run record R10.

A partition's whole current enters through its M6 straps, which are also its
supply pins at the top. On the first frozen outline they were 0.288 um wide
every 10.8 um, and the top dropped 3.41% against its 2% share (section 10.3).
They are now 0.608 um wide, the widest that M6 takes, because M6 wider than
0.640 um breaks the rule M6.W.2, and they stand every 5.4 um. That gives
(0.608 / 0.288) x (10.8 / 5.4) = 4.2 times the conductance per micron of
edge. A pair takes 2 x 0.608 + 0.096 = 1.312 um of every 5.4 um, about a
quarter of M6's tracks, and the stage's M6 global-route usage is 25.5%
against 18.8% before. The pairs are offset 1.35 um so that no pair straddles
the SRAMs' top edge or their halo. The top's M7 straps stand every 5.4 um
rather than 10.8 um, so that every partition M6 pin strap is crossed every
5.4 um. The top's own M6 straps and the M8 and M9 mesh are unchanged.

In the channels the top's M6 straps stop short of the partitions'
obstructions. Where an M7 strap grazes the end of one, the overlap is
narrower than one cut and takes no via. The top has 15 such slivers, and
each of those channel straps still meets the next M7 straps in full. The vias between M6 and M7 and between M8 and M9
use a cut pitch that meets the kit's via spacing rules.

10.2 IR-drop budget
-------------------

Static IR drop is at most 3% of the supply per rail in total. The drops of the
levels add, because a cell sees the top's drop at its partition's pins plus
its partition's own drop. The limit is therefore shared as 2% at the top and
1% in each partition, which sign-off checks at each level. Every codebook
macro is taken as 8 mW. The 16 macros then draw 128 mW, and the logic is
estimated at about 100 mW until the workload run measures it, about 230 mW or
0.33 A per rail at 0.7 V. A stage partition draws about 32 mW in its macros
and 18 mW in its logic. Over the first estimate of 95 x 160 um that is about
3.3 W/mm2, the highest density on the die, and the bump pitch below is
derived at that figure. On the frozen stage outline of 106.218 x 164.160 um
(17,437 um2) it is about 2.9 W/mm2, which leaves the derivation on the safe
side.

10.3 Bump assumption
--------------------

The top is assumed to be fed from a regular array of bumps over the die: VDD
and VSS bumps alternate in a checkerboard on a 25 um square grid, each on a
10 um square pad. Each rail therefore has a bump on a lattice 35.4 um apart,
one for every 1,250 um2. The die holds 20 columns from x = 26.791 um and 8
rows from y = 16.855 um, centred on it, with VDD where the column and row
numbers add up to an even number. That gives 80 VDD and 80 VSS bumps, about
4 mA each. Sign-off's feed points are three points on the rail's M9 strap
under each pad, at its centre and 4 um either side, 240 for each rail,
because M9 is thin (about 0.4 ohm per square) and a single point would
overstate the drop.

The pitch is derived from a sheet model of the M8 and M9 mesh. Straps of
1.6 um every 12.5 um give each rail about 0.4 x 12.5 / 1.6 = 3.1 ohm per
square. A bump feeding 1,250 um2 at 3.3 W/mm2 carries about 5.9 mA, and the
drop spreading from it is about 5.9 mA x 3.1 ohm / (2 pi) x ln(35.4 / 10) =
3.7 mV, 0.53% of 0.7 V. The M7 straps and the via stacks add about 0.15%, so
the top's drop is estimated at about 0.7%. The sheet model ignores current
crowding at the via stacks under each pad, so the array is chosen to keep its
figure under half of the top's 2% share. A grid of 50 um for each rail would
put the spreading term alone at about 1.34% and leave no such margin.

A preliminary whole sign-off run of the routed top on this grid reads 1.27%
(VDD, 8.86 mV at the centre node of ``u_stage3``) and 1.28% (VSS), against
the top's 2% (run record R10). On the first frozen outline and grid it read
3.41% and 3.47%. The top's drop is thus within its share by the sign-off's
own figure, and the project's own solve of the top's grid is no longer
needed for sign-off.

11. Verification and sign-off
=============================

11.1 Reference model and testbench
----------------------------------

The specification and a reference model come before the RTL. The reference
model is written from the interface specification alone. It reads the same
ingress stream and register accesses as the testbench and predicts every
output beat, bit for bit, and every register read. The self-checking
top-level testbench is written from the specification by someone other than
the RTL's author. It drives the ports, checks every transfer against the
model's cases, counts every accepted beat, and checks the stream rules of the
interface specification on both buses. It runs in the simulator and in
Verilator, where sign-off runs it. Its runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Run
     - Traffic
     - Checks and figures
   * - ``+test=workload``
     - A full reload, then 32 decode packets of 16 groups back to back,
       ``me_ready`` high, random codebooks
     - ``FIGURE weights_per_cycle`` (weights delivered over the cycles from
       the first to the last output beat, at least 32) and
       ``FIGURE latency_cycles`` (largest latency seen, at most 26 and never
       over 28). Gives the activity for power
   * - ``+test=backpressure``
     - The workload at full ingress rate with random ``me_ready`` drops, an
       80-cycle hold and isolated drops of 1 to 4 cycles, then drops on the
       load, special-value, malformed and short cases
     - ``in_ready`` low during the hold, no beat lost or repeated, latency
       after each drained drop no worse than on the same traffic without
       backpressure
   * - ``+test=gaps``
     - NoC gaps before, between and after the two code beats of a group, from
       a sender that changes its offer while ``in_ready`` is low and from one
       that holds it, on decode and load cases
     - Latency counted from the completing beat, 19 cycles for a group
       delivered alone, at most 26
   * - ``+test=loads``
     - Full reloads, partial loads of each pair and across the pair boundary,
       a 20-entry pair-0 load between decode packets, loads while disabled
     - Old codebooks before the load, new ones after it, issue gap of a full
       reload at most 516
   * - ``+test=malformed``
     - Unknown kinds, loads past entry 511, packets cut short, surplus payload
       beats, beats without a header, with and without cleared counters
     - Drop count, no stray codebook write, recovery at the next header
   * - ``+test=special``
     - FP16 subnormals, overflow, signed zeros, infinities and NaNs, and
       every E4M3 scale code
     - Bit-exact results
   * - ``+test=sweep``
     - Single-value codebooks, then 2,843 operand pairs at every adder
       position (exponent distances 0 to 29 on both sides with sticky-bit
       patterns, and every cancellation depth at distances 0 and 1 in every
       binade), and 185 product shapes near the subnormal and overflow edges
       at every multiplier
     - Bit-exact results. The generator fails if any adder position misses a
       pair or any multiplier a shape
   * - ``+test=refusals``
     - The workload at full ingress rate with 36 isolated ``me_ready`` drops
       of 1 to 6 cycles, each after at least 40 cycles of streaming
     - ``STALL_COUNT`` equals the refused cycles plus 2 for each drop: during
       full-rate streaming, a refusal of n cycles holds the pipeline for
       n + 2 cycles (section 4.2)
   * - ``+test=registers``
     - Every register, writes to ``ID`` and unlisted addresses, counter
       clears, long and back-to-back requests, a clear during drop events,
       accesses during a core reset and in the first cycle after a
       configuration reset
     - The register map's outcomes and the handshake's cycle counts
   * - ``+test=core_reset``
     - ``rst_n`` while the engine refuses a beat and at four points of a
       packet with the NoC still sending, ``cfg_rst_n`` during a load and
       during decoding
     - ``in_ready`` and ``me_valid`` low, no stale beat, framing, counters
       cleared, ``CTRL`` cleared and loads refused after ``cfg_rst_n``
   * - ``+test=reg_reset``
     - ``rst_n`` and ``cfg_rst_n`` in the request, acknowledge and return
       phase of reads and writes of ``CTRL`` and ``STALL_COUNT``
     - Each access acknowledged or abandoned as the interface specification
       states, the value read, the counters and ``CTRL`` afterwards
   * - ``+test=reset_sweep``
     - Minimum-length core, configuration and combined resets started at
       every ``clk`` cycle from 12 before a counter read to 4 after it
     - The read's value (before or after the reset), the counters and
       ``CTRL`` afterwards
   * - ``+test=loads +then=load_stalls`` (rev C)
     - The loads run, then in the same run the ``reload`` case (1,072
       payload beats written) with six ``me_ready`` refusals of 1, 4, 7, 2,
       30 and 3 cycles, five of them while a load is written
     - ``STALL_COUNT`` equals the payload beats written plus n + 2 cycles
       for each refusal of n, 1,131 in all (interface specification,
       section 8)

Rev C's testbench is the frozen testbench with ``eco/revc/tb.patch``
applied to a copy, which adds the ``load_stalls`` test. Rev C's sign-off runs
it after ``loads`` in place of the ``loads`` run, because the sign-off takes
at most twelve runs.

11.2 Sign-off
-------------

Sign-off is the installed ``signoff`` command, run for each hardened partition
and for the top against the specification's limits. It checks the testbench
on RTL and netlists, coverage and mutants, equivalence, clock-domain
crossings, timing in both modes at the slow and fast corners, electrical
rules, placement, routing, the power grid, IR drop, DRC and LVS. The
configurations are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Configuration
     - Level
     - Own limits
   * - ``wdec_stage``
     - Stage partition
     - IR drop 1%, signals up to M6, 8 mW per macro
   * - ``wdec_scale``
     - Scale partition
     - IR drop 1%, signals up to M6
   * - ``wdec``
     - Top, rev A
     - Port budgets, IR drop 2%, signals up to M7 and supplies up to M9,
       throughput and latency goals from ``+test=workload``
   * - ``wdec_revb``
     - Top, rev B
     - As ``wdec`` with ``me_*`` at 590 ps, the frozen clock tree, at most
       1,500 changed instances and equivalence to the frozen RTL
   * - ``wdec_revc``
     - Top, rev C
     - As ``wdec_revb`` on rev B's database, with rev C's patched RTL and
       testbench, rev B's clock tree, outline, ports, pins and pin order
       frozen, and at most 500 changed instances

Rev B is a timing ECO on rev A's frozen routed database. Rev A's RTL and
scripts stay as they are, so that the build rebuilds its database, and the ECO
is a script on that database with its own sign-off configuration. Rev C is a
functional ECO on rev B's routed database in the same way. Its RTL and
testbench changes are patches in ``eco/revc/``, which ``make revc-sources``
applies to a copy under ``build/revc/src``, so the frozen files stay as they
are.

11.3 Project checks
-------------------

The project's own checks cover what the sign-off command does not measure.
Each was run once on a bad input and seen to fail, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 22 30 28

   * - Check
     - Command
     - Checks
     - Seen to fail on
   * - Model tests
     - ``make model``
     - The reference model's arithmetic, packets, counters and case files
     - A wrong expected value for 65504 + 16 (1 of 172 tests failed)
   * - Case check
     - ``make cases``
     - The committed test cases against a fresh run of their generator
     - A changed weight, a deleted file and a stray file
   * - Arithmetic unit tests
     - ``make units``
     - The FP16 adder and the scale multiplier against a binary16
       reference, and the scale partition with its stall loop closed through
       one and two registers
     - An adder without ties to even (210,720 mismatches) and a multiplier
       without the NaN rule of scale 0xFF
   * - Placement checks
     - ``make place``, strict for the partitions (the top reports its
       misses without stopping)
     - Constraints that match nothing or leave endpoints unconstrained,
       macro legality, supply connections
     - A mistyped port in the constraints, missing output delays on
       ``sum_out``, an overlapping macro and a tap without its supply
   * - Floorplan check
     - ``make floorplan-check``
     - Utilization, macro order and orientation, keep-outs, channel widths,
       pin sides, scan flip-flops and chains, routing layers
     - A placement with lane 1 flipped (exit 1) and a missing design (exit 2)
   * - Equivalence of the placed netlist
     - ``make equivalence-placed-wdec_stage``
     - The stage's placed netlist against its RTL
     - A netlist with one XOR2 changed to XNOR2
   * - Proof of rev C's counters
     - ``make revc-proof``, ``make revc-proof-frozen``
     - Reset, clear over event, saturation, no wrap and the next value of
       each of the four patched counters, 20 assertions proved by
       k-induction from every start state. The second target runs the same
       properties on the frozen counters and passes only when each
       counter's ``no_wrap`` is broken
     - The frozen counters, which break ``no_wrap``, ``saturation`` and
       ``next_value`` of all four counters
   * - Saturation mutants against the proof
     - ``make revc-proof-mutants``
     - Each counter's full flag held at 0 and the drop counter's carry held
       at 0, which no simulation of practical length shows, must each break
       that counter's ``saturation`` assertion
     - The frozen counters, where no mutation applies
   * - Equivalence of rev C's RTL
     - ``make revc-equivalence``
     - The patched RTL against the frozen RTL, register by register, both
       synthesized without inferred clock gates. The differing points must
       be exactly the 128 registers of the four counters
     - A copy with one more change in the register file (129 points) and
       the frozen RTL against itself (0 points)
   * - Rev C's testbench
     - ``make bench-revc``
     - The sign-off's lock, design and bench groups on rev C's patched RTL
       and testbench, ``load_stalls`` among the twelve runs
     - The patched testbench on the frozen RTL, where ``load_stalls`` reads
       59 where 1,131 are expected
   * - Flat timing
     - ``make flat-timing``
     - Setup and hold across the hierarchy at the slow and fast corners,
       from every level's netlist and parasitics, with each partition
       boundary reported on its own
     - A missing and a truncated parasitics file, a view older than its
       placement, and 300 ps of setup uncertainty

Further project checks run on the layout, as listed below. What was seen to
fail is given only where it was run on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 20 22 30 28

   * - Check
     - Command
     - Checks
     - Seen to fail on
   * - Scan shift simulation
     - ``make scan-shift``
     - A pattern flushed through every chain of each level and of the
       assembled top, with each chain's length and polarity
     - Not recorded
   * - Four-state reset simulation
     - ``make reset-x``
     - No control output unknown after either reset, on the placed netlists
     - Not recorded
   * - Partition insertion delay
     - ``make insertion-delay-wdec_stage`` (and ``_scale``)
     - Late clock arrival at SS at every register and SRAM clock pin of the
       routed partition, against its 360 ps share (378 ps with derate)
     - A limit of 100 ps (exit 1), run record R08
   * - Routed flat timing
     - ``make flat-timing-routed``
     - Setup and hold across the hierarchy on every level's extracted
       parasitics with propagated clocks, at SS and FF in modes ``func`` and
       ``shift``; in ``func`` at SS, the insertion delay of ``clk`` at every
       register and SRAM clock pin of every level against 595 ps; in
       ``func`` at each corner, the distance of every register on a port path
       from the mean arrival of ``clk`` against 30 ps, and the largest slew
       at a register clock pin
     - A truncated top parasitics file (exit 2), a port-skew limit of 5 ps
       (a miss), run record R08
   * - SLVT share
     - ``make slvt-share``
     - SLVT cells among the standard cells of the routed netlists (fill,
       taps and decaps left out), each stage counted four times, against
       25%
     - A limit of 4% (exit 1) and a missing netlist (exit 2), run record R08
   * - Bump feed points
     - ``make bumps-check``
     - The committed feed points that the top's sign-off reads equal those
       of the present grid
     - Not yet run on a bad input

``make signoff`` rebuilds every level to GDS, runs the whole sign-off of
each partition and then of the top, one at a time, and then the checks
above, and reports every step.

11.4 RTL freeze
---------------

The RTL is frozen at the revision that first carries this section. No run
called for an RTL change: both partitions passed their whole sign-off on it,
the top routed on it, and coverage is 100% of lines and branches. Later
changes to the design go through an ECO on the layout.

The outline was reopened after RTL freeze, because the top's sign-off limits
gained two goals for the die, an area of at most 120,300 um2 and a ratio of
width over height between 2.3 and 2.7, for the requirements' rectangle of
about 5:2. The first frozen outline, a die of 487.812 x 246.510 um
(120,251 um2), met the area but had a ratio of 1.98. The partitions were
reshaped lower and wider at the same utilization targets (section 9). Only
the outline, the power grid and the partition budgets changed, and the RTL
stays frozen. The outline that the layout uses is listed below, with the
routed utilization of run record R10.

.. list-table::
   :header-rows: 1
   :widths: 22 30 22 26

   * - Level
     - Outline (um)
     - Sized at
     - Utilization, routed
   * - Die (``wdec``)
     - 528.582 x 208.710 (110,320 um2, ratio 2.533), core 522.558 x 204.390
     - Partitions, channels and strip (section 9.1)
     - About 75% with the partitions as macros, not a target
   * - ``wdec_stage`` (four)
     - Die 106.218 x 164.160, core 104.058 x 159.840
     - 53%
     - 53.1%
   * - ``wdec_scale``
     - Die 48.870 x 164.160, core 46.710 x 159.840
     - 58%
     - 57.2%

CI runs the model tests, the case check and the arithmetic unit tests, the
lock, design, bench, coverage and mutant groups of the sign-off command on the
top, rev C's testbench, the proofs of its counters and the equivalence of its
RTL, the stage partition through placement with its floorplan check and the
equivalence of its placed netlist, the top through placement, and
``signoff run --early`` on every level. Each target that is not yet met stands
in signoff/pending with its figure until a full sign-off run passes at every
level.

12. The 1.2 GHz grade
=====================

12.1 Levels and targets
-----------------------

A chip variant pairs the accelerator with 9.6 Gb/s HBM3E, so its core clock
is one eighth of that pin rate: 1.2 GHz, a period of 833 ps. The NoC and the
matrix engines run on the same clock and keep their share of the cycle. The
grade implements rev C's function (section 8 of the interface specification)
with rev B's interface, closed at 833 ps, as three levels of its own:

- ``wdec_stage_1200``, four instances of the module ``wdec_stage``;
- ``wdec_scale_1200``, the module ``wdec_scale``;
- ``wdec_1200``, the top, the module ``wdec``.

The RTL is rev C's, unchanged: no register rank is added, so the latency of
section 3.3 stands (the worst weight 26 cycles after its group's second code
beat, against the limit of 28), as does the throughput of section 3.4. The
chip floorplan takes the grade in place of rev C, so its die outline, ports,
pins and pin order are rev C's. Rev A, rev B and rev C stay as released.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Target of the grade
   * - ``clk``, mode ``func``
     - 833 ps; uncertainty 27 ps setup, 8 ps hold; SS 0.63 V 100 C and FF;
       5% OCV
   * - ``cfg_clk``; mode ``shift``
     - 4 ns; every clock 10 ns in ``shift``
   * - ``in_*``
     - 376 ps input and output delay, 45.1% of the period as at 1.1 GHz
   * - ``me_*``
     - 542 ps input and output delay, 65% of the period as in rev B
   * - ``reg_*``; ``shift`` ports
     - 1.6 ns; 3 ns
   * - Throughput, latency
     - at least 32 weights per cycle, at most 28 cycles
   * - Cells
     - the 1.1 GHz levels' ceilings
   * - IR drop
     - 2% at the top, 1% in each partition; each codebook macro taken as
       8.8 mW, 8.0 mW scaled by 1.2 / 1.1
   * - Die
     - rev C's outline, ports, pins and pin order; area at most
       120,300 um2, ratio 2.3 to 2.7
   * - Insertion delay
     - at most 595 ps at SS; port registers within 30 ps of the mean
       arrival
   * - SLVT share
     - at most 25% of the design's cells
   * - Partitions
     - utilization 53% (stage) and 58% (scale); channels 12 um or less

12.2 Partition port budgets
---------------------------

The budgets follow section 8.2, with two changes. A register-to-register hop
between partitions, or between a partition and the top, has
833 - 27 = 806 ps.

**The unshared clock derate is reserved on every hop.** A partition's timing
view carries its clock latency without the late derate on the clock paths
that the two boundary registers do not share, about 36 ps for two partition
trees (section 8.2). At 909 ps that came out of the slack; at 833 ps each hop
reserves it:

- a partial-sum hop keeps 30 ps for the channel and 36 ps for the derate, so
  each side has (806 - 30 - 36) / 2 = 370 ps inside its partition and the
  pins see 806 - 370 = 436 ps outside;
- a partition keeps 250 ps for the register beside a code, write, scale,
  stall, stall-request, reset or scan pin, the derate takes 36 ps and the
  top's side is 806 - 250 - 36 = 520 ps, so the pins see 556 ps outside.

**The engine bus is derived from the top's measured terms.** In place of the
fixed 20 ps (outputs) and 40 ps (``me_ready``) of section 8.2, the scale
partition's ``me_*`` pins take the die's 542 ps plus the two terms between
the die pin and the partition pin that rev B's routed top shows: the port
buffer and wire, about 24 ps at best (an SLVT ``BUFx6f`` and under 1 ps of
wire), and the late arrival of the top's reference register behind the
partition's mean, about 29 ps. That gives 542 + 24 + 29 = 595 ps at the
partition's pins in both directions, and leaves 833 - 27 - 595 = 211 ps for
``me_ready``'s paths inside the partition.

**The register crossing is bounded by one core period**, 833 ps, in both
directions (section 7.3), and the reset inputs' wires are bounded by the same
figure. No figure of the 909 ps period remains in the grade's constraints.

The minimum delays are those of section 8.2: 20 ps on every partition input
that a register launches, 0 ps on ``scan_in`` and ``me_ready`` and on every
output.

.. list-table::
   :header-rows: 1
   :widths: 22 36 14 14 14

   * - Level
     - Ports
     - Input delay
     - Output delay
     - Inside
   * - ``wdec_stage_1200``
     - ``code``, ``code_valid``, ``wr_*``, ``stall``, ``rst_n``, ``scan_*``
     - 556 ps
     - 556 ps
     - 250 ps
   * - ``wdec_stage_1200``
     - ``sum_in``; ``sum_out``, ``sum_valid``
     - 436 ps
     - 436 ps
     - 370 ps
   * - ``wdec_scale_1200``
     - ``sum_in``, ``sum_valid``
     - 436 ps
     - 
     - 370 ps
   * - ``wdec_scale_1200``
     - ``scale``, ``stall``, ``rst_n``, ``scan_*``; ``stall_req``
     - 556 ps
     - 556 ps
     - 250 ps
   * - ``wdec_scale_1200``
     - ``me_ready``; ``me_valid``, ``me_data``
     - 595 ps
     - 595 ps
     - 211 ps

12.3 Outline
------------

Each partition's outline is sized again from the grade's own synthesis at
833 ps, by the rules of section 9 (53% and 58%, the same allowances for scan,
tree and repair), and the partitions are then fitted into rev C's die. Rows
and height stay at 592 rows (159.84 um of core), so the partial sums and the
engine bus keep their heights. The die width is fixed, so the four channels
share what the die leaves between the two edge columns of 4.32 um. The strip
keeps rev C's height of 40.23 um, which the strip's sizing of section 9.4
asks for (40.20 um).

The die pins keep rev C's places. The south pins of the register port and
of the core reset and scan enable stand at the mouths of the first two
channels; the floorplan stops if any die pin lies under a partition whose
pins do not take its net. The sizes that result, with the synthesized
figures, are in run record R16.

12.4 The engine bus
-------------------

``me_ready`` stays unregistered, because a valid/ready sender must decide at
the edge whether its beat was taken (section 5.4). At 909 ps, rev C kept
+26.7 ps of its 292 ps on this path, so at 264 ps it would land near -1.3 ps
if nothing else changed. The output stage is rev C's: the fastest port buffer,
the endpoints at the pins and the upsized output clock gates. The grade
closes it without an RTL change (run record R17):

- the scale partition closes ``me_ready`` against 595 ps at its pin, and the
  top's measured terms of section 12.2 are what the top adds;
- the engine bus outputs leave the scale partition's registers, whose
  clock-to-output at FF holds the die pins without padding. The top's hold
  repair works on estimated clock wires before extraction, and put two
  buffers (82 ps at SS) on some outputs of a 264 ps window; the grade's top
  keeps repairs off the nets between the partition's outputs and their port
  repeaters, and hold at FF is then checked on the extracted layout.

12.5 Verification
-----------------

The grade's design files give ``clk`` 0.833 ns, so the testbench runs at the
grade's period. Each level's sign-off runs the bench, coverage and mutants on
rev C's patched RTL, and each routed netlist of the grade is proven equal to
that RTL (``make equivalence-routed-1200``). The grade's own checks are flat
timing across the hierarchy in both modes and corners (``make
flat-timing-1200``), with the engine bus and the issue path into
``u_stage0`` as sections of their own; scan-enable timing; insertion delay
and port-register skew; the SLVT share; the partitions' floorplan checks; and
the bump feed points (``make bumps-check-1200``).

13. The folded derivative
=========================

13.1 Levels and targets
-----------------------

A smaller accelerator of the same family places each decoder in a slot
beside its matrix engine that is taller than it is wide, with the engine on
the west side and the NoC router on the north side. The folded derivative
``wdec_fold`` implements rev C's function with rev B's port budgets at
909 ps. It reuses the released partitions ``wdec_stage`` and ``wdec_scale``
unchanged, with their layouts, views and sign-off runs, so only the top is
new. Rev A, rev B, rev C and the 1.2 GHz grade stay as released.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Target of the fold
   * - ``clk``, mode ``func``
     - 909 ps; uncertainty 27 ps setup, 8 ps hold; SS 0.63 V 100 C and FF;
       5% OCV
   * - ``cfg_clk``; mode ``shift``
     - 4 ns; every clock 10 ns in ``shift``
   * - ``in_*``, ``me_*``, ``reg_*``; ``shift`` ports
     - 410 ps, 590 ps (rev B), 1.6 ns; 3 ns
   * - Throughput, latency
     - at least 32 weights per cycle, at most 28 cycles
   * - Die
     - at most 120,300 um2, width over height from 0.75 to 1.0
   * - Cells, IR drop
     - at most 22,000 cells and 2% at the top; the partitions as released
   * - Insertion delay
     - at most 595 ps at SS to every register and macro clock pin; port
       registers within 30 ps of the mean arrival
   * - SLVT share
     - at most 25% of the design's cells
   * - Channels
     - plain channels of 12 um or less between partitions in a row

13.2 Floorplan
--------------

The chain of partitions is folded into two rows with the top's spine
between them. A mirrored partition keeps its pins, its supply straps and its
sign-off. Rows stay horizontal, so the partitions' M6 supply straps stay
horizontal under the top's M7 straps.

.. list-table::
   :header-rows: 1
   :widths: 18 42 12 28

   * - Region
     - Contents, west to east
     - Orientation
     - Faces the spine
   * - North row
     - free region for the ingress, ``u_stage0``, ``u_stage1``
     - MX
     - codes, writes, stall, reset and clock pins
   * - Spine
     - code lines, stall register, clock trunk, full width
     - 
     - 
   * - South row
     - ``u_scale``, ``u_stage3``, ``u_stage2``
     - MY
     - the same pins, on their north edges
   * - East column
     - the turn of the partial sum from ``u_stage1`` to ``u_stage2``, with
       its register rank
     - 
     - 
   * - West column
     - the engine bus's port buffers, beside ``u_scale``'s output pins
     - 
     - 

MX mirrors the north row about the x axis, so its macros stand north and its
logic band south, next to the spine. MY mirrors the south row about the y
axis, so the partial sum enters each partition on its east edge and leaves on
its west edge, and the chain runs east to west: ``u_stage2``, ``u_stage3``,
``u_scale``. ``u_scale``'s engine bus then faces the west edge. The north
row's east edge stands over the south row's, so that the turn runs straight
down the east column.

**Width.** The south row is 48.87 + 2 x 106.218 um of partitions and two
channels of 10.038 um, the planned 10 um widened to the block grid. With the
west column of 4.338 um, the east column of 22.026 um and the margins of
3.024 um and 3.0 um the die is 313.770 um wide. The east column carries the
turn's 512 wires, each of which crosses it at most twice: its vertical
layers (M3, M5 and M7) offer about 64 tracks per um, about 48 after the
router's adjustment of 0.25, so 22 um gives about 1,060 usable tracks, and
the turn's rank with its clock gates takes 197 um2 of its rows. The free region west of
``u_stage0`` is 63.216 um wide, over the whole height of the north row.

**Spine.** The spine's height is derived as the strip's in section 9.4:
every net that has pins on both sides of a vertical line through the spine
must cross that line in the spine, because the partitions close M1 to M6.
The nets were counted on the placed top with the spine at the plan's 27.8 um
(410 nets). The worst line carried 470 nets, at x = 66.5 um, the west edge
of ``u_stage0``, where the ingress's lines to every stage and to the register
port leave the free region. At the fill of 40% they need
470 / (0.40 x 36.94) = 31.8 um. The north row's origin then moves up to the
next y of 0.024 um modulo 0.048 um (section 13.3), which gives a spine of
31.848 um. On the spine of that height the placer drew more of the ingress's
lines through it and the worst line read 515 nets; global routing overflowed
on no gcell edge at either height (run record R22). The top's cells with their
reserves take 1,820 um2, under a fifth of the spine's rows.

**Height and die.** Two partitions of 164.16 um, the spine of 31.848 um and
the margins of 2.16 um give a core of 360.180 um (a whole number of rows) and
a die of 364.500 um. The die is 313.770 x 364.500 um, 114,369 um2, with a
ratio of 0.861, against at most 120,300 um2 and a ratio from 0.75 to 1.0.

13.3 Partition origins
----------------------

Every partition pin must lie on the top's routing tracks, the M4 rows and M5
columns at 0.012 um plus a multiple of 0.048 um. An R0 partition keeps them
there with its origin on the 0.048 um grid. A mirrored one does not: MX puts
a pin at y0 + 164.16 - y, and 164.16 um is a whole number of 0.048 um steps,
so the origin moves to 0.024 um modulo 0.048 um; MY puts a pin at
x0 + W - x, and the widths 106.218 um and 48.87 um leave 0.042 um and 0.006 um
over whole steps, so a mirrored stage's origin moves to 0.030 um and the
mirrored scale partition's to 0.018 um. The channels change by at most
0.03 um.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Partition
     - Orientation
     - x (um)
     - y (um)
     - Channel to the next (um)
   * - ``u_stage0``
     - MX
     - 66.240
     - 198.168
     - 10.038
   * - ``u_stage1``
     - MX
     - 182.496
     - 198.168
     - 
   * - ``u_scale``
     - MY
     - 7.362
     - 2.160
     - 10.038
   * - ``u_stage3``
     - MY
     - 66.270
     - 2.160
     - 10.038
   * - ``u_stage2``
     - MY
     - 182.526
     - 2.160
     - 

The floorplan stops if any partition pin lies off the top's tracks, if two
pins of a hop within a row stand at different heights, or if a bit of the
turn stands at a different distance from the spine in the two rows. All
5,851 signal pins of the five partitions lie on the top's tracks.

13.4 The turn and its register rank
-----------------------------------

The partial sum from ``u_stage1`` to ``u_stage2`` leaves ``u_stage1``'s east
edge in the north row's logic band and enters ``u_stage2``'s east edge in the
south row's band. A bit's pins stand as far from the spine in one row as in
the other, from 2.820 um to 76.404 um, so a bit runs from about 38 um to
about 185 um down the column, with up to 22 um across it. The partitions'
budgets leave such a hop 30 ps of channel (section 8.2), far less than that
wire takes. The top therefore holds one register rank, ``u_turn``, in the
east column across the spine, about halfway along every bit, so each half
is at most about 108 um, well within the 456 ps that the partitions' budgets
leave at their pins. The rank is 512 flip-flops without reset behind 32 clock
gates of 16, loaded when ``u_stage1``'s ``sum_valid`` is high and the stall
is low. It registers the stall on entry, as the partitions do, so it freezes
on the same edge as their registers.

The rank adds one cycle before ``u_stage2``. The code skew therefore gives
stages 2 and 3 one cycle more (7 and 10 registers for their codes), and the
scale partition's group scale one more (15 registers). The latency and the
load ordering that follow are in section 10 of the interface specification:
the first vector of a group that does not wait 20 cycles after its
completing beat, the worst weight 27 cycles, and throughput 32 weights per
cycle.

**Load ordering (review finding F1).** With the rank, stage 3's code
register takes the last earlier group's codes at L + 11 for a last issue at
L, the edge at which the first write of a load to stages 2 and 3 would reach
the write register if it left 9 cycles after the issue, as in rev C. The
macros would then see a read and a write at L + 12, the address multiplexer
would take the write, and the earlier group's last 32 weights would lose
their stage-3 centroid without any error. The first rule of section 6.2
becomes W + 2 > G + 3(2p + 1) + 1 + p for pair p behind the rank, so
W >= G + 7p + 3: 3 cycles for pair 0, as before, and 10 for pair 1. Pair 0
still sets a full reload's issue gap, 516 cycles.

13.5 Pins
---------

The die pins follow the slot: the NoC on the north edge, the matrix engine on
the west edge, and the register port, resets and configuration clock on the
south edge.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Ports
     - Edge
     - Place
   * - ``in_valid``, ``in_ready``, ``in_first``, ``in_data``
     - north
     - over the free region, M5 every 0.192 um
   * - ``scan_in[1:2]``, ``scan_out[1:2]`` (top's core chains)
     - north
     - beside the ingress pins, where most of their registers stand
   * - ``scan_in[3:6]``, ``scan_out[3:6]``
     - north
     - over the scan pins of ``u_stage0`` and ``u_stage1`` (review finding F2)
   * - ``me_valid``, ``me_ready``, ``me_data``
     - west
     - in line with ``u_scale``'s pins, across the west column
   * - ``clk``
     - west
     - at the spine's middle height, M4
   * - ``cfg_clk``, ``cfg_rst_n``, ``reg_*``, ``scan_in[0]``, ``scan_out[0]``
     - south
     - at the mouth of the channel between ``u_scale`` and ``u_stage3``
   * - ``rst_n``, ``scan_en``
     - south
     - at the mouth of the channel between ``u_stage3`` and ``u_stage2``
   * - ``scan_in[7:12]``, ``scan_out[7:12]``
     - south
     - under the scan pins of ``u_stage3``, ``u_stage2`` and ``u_scale``

MX turns the north row's scan pins to the die's north edge. In ``func`` the
scan inputs keep the ingress budget of 410 ps, which leaves 222 ps from the
die pin to the partition pin, too little for a run around the partitions.
The north row's chains therefore have their ports on the north edge right
over their partition pins, and the south row's on the south edge right under
theirs. The top's own core chains start and end beside the ingress, since a
first placement with their ports on the south edge left 170 ps and 183 ps
misses at placement on the wires up to the ingress's first registers (run
record R22).

13.6 Clock and power
--------------------

``clk`` enters on the west edge at the spine's middle height, and the top's
tree runs along the spine. Every partition's clock pin faces the spine:
``u_scale``'s at x = 31.8 um, ``u_stage0``'s and ``u_stage3``'s at about
119.4 um and ``u_stage1``'s and ``u_stage2``'s at about 235.6 um, each within
a few micrometres of the spine's edge. The farthest pin is about 240 um from
the die pin. The tree and its repair follow section 8.3, with the partitions'
own trees taken from their timing views.

The power grid is rev C's scheme of section 10 on the new outline: M1 and M2
rails, M5 sets every 5.4 um, narrow M6 straps, M7 pairs every 5.4 um that
cross every partition's M6 supply pins in either orientation, and the M8 and
M9 mesh of 1.6 um pairs every 12.5 um. The bumps stand on the 25 um
checkerboard of section 10.3, centred on the die: 12 columns from
x = 19.385 um and 14 rows from y = 17.725 um, 84 bumps for each rail, each
fed at three points on its M9 strap (``signoff/wdec_fold.bumps.toml``,
written by the grid's script).

13.7 Spare cells
----------------

The top holds spare gates for later metal-only changes, about 1% of its
cells. They are placed after global placement in 14 clusters, each of the
nine gates below and one tie cell that holds all their inputs low. Their
outputs stay open, and every spare cell is held from repair.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Per cluster
     - Use
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any two-input function
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - and-or and or-and terms
   * - ``INVx2``, ``BUFx2``
     - 1 each
     - inversion, a repeater or a hold delay
   * - ``AO22x1``
     - 1
     - a multiplexer with a spare inverter for the select, since the library
       has no multiplexer cell

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Region
     - Clusters
     - Places
   * - Spine
     - 9
     - at 10% to 90% of the rows' width, halfway up the spine
   * - Free region
     - 2
     - at 30% and 70% of its height
   * - East column
     - 2
     - beside the middle of each row
   * - West column
     - 1
     - beside the middle of ``u_scale``

That makes 126 spare gates and 14 tie cells. The fold has no spare
flip-flop, so every register stays on a scan chain and in the clock figures
(review finding F4). ``scripts/check_fold.tcl`` counts the spares by cell,
checks that every input is tied and every output open, and that each spare
stands in the spine, the free region or a column.

**Spare cells used by stepping A1.** Stepping A1 (section 13.9) uses 14
spare gates in the three clusters nearest to its cut points: the free
region's lower cluster for the drop count, and the spine's westmost cluster
and the west column's cluster for the read decode. The free region's upper
cluster was not needed. The gates used are listed in the table below, and
112 of the 126 spare gates are left (run record R26).

.. list-table::
   :header-rows: 1
   :widths: 20 30 38 12

   * - Cluster
     - Gates used
     - Function
     - Left
   * - Free region, at 30%
     - ``NAND2x1``, ``AOI21x1``, ``NAND2x1``, ``AO22x1``
     - The load kind from the header's kind bits, the load refused by the
       synchronized ``LOAD_EN``, and the drop term without refused loads
     - 5 of 9
   * - Spine, at 10%
     - ``NAND2x1``, ``NAND2x1``, ``NOR2x1``
     - The decode of address 0x2 with the access setup
     - 2 of 9
   * -
     - ``NOR2x1``, ``AOI21x1``
     - Read data bit 0
     -
   * -
     - ``AO22x1``
     - Read data bit 5
     -
   * -
     - ``INVx2``
     - The decode's complement, driving the 134 um wire to the west column
     -
   * - West column
     - ``INVx2``, ``NAND2x1``, ``BUFx2``
     - Read data bit 7, and the 109 um wire back to its register
     - 6 of 9
   * - The other 11 clusters
     - none
     -
     - 9 of 9 each

The read data ``AO22x1`` is an OR of the address decode and the old data
bit, with both inputs of each pair joined, and the drop term's ``AO22x1`` is
an AND with its second pair left on the tie cell. Bit 0's ``AOI21x1`` serves
as an inverter, its third input on the tie cell. The clusters have no
tie-high, so an unused input is held low or joined to a signal. Read data
bit 7's register lies about 100 um from the west column's cluster. Driven
by the ``NOR2x1`` and the ``AO22x1``, the two wires read 317 ps and 272 ps
of slew at SS against the library's 320 ps, so the decode travels as its
complement from the ``INVx2`` and a spare ``BUFx2`` drives the way back
(run record R27). For A1, ``scripts/check_fold.tcl`` reads the stage's edit
list and checks each used pin on the net that the list gives it, and every
other spare as above.

13.8 Verification
-----------------

The fold's RTL is rev C's with a patch in ``eco/fold/`` to the top's modules
only: the rank (``wdec_turn``), the longer code skew and the drain spacing of
pair 1. The bench's latency constants change by patch only, to 20 and 27
cycles. A directed test, ``upper_load``, sends decode packets followed at the
least spacing by loads that start at stages 2 and 3, and checks every output
against its expectation; with the spacing left at 9 it fails on the last
beat of the group before each load (``make bench-fold-negative``). The
fold's sign-off runs the bench, coverage and mutants on the patched RTL, and
its netlists are proven equal to that RTL. The project's own checks on the
fold are flat timing in both modes and corners (``make flat-timing-fold``),
scan shift through every chain alone and assembled (``make scan-shift-fold``),
the four-state reset simulation (``make reset-x-fold``), insertion delay and
port-register skew (in flat timing), the SLVT share, and the floorplan check
of section 13.2 to 13.7 (``make floorplan-check-fold``).

13.9 Stepping A1
----------------

The fold as released is stepping A0. Stepping A1 (``wdec_fold_a1``)
changes its function by metal alone: a load header that ``LOAD_EN`` refuses
no longer adds to ``DROP_COUNT``, and a read-only register ``STEPPING`` at
address 0x2 reads 0x000000A1 (interface specification, section 11). Its base
layers are A0's, with every cell, fill included, of the same master in the
same place, so A0's base masks are used again and only metal and via layers
change. Rev A, rev B, rev C, the 1.2 GHz grade and A0 stay as released.

**Logic.** The RTL change is a patch in ``eco/fold_a1/``, applied after
rev C's and the fold's, to the top's own modules: the ingress's drop term
and the register file's read decode. Both changes are combinational. The
patched RTL is synthesized as the reference for equivalence. Five
registers change their next state against A0's final netlist: the two
drop-event registers and read data bits 0, 5 and 7.

**Cut points.** The nets that carry the inputs of the new logic are found
in A0's final netlist by function, not by name. Each is matched by its
signature over 4,096 random patterns and confirmed by an exact decision
diagram. The nine cut points are listed in the table below (run record
R26).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cut point
     - Used for
   * - Kind bit 1, inverted
     - Load kind
   * - Kind bit 0, inverted
     - Load kind
   * - Kind bits 3 or 2, inverted
     - Load kind
   * - ``LOAD_EN`` after its synchronizer's second stage, inverted
     - Refused load
   * - Drop term
     - Drop term without refused loads
   * - ``core_select[1]``
     - Address 0x2
   * - ``core_select[0]``, inverted
     - Address 0x2
   * - Decode of page 0 of the held address
     - Address 0x2
   * - Setup cycle of a register access
     - Address 0x2

The new logic is mapped onto the spare gates of section 13.7. The drop
term's two loads in the drop events' cone, an ``XOR2`` and an ``AND4``, and
the D pins of the three read data registers move to the new nets. With the
edit, the netlist equals the synthesized reference at all 3,058 registers by
signature and at the five changed ones by exact diagram (run record R26). No
flip-flop is added, so the scan chains are A0's.

**Layout.** A scripted stage on A0's final routed database, after the
fold's closure ECO, connects the spare pins, removes the wires of the
touched nets only and routes them again incrementally, without detailed
placement. Clock nets are not routed again. The stage's results are listed
in the table below (run record R27).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Stage A1
   * - Nets routed again
     - 29 (14 new, 15 existing)
   * - Detailed routing time
     - 2 s
   * - Cells added, removed or changed
     - 0
   * - Clock nets whose wires changed
     - 0 of 534
   * - Router, rule-check and antenna violations
     - 0

**Start.** Before any edit, the stage compares the GDS of its start with A0's
released digest in the hand-off manifest (``0c61b7cc...``, the fold's top)
and stops on a difference. A1's metal is therefore drawn for the base that
A0's masks were made from, not for a rebuild of A0 that a tool update or
another thread count has moved (review finding M1). The stage stopped before
any edit on a copy of A0's GDS with one byte changed
(``make eco-fold-a1-start-negative``).

**Frozen items.** A1's sign-off configuration includes the fold's limits and
bumps. Its frozen table starts from A0's final layout (its DEF), and a goal holds
the count of cells added, removed, resized or moved at 0. The items are
listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - A1 against A0
   * - Base layers, every cell's master and place, fill included
     - Kept
   * - Placement, clock tree
     - Kept
   * - Ports, pins, pin order, outline
     - Kept
   * - Logic and netlist
     - Changed, with 14 spare gates connected (section 13.7)
   * - Metal and via layers
     - Changed where the 29 nets are routed again

**Mask changes.** ``doc/fold_a1_mask_changes.txt`` is the mask-change list
of A1. It is generated by ``scripts/mask_changes.py``, which compares every
layer of A0's released GDS and A1's GDS by XOR, names the layers that
differ, and fails if a base layer or the top cell's bounding box differs. V0
counts as a base layer and M1 as metal, as the PDK's rule manual classes
them, and layers that are not masks count as base.

**Verification.** Equivalence is proved against the patched RTL, and the
bench runs on the patched RTL and on A1's routed netlist. The tests whose
outcome differs between the steppings (a refused load, a refused load header
cutting a decode packet, a read of 0x2, a write of 0x2 then a read) must
fail on A0's RTL, and those whose outcome does not (a read of 0x3, an unknown
``KIND``, a load past the last entry with ``LOAD_EN`` at 1, saturation)
must pass on both (review finding M2). The new wires run beside the spine's
clock trunk, so flat timing, insertion delay, port-register skew and clock
slew are measured again on A1's extracted layout (``make
flat-timing-fold-a1``), together with scan shift through all 13 chains and
the four-state reset run (review finding M3).
