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

![Placed top level: four stage partitions and the scale partition along the south edge, the top strip along the north edge](doc/images/wdec_placed.png)

## Status

The design is **not signed off**. Both partitions, `wdec_stage` and
`wdec_scale`, pass whole sign-off runs (SIGNOFF PASS, R06 and R07). The top
level is placed with scan stitched but has no clock tree or routing yet, so
neither it nor the design as a whole has a sign-off verdict. The RTL is not frozen, and
the rev B ECO has not started.

The targets of the specification against the measured results are listed
below. Figures come from the commit that adds this table, with the runs named
in the last column; their records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 32 weights per cycle | 32.0 | `signoff --only bench`, workload run |
| Latency, ingress beat to weights out | 28 cycles | 24 | `signoff --only bench`, workload run |
| Setup, `wdec_stage` routed, worst mode and corner | 0 ps | +34.9 ps | R06, whole sign-off |
| Hold, `wdec_stage` routed | 0 ps | +11.9 ps | R06 |
| Setup / hold, `wdec_scale` routed, worst mode and corner | 0 ps | +26.2 / +11.9 ps | R07, whole sign-off |
| Setup at SS, `wdec` placed | 0 ps | met, placement parasitics, ideal clocks | R02 |
| Setup at SS, flat across the hierarchy | 0 ps | -1.8 ps at placement | R02, `make flat-timing` |
| Insertion delay | 595 ps in all | partition trees 206 ps (stage), 235 ps (scale); top trunk not built | R05, `make insertion-delay-<level>` |
| SLVT share | 25% of cells | 9.9% at synthesis; 5.4% and 6.3% in the routed partitions | R01, R04 |
| Utilization, stage / scale | 53% / 58% | 51.7% / 57.1% routed | R05 |
| Channels between partitions | 12 um | 10.038 um | R02 |
| Static IR drop, partitions | 1% per rail | 0.46% (stage), 0.45% (scale) | R05 |
| Static IR drop, top | 2% per rail | not measured | |
| Matrix-engine bus rev A, `me_ready` at rev B's 590 ps | 500 / 590 ps | +86 / +90 ps boundary slack at placement | R02 |
| Ingress and register port | 410 ps, 1.6 ns | constrained, early sign-off passes | `make early` |
| Cells | about 113,000 placed | 123,023 at synthesis (7,169 + 4 x 23,433 + 22,122) and 16 macros | R01 |

The project's own checks pass: the reference model's tests, the generated
cases, the arithmetic unit tests, the floorplan check with chains traced, the
equivalence of the placed stage netlist, the four-state reset simulation and
the scan shift simulation through all 13 chains of the assembled top.

Open: the top's clock tree, routing and GDS, partition views from the routed
partitions, flat timing and IR drop on the routed design, the whole sign-off
of `wdec`, adder and multiplier mutants of the partition-level draws and one
stall-request mutant that need better tests (R06, R07), RTL freeze, and the rev B ECO. `signoff/pending` lists the
misses with their figures.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface (ports, packets, registers, resets), design review table, integration notes |
| `model/` | Reference model of the whole block and its tests |
| `rtl/`, `sim/` | RTL, one module per file; behavioural model of the SRAM macro for simulation |
| `tb/` | Self-checking top-level testbench |
| `tests/cases/` | Generated test cases with their generator; `tests/units/` unit tests of the arithmetic and partitions |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Floorplan, scan swap, taps, power grid, placement and view steps |
| `scripts/` | Floorplan check, flat timing, build helpers |
| `signoff/` | Sign-off configurations and the locked limits |
| `tools/` | Synthesis script, make rules for the tools, tool versions and which tool runs each step |
| `runs/` | Table of runs and a record of each run that decided something |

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
placed stage netlist to its RTL, the four-state reset simulation, the scan
shift simulation and the early sign-off of every level. It takes about ten
minutes. Other targets:

    make synth                 # every level
    make place                 # every level through legal placement, scan stitched
    make route                 # partitions through clock tree, routing, fill and GDS
    make flat-timing           # flat timing across the hierarchy, slow and fast corners
    make early                 # early sign-off of constraints and taps
    make signoff-layout-wdec_stage
    signoff run signoff/wdec_stage.toml   # whole sign-off of a level

`build/` is a working folder. Each synthesis and layout step is redone only
when the content of its inputs changes.
