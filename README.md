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

![Routed top level: four stage partitions and the scale partition along the south edge, the top's cells in the strip along the north edge](doc/images/wdec_routed.png)

Routed partitions: [`wdec_stage`](doc/images/wdec_stage_routed.png),
[`wdec_scale`](doc/images/wdec_scale_routed.png).

## Status

The design is **not signed off**. Both partitions pass their whole sign-off
runs (SIGNOFF PASS). The top is routed to GDS and its whole run passes every
check but `ir`, which stands in `signoff/pending` as a `tool:` row (below),
with the project's own drop check in its place: SIGNOFF OPEN, 29 checks
passed. The RTL is frozen (specification, section 11.4). Rev B's ECO has not
started.

`make signoff` on a clean checkout of commit 5179126 rebuilt every level to
GDS in under 3 minutes (the layouts equal, byte for byte, those of the main
build), ran the three whole sign-offs one at a time (9.4, 9.2 and 27.4
minutes) and the project's checks: 12 steps passed and routed flat timing
missed (below), in 49 minutes in all.

The figures below come from the whole sign-off runs `signoff run
signoff/<level>.toml --record` of commit d982f76's layouts, from `make
flat-timing-routed`, `make slvt-share` and `make top-ir` on the same
layouts, and from the run records in `runs/` (R08 for the top).

| Figure | Limit | `wdec_stage` | `wdec_scale` | `wdec` (top) |
|---|---|---|---|---|
| Verdict of the whole run | SIGNOFF PASS | PASS | PASS | OPEN, `ir` only (`tool:`) |
| Setup, func, SS / FF (ps) | 0 | +35.5 / +145.1 | +26.2 / +140.0 | +44.5 / +216.7 |
| Hold, func, SS / FF (ps) | 0 | +29.9 / +12.2 | +32.1 / +11.9 | +15.7 / +14.9 |
| Setup, shift, SS / FF (ps) | 0 | +6,681.3 / +6,831.0 | +6,677.7 / +6,809.8 | +6,174.6 / +6,556.5 |
| Hold, shift, SS / FF (ps) | 0 | +29.9 / +12.2 | +32.1 / +11.9 | +15.7 / +14.9 |
| IR drop, worst rail | 1% / 1% / 2% | 0.52% (VDD), 0.51% (VSS) | 0.45% (VDD), 0.44% (VSS) | 3.41% (VDD), 3.47% (VSS), `tool:`; own check 0.97%, 0.90% |
| Power on the workload (mW) | | 51.3 | 11.7 | 223.7 (whole design) |
| Utilization | 53% / 58% / none | 51.8% | 57.1% | 71.2% (partitions as macros) |
| Mutants caught, all / control | 85% / 70% | 96.7% / 100% | 100% / 100% | 100% / 95% |
| Coverage, lines and branches | 90% | 100% | 100% | 100% |
| Die (um) | | 97.146 x 185.760 | 44.388 x 185.760 | 487.812 x 246.510 |

Across the hierarchy (`make flat-timing-routed`, R08): setup **-2.4 ps** and
hold +11.3 ps at SS, setup +216.1 ps and hold +12.4 ps at FF in `func`;
setup +6,169.0 / +6,562.3 ps and hold +11.3 / +12.4 ps in `shift`. The setup
miss lies inside `u_stage0`, on a path that keeps +36.4 ps when the stage is
timed alone (below). Insertion delay of `clk`, late with derates, at most
421.2 ps at SS against 595 ps, the six levels' means within 27 ps of each
other; the 1,033 registers on port paths within 13.8 ps of the mean arrival
(30 ps), clock-pin slew at most 45.5 ps. SLVT share 4.9% of 147,958 cells against 25% (`make slvt-share`).
Throughput 32.0 weights per cycle and latency 24 cycles (limit 28), from the
bench's workload run. Channels 10.038 um against 12 um.

The project's own checks pass but routed flat timing: the reference model's
tests, the generated cases, the arithmetic unit tests, the floorplan check
with chains traced, the equivalence of the placed stage netlist, the
four-state reset simulation, the scan shift simulation through all 13 chains
of the assembled top, the partitions' insertion delay, the SLVT share, the
committed bump points and the top's own IR drop check.

Open:
- `wdec:ir` (`tool:`): the sign-off's drop solver draws each partition's whole
  current at one node of its abstract's M6 supply pins, so the current runs
  along the partition's 0.288 um pin straps toward that node. It reads
  3.41% (VDD) and 3.47% (VSS) at the partitions' centres, and falls to about
  1.0% when M6's resistance is cut to a tenth; the top's own cells see at
  most 0.6% in the same run (R08, section 9). The project's `make top-ir` solves the same grid, bumps and
  powers with the router's own solver and gives 0.97% (VDD) and 0.90% (VSS) against the 2% limit.
- Routed flat timing misses setup by 2.4 ps at SS in `func`, inside
  `u_stage0`. The flat session reads one AND3 arc on that path at 52.1 ps
  where the stage alone, and a flat run of the sign-off's timer, read
  41.7 ps; the difference comes only with the top's case analysis on
  `scan_en`. Likely the flat session's, not proved (`flat_timing` in
  `signoff/pending`, R08). It runs in `make signoff`, not in CI.
- Rev B: `me_ready` at 590 ps misses by 20.9 ps on the routed rev A (flat
  timing); the top constrains it at rev A's 500 ps. The ingress settled
  about 160 um east of the north-west corner that the plan gives it.
- Mutant survivors that no port can see under the specification: an SRAM
  clock gate's enable held at 1 (stage), and the stall-request register's
  reset (top), R03 and R06.
- The locked planned cell counts are twice the specification's estimates
  (`signoff/pending`, `limits_cells`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface (ports, packets, registers, resets), design review table, integration notes, layout pictures |
| `model/` | Reference model of the whole block and its tests |
| `rtl/`, `sim/` | RTL, one module per file; behavioural model of the SRAM macro for simulation |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Generated test cases with their generator, unit tests, reset and scan simulations |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Floorplan, scan, taps, power grid, placement, clock tree, routing, finish, views, GDS merge and pictures |
| `scripts/` | Floorplan check, flat timing, insertion delay, top IR drop, SLVT share, build helpers |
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
`signoff --only lock,design,bench,coverage,mutants`, the stage partition and
the top through placement with the floorplan check, the equivalence of the
placed stage netlist to its RTL, every level routed to GDS, the bump check
and the SLVT share, the four-state reset simulation,
the scan shift simulation and the early sign-off of every level. On a
fresh clone it took 12 minutes (14 steps passed). Other targets:

    make signoff               # every level to GDS, each whole sign-off, then the project's checks
    make synth                 # every level
    make place                 # every level through legal placement, scan stitched
    make route                 # every level through clock tree, routing, fill and GDS
    make flat-timing-routed    # flat timing of the routed design, both corners and modes
    make top-ir                # the top's IR drop, after the top's whole sign-off run
    make early                 # early sign-off of constraints and taps
    signoff run signoff/wdec_stage.toml   # whole sign-off of a level

`build/` is a working folder. Each synthesis and layout step is redone only
when the content of its inputs changes. Whole sign-off runs go one at a time
(the top's needs up to 36 GB).
