================================================================================
WDEC interface
================================================================================

.. Ports, packet formats, registers and reset behaviour of the weight decoder

1. Overview
===========

The weight decoder (WDEC) accepts residual vector-quantized weight groups on a
256-bit ingress stream and delivers FP16 weights to one matrix engine on a
512-bit bus. A group holds 128 weights: one E4M3 group scale and four code
planes of 16 eight-bit codes. Each code names a centroid of eight FP16 values
in the codebook of its residual stage. The four centroids of a vector are added
in stage order, the sum is multiplied by the group scale, and the result is
rounded to FP16.

Codebooks are written by load packets on the same ingress stream. A register
port on its own clock holds the load enable and four event counters.

All sizes below are given for ``LANES`` = 4, the only configuration built.

2. Ports
========

The ports of the top level ``wdec`` are listed in the table below. Every port
except the scan outputs is timed to the clock named in its row.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 
     - Core reset, active low (section 7)
   * - ``cfg_clk``
     - in
     - 
     - Configuration clock, 250 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 
     - Configuration reset, active low (section 7)
   * - ``in_valid``
     - in
     - ``clk``
     - Ingress beat valid
   * - ``in_ready``
     - out
     - ``clk``
     - Ingress beat accepted when high together with ``in_valid``
   * - ``in_first``
     - in
     - ``clk``
     - Beat is a packet header
   * - ``in_data[255:0]``
     - in
     - ``clk``
     - Ingress beat
   * - ``me_valid``
     - out
     - ``clk``
     - Output beat valid
   * - ``me_ready``
     - in
     - ``clk``
     - Output beat taken when high together with ``me_valid``
   * - ``me_data[511:0]``
     - out
     - ``clk``
     - Output beat, 32 FP16 weights
   * - ``reg_req``
     - in
     - ``cfg_clk``
     - Register request (four-phase)
   * - ``reg_ack``
     - out
     - ``cfg_clk``
     - Register acknowledge (four-phase)
   * - ``reg_we``
     - in
     - ``cfg_clk``
     - Write when high, read when low
   * - ``reg_addr[3:0]``
     - in
     - ``cfg_clk``
     - Word address
   * - ``reg_wdata[31:0]``
     - in
     - ``cfg_clk``
     - Write data
   * - ``reg_rdata[31:0]``
     - out
     - ``cfg_clk``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 
     - Scan shift enable, held low in functional operation
   * - ``scan_in[12:0]``
     - in
     - see 6
     - Scan chain inputs
   * - ``scan_out[12:0]``
     - out
     - see 6
     - Scan chain outputs, low while ``scan_en`` is low

Both streams follow the usual valid and ready rules. A beat is transferred on
a rising edge of ``clk`` at which valid and ready are both high. ``in_ready``
and ``me_valid`` are register outputs and never depend on ``in_valid`` or
``me_ready`` in the same cycle. Once ``me_valid`` is high, it stays high and
``me_data`` stays unchanged until the beat is taken. The sender on the ingress
is expected to follow the same rule, but the design captures only beats that
are transferred and does not depend on it.

3. Ingress stream
=================

3.1 Packets and framing
-----------------------

The ingress carries packets. Every packet starts with one header beat, marked
by ``in_first`` high, and continues with payload beats, marked by ``in_first``
low. The header's kind field selects the packet type and its other fields give
the number of payload beats that follow.

A beat with ``in_first`` high always starts a new packet. A beat with
``in_first`` low that no packet expects is discarded without any other effect.
This happens after a core reset, after a dropped packet, and after the last
payload beat of a packet when the sender sends more beats than the header
announced. The ingress therefore finds the next header on its own after any
framing error.

The header fields are listed in the table below. Bits that the table does not
name are reserved and ignored.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Field
     - Bits
     - Meaning
   * - ``KIND``
     - [255:252]
     - 1: decode packet. 2: codebook load packet. Any other value: unknown
   * - ``GROUPS_M1``
     - [251:248]
     - Decode: number of groups minus one (1 to 16 groups)
   * - ``SCALE`` g
     - [8g+7:8g]
     - Decode: E4M3 scale of group g, for g = 0 to 15
   * - ``PAIR``
     - [251]
     - Load: first stage pair (0: stages 0 and 1, 1: stages 2 and 3)
   * - ``FIRST``
     - [247:240]
     - Load: first codebook entry
   * - ``BEATS_M1``
     - [232:224]
     - Load: number of payload beats minus one (1 to 512 beats)

