# ============================================================================
# Makefile  Build, test and sign-off of the weight decoder
# ============================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
THREADS      ?= 4
PARTITIONS   := wdec_stage wdec_scale
LEVELS       := wdec $(PARTITIONS)
PNR_DIR      := build/pnr
SIGNOFF_DIR  := build/signoff

.SECONDARY:

include tools/tools.mk
include tools/layout.mk
include tools/eco.mk
include tools/sim.mk
include tools/scan.mk
include tools/scan_routed.mk
include tools/handoff.mk
include eco/revc.mk
include eco/fold.mk
include tests/fold/fold.mk
include eco/fold_a1.mk
include tests/fold_a1/mask.mk
include tests/fold_a1/fold_a1.mk
include tools/revc_equiv.mk
include tools/grade.mk
include tools/fold.mk
include tools/fold_a1.mk
include tools/view_check.mk
include tools/partition_views.mk
include tests/formal/formal.mk
include tests/units/units.mk

.PHONY: all test ci model cases bench synth place early floorplan-check signoff clean

all: place

# ============================================================================
# Reference model and generated cases
# ============================================================================

model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

cases:
	$(PYTHON) tests/cases/gen_cases.py --check

# ============================================================================
# Testbench, through the sign-off's function checks
# ============================================================================

BENCH_THREADS ?= 8

bench:
	signoff run signoff/wdec.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/bench_wdec -j $(BENCH_THREADS)
	signoff run signoff/wdec_stage.toml --only lock,design --out $(SIGNOFF_DIR)/design_wdec_stage -j $(THREADS)
	signoff run signoff/wdec_scale.toml --only lock,design --out $(SIGNOFF_DIR)/design_wdec_scale -j $(THREADS)

# Rev C's patched testbench on its patched RTL; coverage and mutants run in
# its whole sign-off
.PHONY: bench-revc
bench-revc: revc-sources
	signoff run signoff/wdec_revc.toml --only lock,design,bench --out $(SIGNOFF_DIR)/bench_wdec_revc -j $(BENCH_THREADS)

# ============================================================================
# Layout through global placement
# ============================================================================

place: $(addprefix place-,$(PARTITIONS)) place-wdec

floorplan-check: $(addprefix floorplan-check-,$(PARTITIONS))

# ============================================================================
# Early sign-off of constraints and taps
# ============================================================================

early: $(addprefix early-,$(LEVELS))

early-%: $(PNR_DIR)/%/placed.def
	signoff run signoff/$*.toml --early $< --out $(SIGNOFF_DIR)/early_$* -j $(THREADS)

# Stepping A1 is never placed on its own: its constraints are held to the
# limits on the patched RTL's synthesized netlist
.PHONY: early-fold-a1
early-fold-a1: $(SYNTH_DIR)/wdec_fold_a1/netlist.v
	signoff run signoff/wdec_fold_a1.toml --early $< --out $(SIGNOFF_DIR)/early_wdec_fold_a1 -j $(THREADS)

# ============================================================================
# Continuous integration
# ============================================================================

# What every landing runs: the model and the cases, the arithmetic units, the
# testbench with and without the partitions' assertions, rev C's testbench
# and the 1.2 GHz grade's at 833 ps, the grade's constraints searched for a
# figure of the 909 ps period (with a bad copy that the search must refuse),
# counter proofs and RTL equivalence, the
# main partition through global placement with its floorplan check and its
# equivalence to the RTL, every level routed to GDS with rev B's and rev C's
# ECOs and the SLVT share, the grade's stage partition through global
# placement with its floorplan check, the folded derivative's testbench, its
# directed load test with the spacing left at 9 cycles (which must fail), its
# top through placement with the floorplan check and that check's negative
# run, the early sign-off of each level, and stepping A1's testbench on its
# patched RTL with the early sign-off of its synthesized netlist. Flat timing
# runs in make signoff.
#
# The steps run side by side, on CI_CORES threads in all, each with its
# thread counts pinned and its output in build/ci. The step table in
# scripts/ci_lanes.py orders the steps that would build the same files.
CI_CORES ?= 15
CI_STEPS := model cases units bench bench-revc bench-1200 constraints-check-1200 \
            constraints-check-1200-negative revc-proof revc-proof-frozen revc-proof-mutants revc-equivalence \
            bench-checks place-wdec_stage floorplan-check-wdec_stage equivalence-placed-wdec_stage \
            place-wdec route route-wdec_revb route-wdec_revc place-wdec_stage_1200 \
            floorplan-check-wdec_stage_1200 bench-fold bench-fold-negative place-wdec_fold \
            floorplan-check-fold floorplan-check-fold-negative bumps-check-fold \
            bumps-check slvt-share reset-x scan-shift early bench-fold-a1 model-fold-a1 early-fold-a1

