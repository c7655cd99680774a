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

The design is **not signed off**. The RTL, the reference model, the testbench
and every level through legal placement on the designed floorplan are in
place. Clock trees, routing, GDS and the full sign-off runs are not done yet,
and the RTL is not frozen.

The targets of the specification against the measured results are listed
below. The figures come from commit `b1192d2` (RTL, constraints and layout
scripts), with the runs named in the last column; records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 32 weights per cycle | 32.0 | `signoff --only bench`, workload run |
| Latency, ingress beat to weights out | 28 cycles | 24 | `signoff --only bench`, workload run |
| Setup at SS, `wdec_stage` placed | 0 ps (issue target -45 ps) | +20.9 ps, TNS 0 | R02, placement parasitics, ideal clocks |
| Setup at SS, `wdec_scale` placed | 0 ps | +14.5 ps, TNS 0 | R02 |
| Setup at SS, `wdec` placed | 0 ps | +50.5 ps, TNS 0 | R02 |
| Setup at SS, flat across the hierarchy | 0 ps | -1.8 ps, TNS -1.8 ps | R02, `make flat-timing` |
| Hold at SS, flat | 0 ps | +31.5 ps | R02 (ideal clocks, no tree) |
| Insertion delay | 595 ps | not measured (no clock tree yet) | |
| SLVT share | 25% of cells | 9.9% of cells | R01, synthesis |
| Utilization, stage | 53% | 50.3% placed (52.9% sized) | R02 |
| Utilization, scale | 58% | 53.7% placed (58.0% sized) | R02 |
| Channels between partitions | 12 um | 10.038 um | R02, top floorplan |
| Static IR drop | 3% per rail (2% top, 1% partition) | not measured | |
| Ingress ports, rev A | 410 ps | constrained; timed in placement | R02 |
| Matrix-engine bus, rev A / `me_ready` at rev B's 590 ps | 500 ps / 590 ps | +86 ps / +90 ps boundary slack, flat | R02 |
| Register port | 1.6 ns | constrained | |
| Cells | about 113,000 placed | 123,023 at synthesis (7,169 + 4 x 23,433 + 22,122) and 16 macros | R01 |

What is open is listed in `signoff/pending` and in the runs' records: scan
chain stitching, clock trees, routing, GDS, views at the routed state, IR
drop, coverage and mutants in CI, the four-state reset simulation and the scan
shift simulation, and the rev B ECO.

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
tests, the testbench through `signoff --only lock,design,bench`, the stage
partition and the top through placement with the floorplan check, the
equivalence of the placed stage netlist to its RTL, and the early sign-off of
every level. Other targets:

    make synth            # every level
    make place            # every level through legal placement
    make flat-timing      # flat timing across the hierarchy, slow and fast corners
    make early            # early sign-off of constraints and taps

`build/` is a working folder. Each synthesis and layout step is redone only
when the content of its inputs changes.