3.2 Decode packet
-----------------

A decode packet of N groups carries 2N code beats after its header. Beat 2g
holds planes 0 and 1 of group g, and beat 2g + 1 holds planes 2 and 3. Plane
p is the code plane of residual stage p.

The code positions are listed in the table below. Vector v of a group holds
weights 8v to 8v + 7 of that group, for v = 0 to 15.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Beat
     - Bits
     - Contents
   * - 2g
     - [8v+7:8v]
     - Plane 0 code of vector v
   * - 2g
     - [128+8v+7:128+8v]
     - Plane 1 code of vector v
   * - 2g + 1
     - [8v+7:8v]
     - Plane 2 code of vector v
   * - 2g + 1
     - [128+8v+7:128+8v]
     - Plane 3 code of vector v

A group is decoded once both of its code beats have been accepted. If a new
header arrives before the second code beat of a group, the group's first beat
is discarded.

3.3 Codebook load packet
------------------------

A load packet carries ``BEATS_M1`` + 1 payload beats. Payload beat i writes
linear entry e = 256 ``PAIR`` + ``FIRST`` + i. Entry e addresses stage pair
e / 256 (0 or 1), at codebook address e mod 256 in both stages of that pair.
Bits [127:0] of the beat go to the lower stage of the pair (stage 0 or 2) and
bits [255:128] to the upper stage (stage 1 or 3). A full reload of all four
codebooks is one packet with ``PAIR`` = 0, ``FIRST`` = 0 and 512 payload beats.

A centroid is 128 bits wide and holds eight FP16 values. Value w, for w = 0 to
7, lies at bits [16w+15:16w] and is added to weight w of the vector.

Each codebook entry is written into all four replicas of the stage at once.
A load takes effect in the stream's order: every group accepted before the
load header is decoded with the old codebooks, and every group accepted after
the load's last payload beat is decoded with the new ones, in every stage.

3.4 Dropped packets
-------------------

A packet is dropped in each of the cases below. Each drop adds one to
``DROP_COUNT``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Unknown ``KIND``
     - Header and every payload beat up to the next header are discarded
   * - Load while ``LOAD_EN`` is 0
     - Header and every payload beat up to the next header are discarded.
       No codebook entry is written
   * - Load past the last entry (256 ``PAIR`` + ``FIRST`` + ``BEATS_M1`` > 511)
     - Header and every payload beat up to the next header are discarded.
       No codebook entry is written
   * - Packet cut short by a new header
     - Groups whose two code beats arrived are decoded, and load entries whose
       beats arrived are written. The rest of the packet is lost. A packet
       that is already discarded (unknown ``KIND``, refused, or past the last
       entry) is not cut short. The next header ends it and adds only its own
       drop

A header is parsed in the ``clk`` cycle after the edge that accepts it, and
``LOAD_EN`` is read then. A change of ``LOAD_EN`` reaches the parser within
four ``clk`` cycles after the register write is acknowledged. A load header
that is parsed in that window sees either value.

4. Output bus
=============

4.1 Beat layout
---------------

Each group is delivered as four beats, in the order in which the groups were
accepted. Beat b of a group, for b = 0 to 3, carries vectors 4b to 4b + 3.

The weight positions are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``me_data`` bits
     - Contents
   * - [128l+16w+15:128l+16w]
     - Weight w of vector 4b + l, that is weight 32b + 8l + w of the group

4.2 Arithmetic
--------------

Weight w of vector v in group g is computed as below, where c_k is value w of
the centroid that the plane k code of vector v names in the codebook of stage
k, and s is the group's scale.

    y = round(((((-0 + c_0) + c_1) + c_2) + c_3) x s)