test ci:
	$(PYTHON) scripts/ci_lanes.py --cores $(CI_CORES) --logs build/ci $(CI_STEPS)

# ============================================================================
# Sign-off
# ============================================================================
# Every level from a clean checkout to GDS, the whole sign-off of each level
# (partitions first, since the top reads their runs), the 1.2 GHz grade's
# three levels likewise, the folded derivative's top over the released
# partitions, its metal-only stepping A1 on the released A0, the project's
# own checks on the routed designs, the hand-off of every revision, its
# timing views against the routed reference, and the partitions' views
# against their routed netlists in each top. Whole runs go one at a time.

SIGNOFF_THREADS ?= 6
# --release for the release bars, under which nothing may be open
SIGNOFF_FLAGS   ?=

# The specification's bar on SLVT cells, over the routed netlists of the
# whole design (each stage partition counted four times)
.PHONY: slvt-share
slvt-share: route
	$(PYTHON) scripts/slvt_share.py 25 wdec=$(PNR_DIR)/wdec/final.v \
	  wdec_stage=$(PNR_DIR)/wdec_stage/final.vx4 wdec_scale=$(PNR_DIR)/wdec_scale/final.v

SIGNOFF_STEPS := route signoff-wdec_stage signoff-wdec_scale signoff-wdec signoff-wdec_revb signoff-wdec_revc \
                 route-1200 signoff-wdec_stage_1200 signoff-wdec_scale_1200 signoff-wdec_1200 \
                 insertion-delay-wdec_stage insertion-delay-wdec_scale flat-timing-routed flat-timing-revb \
                 flat-timing-revc interface-slack-revc revc-proof revc-proof-frozen revc-proof-mutants revc-equivalence \
                 scan-enable-routed bumps-check slvt-share floorplan-check reset-x \
                 reset-x-routed bench-checks-routed scan-shift \
                 constraints-check-1200 insertion-delay-1200 flat-timing-1200 interface-slack-1200 scan-enable-1200 bumps-check-1200 \
                 slvt-share-1200 floorplan-check-1200 equivalence-routed-1200 \
                 route-fold signoff-wdec_fold flat-timing-fold floorplan-check-fold-routed scan-shift-fold \
                 reset-x-fold scan-enable-fold bumps-check-fold slvt-share-fold equivalence-routed-fold \
                 route-fold-a1 eco-fold-a1-start-negative points-fold-a1-negative signoff-wdec_fold_a1 \
                 flat-timing-fold-a1 floorplan-check-fold-a1 floorplan-check-fold-a1-negative scan-shift-fold-a1 \
                 reset-x-fold-a1 scan-enable-fold-a1 slvt-share-fold-a1 equivalence-routed-fold-a1 \
                 mask-changes-fold-a1 mask-changes-negative bench-fold-a1-rtl bench-fold-a1-negative \
                 scan-enable-revb scan-enable-revc handoff-revisions view-check view-check-negative \
                 partition-views partition-views-negative

signoff:
	scripts/run_steps.sh $(SIGNOFF_STEPS)

.PHONY: $(addprefix signoff-,$(LEVELS))
$(addprefix signoff-,$(LEVELS)): signoff-%: route
	signoff run signoff/$*.toml --out $(SIGNOFF_DIR)/full_$* -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

clean:
	rm -rf build/*
