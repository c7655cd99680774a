================================================================================
WDEC design review
================================================================================

.. Faults found in the plan, their fixes and the runs that cover them

1. Findings
===========

The plan was reviewed against the requirements before any design work. Each
finding below was shown with a concrete failing case, and the plan was then
fixed. Rows R1 to R12 come from the review of the plan. Rows R13 onward were
found while the specification was derived from it, and were checked again
against the built design. Rows D1 to D7 come from a reading of release 1.0
as a chip-integration team receives it, and were fixed in release 1.0.1.
Row D8 was found in that work after the release of 1.0.1, and was fixed in
release 1.1.
Rows V1 to V4 come from the review of rev C's change to the event counters
(interface specification, section 8) before its patch was written. Rows G1
to G6 come from the plan of the 1.2 GHz grade (section 12) and were covered
in release 1.2. Rows P1 to P6 come from the review of a plan to recover
rev C's power, which was withdrawn before any work; P1 to P5 stand for any
later power work, and P6 was fixed in release 1.3. Rows F1 to F4 come from
the plan of the folded derivative (section 13) and were covered in release
1.3. Rows M1 to M3 come from the plan of its metal-only stepping A1
(section 13.9) and were covered in release 1.4. Rows H1 to H4 come from the
plan to check the hand-off's timing views against the routed netlists and
were covered in release 1.4.1 (integration notes, section 11.3). Sections
cited are those of the WDEC specification unless another document is
named.

Severity is serious where a target is missed or data is lost or corrupted,
moderate where a margin or a check is lost, and minor where a figure or a
statement is wrong without harm to data. The last column names the testbench
run, run record or check that covers each row. A run that does not exist yet
is marked as planned.