Each addition is an IEEE 754 binary16 addition, rounded to nearest even. The
final product is exact before it is rounded to binary16, to nearest even. The
rules below complete the definition.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Result
   * - Subnormal operands and results
     - Supported in every addition and in the product; never flushed to zero
   * - Overflow
     - Infinity of the result's sign
   * - Exact zero sum of operands of opposite sign
     - +0. The sum of two -0 operands is -0
   * - Infinity + infinity of opposite signs, infinity x 0
     - NaN
   * - Any NaN operand or NaN scale
     - NaN
   * - Every NaN result
     - The quiet NaN 0x7E00, whatever the operands' payloads
   * - Sign of a product
     - Exclusive OR of the signs, zero and infinity included

The E4M3 scale has a sign bit [7], a four-bit exponent [6:3] with bias 7 and a
three-bit fraction [2:0]. Exponent 0 encodes subnormal values f / 8 x 2^-6.
The code 0x7F and 0xFF are NaN. All other codes with exponent 15 are normal
numbers, up to 448. E4M3 has no infinity.

4.3 Latency and throughput
--------------------------

The latency of a weight is counted in ``clk`` cycles from the rising edge that
accepts its group's second code beat to the first rising edge at which the
weight is presented with ``me_valid`` high. With ``me_ready`` held high and no
load in progress, the first beat of a group is presented 19 cycles after that
edge, or in the cycle after the last beat of the group ahead of it if that is
later. A group waits at most four cycles, and no weight waits longer than 26
cycles. The limit is 28 cycles.

With ``me_ready`` held high and decode packets sent back to back, the design
delivers one beat in every cycle, that is 32 weights per cycle. ``in_ready``
is low about half of the time in that case, because a group needs two ingress
beats and four output beats.

When ``me_ready`` is low, the beats in flight are held inside the design and
``in_ready`` falls once the group buffer is full. No accepted beat is ever
lost. A group whose second code beat is accepted within five cycles after the
last cycle in which ``me_ready`` refused a beat can be presented up to five
cycles later than the figures above. Later groups see the figures above. The
limit of 28 cycles applies without backpressure.

A full reload of the four codebooks, sent without gaps between decode packets
that are also sent without gaps, leaves at most 516 cycles from the last
output beat before the reload to the first output beat after it.

5. Register port
================

5.1 Handshake
-------------

The register port is a four-phase request and acknowledge handshake,
synchronous to ``cfg_clk``. A transfer runs as below.

1. The requester drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. These inputs must stay stable while ``reg_req`` is high.
2. The design performs the access and raises ``reg_ack``. After a read,
   ``reg_rdata`` holds the value while ``reg_ack`` is high.
3. The requester lowers ``reg_req``.
4. The design lowers ``reg_ack``. The requester may raise ``reg_req`` again in
   the cycle after ``reg_ack`` is seen low.

``reg_ack`` rises no earlier than the second ``cfg_clk`` edge after
``reg_req`` is seen high. An access to a register in the ``cfg_clk`` domain
completes within four ``cfg_clk`` cycles. An access to a core register crosses
to the core and back through two-flop synchronizers, and takes up to twelve
``cfg_clk`` cycles while the core runs, at the functional frequencies
(``clk`` at 909 ps or 833 ps, ``cfg_clk`` at 4 ns). Both counts run from the
edge at which ``reg_req`` is first seen high to the edge at which ``reg_ack``
is first seen high. The design takes 3 cycles for a ``cfg_clk`` register and
6 to 8 for a counter.

5.2 Register map
----------------

The registers are listed in the table below. Addresses are word addresses on
``reg_addr``. Unlisted addresses read as 0, ignore writes and acknowledge
normally. Stepping A1 of the folded derivative holds a read-only register at
address 0x2 (section 11, Stepping A1).

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - Address
     - Name
     - Domain
     - Access
     - Contents
   * - 0x0
     - ``ID``
     - cfg
     - RO
     - 0x57444543
   * - 0x1
     - ``CTRL``
     - cfg
     - RW
     - Bit 0 ``LOAD_EN``: load packets are accepted when 1. Reset value 0.
       Other bits read as 0
   * - 0x4
     - ``GROUP_COUNT``
     - core
     - RO, write clears
     - Groups whose last vector has entered stage 0
   * - 0x5
     - ``LOAD_COUNT``
     - core
     - RO, write clears
     - Load packets whose last payload beat has been written
   * - 0x6
     - ``DROP_COUNT``
     - core
     - RO, write clears
     - Packets dropped (section 3.4)
   * - 0x7
     - ``STALL_COUNT``
     - core
     - RO, write clears
     - ``clk`` cycles in which the decoding pipeline is held by backpressure.
       A run of n consecutive cycles in which ``me_ready`` refuses a beat
       holds the pipeline for n to n + 4 cycles, and for n + 2 while the
       output streams

