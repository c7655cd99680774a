# WDEC residual vector-quantization weight decoder

WDEC expands residual vector-quantized weights to FP16 for one matrix engine of
an LLM inference accelerator. Each group of 128 weights arrives on a 256-bit
ingress stream as an E4M3 group scale and four planes of eight-bit codes. Four
stage partitions look the codes up in their codebooks (four 256 x 128 SRAM
replicas each) and add the centroids in FP16, and the scale partition
multiplies the sum by the group scale and drives a 512-bit valid/ready bus at
32 weights per cycle. The block is built in ASAP7 at 1.1 GHz (909 ps), signed
off at SS, 0.63 V, 100 C, in three levels: `wdec` (top), four `wdec_stage` and
one `wdec_scale`.

Rev A (`wdec`) has its ingress on the west edge. Rev B (`wdec_revb`) is a
timing ECO of rev A's routed top that moves the ingress to the western third
of the north edge and gives the matrix-engine bus 590 ps. Rev C (`wdec_revc`)
is a functional ECO of rev B's routed top whose event counters saturate and
whose `STALL_COUNT` also counts written load payload beats. The 1.2 GHz grade
(`wdec_stage_1200`, `wdec_scale_1200`, `wdec_1200`) is rev C's function with
rev B's interface, laid out anew at 833 ps in rev C's die. The folded
derivative (`wdec_fold`, stepping A0) is rev C's function with rev B's budgets
in a tall die, with the released partitions in two rows about a spine.
Stepping A1 (`wdec_fold_a1`) is a metal-only change of A0. The chip top's
view of the block is described in `doc/integration.rst` and each release in
`doc/release_notes.rst`.