.. list-table::
   :header-rows: 1
   :widths: 6 10 32 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - serious
     - A lane count chosen by cell count alone could land on three lanes.
       That gives 24 weights per cycle on a 384-bit bus, and a group then
       takes six issue cycles, so a waiting group's last weight needs 30
       cycles or more. Five lanes need a 640-bit bus and 20 macros, which the
       stage floorplan cannot hold.
     - Cells are counted at four lanes. Three lanes are ruled out by
       throughput and latency. Five are taken only if their projected count
       comes nearer the planned size, and only after a redesign and a new
       review. Otherwise the planned size is corrected, never reached by
       adding or removing logic (section 1).
     - Run record R01: 125,037 cells at four lanes against 155,298 projected
       at five, so ``LANES`` stays 4
   * - R2
     - serious
     - ``me_ready`` low for two cycles, with no stall, left two beats in the
       FIFO. The output register then kept serving the FIFO, so every later
       weight came out two cycles late, 29 to 30 cycles in the worst case.
     - ``stall_req`` is set by any FIFO entry or refused beat and cleared
       only when the FIFO is empty, so the pipeline feeds the output
       register directly again after every drop (section 5.2).
     - ``+test=backpressure``, with latency checked on the traffic after
       each drained drop
   * - R3
     - moderate
     - A group could not start before its second code beat, yet its latency
       was counted from the first, so a NoC gap between the beats was
       charged to the design. The worst case reached 28 with no margin.
     - Latency counts from the beat that completes a group's codes. The
       group buffer is written straight from the port, and the output
       register takes the rounded result while the FIFO is empty. The worst
       case is 26 (section 3.3).
     - ``+test=workload`` and ``+test=gaps``, whose
       ``FIGURE latency_cycles`` is held to 28 by the locked goal
   * - R4
     - serious
     - A registered ``me_ready`` loses or repeats beats on a valid/ready
       bus. Taken through deep gating, it missed rev B's 590 ps by about
       48 ps at SS, and rev B may not change clock cells.
     - ``me_ready`` is the one unregistered port and reaches only about 40
       endpoints next to its pins. Rev A's implementation constrains it at
       590 ps (section 5.4).
     - Flat timing at placement, 89.6 ps at 590 ps (run record R02).
       Routed flat timing: +69.1 ps at 500 ps, -20.9 ps at 590 ps (run
       record R08). The scale partition now closes it at 630 ps at its pin,
       and rev B's ECO holds a faster port buffer: ``wdec_revb`` is SIGNOFF
       PASS with ``me_ready`` at +25.9 ps at SS, and flat timing of rev B
       meets it by +29.4 ps (run record R11)
   * - R5
     - minor
     - A full reload sent as two packets, with a drain of the pipeline
       before it, kept the lanes idle for 524 cycles, against 512 for the
       payload alone.
     - One packet covers all four codebooks. Its header is accepted while
       the last groups decode, and the first write of each pair waits only
       for that pair's last earlier read. The issue gap is at most 516
       cycles (section 6.3). The remaining 4 cycles come from the ordering
       rules and are kept.
     - ``+test=loads``, measuring the issue gap and checking old and new
       codebooks on either side of each load
   * - R6
     - serious
     - The ingress froze with the stall while its registered ``in_ready``
       was still high. The beat transferred at that edge was acknowledged
       and lost.
     - The group buffer and ``in_ready`` stay outside the stall, and
       ``in_ready`` depends only on free space in the buffer (section 5.3).
     - ``+test=backpressure`` at full ingress rate, with the scoreboard
       counting every accepted beat
   * - R7
     - serious
     - A core reset while the engine refused a beat could not clear the
       output register, whose clock gate ``me_ready`` held closed. The stale
       beat was delivered after the reset.
     - The synchronized reset is ORed into the enable of every clock gate
       that guards a flip-flop with a reset (section 7.2).
     - ``+test=core_reset``, with ``me_valid`` low through the reset and no
       stale beat after it
   * - R8
     - moderate
     - A core reset during a register read cleared the held read data at a
       time unrelated to ``cfg_clk``, so the read could capture a mix of old
       and cleared bits.
     - The held-data registers have no reset. A reset changes only its own
       domain's request or acknowledge level (section 7.3).
     - ``+test=reg_reset``, with each reset in each phase of a read and a
       write, and ``+test=reset_sweep``
   * - R9
     - serious
     - After a core reset in mid-packet the NoC went on sending code beats,
       and the parser took plane codes for a header, which could write a
       codebook.
     - ``in_first`` marks every header. After a reset or a framing error the
       ingress discards beats until one is marked.
     - ``+test=core_reset`` at four points of a packet with the NoC still
       sending, and ``+test=malformed``
   * - R10
     - serious
     - At 85 x 146 um a stage met neither reading of 53% utilization (36%
       without its macros, 65% with them), and its macros and logic did not
       fit.
     - Utilization is the sign-off command's figure for a partition, cells
       and macros over the core. Sized from synthesis, the stage is
       97.146 x 185.760 um, the scale partition 44.388 x 185.760 um and the
       die 479.172 x 212.220 um on the trial floorplan (section 9.1).
     - Floorplan check on each placed partition (stage 50.3%, scale 53.7%),
       run records R01 and R02
   * - R11
     - serious
     - 9 um pin channels got no taps, because the stock tap command skips
       rows shorter than 14 um beside a macro. Hold buffers placed there
       broke the 30 um tap rule.
     - 14 um pin channels, and the project's tap script places taps in every
       row piece, channel rows included (section 9.2).
     - ``signoff run --early`` tap rule on the placed stage, and the
       floorplan check
   * - R12
     - moderate
     - About 405 nets ran through a 9 um pin channel, which offers about 314
       usable vertical tracks, 129% of its capacity.
     - 14 um channels offer about 494 usable tracks, 82%. Read data may also
       run over the macros on M5 and M6, where the straps leave 94% of the
       M5 tracks open (section 9.2).
     - Global route of the stage with its congestion map: no overflow, and
       148 and 176 wires at the mouths of the pin channels against 510
       usable tracks (run record R04)
   * - R13
     - minor
     - A four-way vector-set multiplexer between the group buffer and the
       stage 0 code port breaks the rule that every partition boundary is
       registered on both sides. An output register added to restore the
       rule makes the first weight 20 cycles and the worst 27.
     - No rank is added. A registered one-hot issue select drives the stage 0
       code port and the first skew registers through one AND-OR of the
       buffer rows, so the latency stays 19 to 26. Stage 0's ``code`` and
       ``code_valid`` are the stated exception to the rule, held by the
       stage's 632 ps input budget (sections 3.1 and 8.2).
     - ``+test=gaps``, 19 cycles for a group delivered alone, and flat timing
       of the codes into ``u_stage0``, 104.7 ps at placement (run record R02)
   * - R14
     - serious
     - A short load of pair 0, sent behind decode traffic so that its write
       waits 3 cycles, with a decode group held behind it. Issued in the
       cycle after the last write, the group's stage 0 read meets the write
       of stage 0's replicas in the same edge, and every lane reads a wrong
       centroid.
     - After the last write of a load, the next vector set leaves the group
       buffer no earlier than two edges later (section 6.2).
     - ``+test=loads``, with a 20-entry pair-0 load between decode packets
   * - R15
     - minor
     - The stall loop puts at most four beats into the output FIFO, so four
       of its eight entries are never occupied at once. They cost about 2,048
       flip-flops (about 740 um2, 10% of the scale partition's core,
       estimate).
     - None. The design keeps eight entries, as the plan states. The head
       pointer wraps over all eight rows, so every row is written and read in
       turn although at most four are occupied at once. The four spare
       entries give margin for an added register on the stall path if
       closure needs one (section 5.2).
     - ``+test=backpressure``, the coverage and mutant checks of the
       sign-off command, and the scale unit test with the stall loop closed
       through two registers
   * - R16
     - serious
     - If a FIFO entry is written only when the output register does not
       take the rounded result, ``me_ready`` reaches the clock gates of all
       eight entries, 256 gates for 4,096 flip-flops, which cannot be met at
       590 ps.
     - The entry at the tail is written whenever the result is valid, and
       only the head pointer and the count depend on ``me_ready``, which
       keeps its endpoints to about 40 (section 5.1).
     - ``+test=backpressure``, and flat timing at placement, 89.6 ps at
       590 ps (run record R02); routed, +69.1 ps at 500 ps and -20.9 ps at
       590 ps (run record R08), and +29.4 ps at 590 ps on rev B (run record
       R11)
   * - R17
     - moderate
     - With ``scan_en`` held at 0 in ``func`` and at 1 in ``shift``, the
       scan-enable network to every scan flip-flop, clock gate and scan
       output is timed in no mode, and sign-off's constraints check rejects
       an inserted enable that keeps one value in every mode.
     - The constraints hold ``scan_en`` at 0 in ``func`` and at 1 in
       ``shift`` by case analysis, and the layout leaves the network free as
       an ordinary net, which placement buffers. ``signoff run --early``
       accepts these constraints on every level, so the rejection was not
       seen. The network is timed in neither mode, and its delay is to be
       measured on the routed design (section 7.5).
     - ``signoff run --early`` on every level, the scan shift simulation
       through every chain (``make scan-shift``), and ``make
       scan-enable-routed``, which times ``scan_en`` across the routed
       hierarchy in ``shift`` at SS: at most 1,915.2 ps to any scan-enable
       pin against 6,973 ps, and no pin over its slew limit after the top's
       tree was rebuilt (run record R10)
   * - R18
     - minor
     - ``rst_n`` falls just inside the setup window of the first ``clk``
       edge, so the synchronizer takes it one edge late. The scale partition
       registers ``rst_n`` on entry, so ``me_valid`` is low only from the
       fifth edge, where the interface specification (section 7.1) promised
       the fourth. Simulation cannot show it, because it never misses the
       first edge.
     - Taken into the interface specification, which now makes ``in_ready``
       and ``me_valid`` low from the fifth ``clk`` edge after ``rst_n``
       falls (section 7.1). The design is unchanged (section 7.4).
     - ``+test=core_reset``, ``+test=reg_reset`` and
       ``+test=reset_sweep``, checking ``in_ready`` and ``me_valid`` low
       from the fifth edge of every core reset
   * - R19
     - minor
     - The core raises its acknowledge for a counter read, and ``rst_n``
       takes effect one cycle later. The configuration side may still see
       the acknowledge and complete the read with the value from before the
       reset, where the interface specification (section 7.1) promised the
       value after it. If the core left reset before the request level
       fell, it would also perform the access a second time.
     - The configuration side lowers its request level as soon as it sees
       the acknowledge, and the minimum core reset outlasts that (section
       7.4), so an access whose acknowledge was seen is not performed again.
       A reset that clears the acknowledge before the configuration side
       sees it leaves the request high, so the core performs the access
       again after the reset, as the interface specification allows
       (sections 5.3 and 7.1). A read returns the value from before or after
       the reset, never a mix of the two.
     - ``+test=reg_reset`` in each phase of a register read,
       ``+test=reset_sweep`` at every cycle of a read, and
       ``+test=registers`` with accesses during a core reset
   * - D1
     - serious
     - The hand-off held GDS, LEF, Liberty, netlist, SPEF and SDC, but no
       routed database, which the specification names first among the
       deliverables of each revision.
     - ``make handoff`` copies the routed DEF and the router's database of
       every level into each revision's hand-off, and the manifest lists
       their sizes and digests (integration notes, section 11).
     - ``make handoff-check`` of both revisions against the regenerated
       manifest, 51 files each, on the clean checkout of release 1.0.1
       (run record R13)
   * - D2
     - serious
     - The hand-off constraints resolve every port budget against a
       register inside the block, so a chip top that times the block from
       its LEF and Liberty cannot read them.
     - Port constraints of each mode and corner name only the block's ports
       and clocks: the clocks, the insertion delay at the budgets'
       reference register as the source latency of a virtual clock, the
       crossing bounds, ``scan_en`` held in ``func``, every budget and every
       exception with its reason (integration notes, section 11.2).
     - ``make handoff-check`` loads each file against the top's LEF and
       timing view alone and fails on an unmatched object or an
       unconstrained port. ``make handoff-check-ports-negative`` shows it
       refusing a renamed port, an output without its delays and a missing
       file (run record R13)
   * - D3
     - moderate
     - The top's Liberty view kept a setup arc from ``clk`` to
       ``scan_out[12:1]``, which ``func`` declares false, so a chip top
       timing ``func`` saw an arc that the mode does not have.
     - The top's hand-off view is written for each mode and corner.
       ``func`` holds ``scan_en`` and cuts the partitions' scan-output
       arcs, and ``shift`` keeps them (integration notes, section 11.1).
       The views that the top is built with are unchanged.
     - The view sessions of ``make handoff`` read each file back: no arc
       into a scan output in ``func``, 26 timing groups in ``shift``
       (run record R13)
   * - D4
     - minor
     - In the README's picture of the routed top, one solid layer covered
       the die, so the partitions, the macros and the top's groups of cells
       could not be told apart.
     - Every committed picture is drawn from the DEF by cell group, with
       fill, wiring and power left out, and with a legend and a caption
       naming the colours.
     - ``make pictures``, the five pictures in ``doc/images``
   * - D5
     - minor
     - A make target outside the tool folder named the equivalence checker.
     - The targets are named after their step: ``equivalence-<level>`` and
       ``equivalence-placed-<level>``.
     - CI, step ``equivalence-placed-wdec_stage``
   * - D6
     - moderate
     - The top's DRC was judged on its default draw of 223 of 1,113
       windows only, in both revisions.
     - Two further seeded draws (seeds 6 and 7) of each revision's final
       GDS, each with its own run folder. A seed draws the same windows in
       both revisions, since their dies are equal.
     - ``signoff run --only drc --seed 6`` and ``--seed 7`` on rev A and
       rev B, 223 windows each, with the windows covered estimated by
       ``scripts/drc_windows.py`` (run record R13)
   * - D7
     - minor
     - ``make top-ir`` solved the top's drop a second time, although the
       sign-off's own ``ir`` check now passes at the top.
     - The target is removed. The integration notes take the drop from the
       whole sign-off runs and need no other figure.
     - The whole sign-off runs of every level (``ir``), run record R13
   * - D8
     - serious
     - The first port constraints gave each virtual clock the mean arrival
       as its one source latency and left out the derates. Timed from the
       abstract, ``me_ready`` read 29 ps and the outputs up to 52 ps more
       slack than the routed netlist, because the budgets count from the
       reference register's late arrival for setup and its early arrival
       for hold, and the timing view's delay arcs carry no derate.
     - The session of each timing view measures the reference register's
       early and late arrival, and the port constraints set both as source
       latencies, with the block's derates. The outputs now read 10 to 30 ps
       pessimistic, and the inputs up to 10.9 ps optimistic on hold, which
       the integration notes (section 11.2) give as a margin to keep.
     - Port slack from the abstract against the routed netlist of rev B,
       port by port, and ``make handoff-check`` of every revision (run
       record R13)
   * - V1
     - minor
     - The change does not say in which cycle a payload beat is counted. The
       counter sees a beat when its write leaves the ingress, up to 16
       unheld cycles after the beat was accepted, so a read in the middle of
       a load sees only some of its beats.
     - The interface specification (section 8.1) counts each beat exactly
       once and leaves the order free within that window, so firmware reads
       the counter after the load.
     - ``+test=loads +then=load_stalls``, which reads ``STALL_COUNT`` after
       the loads, and the model's tests of revision C
   * - V2
     - moderate
     - A cycle that is both held and writes a beat must count once. A sum or
       an exclusive OR in place of the OR counts it twice or not at all, and
       only a run with refusals during a load shows either.
     - The S1 test refuses the engine six times while loads are written,
       and expects the beats written plus n + 2 cycles for each refusal of
       n cycles.
     - ``load_stalls`` in rev C's whole sign-off; both faults, held by hand,
       are caught only by it (run record R14)
   * - V3
     - moderate
     - Saturation shows only after 2^32 - 1 events, so no simulation covers
       the saturating arms, and mutants there survive every draw.
     - The patched counters are proven by k-induction from every start
       state, and the proof is run on the frozen counters and on four
       saturation mutants, each of which must break it.
     - ``make revc-proof``, ``make revc-proof-frozen`` and ``make
       revc-proof-mutants`` (run record R14)
   * - V4
     - moderate
     - Copying the changed registers' whole fan-in cones replaces four
       32-bit incrementers and the drop adder, well over the 500 instances
       that the change may touch.
     - The patch copies only the gates whose function has no equal net in
       rev B's routed netlist, and reuses 157 of its nets. Each reused net
       is confirmed exactly, and the routed netlist is proven equal to the
       patched RTL.
     - ``make route-wdec_revc``, and the ``frozen`` and ``goals`` checks of
       rev C's whole sign-off: 141 cells changed (run record R14)
   * - G1
     - moderate
     - The 1.1 GHz outlines leave the stage partition about 316 um2 and the
       scale partition about 209 um2 of room above their targets, and
       repair at 833 ps takes more: laid out in them, the grade would start
       above its utilization targets with no outline record of its own.
     - Each partition's outline is sized again from its synthesis at
       833 ps, at 53% and 58% with the 1.1 GHz allowances, and the top fits
       the wider partitions into rev C's die, sharing the spare width among
       the channels (section 12.3).
     - Run record R16: cores of 16,727.6 and 7,500.7 um2, channels
       9.396 um; routed at 53.2% and 57.3%; ``make floorplan-check-1200``
   * - G2
     - serious
     - A partition's timing view leaves out the late derate on the clock
       paths that two boundary registers do not share, about 36 ps. Budgets
       that share the whole 806 ps hop pass each level alone and can miss
       by up to 36 ps in flat timing.
     - Every hop reserves the 36 ps: each side of a partial-sum hop has
       370 ps inside (436 ps at the pins) and a pin facing the top 556 ps
       outside, 520 ps for the top (section 12.2).
     - Flat timing of the grade, every boundary section in both modes and
       corners, worst +164.2 ps on writes into the stages (run record R18)
   * - G3
     - serious
     - At 909 ps ``me_ready`` kept +26.7 ps of its 292 ps, so at 264 ps it
       lands near -1.3 ps, and the same path held the worst FF hold,
       +4.0 ps. Every lever used so far was already built.
     - A trial of the scale partition and the top at the grade's budgets
       before the rest of closure. ``me_ready`` met with rev C's output
       stage. The outputs missed by 35.3 ps behind two hold buffers that
       the top's repair put on estimated clock wires; the grade's top keeps
       repairs off the nets from the partition's outputs to their port
       repeaters. ``me_ready`` stays unregistered.
     - Run record R17: flat ``me_ready`` +18.2 ps at SS, FF hold +18.1 ps;
       outputs +18.1 ps, FF hold +18.5 ps
   * - G4
     - moderate
     - The scale partition's ``me_*`` budgets added a fixed 20 ps (outputs)
       or 40 ps (``me_ready``) to the die's budget, not the top's own
       terms, so at 264 ps the partition could be held to a window that the
       top does not leave it, or to one tighter than it needs.
     - The partition's pins take 542 + 24 + 29 = 595 ps: the die's budget,
       the port buffer and wire at best, and the reference register's late
       arrival behind the partition's mean, both measured on rev B's routed
       top (section 12.2).
     - The scale partition alone met 595 ps with +12.6 ps on ``me_ready``;
       the routed top's port buffer and pin took 19.3 ps of the 24 ps
       (run record R17)
   * - G5
     - moderate
     - A register crossing bounded by 909 ps at 833 ps lets held data
       settle 76 ps after the next receiving edge, so the bound no longer
       keeps it ahead of the synchronized level (section 7.3).
     - The grade's constraints bound the crossing and the reset inputs by
       one 833 ps period, and hold no figure of 909 ps.
     - ``make constraints-check-1200``, which searches the grade's nine
       constraint files and refuses a copy with a crossing bound of 909 ps
       (``constraints-check-1200-negative``)
   * - G6
     - moderate
     - The bench's own default period is 909 ps, and the sign-off gives it
       the design file's period. A grade design file that kept 0.909 ns
       would run and pass the whole bench at the 1.1 GHz period, and the
       sign-off's check that a run applies each clock's period would judge
       that period.
     - The grade's design files give ``clk`` 0.833 ns, and the sign-off
       runs the bench with that period (section 12.5).
     - The bench check of each grade level's whole sign-off; the bench
       prints its period, 833 ps (``make bench-1200``)
   * - P1
     - serious
     - The power plan aimed at 90% of rev C's 225.2 mW. Of that, 128 mW is
       the fixed 8.0 mW that the stage's limits add to each of the 16
       macros, and about 42 mW is the macros' own Liberty power, so a 10%
       goal would be close to half of all the cells' power.
     - Plan withdrawn before any work. A later power job states its goal on
       the cells' power, after the split is measured, and keeps 8.0 mW per
       macro.
     - Run record R21: rev C's split at TT, 55.5 mW in cells as counted,
       41.6 mW of the macros' own, 128.0 mW fixed
   * - P2
     - serious
     - The output FIFO's tail row is written on every decode cycle while the
       FIFO is empty, so its rows are never idle, and ``me_ready`` on all
       eight rows' gates gives 256 endpoints in a 292 ps window.
     - Withdrawn with the plan: the FIFO rows are no candidate, and
       ``me_ready``'s endpoints stay as in rev C.
     - None: no work was started
   * - P3
     - serious
     - Recovering cells to zero slack against the partitions' own budgets
       spends the margin that only flat timing sees, about 36 ps of
       unshared clock derate on each hop and up to 42 ps inside
       ``u_stage0``.
     - Withdrawn with the plan. Any later recovery is judged by flat timing
       of the whole hierarchy, with ``me_ready``'s cone left out.
     - None: no work was started
   * - P4
     - moderate
     - A clock gate whose enable is stuck at 1 changes no port value, so the
       port proof and the trace comparison cannot catch it. The stage's
       SRAM gate enable held at 1 already survives every bench run.
     - Withdrawn with the plan. Each new gate gets an assertion on the
       cycles in which its enable must be low.
     - None: no work was started
   * - P5
     - moderate
     - The sign-off measures power only on final, extracted netlists, and a
       top counts each block only from that block's whole passing run, so
       a placement-time estimate is not measured as the goal is.
     - Withdrawn with the plan. A later power job names its estimator and
       calibrates it on rev C's own databases.
     - None: no work was started
   * - P6
     - serious
     - The stage level's power was that of ``u_stage0``, whose partial-sum
       input is the constant negative zero, and the top counted every copy
       at that figure. Stages 1 to 3 add two moving operands, so every
       released power and IR figure understated.
     - Each copy was measured from the top's workload, one run for each
       named instance. ``u_stage3`` draws most at both grades and is now
       the named instance of ``wdec_stage`` and ``wdec_stage_1200``; the GDS
       did not change, and every level's power and IR were recorded again.
     - Run record R21: 51.762, 54.852, 55.059 and 55.184 mW at 909 ps; run
       record R24: every level recorded again
   * - F1
     - serious
     - With the turn's rank, stage 3's code register takes the last earlier
       group's codes on the edge at which a load's first write to stages 2
       and 3 would reach the write register 9 cycles after the last issue.
       The macros then read and write on one edge, the write wins, and the
       earlier group's last 32 weights lose their stage-3 centroid without
       any error.
     - The fold's patch sets the spacing for stages 2 and 3 to 10 cycles,
       W >= G + 7p + 3 (section 13.4). Stages 0 and 1 keep 3 cycles, and a
       full reload's issue gap stays 516 cycles.
     - Directed test ``upper_load`` in the fold's bench (``+test=malformed
       +then=upper_load``), which passes; ``make bench-fold-negative`` fails
       it with the spacing at 9, on output beats 7, 11, 75 and 87
   * - F2
     - moderate
     - MX turns the north row's scan pins to the die's north edge. In
       ``func`` the scan inputs keep the ingress budget, so 222 ps remain
       from the die pin to the partition pin, too little for a run around
       the partitions.
     - The north row's chains have their ports on the north edge right over
       their partitions' scan pins, and the south row's on the south edge
       right under theirs (section 13.5).
     - Flat timing of the routed fold: scan into ``u_stage0`` +182.5 ps and
       into ``u_stage1`` +168.6 ps at SS (run record R23); ``make
       scan-shift-fold`` through all 13 chains; the fold's sign-off (R24)
   * - F3
     - moderate
     - Mirroring moves a partition's pins off the top's tracks: MX puts a
       pin 0.036 um off the M4 grid with its origin on the 0.048 um grid,
       and MY does the same in x.
     - The origins stand off the grid: the north row's y at 0.024 um, a
       mirrored stage's x at 0.030 um and the scale partition's at 0.018 um
       modulo 0.048 um (section 13.3).
     - The floorplan stops on a pin off the top's tracks, and ``make
       floorplan-check-fold`` finds all 5,851 on them; the routed fold's
       sign-off (routing, lvs; R24)
   * - F4
     - moderate
     - A spare flip-flop with its clock tied is on no chain, which breaks
       full scan, and a stitched one with a tied clock stops its chain.
     - The fold's spare cells are combinational, 126 gates with their
       inputs tied and outputs open (section 13.7).
     - ``make floorplan-check-fold`` (the spares' count, ties and regions),
       ``make scan-shift-fold``, equivalence of the routed fold, the fold's
       sign-off (R24)
   * - M1
     - serious
     - ``make signoff`` rebuilds A0 before A1's stage edits it, and both the
       frozen check and the mask XOR compare A1 with that rebuild. Had a
       tool update or another thread count moved one cell of A0, A1 would
       pass every check with metal drawn for a base that differs from the
       masks A0 was released with.
     - Before any edit, A1's stage compares the start's GDS with A0's
       released digest in the hand-off manifest and stops on a difference.
       The mask-change list is drawn against that A0 (section 13.9).
     - ``make eco-fold-a1-start-negative`` (a copy of A0's GDS with one
       byte changed: the stage stops before reading the database); the
       mask-change list ``doc/fold_a1_mask_changes.txt`` (R27)
   * - M2
     - moderate
     - A read of 0x3, an unknown ``KIND``, a load past the end with
       ``LOAD_EN`` at 1 and saturation give the same outcome on both
       steppings, so a negative target that asks every new test to fail on
       A0's RTL could never pass.
     - Only the tests whose outcome differs (a disabled load, a disabled
       load header that cuts a decode packet, a read of 0x2, a write of 0x2
       then a read) must fail on A0. The others must pass on both.
     - ``make bench-fold-a1-negative`` on A0's RTL; A1's testbench on the
       patched RTL (``make bench-fold-a1``) and on A1's routed netlist (gate
       simulation in A1's sign-off, R28)
   * - M3
     - minor
     - The plan carried insertion delay and port-register skew over from
       A0, but the new nets run beside the spine's clock trunk and their
       incremental route may move neighbouring wires.
     - Clock nets' wires are not routed again, and the stage stops if any
       clock net's wire differs from A0's. Insertion delay, port-register
       skew and clock slew are measured again on A1's extracted layout.
     - The stage's report (0 of 534 clock nets changed, R27); ``make
       flat-timing-fold-a1`` on A1's extracted layout, in ``make signoff``
       (R28)
   * - H1
     - serious
     - The plan timed the netlist with the same port constraints as the
       abstract. Release 1.0.1's first port constraints gave ``clk_io`` one
       latency (399.9 ps, rev B at SS) where the reference register arrives
       at 428.9 ps, and ``me_ready`` read 29 ps optimistic from the
       abstract. The netlist would have read the same 29 ps more, and every
       bar would have passed. The views' delay arcs also leave out the
       derates (599.9 against 629.2 ps to ``me_data[99]``), which a shared
       file would hide as well.
     - The reference is the routed top over the partitions' routed
       netlists, with the hand-off's constraints of the mode and no
       reconvergence credit. It never reads the port constraints. The
       virtual clocks stay at the reference register's early and late
       arrivals.
     - ``make view-check`` for rev A, rev B, rev C, the grade, A0 and A1,
       before and after the views were reissued, and ``make
       view-check-negative`` (an input's hold arcs made 2 ps optimistic:
       refused), R30
   * - H2
     - serious
     - A margin derived port by port from the measured difference reads 0
       against the reference that produced it, at ``BUFx4`` and 5 fF only.
       Lumping the pin's 22 fF onto the driver adds delay that grows with
       the driver's resistance, so a weaker chip driver reads more hold
       optimism than the margin removes.
     - Each view is also judged at ``BUFx2`` and ``BUFx12`` with 0 and
       20 fF of outside wire. The worst input hold optimism there, 4.8 ps,
       is the chip's input hold margin in the integration notes (section
       11.3), in place of 11 ps.
     - The view check's four other drives, R30
   * - H3
     - moderate
     - In ``func`` the port constraints hold ``scan_out[12:0]`` at 0, so no
       path exists, and ``scan_en`` is held constant in both modes and has
       no arc. A check that passes a port without a path passes
       ``scan_en``, whose network was never timed on rev B or rev C.
     - The comparison names the ports absent by design (``scan_out[12:0]``
       and ``scan_en`` in ``func``, ``scan_en`` in ``shift``) and fails on
       any other port without a timed path but the inputs that drive no
       cell (``reg_wdata[31:1]``). The scan-enable timing runs on every
       revision.
     - The view check's lists of absent and unconnected ports (R30); ``make
       scan-enable-revb`` and ``make scan-enable-revc`` at SS and FF, in
       ``make signoff``
   * - H4
     - moderate
     - A partition's hand-off has one view per corner, written from
       ``func``, and its own constraints name internal registers that the
       view does not contain, so a partition comparison in both modes had
       no constraints that both sides could read.
     - Partitions are compared as the tops' whole runs use them, in
       ``func`` at each corner, through their pins in the top, once with the
       view and once with the routed netlist and parasitics. The views stay
       as released.
     - ``make partition-views`` for every top and ``make
       partition-views-negative`` (R31)