The counters are 32 bits wide and wrap. A write to a counter sets it to 0,
whatever the write data. When a clear and an event meet in the same ``clk``
cycle, the clear wins and that event is not counted. A read returns the
counter's value at one ``clk`` edge between the request and the acknowledge.

Each event is counted within 16 ``clk`` cycles in which the pipeline is not
held, after the edge that accepts the beat that causes it. That beat is the
header for a drop, the last payload beat for a load and the second code beat
for a group.

5.3 Register accesses and other traffic
---------------------------------------

The outcomes where a register access meets other activity are listed in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Counter clear and counter event in one ``clk`` cycle
     - The clear wins
   * - ``CTRL`` write and a load header parsed near it
     - Order free within four ``clk`` cycles after the acknowledge
       (section 3.4)
   * - Core register access while the core is in reset
     - Not acknowledged until the core reset has ended, unless the
       configuration side saw the acknowledge of an access performed before
       the reset took effect (section 7.1). Otherwise the access is performed
       after the reset
   * - Any access while the configuration logic is in reset
     - Not acknowledged. A core register write that was already passed to the
       core may or may not take effect

6. Scan
=======

The design has 13 scan chains. Chain 0 holds the registers of the ``cfg_clk``
domain and is shifted by ``cfg_clk``. The other chains are shifted by ``clk``.
Chains 1 and 2 the core registers of the top level, chains 3 to 10 the
registers of stage partitions 0 to 3 (two chains each) and chains 11 and 12 the
registers of the scale partition. ``scan_en`` high selects shift and opens
every clock gate. The scan outputs are forced low while ``scan_en`` is low.
A scan shift can change every register and the codebooks, so both resets and
a full reload must follow it before decoding.

7. Resets
=========

The two clocks may run at any ratio, and either may stop while its domain is
idle. Both must run while a reset is held. The minimum length of
``cfg_rst_n`` holds at ratios of the two periods outside 0.8 to 1.33 (WDEC
specification, section 7.4). Within that range the register port must be idle
when ``cfg_rst_n`` falls.

7.1 Core reset
--------------

``rst_n`` is synchronized to ``clk`` by two flip-flops, and every core
register with a reset is then reset synchronously. ``rst_n`` must be held low
for at least 32 ``clk`` cycles and at least 6 ``cfg_clk`` cycles.

From the fifth ``clk`` edge after ``rst_n`` falls until the reset has ended,
``in_ready`` and ``me_valid`` are low, and core register accesses that the
core has not yet performed are not acknowledged. ``in_ready`` rises no earlier
than the third and no later than the fifth ``clk`` edge after ``rst_n``
rises. The core reset has the outcomes below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - State
     - Outcome of a core reset
   * - Beats in the group buffer, groups in the pipeline, beats in the output
     - Discarded. No beat accepted before the reset is presented after it
   * - Ingress framing
     - Beats are discarded until the next beat with ``in_first`` high
   * - Load in progress
     - Abandoned. Entries already written stay written. An entry whose
       payload beat was accepted before the reset holds its whole old or its
       whole new value, in both stages of its pair
   * - Codebook contents
     - Kept
   * - Core counters
     - Cleared to 0
   * - ``CTRL`` and the register port
     - Unchanged. A core register access that meets a core reset is
       acknowledged either while the core is in reset, with the value from
       before the reset, or after the reset ends, with the value after it. A
       read never returns a mix of the two. An access that the core performed
       just before its reset took effect can be performed again after the
       reset. A repeated counter clear has no effect, because the reset has
       cleared the counters and no event is counted before it

7.2 Configuration reset
-----------------------

