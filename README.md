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

![Routed top level by cell group: the four stage partitions and the scale partition in black outlines along the south edge, their cells light grey and SRAM macros dark grey, the top's ingress, register file, code skew and port buffers in colour in the strip along the north edge, pins outside the die edge](doc/images/wdec_routed.png)

The picture is drawn by `make pictures` from rev A's routed layout. The
partitions lie in black outlines, with their cells light grey, their SRAM
macros dark grey and their pins as dark bars inside their edges. The top's
cells are coloured by group: ingress blue, register file and counters purple,
code-skew lines green, stall, reset and scan-output cells cyan, port buffers
red, clock-tree buffers pink, and timing, hold and slew buffers olive. The
pins lie outside the die edge: `in_*` navy, `me_*` wine, `reg_*` purple,
`scan_*` teal, clocks and resets black. Fill, taps, wiring and power are not
drawn.

Routed partitions: [`wdec_stage`](doc/images/wdec_stage_routed.png),
[`wdec_scale`](doc/images/wdec_scale_routed.png). Placed:
[`wdec`](doc/images/wdec_placed.png), [`wdec_stage`](doc/images/wdec_stage_placed.png).

![Routed top level of the 1.2 GHz grade, wdec_1200, drawn as the picture above: the same die and pins as rev C, with the grade's wider partitions and narrower channels](doc/images/wdec_1200_routed.png)

The 1.2 GHz grade's routed top (`wdec_1200`), drawn by `make pictures` in
the same colours. Its die and pins are rev C's; the ingress pins stand on
the western third of the north edge, as in rev B and rev C.

![Routed top level of the folded derivative, wdec_fold: u_stage0 and u_stage1 mirrored in the north row beside the free region with the ingress, u_scale, u_stage3 and u_stage2 mirrored in the south row, the spine with the code skew between the rows, and the turn's register rank in the east column](doc/images/wdec_fold_routed.png)

The folded derivative's routed top (`wdec_fold`), drawn by `make pictures` in
the same colours, with the turn's register rank orange and the spare cells
grey. The north row is mirrored so that its macros stand north, the south
row so that the partial sum runs west, and every partition's code, write,
stall, reset and clock pins face the spine.

## Release 1.3

Release 1.3 adds the folded derivative `wdec_fold`, for a slot beside the
matrix engine that is taller than it is wide: rev C's function with rev B's
budgets at 909 ps, over the released partitions `wdec_stage` and
`wdec_scale` unchanged, in two rows about a spine, so that only the top is
new. It also records every level's power and IR drop again on the stage
copy that draws most. Rev A, rev B, rev C and the 1.2 GHz grade stay as
released, and no released GDS changes.

| Level | Verdict, `signoff run --record` | Setup SS / FF (ps) | Hold SS / FF (ps) |
|---|---|---|---|
| `wdec_fold` | SIGNOFF PASS, 29 checks | +20.9 / +138.9 | +13.4 / +6.9 |

- **Flat timing** across the routed hierarchy (`make flat-timing-fold`) is
  met in both modes and corners: in `func` setup +16.3 / +134.7 ps and hold
  +8.1 / +10.1 ps (SS / FF), in `shift` setup above +6,384 ps. The turn
  keeps +425.8 ps into its register rank and +402.9 ps out of it, the engine
  bus +18.0 ps on `me_ready` and +16.3 ps on the outputs, the issue path
  into `u_stage0` +149.0 ps, and the north row's scan inputs +181.2 and
  +167.3 ps, all at SS (run record R24).
- **Floorplan** (specification, section 13): die 313.770 x 364.500 um
  (114,369 um2, ratio 0.861), spine 31.848 um from the 470 nets across its
  worst line, west column 4.338 um, east column 22.026 um, channels
  10.038 um. The mirrored partitions' origins stand off the 0.048 um grid,
  so that all 5,851 partition pins lie on the top's tracks (R22).
- **Latency**: the turn's rank adds one cycle, so the first vector comes 20
  cycles after the completing beat and the latest weight 27 (limit 28); the
  workload reads 25 and 32 weights a cycle. A load's first write to stages 2
  and 3 now waits 10 cycles after the last issue. The directed test
  `upper_load` passes, and fails on four output beats with the spacing left
  at 9 (`make bench-fold-negative`).
- **Closure** (R23): one pin of the scan enable's tree was over its slew
  limit in the first whole run; a scripted ECO on the routed top sized its
  driver up, one cell changed.
- **Against rev C**: 136,506 placed cells (rev C 134,994 by the same
  count), of which 126 spare gates at the top, SLVT share 18.2% (18.5%),
  insertion delay at most 415.6 ps at SS (440.4 ps), port registers within
  10.2 ps of the mean (17.7 ps), power 240.7 mW (238.8 mW) and top IR drop
  1.47% / 1.33% (1.36% / 1.37%).
- **Hand-off**: `make handoff REV=fold` builds 51 files, which
  `doc/handoff_manifest.csv` lists, and `make handoff-check REV=fold`
  passes.

**Power of each stage copy** (R21), at TT on the workload, in mW:

| Copy | `wdec_stage`, 909 ps | `wdec_stage_1200`, 833 ps |
|---|---|---|
| `u_stage0` | 51.762 | 56.781 |
| `u_stage1` | 54.852 | 60.171 |
| `u_stage2` | 55.059 | 60.397 |
| `u_stage3` | 55.184 | 60.530 |

`u_stage0`'s partial-sum input is a constant, so it drew least, and every
figure released before 1.3 took it for every copy. `u_stage3` is now the
stage level's named instance at both grades. Recorded again (R24): rev A,
rev B and rev C 238.8 mW (225.1 to 225.2 before), the grade 262.0 mW
(247.0), the fold 240.7 mW; IR drop at the rev A to rev C tops 1.36% /
1.37% (1.27% / 1.28%) and in the stage 0.57% / 0.60%. Of rev C's 238.8 mW,
128.0 mW is the fixed 8.0 mW that the limits add to each of the 16 macros,
41.6 mW the macros' own Liberty power and about 69 mW the cells (R21, R24).

The figures come from the layouts built from commit b17df72, whose layout
inputs are unchanged since, from the whole runs `signoff run --record` of
`wdec_fold`, `wdec_stage` and `wdec_stage_1200`, from `signoff run --only
power,ir --record` of every other level (recorded in `runs/signoff.csv`),
and from run records R21 to R24.

Release 1.3 is commit 23adb94; later commits change documents only. `make
signoff SIGNOFF_FLAGS=--release` on a clean checkout of it passed all 48
steps in 148 minutes (run record R25):

| Level or revision | Verdict, `signoff run --release` on the release commit |
|---|---|
| `wdec_stage`, `wdec_scale` | SIGNOFF PASS, 28 and 27 checks |
| `wdec` rev A, `wdec_revb`, `wdec_revc` | SIGNOFF PASS, 30, 31 and 31 checks |
| `wdec_stage_1200`, `wdec_scale_1200` | SIGNOFF PASS, 28 and 27 checks |
| `wdec_1200` | SIGNOFF PASS, 31 checks |
| `wdec_fold` | SIGNOFF PASS, 30 checks |

Every whole run reproduced the figures that `runs/signoff.csv` records, the
fold's flat timing gave R24's figures, every GDS came out byte for byte as
released (rev A, B, C 8405e8a8, d5ab328b, aa867d67; partitions 3b23915d,
cb7857a2; grade 13e77eb4, c51201d4, 51aacd2e) and the fold's as built
(0c61b7cc), and the hand-off of all four revisions and of the grade equalled
the manifest. The grade top's IR drop on the renewed power is 1.49% /
1.51%.

## Release 1.2

Release 1.2 adds the 1.2 GHz grade: rev C's function with rev B's
interface, closed at 833 ps for a chip variant whose core clock is one
eighth of a 9.6 Gb/s HBM3E pin rate. The grade is three levels of its own,
`wdec_stage_1200` (four instances), `wdec_scale_1200` and `wdec_1200`, laid
out anew from rev C's patched RTL, unchanged, in rev C's die with its ports,
pins and pin order, which the top's sign-off keeps under `[frozen]`. Rev A,
rev B and rev C stay as released, and `make` still builds their GDS with the
manifest's digests. The specification derives the grade's budgets in
section 12: each 806 ps hop keeps 36 ps for the clock derate that the
partitions' timing views do not show, the scale partition's engine bus takes
595 ps from the top's measured terms, and one 833 ps period bounds the
register crossing.

| Level | Verdict, `signoff run --record` | Setup SS / FF (ps) | Hold SS / FF (ps) |
|---|---|---|---|
| `wdec_stage_1200` | SIGNOFF PASS, 27 checks | +51.1 / +146.8 | +15.2 / +8.8 |
| `wdec_scale_1200` | SIGNOFF PASS, 26 checks | +13.7 / +96.0 | +12.1 / +8.9 |
| `wdec_1200` | SIGNOFF PASS, 30 checks | +17.8 / +120.9 | +11.6 / +4.8 |

- **Flat timing** across the routed hierarchy (`make flat-timing-1200`) is
  met in both modes and corners: in `func` setup +13.1 / +120.4 ps and hold
  +8.8 / +10.1 ps (SS / FF), in `shift` setup above +6,393 ps. The engine
  bus keeps +18.2 ps on `me_ready` and +18.1 ps on the outputs at SS, and
  +18.1 / +18.5 ps of hold at FF; the issue path into `u_stage0` keeps
  +129.5 ps (run record R18).
- **Engine-bus trial** (R17): `me_ready` met 264 ps with rev C's output
  stage. The outputs first missed by 35.3 ps behind two hold buffers that
  the top's repair put on estimated clock wires; the grade's top keeps
  repairs off the nets from the partition's outputs to their port
  repeaters. No RTL change and no register rank: latency stays 24 cycles on
  the workload (26 at worst, limit 28) and throughput 32 weights a cycle.
- **Room** (R16): synthesis at 833 ps grew cell area by 0.5 to 1.8%. The
  partitions were sized again at 53% and 58% (cores 104.652 and 46.926 um
  wide) and fitted into rev C's die with channels of 9.396 um.
- **Against rev C**: 139,298 placed cells (rev C 134,927), SLVT share 16.3%
  (18.5%), insertion delay at most 455.9 ps at SS (440.4 ps) with the port
  registers within 8.5 ps of the mean, and 247.0 mW at TT on the workload
  (225.2 mW).
- **Hand-off**: `make handoff REV=1200` builds the grade's 51 files, which
  `doc/handoff_manifest.csv` lists, and `make handoff-check REV=1200` passes.

The figures come from the layouts built from commit fba0856, whose layout
inputs are unchanged since, from the whole runs `signoff run --record` on
them (recorded in `runs/signoff.csv`), and from run records R16 to R19.

Release 1.2 is commit 2f6fe14; later commits change documents only. `make
signoff SIGNOFF_FLAGS=--release` on a clean checkout of it passed all 38
steps in 150 minutes (run record R20):

| Level or revision | Verdict, `signoff run --release` on the release commit |
|---|---|
| `wdec_stage`, `wdec_scale` | SIGNOFF PASS, 28 and 27 checks |
| `wdec` rev A, `wdec_revb`, `wdec_revc` | SIGNOFF PASS, 30, 31 and 31 checks |
| `wdec_stage_1200`, `wdec_scale_1200` | SIGNOFF PASS, 28 and 27 checks |
| `wdec_1200` | SIGNOFF PASS, 31 checks |

Every whole run reproduced the figures that `runs/signoff.csv` records,
flat timing of the three revisions and the grade gave R10's, R11's, R14's
and R18's figures, the GDS of rev A, rev B and rev C kept their digests
(8405e8a8, d5ab328b, aa867d67; partitions 3b23915d, cb7857a2), and the
hand-off of all three revisions and of the grade equalled the manifest.

## Release 1.1

Release 1.1 adds rev C (`wdec_revc`) beside rev A and rev B, which stay as
released: `make` still builds their GDS with 1.0's digests. Rev C is a
functional ECO on rev B's routed database, for firmware that reads the
register port's event counters:

- `STALL_COUNT` also counts every `clk` cycle in which a codebook load's
  payload beat is written, and a cycle that is also held by backpressure
  counts once.
- `GROUP_COUNT`, `LOAD_COUNT`, `DROP_COUNT` and `STALL_COUNT` stop at
  0xFFFFFFFF instead of wrapping. A write still clears a counter, and the
  clear wins over an event in the same cycle.

The interface specification states both in section 8. The frozen RTL and
testbench stay as they are; rev C's RTL and test changes are patches in
`eco/revc/`, which make applies to a copy under `build/`. The ECO copies
only the new logic of the changed counters' cones into rev B's database,
reusing 157 of its nets: 93 cells added and 48 dead gates removed (141 of
the 500 allowed), no register, clock cell, pin or outline changed, and the
routed netlist proven equal to the patched RTL. Rev C is SIGNOFF PASS (30
checks), with setup +27.1 / +143.9 ps and hold +15.7 / +4.0 ps (SS / FF),
and flat timing met in both modes and corners (+28.8 / +7.9 ps at SS). The
saturating counters are proven by k-induction (`make revc-proof`), and the
same proof fails on the frozen counters and on four saturation mutants. The
frozen RTL against the patched RTL differs at exactly the 128 counter
registers (`make revc-equivalence`). The ECO's record is run record R14.

| Level or revision | Verdict, `signoff run --release` on the release commit | Closure record |
|---|---|---|
| `wdec_stage` | SIGNOFF PASS, 28 checks | R10 |
| `wdec_scale` | SIGNOFF PASS, 27 checks | R10 |
| `wdec`, rev A | SIGNOFF PASS, 30 checks | R10 |
| `wdec_revb`, rev B | SIGNOFF PASS, 31 checks | R11 |
| `wdec_revc`, rev C | SIGNOFF PASS, 31 checks | R14 |

Release 1.1 also corrects the port constraints of every revision's
hand-off. Those of 1.0.1 set the mean clock arrival as one source latency
and left out the derates, which the timing view's delay arcs lack, so a
chip top timing the block from its abstract read up to 52 ps too much slack
at the outputs and 29 ps at `me_ready`. They now take the early and late
arrival at the budgets' reference register, with the derates, and
`me_ready` reads within 0.3 ps of the routed netlist (R13). No other
hand-off file changed.

Release 1.1 is commit 91d0d50. `make signoff SIGNOFF_FLAGS=--release` on
a clean checkout of it passed all 25 steps in 84 minutes (run record R15).
Every whole run above reproduced the figures that `runs/signoff.csv`
records, flat timing of the three revisions gave R10's, R11's and R14's
figures, rev C's proofs and equivalence passed, the GDS of rev A and rev B
kept 1.0's digests, and the hand-off of all three revisions equalled the
manifest.

## Release 1.0.1

Release 1.0.1 (commit 4a9eabb) completes the hand-off of rev A and rev B.
Their layouts, constraints and RTL are those of 1.0, and their GDS keep
1.0's digests. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of
it passed all 18 steps in 59 minutes (run record R13). The changes from 1.0
are listed below.

| Change | Where |
|---|---|
| The hand-off of each revision holds the routed DEF and the router's database of every level, 51 files a revision | `make handoff REV=a\|b`, integration notes, section 11 |
| Port constraints of the top for each mode and corner, in terms of its own ports and clocks, loaded against its LEF and timing view alone by `make handoff-check`, which refuses a renamed port | integration notes, section 11.2 |
| The top's timing view is written per mode, and `func`'s has no arc into the scan outputs | integration notes, section 11.1 |
| Layout pictures drawn by cell group, with a caption of the colours | `make pictures` |
| The equivalence targets are named after their step | `make equivalence-placed-wdec_stage` |
| Two seeded DRC draws of the top in each revision | run record R13 |
| `make top-ir` is removed: the top's whole sign-off judges its drop | |

## Release 1.0

Release 1.0 delivers both revisions: rev A (`wdec`) for the first samples,
and rev B (`wdec_revb`), a timing ECO of rev A's routed top that gives the
matrix-engine bus 590 ps and moves the ingress to the western third of the
north edge. Every level of both revisions is signed off (SIGNOFF PASS),
nothing is pending, and `make handoff REV=a|b` builds the hand-off views
that `doc/handoff_manifest.csv` lists. The release notes
(`doc/release_notes.rst`) give the targets against the measured figures.
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of the release
commit ec992cb passed all 18 steps in 58 minutes: `signoff run --release`
gave SIGNOFF PASS for `wdec_stage` (28 checks), `wdec_scale` (27), `wdec`
(30) and `wdec_revb` (31), each with every recorded figure reproduced, and
the hand-off views of both revisions equal the manifest (run record R12).

## Status

Every level passes its whole sign-off run (SIGNOFF PASS) in all three
revisions, in the 1.2 GHz grade and in the folded derivative: `wdec_stage`,
`wdec_scale`, the top `wdec` (rev A), `wdec_revb`, rev B's timing ECO of the
top, `wdec_revc`, rev C's functional ECO of rev B's top, the grade's
`wdec_stage_1200`, `wdec_scale_1200` and `wdec_1200`, and `wdec_fold`.
Flat timing across the routed hierarchy and the project's other checks pass
for every revision, the grade and the fold, and `signoff/pending` is empty. The RTL is
frozen; the outline was reopened after RTL freeze for the die-area and
aspect goals of the limits (specification, section 11.4). The releases are
described in `doc/release_notes.rst` and the chip top's view of the block in
`doc/integration.rst`.

The figures below come from the whole sign-off runs `signoff run
signoff/<level>.toml --record` of the layouts built from commit 2277fe6
(recorded in `runs/signoff.csv`), from `make flat-timing-routed`, `make
flat-timing-revb`, `make scan-enable-routed` and `make slvt-share` on the
same layouts, and from run records R10 (rev A) and R11 (rev B). Rev C's
come from its whole run `signoff run signoff/wdec_revc.toml --record` and
`make flat-timing-revc` on the layout built from commit 449c942 (R14). The
grade's come from its whole runs `signoff run signoff/<level>.toml --record`
on the layouts built from commit fba0856 (R19). The fold's come from its
whole run on the layout built from commit b17df72 (R24). Power and IR drop
of every level are those recorded again on the stage's `u_stage3` (R24);
the grade top's IR drop on that power comes from the release run (R25).

| Figure | Limit | `wdec_stage` | `wdec_scale` | `wdec` rev A | `wdec_revb` | `wdec_revc` | `wdec_stage_1200` | `wdec_scale_1200` | `wdec_1200` | `wdec_fold` |
|---|---|---|---|---|---|---|---|---|---|---|
| Verdict of the whole run | SIGNOFF PASS | PASS (27) | PASS (26) | PASS (29) | PASS (30) | PASS (30) | PASS (27) | PASS (26) | PASS (30) | PASS (29) |
| Setup, func, SS / FF (ps) | 0 | +57.5 / +147.3 | +32.3 / +123.9 | +92.4 / +225.2 | +26.7 / +143.8 | +27.1 / +143.9 | +51.1 / +146.8 | +13.7 / +96.0 | +17.8 / +120.9 | +20.9 / +138.9 |
| Hold, func, SS / FF (ps) | 0 | +15.1 / +9.8 | +10.0 / +9.2 | +14.7 / +7.5 | +15.1 / +3.9 | +15.7 / +4.0 | +15.2 / +8.8 | +12.1 / +8.9 | +11.6 / +4.8 | +13.4 / +6.9 |
| Setup, shift, SS / FF (ps) | 0 | +6,655.0 / +6,815.3 | +6,698.1 / +6,795.1 | +6,169.3 / +6,560.8 | +6,169.5 / +6,560.9 | +6,168.7 / +6,560.6 | +6,719.1 / +6,842.5 | +6,683.7 / +6,808.0 | +6,418.8 / +6,673.3 | +6,448.2 / +6,696.6 |
| Hold, shift | 0 | as func | as func | as func | as func | as func | as func | as func | as func | as func |
| IR drop, VDD / VSS | 1% / 1% / 2% | 0.57% / 0.60% | 0.33% / 0.33% | 1.36% / 1.37% | 1.36% / 1.37% | 1.36% / 1.37% | 0.58% / 0.61% | 0.32% / 0.27% | 1.49% / 1.51% (R25) | 1.47% / 1.33% |
| Power on the workload (mW, TT) | | 55.2 (`u_stage3`) | 11.7 | 238.8 (whole design) | 238.8 | 238.8 | 60.5 (`u_stage3`) | 12.7 | 262.0 (whole design) | 240.7 (whole design) |
| Utilization | 53% / 58% / none | 53.1% | 57.2% | 74.8% (partitions as macros) | | | 53.2% | 57.3% | 75.3% (partitions as macros) | 73.1% (partitions as macros) |
| Mutants caught, all / control | 85% / 70% | 96.7% / 100% | 100% / 100% | 100% / 95% | 100% / 95% | 100% / 95% | 96.7% / 100% | 100% / 100% | 100% / 95% | 100% / 95% |
| Coverage, lines and branches | 90% | 100% | 100% | 100% | 100% | 100% / 99.6% | 100% | 100% | 100% / 99.6% | 100% / 99.6% |
| Die (um) | | 106.218 x 164.160 | 48.870 x 164.160 | 528.582 x 208.710 | as rev A | as rev A | 106.812 x 164.160 | 49.086 x 164.160 | as rev C (frozen) | 313.770 x 364.500 |
| Die area, ratio | 120,300 um2, 2.3 to 2.7 | | | 110,320 um2, 2.533 | as rev A | as rev A | | | 110,320 um2, 2.533 | 114,369 um2, 0.861 |
| ECO cells changed | 1,500 (rev C: 500) | | | | 34 | 141 | | | | 1 (closure ECO) |
| DRC windows drawn | no judged marker | 38 of 187, and seeds 4 and 5 | 36 of 85, and seeds 3 and 4 | 223 of 1,113, and seeds 6 to 9 (about 544 in all) | 223 of 1,113, and seeds 6 and 7 (about 410) | 223 of 1,113, and seeds 6 and 7 (about 410) | 38 of 187 | 36 of 85 | 223 of 1,113, and seeds 6 and 7 (about 410) | 237 of 1,184, and seed 6 (about 470) |

Across the hierarchy, rev A meets setup by +30.8 ps (SS) and +219.9 ps (FF)
and hold by +5.8 and +9.8 ps in `func`, and setup by +6,163.4 and +6,574.3
ps in `shift` (hold as in `func`); rev B meets setup by +22.8 and +140.0 ps
and hold by +8.4 and +9.0 ps. The insertion delay of `clk` is at most
441.3 ps at SS (limit 595 ps) and the port registers lie within 18.1 ps of
the mean (limit 30 ps). `scan_en` reaches every scan multiplexer and clock
gate within 1,915.2 ps in `shift` at SS (budget 6,973 ps), with no pin over
its slew limit. The design holds 134,927 placed cells, 3,064 of them hold
buffers (147,958 and 11,239 before the closure of R10), and its SLVT share
is 18.5% against 25%. Throughput is 32.0 weights per cycle and latency 24
cycles (limit 28), from the bench's workload run. Further DRC draws with
`--seed` passed: stage seeds 4 and 5 (38 windows each) and scale seeds 3 and
4 (36 windows each), on the final layouts (R10).

Rev B moves the ingress pins to the western third of the north edge and
gives the matrix-engine bus 590 ps: 34 cells changed (22 added, 10 resized,
2 moved) and 288 nets were rerouted, with `me_ready` at +25.9 ps against
-0.0 ps on rev A's layout under rev B's constraints (R11).

Rev C changes 141 cells of rev B's top (93 added, 48 removed) and reroutes
180 nets, none of them a clock net. Every interface keeps rev B's slack
within 1.1 ps, and across the hierarchy rev C meets setup by +28.8 and
+139.8 ps and hold by +7.9 and +8.8 ps in `func` (SS and FF), and setup by
+6,163.5 and +6,574.4 ps in `shift` (R14).

The grade meets flat timing across its routed hierarchy by +13.1 and
+120.4 ps of setup and +8.8 and +10.1 ps of hold in `func` (SS and FF), and
+6,393.7 and +6,674.6 ps of setup in `shift`. Its insertion delay is at
most 455.9 ps at SS, its port registers lie within 8.5 ps of the mean, and
`scan_en` reaches every scan multiplexer and clock gate within 1,866.0 ps
in `shift` at SS. It holds 139,298 placed cells with an SLVT share of
16.3%. Each routed netlist of the grade is proven equal to rev C's patched
RTL (`make equivalence-routed-1200`), and its constraints hold no figure of
the 909 ps period (`make constraints-check-1200`) (R18, R19).

Open:
- Three mutants survive the sign-off's draws because no port shows them (an
  SRAM clock gate's enable held at 1 in the stage, the scale's stall-request
  reset held, and in the stage's seed-11 draw its registered reset held at
  1). Assertions bound to the partitions' ports catch each of them in `make
  bench-checks`, which the sign-off's testbench may not use (R09).
- Rev B's hold at FF is +3.9 ps at its worst, on `me_ready` into `u_scale`,
  and rev C's +4.0 ps on the same path. The grade's top reads +4.8 ps in its
  own sign-off, on `in_data[51]` into the ingress; flat timing, whose
  budgets count from the mean over every register of the hierarchy, reads
  +10.1 ps at FF (R19).
- The grade's partitions were drawn for DRC on their default windows only
  (38 of 187 and 36 of 85); its top on its default 223 of 1,113 windows and
  with seeds 6 and 7, about 410 windows together, every draw with 0 judged
  markers (R19).
- Rev C's one uncovered branch is `DROP_COUNT`'s saturating arm, and four
  saturation mutants survive every simulation: each shows only after 2^32
  events. The counter proof covers them, and each breaks it (R14).
- The fold's hold at FF is +6.9 ps at its worst in its own sign-off,
  between two registers of the code skew (+10.1 ps flat). Its top was drawn
  for DRC on its default 237 of 1,184 windows and with seed 6, about 470
  windows together, each draw with 0 judged markers,
  and the port-by-port comparison of its abstract was not run: the
  abstract reads +1.7 ps of setup at SS on the engine bus outputs against
  +16.3 ps flat (R24).
- The fold's spine was sized on 470 nets across its worst line, counted
  with the plan's 27.8 um spine; on the final spine the count is 515, a fill
  of 43.8% against the sizing rule's 40%. Global routing overflowed nowhere
  and detailed routing left no violation (R22).
- The fold's control survivor is rev C's, `u_scale.rst_q` held at 1 (R24).
- Timed from the abstract and the port constraints, an input's hold reads
  up to 10.9 ps better than in the routed netlist, because the abstract
  lumps a port's load onto its driver. A chip top must keep 11 ps of hold
  margin at the inputs (integration notes, section 11.2; R13).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface (ports, packets, registers, resets), design review table, integration notes, release notes, hand-off manifest, layout pictures |
| `model/` | Reference model of the whole block and its tests |
| `rtl/`, `sim/` | RTL, one module per file; behavioural model of the SRAM macro for simulation |
| `tb/` | Self-checking top-level testbench, and the assertions bound to the partitions' and macros' ports |
| `tests/` | Generated test cases with their generator, unit tests, reset and scan simulations |
| `constraints/` | SDC by level and mode (`func`, `shift`), rev B's top and the 1.2 GHz grade's levels |
| `flow/` | Floorplan, scan, taps, power grid, placement, clock tree, routing, finish, views, rev B's ECO, hand-off views, GDS merge and pictures |
| `scripts/` | Floorplan check, flat timing, scan-enable timing, insertion delay, strip crossings, cell census, interface slack, SLVT share, ECO report, DRC windows, hand-off views, port constraints and manifest, build helpers |
| `signoff/` | Sign-off configurations, the locked limits, the bump feed points, pending items |
| `tools/` | Synthesis script, make rules for the tools, tool versions and which tool runs each step |
| `runs/` | Table of runs, a record of each run that decided something, and the sign-off figures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with Verilator, KLayout, OpenROAD, Python 3 with numpy and
pytest, and the ASAP7 platform under `$FLOW_HOME`.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's tests, the generated-case check, the arithmetic unit
tests, the testbench with coverage and mutants through
`signoff --only lock,design,bench,coverage,mutants`, rev C's testbench on
its patched RTL, the 1.2 GHz grade's testbench at 833 ps, the search of
the grade's constraints for the 909 ps period with its bad input, the
proof of rev C's counters with its bad inputs, the
equivalence of the frozen and patched RTL, the testbench with the
assertions bound to the partitions' ports, the stage partition and the top
through placement with the floorplan check, the equivalence of the placed
stage netlist to its RTL, every level routed to GDS with rev B's and rev
C's ECOs, the grade's stage partition through placement with its
floorplan check, the bump check and the SLVT share, the four-state reset
simulation, the scan shift simulation, the folded derivative's testbench,
its directed load test with the drain spacing left at 9 cycles (which must
fail), its top through placement with its floorplan check and that check's
bad input, its bump feed points, and the early sign-off of every level. `.ci/run` on a fresh clone of commit 23adb94 with an empty HOME
passed 33 steps in 1,100 s (18 minutes), while a release run shared the
machine. Other targets:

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
    make handoff REV=a         # hand-off views of a revision (a, b, c, 1200 for the grade, fold); handoff-check compares them with the manifest
    make pictures              # the layout pictures in doc/images
    make early                 # early sign-off of constraints and taps
    signoff run signoff/wdec_stage.toml   # whole sign-off of a level

`build/` is a working folder. Each synthesis and layout step is redone only
when the content of its inputs changes. Whole sign-off runs go one at a time
(the top's needs up to 36 GB).