![Routed top level of the folded derivative, wdec_fold: u_stage0 and u_stage1 mirrored in the north row beside the free region with the ingress, u_scale, u_stage3 and u_stage2 mirrored in the south row, the spine with the code skew between the rows, and the turn's register rank in the east column](doc/images/wdec_fold_routed.png)

The released fold's routed top is drawn by `make pictures`. The partitions
lie in black outlines, with their cells light grey, their SRAM macros dark
grey and their pins as dark bars inside their edges. The north row is
mirrored so that its macros stand north, the south row so that the partial
sum runs west, and every partition's code, write, stall, reset and clock pins
face the spine. The top's cells are coloured by group: ingress blue, register
file and counters purple, code-skew lines green, stall, reset and scan-output
cells cyan, port buffers red, clock-tree buffers pink, timing, hold and slew
buffers olive, the turn's register rank orange and the spare cells grey. The
pins lie outside the die edge (`in_*` navy, `me_*` wine, `reg_*` purple,
`scan_*` teal, clocks and resets black). Fill, taps, wiring and power are not
drawn. The other pictures, drawn in the same colours, are
[`wdec_routed.png`](doc/images/wdec_routed.png) (rev A),
[`wdec_1200_routed.png`](doc/images/wdec_1200_routed.png) (the grade),
[`wdec_stage_routed.png`](doc/images/wdec_stage_routed.png),
[`wdec_scale_routed.png`](doc/images/wdec_scale_routed.png),
[`wdec_placed.png`](doc/images/wdec_placed.png) and
[`wdec_stage_placed.png`](doc/images/wdec_stage_placed.png).

## Targets and measured results

Every released level passes its whole sign-off run (SIGNOFF PASS), flat
timing across the routed hierarchy and the project's other checks, and
`signoff/pending` is empty. The RTL is frozen, and the RTL changes of rev C,
the fold and A1 are patches in `eco/`. The outline was reopened after RTL
freeze for the die-area and aspect goals of the limits (specification,
section 11.4).

The figures of each top are listed below. A column's figures come from the
whole run `signoff run signoff/<level>.toml --record` on the layout built from
the commit in its first row (recorded in `runs/signoff.csv`) and from the run
records in its second row. A figure from another run names it. Rev A's and
rev B's flat timing, scan-enable timing and SLVT share come from `make
flat-timing-routed`, `make flat-timing-revb`, `make scan-enable-routed` and
`make slvt-share` on the same layouts, and rev C's flat timing from `make
flat-timing-revc`. The power and IR drop of every level were recorded again
on the stage's `u_stage3` with `signoff run --only power,ir --record` (R24).
Slacks are in ps at SS / FF.

| Figure | Limit | `wdec` rev A | `wdec_revb` rev B | `wdec_revc` rev C | `wdec_1200` grade | `wdec_fold` A0 | `wdec_fold_a1` A1 |
|---|---|---|---|---|---|---|---|
| Layout built from commit | | 2277fe6 | 2277fe6 | 449c942 | fba0856 | b17df72 | eb62652 |
| Run records | | R10 | R11 | R14 | R18, R19 | R22 to R24 | R26 to R28 |
| Verdict of the whole run (checks) | SIGNOFF PASS | PASS (29) | PASS (30) | PASS (30) | PASS (30) | PASS (29) | PASS (30) |
| Setup, `func` | 0 | +92.4 / +225.2 | +26.7 / +143.8 | +27.1 / +143.9 | +17.8 / +120.9 | +20.9 / +138.9 | +21.6 / +139.3 |
| Hold, `func` | 0 | +14.7 / +7.5 | +15.1 / +3.9 | +15.7 / +4.0 | +11.6 / +4.8 | +13.4 / +6.9 | +14.4 / +7.1 |
| Setup, `shift` | 0 | +6,169.3 / +6,560.8 | +6,169.5 / +6,560.9 | +6,168.7 / +6,560.6 | +6,418.8 / +6,673.3 | +6,448.2 / +6,696.6 | +6,425.9 / +6,690.4 |
| Hold, `shift` | 0 | as `func` | as `func` | as `func` | as `func` | as `func` | as `func` |
| Flat setup, `func` | 0 | +30.8 / +219.9 | +22.8 / +140.0 | +28.8 / +139.8 | +13.1 / +120.4 | +16.3 / +134.7 | +18.8 / +132.8 |
| Flat hold, `func` | 0 | +5.8 / +9.8 | +8.4 / +9.0 | +7.9 / +8.8 | +8.8 / +10.1 | +8.1 / +10.1 | +10.6 / +10.1 |
| Flat setup, `shift` | 0 | +6,163.4 / +6,574.3 | +6,163.6 / +6,574.4 | +6,163.5 / +6,574.4 | +6,393.7 / +6,674.6 | +6,384.8 / +6,674.0 | +6,394.3 / +6,676.1 |
| Insertion delay of `clk`, SS | 595 ps | 441.3 ps | rev A's tree | 440.4 ps | 455.9 ps | 415.6 ps | 415.6 ps (A0's tree, measured again) |
| Port registers from the mean, SS | 30 ps | 18.1 ps | rev A's tree | 17.7 ps | 8.5 ps | 10.2 ps | 10.2 ps |
| `scan_en` to every scan multiplexer and clock gate, `shift`, SS | 6,973 ps | within 1,915.2 ps, no pin over its slew limit | within 1,915.5 ps, setup +4,919.8 ps (R32) | within 1,915.6 ps, setup +4,919.3 ps (R32) | within 1,866.0 ps | setup +4,806.4 ps | setup +4,808.8 ps |
| Placed cells | | 134,927, of them 3,064 hold buffers (147,958 and 11,239 before closure) | rev A's partitions | 134,994 (counted as the fold, R24) | 139,298 | 136,506, of them 126 spare gates | A0's 136,506, of them 14 spare gates used |
| SLVT share | 25% | 18.5% | not measured | not measured | 16.3% | 18.2% | 18.2% |
| Throughput; latency on the testbench's workload | 32 weights a cycle; 28 cycles | 32.0; 24 | 32; 24 | 32; 24 | 32; 24 | 32; 25 (27 at worst) | 32; 25 |
| IR drop at the top, `VDD` / `VSS` | 2% | 1.36% / 1.37% (R24) | 1.36% / 1.37% (R24) | 1.36% / 1.37% (R24) | 1.49% / 1.51% (R25) | 1.47% / 1.33% | 1.47% / 1.33% |
| Power on the workload, TT, whole design | | 238.8 mW (R24) | 238.8 mW (R24) | 238.8 mW (R24) | 262.0 mW (R24) | 240.7 mW | 240.7 mW |
| Utilization, partitions as macros | none | 74.8% | | | 75.3% | 73.1% | as A0 |
| Mutants caught, all / control | 85% / 70% | 100% / 95% | 100% / 95% | 100% / 95% | 100% / 95% | 100% / 95% | 100% / 95% |
| Coverage, lines / branches | 90% | 100% | 100% | 100% / 99.6% | 100% / 99.6% | 100% / 99.6% | 100% / 99.6% |
| Die (um) | | 528.582 x 208.710 | as rev A | as rev A | as rev C (frozen) | 313.770 x 364.500 | as A0 (frozen) |
| Die area, ratio | 120,300 um2; 2.3 to 2.7 (fold 0.75 to 1.0) | 110,320 um2, 2.533 | as rev A | as rev A | 110,320 um2, 2.533 | 114,369 um2, 0.861 | as A0 |
| ECO cells changed | 1,500 (rev C 500, A1 0) | | 34 (22 added, 10 resized, 2 moved), 288 nets rerouted | 141 (93 added, 48 removed), 180 nets rerouted, no clock net | | 1 (closure ECO, R23) | 0 (14 spare gates rewired), 30 nets rerouted, no clock net |
| DRC windows drawn | no judged marker | 223 of 1,113, and seeds 6 to 9 (R13), about 544 in all | 223 of 1,113, and seeds 6 and 7 (R13), about 410 | 223 of 1,113, and seeds 6 and 7, about 410 | 223 of 1,113, and seeds 6 and 7, about 410 | 237 of 1,184, and seed 6, about 470 | 237 of 1,184, and seed 6 (R32), about 470 |
| Hand-off, `make handoff-check` | the manifest | 51 files, passed | 51 files, passed | 51 files, passed | 51 files, passed | 51 files, passed | 51 files, passed |
| Timing view with its port constraints, worst port slack (R30) | 0 | +9.4, `in_data[121]` hold, FF | +8.2, `me_ready` hold, FF | +8.1, `me_ready` hold, FF | +4.1, `me_data[413]` setup, SS | +4.6, `me_data[99]` setup, SS | +4.6, `me_data[99]` setup, SS |
| Timing view against the routed reference, worst optimism at `BUFx4` and 5 fF (R30) | 1 ps | +0.1 | +0.1 | +0.1 | +0.1 | +0.1 | +0.1 |
| The same, input hold at four other drives (R30) | stated | +4.7 | +3.5 | +3.5 | +4.8 | +3.4 | +3.4 |
| Partition views against their netlists in the top, worst optimism (R31) | listed | +3.5 | +3.5 | +3.5 | +3.7 | +3.9 | +3.9 |

The partitions are listed below. Their figures come from the same kinds of
run, with power and IR drop from R24.

| Figure | Limit | `wdec_stage` | `wdec_scale` | `wdec_stage_1200` | `wdec_scale_1200` |
|---|---|---|---|---|---|
| Layout built from commit | | 2277fe6 | 2277fe6 | fba0856 | fba0856 |
| Run record | | R10 | R10 | R19 | R19 |
| Verdict of the whole run (checks) | SIGNOFF PASS | PASS (27) | PASS (26) | PASS (27) | PASS (26) |
| Setup, `func` | 0 | +57.5 / +147.3 | +32.3 / +123.9 | +51.1 / +146.8 | +13.7 / +96.0 |
| Hold, `func` (`shift` alike) | 0 | +15.1 / +9.8 | +10.0 / +9.2 | +15.2 / +8.8 | +12.1 / +8.9 |
| Setup, `shift` | 0 | +6,655.0 / +6,815.3 | +6,698.1 / +6,795.1 | +6,719.1 / +6,842.5 | +6,683.7 / +6,808.0 |
| IR drop, `VDD` / `VSS` | 1% | 0.57% / 0.60% | 0.33% / 0.33% | 0.58% / 0.61% | 0.32% / 0.27% |
| Power on the workload, TT (mW) | | 55.2 (`u_stage3`) | 11.7 | 60.5 (`u_stage3`) | 12.7 |
| Utilization | 53% / 58% | 53.1% | 57.2% | 53.2% | 57.3% |
| Mutants caught, all / control | 85% / 70% | 96.7% / 100% | 100% / 100% | 96.7% / 100% | 100% / 100% |
| Coverage, lines and branches | 90% | 100% | 100% | 100% | 100% |
| Die (um) | | 106.218 x 164.160 | 48.870 x 164.160 | 106.812 x 164.160 | 49.086 x 164.160 |
| DRC windows drawn | no judged marker | 38 of 187, and seeds 4 and 5 (38 each) | 36 of 85, and seeds 3 and 4 (36 each) | 38 of 187 | 36 of 85 |

## Release 1.4.1

Release 1.4.1 reissues the top's timing views and port constraints of every
revision, with every layout and every other hand-off file unchanged. Each
view is written over the partitions' routed netlists and parasitics, and
gets margins in its arcs wherever it read more slack than the routed top
timed with the hand-off's constraints and no clock reconvergence credit. The
port constraints count from the reference register that the hand-off's
constraints name. The checks of the release are listed below.

| Check | Release 1.4 | Release 1.4.1 |
|---|---|---|
| Timing views against the routed reference, every port, both modes, SS, TT and FF (`make view-check`) | failed for every revision, up to 13.5 ps optimistic on input hold (R30) | passed for every revision, at most 0.1 ps optimistic (R30) |
| A view with one input's hold arcs 2 ps optimistic (`make view-check-negative`) | | refused (R30) |
| Chip's input hold margin at the inputs | 11 ps | 4.8 ps, the worst at `BUFx2` and `BUFx12` with 0 and 20 fF (R30) |
| Partitions' views against their netlists in every top (`make partition-views`) | not compared | at most 3.9 ps optimistic, every check over 1 ps listed (R31) |
| Scan-enable timing of rev B and rev C | not timed | within 1,915.6 ps at SS (R32) |
| A1 drawn for DRC with seed 6 | not drawn | no judged marker (R32) |
| Hand-off, `make handoff-check`, every revision | 51 files | 51 files, 12 a revision reissued |
| `.ci/run` on a fresh clone, alone | 36 steps in 1,371 s (R29) | 36 steps in 623 s, side by side (R32) |
| Release run on a clean checkout, `make signoff SIGNOFF_FLAGS=--release` | 66 steps in 178 minutes (R29) | 70 steps in 239 minutes, every level SIGNOFF PASS, every GDS byte for byte (R32) |

Release 1.4.1 is commit 3c0371e; later commits change documents only. The
figures come from the layouts of release 1.4, unchanged, and the runs named
in the table. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of
3c0371e passed all 70 steps in 239 minutes (run record R32). Every level was
SIGNOFF PASS under the release bars (rev A 30 checks, rev B and rev C 31,
the grade 31, A0 30, A1 31, the partitions 28 and 27), every released GDS,
A0's and A1's included, was rebuilt byte for byte, and the hand-off of
every revision, with its reissued views, equalled the manifest. The history
of every release is in the release notes.

### Open items

The items that stay open are listed below.

- Timed from the abstract, an input's hold reads up to 4.8 ps better than the routed netlist with a `BUFx2` driver, and its setup up to 2.7 ps better with `BUFx2` behind 20 fF, so a chip top keeps those margins (integration notes, section 11.3; R30).
- Input setup reads up to 17.5 ps less slack from the abstract than from the routed netlist, because Liberty lumps the pin's wire onto the chip's driver. The cause is listed in `flow/view_causes.txt` with a bound of 20 ps (R30).
- The partitions' views read up to 3.9 ps more slack than their routed netlists in the tops, mostly from their clock pin's lumped load, so the tops' whole runs can read that much better. Flat timing over the netlists in `make signoff` times the same paths at SS and FF. Only `func` is compared (R31).
- A1's saturation test presets `DROP_COUNT` through a wrapper, so it runs on the RTL only (R28).
- Three mutants survive the sign-off's draws because no port shows them, and assertions bound to the partitions' ports catch each in `make bench-checks`, which the sign-off's testbench may not use (R09).
- Hold at FF is +3.9 ps on rev B's `me_ready` into `u_scale`, +4.0 ps on rev C's, and +4.8 ps on the grade's `in_data[51]`, which reads +10.1 ps flat (R11, R14, R19).
- The grade's partitions were drawn for DRC on their default 38 of 187 and 36 of 85 windows only, with 0 judged markers (R19).
- Rev C's one uncovered branch is `DROP_COUNT`'s saturating arm, and four saturation mutants survive every simulation because each shows only after 2^32 events. Each breaks the counter proof (R14).
- The fold's hold at FF is +6.9 ps between two registers of the code skew, +10.1 ps flat (R24).
- The fold's and A1's tops were drawn for DRC on 237 of 1,184 windows and seed 6, about 470 windows, with 0 judged markers (R24, R32).
- The fold's spine was sized on 470 nets across its worst line, and the final spine has 515, a fill of 43.8% against the rule's 40%, with no overflow or routing violation (R22).
- The fold's control survivor is rev C's, `u_scale.rst_q` held at 1 (R24).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make test

It runs the following:

- the model's tests, the generated-case check and the arithmetic unit tests
- the testbench with coverage and mutants (`signoff --only lock,design,bench,coverage,mutants`), and with the assertions bound to the partitions' ports
- rev C's testbench on its patched RTL, the proof of its counters with its bad inputs, and the equivalence of the frozen and patched RTL
- the 1.2 GHz grade's testbench at 833 ps, and the search of its constraints for the 909 ps period with its bad input
- the stage partition and the top through placement with the floorplan check, and the equivalence of the placed stage netlist to its RTL
- every level routed to GDS with rev B's and rev C's ECOs, and the grade's stage partition through placement with its floorplan check
- the bump check, the SLVT share, the four-state reset simulation and the scan shift simulation
- the fold's testbench, its directed load test with the drain spacing left at 9 cycles (which must fail), its top through placement with its floorplan check and that check's bad input, and its bump feed points
- the early sign-off of every level
- stepping A1's testbench on its patched RTL, its reference model's tests, and the early sign-off of its synthesized netlist

The steps run side by side on 15 threads in all (`scripts/ci_lanes.py`),
each with its thread counts pinned and its output in `build/ci/`, and a step
starts once the steps that build what it reads have ended. `.ci/run` on a
fresh clone of commit 3c0371e with an empty HOME and the machine to itself
passed all 36 steps in 623 s (10.4 minutes), against 1,371 s for release
1.4's steps one after another (R32). Other targets:

    make signoff               # every level, rev B and rev C to GDS, each whole sign-off, the project's checks, the hand-off of every revision
    make signoff SIGNOFF_FLAGS=--release   # the same with the release bars
    make synth                 # every level
    make place                 # every level through legal placement, scan stitched
    make route                 # every level through clock tree, routing, fill and GDS
    make route-wdec_revb       # rev B's timing ECO on rev A's routed top
    make route-wdec_revc       # rev C's functional ECO on rev B's routed top, proven equal to the patched RTL
    make revc-proof            # the saturating counters' proof (revc-proof-frozen, revc-proof-mutants: its bad inputs)
    make revc-equivalence      # frozen RTL against rev C's RTL, differing at exactly the counters
    make flat-timing-routed    # flat timing of the routed design, both corners and modes (flat-timing-revb, -revc)
    make scan-enable-routed    # scan_en to every scan multiplexer and clock gate, routed, shift at SS
    make route-1200            # the 1.2 GHz grade's three levels to GDS, the top in rev C's die
    make flat-timing-1200      # flat timing of the grade, both corners and modes (interface-slack-1200 beside rev C's)
    make equivalence-routed-1200   # each routed netlist of the grade against rev C's patched RTL
    make route-fold            # the folded derivative's top to GDS over the released partitions, with its closure ECO
    make flat-timing-fold      # flat timing of the fold, both corners and modes (floorplan-check-fold, scan-shift-fold, reset-x-fold)
    make bench-fold            # the fold's testbench on its patched RTL (bench-fold-negative: the directed test with the old spacing)
    make route-fold-a1         # stepping A1: cut points (points-fold-a1), the metal-only stage on A0's final database, GDS
    make flat-timing-fold-a1   # flat timing of A1 (floorplan-check-fold-a1, scan-shift-fold-a1, reset-x-fold-a1, equivalence-routed-fold-a1)
    make bench-fold-a1-negative   # A1's directed tests on A0's RTL: the differing ones must fail (bench-fold-a1-rtl: all on A1's RTL)
    make mask-changes-fold-a1  # A1's mask-change list against A0 (mask-changes-negative: a moved cell must fail it)
    make eco-fold-a1-start-negative   # A1's stage must stop on a start whose GDS differs from A0's released digest
    make view-check            # every revision's timing views against the routed reference (view-check-a, -b, -c, -1200, -fold, -fold_a1; view-check-negative)
    make partition-views       # the partitions' views against their routed netlists in every top (partition-views-negative)
    make scan-enable-revb      # rev B's scan enable, routed, shift at SS and FF (scan-enable-revc for rev C)
    make handoff REV=a         # hand-off views of a revision (a, b, c, 1200 for the grade, fold, fold_a1); handoff-check compares them with the manifest
    make pictures              # the layout pictures in doc/images
    make early                 # early sign-off of constraints and taps
    signoff run signoff/wdec_stage.toml   # whole sign-off of a level

`build/` is a working folder. Each synthesis and layout step is redone only
when the content of its inputs changes. Whole sign-off runs go one at a time,
because the top's needs up to 36 GB.

## Tools

The project needs the installed `signoff` command, which is its sign-off. A
level is signed off only when its run ends in SIGNOFF PASS. The project also
needs the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with Verilator, KLayout, OpenROAD, Python 3 with numpy
and pytest, and the ASAP7 platform under `$FLOW_HOME`.

## Layout of the repository

The documents (specification, interface, design review, integration notes,
release notes, hand-off manifest and pictures) are in `doc/`. The reference
model is in `model/`, the RTL in `rtl/`, the SRAM's simulation model in
`sim/`, the testbench and its bound assertions in `tb/`, and the generated
cases with the unit, reset and scan tests in `tests/`. Later revisions' RTL
and test patches are in `eco/`. Constraints by level and mode are in
`constraints/`, the layout flow in `flow/`, its checks and helpers in
`scripts/`, and the sign-off configurations, locked limits, bump feed points
and pending items in `signoff/`. `tools/` holds the synthesis script, the
tools' make rules, their versions and which tool runs each step. `runs/`
holds the table of runs, a record of each run that decided something and the
sign-off figures.