``cfg_rst_n`` is synchronized to ``cfg_clk`` by two flip-flops.
``cfg_rst_n`` must be held low for at least 8 ``cfg_clk`` cycles and at least
8 ``clk`` cycles. From the third ``cfg_clk`` edge after ``cfg_rst_n`` falls
until the reset has ended, ``reg_ack`` is low. A transfer acknowledged before
then has completed. The core keeps decoding through the reset. The
configuration reset has the outcomes below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - State
     - Outcome of a configuration reset
   * - ``CTRL``
     - Cleared, so ``LOAD_EN`` is 0 and the core refuses later load packets.
       A load packet already accepted completes
   * - Register transfer in progress
     - Abandoned and not acknowledged. The requester must lower ``reg_req``
       and start again after the reset
   * - Decoding, loads and core counters
     - Unaffected

After either reset ends, the first access or beat is served. The requester
may raise ``reg_req`` in the first ``cfg_clk`` cycle after ``cfg_rst_n`` has
risen. A request raised in the first two ``cfg_clk`` cycles after
``cfg_rst_n`` rises takes up to two ``cfg_clk`` cycles more than section 5.1
gives. The sender may present a header in the first cycle in which
``in_ready`` is high.

8. Revision C
=============

Revision C changes how the core counters count. Ports, packets, register
addresses, access types, reset values and every outcome that this section
does not name are those of sections 1 to 7, which also describe revisions A
and B. The changes are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Register
     - Revisions A and B
     - Revision C
   * - ``GROUP_COUNT``, ``LOAD_COUNT``, ``DROP_COUNT``
     - Wrap to 0 after 0xFFFFFFFF
     - Stop at 0xFFFFFFFF
   * - ``STALL_COUNT``
     - Held cycles, wraps to 0 after 0xFFFFFFFF
     - Held cycles plus written load payload beats, stops at 0xFFFFFFFF

8.1 Stall count
---------------

``STALL_COUNT`` counts every ``clk`` cycle in which the decoding pipeline is
held by backpressure, as in revisions A and B, and one cycle more for every
load payload beat that writes a codebook entry. After a clear or a core
reset, and below saturation, it therefore grows by H + W, where H is the
number of held cycles and W the number of payload beats written. The cases
are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Payload beat that writes an entry (section 3.3)
     - Adds exactly 1, although it writes two stages and all their replicas
   * - Cycle held by backpressure
     - Adds exactly 1, however many payload beats wait in it
   * - Payload beat held by backpressure on its way to the codebooks
     - Adds 1 of its own. The codebooks are not written while the pipeline
       is held, so the beat is counted in a cycle that is not held, and no
       cycle is counted twice
   * - Payload beat of a dropped load, or beyond the announced count
     - Adds nothing, because it writes nothing (section 3.4)
   * - Load cut short by a new header
     - Each payload beat that arrived before the header adds 1
   * - Core reset during a load
     - The counter is cleared (section 7.1). Payload beats accepted before
       the reset add nothing after it

Payload beats are counted in the order in which they are accepted. Each is
counted at one ``clk`` edge after the edge that accepts it, within 16
``clk`` cycles in which the pipeline is not held. A read that meets a load
in progress therefore returns a count that holds a prefix of the accepted
payload beats, and for beats accepted within those 16 cycles the order is
free. A clear takes effect as section 5.2 states, so a payload beat counted
in the same cycle as the clear is lost.

8.2 Saturation
--------------

``GROUP_COUNT``, ``LOAD_COUNT``, ``DROP_COUNT`` and ``STALL_COUNT`` stop at
0xFFFFFFFF instead of wrapping. A counter at 0xFFFFFFFF stays there until a
write clears it or a core reset clears every counter. A write still clears a
counter whatever the data, and a clear still wins over an event in the same
``clk`` cycle. The outcomes where a clear, an event and saturation meet are
listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Event while the counter is 0xFFFFFFFF
     - The counter stays 0xFFFFFFFF
   * - ``DROP_COUNT`` at 0xFFFFFFFE, and a header that cuts a packet short
       and is dropped itself, which adds 2 in one cycle
     - 0xFFFFFFFF
   * - ``DROP_COUNT`` at 0xFFFFFFFF, and a drop of 1 or 2
     - 0xFFFFFFFF
   * - Clear and event in one ``clk`` cycle, at any value
     - 0. The event is not counted
   * - Clear of a counter at 0xFFFFFFFF
     - 0, and counting starts again from 0
   * - Read of a counter at 0xFFFFFFFF
     - 0xFFFFFFFF. The read leaves the counter unchanged
   * - Read that meets the event which saturates the counter
     - 0xFFFFFFFF or the value before it, as the counter stood at one
       ``clk`` edge between the request and the acknowledge (section 5.2)

``STALL_COUNT`` grows by at most one in each ``clk`` cycle, so it takes at
least 2^32 - 1 cycles, about 3.9 s at 1.1 GHz, to saturate from 0.

9. The 1.2 GHz grade
====================

The 1.2 GHz grade implements revision C unchanged, with rev B's ports, pins
and budgets scaled to an 833 ps ``clk`` (WDEC specification, section 12).
Every section above applies to it. The latency and throughput of section
4.3 are counted in ``clk`` cycles and stay as stated. The first beat of a
group is presented 19 cycles after its second code beat, or in the cycle
after the last beat of the group ahead of it if that is later. No weight
waits longer than 26 cycles (limit 28), and the throughput stays 32 weights
per cycle. In time, 26 cycles are 21.7 ns at 833 ps. ``STALL_COUNT`` then
takes at least about 3.6 s to saturate from 0.

10. The folded derivative
=========================

The folded derivative ``wdec_fold`` implements revision C with rev B's
ports and budgets at 909 ps, in a die for a slot that is taller than it is
wide (WDEC specification, section 13). Every section above applies to it,
with the latency and load spacing below. One register rank on the partial
sum between stages 1 and 2 adds one cycle to the pipeline.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure, in ``clk`` cycles
     - Rev C
     - Fold
     - Limit
   * - First beat of a group after its second code beat, if the group does
       not wait (section 4.3)
     - 19
     - 20
     - 
   * - Latest weight after its group's second code beat
     - 26
     - 27
     - 28
   * - Least spacing from the last issue of a decode group to a load's
       first write to stages 0 and 1
     - 3
     - 3
     - 
   * - Least spacing from the last issue of a decode group to a load's
       first write to stages 2 and 3
     - 9
     - 10
     - 
   * - Issue gap of a full reload, from the last group before it to the
       first group after it
     - 516
     - 516
     - 

Throughput stays 32 weights per cycle. The spacing of a load's first write is
kept by the design itself: a load that follows a decode packet at once, with
``in_valid`` held high, is held off by ``in_ready`` until the spacing has
passed, so no sender needs to know it. A full reload still starts with stages
0 and 1, whose spacing is unchanged, so its issue gap stays 516 cycles. The
core reset, the register port and its crossing are as in revision C.

11. Stepping A1
===============

The folded derivative of section 10, as released, is stepping A0. Stepping
A1 (``wdec_fold_a1``) changes how ``DROP_COUNT`` counts a load header that
``LOAD_EN`` refuses, and adds a read-only register that names the stepping.
It is a metal-only change of A0 (WDEC specification, section 13.9). Ports,
packets, the other registers, latency and every outcome that this section
does not name are those of section 10. The changes are listed in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Item
     - Stepping A0
     - Stepping A1
   * - ``DROP_COUNT`` on a load header parsed while ``LOAD_EN`` is 0
     - Adds 1
     - Adds 0. The header and its payload beats are still discarded, and no
       codebook entry is written
   * - Address 0x2, ``STEPPING``, ``cfg`` domain, read-only
     - Unlisted. Reads 0 and ignores writes
     - Reads 0x000000A1 and ignores writes (section 11.3)

The chip top multicasts codebook loads to several decoders and selects the
decoders that take a load with ``LOAD_EN``. In A0, every decoder that
refuses such a load counts it as a drop, so its ``DROP_COUNT`` fills with
expected traffic and no longer shows malformed packets. In A1 the count
shows only malformed packets. Software reads ``STEPPING`` to learn which
``DROP_COUNT`` rule the part follows.

11.1 Drop count
---------------

A load header parsed while ``LOAD_EN`` is 0 is discarded with its payload
beats as section 3.4 states, but it adds nothing to ``DROP_COUNT``, whatever
its other fields. Every other case of section 3.4 adds 1 as before. After a
clear or a core reset, and below saturation, ``DROP_COUNT`` therefore grows
by U + E + C, where U is the number of headers of unknown ``KIND``, E the
number of load headers past the last entry parsed while ``LOAD_EN`` is 1,
and C the number of packets cut short by a new header. The outcomes of the
headers that A1 counts differently, and of the neighbouring cases, are
listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Header
     - Outcome in A1
   * - Load while ``LOAD_EN`` is 0, within the last entry
     - Header and payload discarded, no entry written. Adds 0 (A0 adds 1)
   * - Load while ``LOAD_EN`` is 0, past the last entry
     - Header and payload discarded, no entry written. Adds 0 (A0 adds 1)
   * - Load while ``LOAD_EN`` is 1, past the last entry
     - Header and payload discarded, no entry written. Adds 1, as in A0
   * - Unknown ``KIND``
     - Header and payload discarded. Adds 1, as in A0
   * - Load while ``LOAD_EN`` is 1, within the last entry
     - Taken (section 3.3). Adds 0, as in A0

Payload beats of a load refused by ``LOAD_EN`` write nothing, so they add
nothing to ``STALL_COUNT`` (section 8.1) or to ``LOAD_COUNT``, as in A0.

11.2 Drop count with other events
---------------------------------

The count of a load header uses the same synchronized ``LOAD_EN`` sample
that decides whether the header is taken or discarded. The outcomes where
the new rule meets a ``CTRL`` write, a cut, saturation or a reset are listed
in the table below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome in A1
   * - Load header within the last entry, parsed within four ``clk``
       cycles after the acknowledge of a ``CTRL`` write
     - Either taken, or discarded and not counted, as the sample reads 1 or
       0. Never discarded and counted
   * - Load header past the last entry, parsed within four ``clk`` cycles
       after the acknowledge of a ``CTRL`` write
     - Discarded, and counted if the sample reads 1 or not counted if it
       reads 0. The discard and the count never follow different samples
   * - Load header refused by ``LOAD_EN`` that cuts a decode or load packet
       short
     - Adds 1, for the cut (A0 adds 2). Groups and entries that arrived
       before the header are kept as section 3.4 states
   * - Header of unknown ``KIND``, or load header past the last entry with
       ``LOAD_EN`` at 1, that cuts a packet short
     - Adds 2, as in A0
   * - ``DROP_COUNT`` at 0xFFFFFFFE, and a header that adds 2
     - 0xFFFFFFFF (section 8.2)
   * - ``DROP_COUNT`` at 0xFFFFFFFE or 0xFFFFFFFF, and a load header refused
       by ``LOAD_EN`` that cuts a packet short
     - 0xFFFFFFFF
   * - ``DROP_COUNT`` at any value, and a load header refused by
       ``LOAD_EN`` that cuts nothing
     - Unchanged
   * - Core reset
     - ``DROP_COUNT`` is cleared to 0 (section 7.1). ``CTRL`` and
       ``STEPPING`` are unchanged
   * - Configuration reset
     - ``LOAD_EN`` is cleared (section 7.2). While it stays 0, every later
       load header is discarded and not counted. A load packet already
       accepted completes. ``DROP_COUNT`` is unchanged

Saturation applies to the sum of the drops and cuts of one header, as in
revision C, and a clear still wins over a drop in the same ``clk`` cycle
(section 5.2).

11.3 Stepping register
----------------------

In A1 the register map of section 5.2 holds one more register, listed in
the table below. Address 0x3 stays unlisted.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 8 14 46

   * - Address
     - Name
     - Domain
     - Access
     - Reset value
     - Contents
   * - 0x2
     - ``STEPPING``
     - cfg
     - RO
     - 0x000000A1
     - Bits [31:0]: the stepping, 0x000000A1. Writes are acknowledged and
       ignored

``STEPPING`` is a constant, not a stored register, so it reads 0x000000A1
after either reset and at every access that the register port acknowledges.
An access to it completes within four ``cfg_clk`` cycles, as for ``ID`` and
``CTRL`` (section 5.1). Stepping A0, revisions A to C and the 1.2 GHz grade
read 0 at address 0x2, because it is unlisted there.
