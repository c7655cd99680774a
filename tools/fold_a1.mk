# ============================================================================
# fold_a1.mk  Stepping A1 of the fold (gatesyn, laypnr, eqcheck)
# ============================================================================

# Stepping A1 is a metal-only functional ECO of the released fold (A0). The
# patched RTL is synthesized as A0's top was, as the reference for the
# equivalence proofs; the layout is A0's final database with spare gates
# rewired and the touched nets routed again.
FOLD_A1_TOP     := $(LAYOUT_DIR)/wdec_fold_a1
SYNTH_RTL_wdec_fold_a1 = $(call synth_files,designs/wdec_fold_a1.json)

# ============================================================================
# Synthesis
# ============================================================================
$(SYNTH_DIR)/wdec_fold_a1/synth.stamp: tools/synth.tcl $(FOLD_TOP_SDC) designs/wdec_fold_a1.json $(FOLD_A1_SRC)/patched.stamp
	@mkdir -p $(@D)
	@$(IF_CHANGED) $@ tools/synth.tcl $(FOLD_TOP_SDC) $(SYNTH_RTL_wdec_fold_a1) -- sh -c '$(GATESYN) tools/synth.tcl \
	  -top        wdec \
	  -sdc        constraints/wdec_fold.func.sdc \
	  -out        $(@D) \
	  -rtl        "$(SYNTH_RTL_wdec_fold_a1)" \
	  -blackboxes "$(SYNTH_BLACKBOXES_wdec)" \
	  -parameters "$(SYNTH_PARAMETERS)" \
	  -resets     "$(SYNTH_RESETS_wdec)" \
	  -vts        "$(SYNTH_VTS)" \
	  -effort     $(SYNTH_EFFORT) \
	  -threads    $(SYNTH_THREADS) \
	  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }; \
	  grep -h "FLOW-040" $(@D)/synth.log; cat $(@D)/summary.rpt'

$(SYNTH_DIR)/wdec_fold_a1/netlist.v: $(SYNTH_DIR)/wdec_fold_a1/synth.stamp ;

.PHONY: synth-wdec_fold_a1 equivalence-wdec_fold_a1
synth-wdec_fold_a1: $(SYNTH_DIR)/wdec_fold_a1/netlist.v

equivalence-wdec_fold_a1: $(SYNTH_DIR)/wdec_fold_a1/netlist.v
	SYNTH_DIR=$(SYNTH_DIR) EQCHECK_TOP=wdec EQCHECK_CLOCKS="$(EQCHECK_CLOCKS_wdec)" tools/eqcheck.sh wdec_fold_a1

# ============================================================================
# Cut points and spare-gate map
# ============================================================================
# Found on A0's final netlist by function, proved against the patched RTL's
# synthesis, and written as the layout stage's edit list
FOLD_A1_POINTS := $(FOLD_A1_TOP)/points

$(FOLD_A1_POINTS)/points.stamp: $(SYNTH_DIR)/wdec_fold_a1/synth.stamp $(FOLD_FINAL)/finish.stamp \
    scripts/fold_a1_points.py scripts/eco_patch.py
	@mkdir -p $(@D)
	@$(IF_CHANGED) $@ $^ $(SYNTH_DIR)/wdec_fold_a1/netlist.v $(FOLD_FINAL)/final.v $(FOLD_FINAL)/final.def -- \
	  $(PYTHON) scripts/fold_a1_points.py $(FOLD_FINAL)/final.v $(SYNTH_DIR)/wdec_fold_a1/netlist.v \
	  --liberty-list $(SYNTH_DIR)/wdec_fold_a1/libraries.txt --boxes $(SYNTH_DIR)/wdec_fold_a1/reference.v.boxes \
	  --def $(FOLD_FINAL)/final.def --edits $(@D)/edits.tcl --report $(@D)/points.rpt \
	  > $(@D)/points.log 2>&1 || { tail -n 30 $(@D)/points.log; exit 1; }

.PHONY: points-fold-a1 points-fold-a1-negative
points-fold-a1: $(FOLD_A1_POINTS)/points.stamp
	@cat $(FOLD_A1_POINTS)/points.rpt

# A wrong cut point (the kind's bit 1 taken for bit 0) must be refused by the proof
points-fold-a1-negative: $(SYNTH_DIR)/wdec_fold_a1/synth.stamp $(FOLD_FINAL)/finish.stamp
	@mkdir -p build/negative
	@point=$$(awk '$$1 == "kind1_n" {print $$2}' $(FOLD_A1_POINTS)/points.rpt); [ -n "$$point" ] \
	  || { echo "no cut point kind1_n in $(FOLD_A1_POINTS)/points.rpt: run make points-fold-a1 first"; exit 1; }; \
	if $(PYTHON) scripts/fold_a1_points.py $(FOLD_FINAL)/final.v $(SYNTH_DIR)/wdec_fold_a1/netlist.v \
	    --liberty-list $(SYNTH_DIR)/wdec_fold_a1/libraries.txt --boxes $(SYNTH_DIR)/wdec_fold_a1/reference.v.boxes \
	    --def $(FOLD_FINAL)/final.def --edits build/negative/fold_a1_edits.tcl --report build/negative/fold_a1_points.rpt \
	    --wrong-point kind0_n=$$point > build/negative/fold_a1_points.log 2>&1; then \
	  echo "the proof took $$point for kind0_n"; exit 1; fi; \
	grep '^FAIL' build/negative/fold_a1_points.log && echo "the proof refused a wrong cut point"

# ============================================================================
# Layout stage on A0's final database
# ============================================================================
# The stage starts only from the released A0: it compares the start's GDS
# with A0's row of the hand-off manifest before any edit.
FOLD_A1_START_GDS ?= $(FOLD_FINAL)/final.gds
FOLD_A1_MANIFEST  := doc/handoff_manifest.csv

fold_a1_stage = env LEVEL=wdec_fold BUILD_DIR=$(1) ECO_START=$(FOLD_FINAL)/final.odb ECO_START_GDS=$(2) \
  RELEASE_MANIFEST=$(FOLD_A1_MANIFEST) ECO_EDITS=$(FOLD_A1_POINTS)/edits.tcl \
  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/eco_fold_a1.tcl

$(FOLD_A1_TOP)/finish.stamp: $(FOLD_A1_POINTS)/points.stamp $(FOLD_FINAL)/gds.stamp flow/eco_fold_a1.tcl \
    $(ROUTE_COMMON) $(FOLD_TOP_SDC) $(PARTITION_VIEWS) $(FOLD_A1_MANIFEST)
	@mkdir -p $(FOLD_A1_TOP)
	@$(IF_CHANGED) $@ $^ $(FOLD_FINAL)/final.odb $(FOLD_A1_START_GDS) $(FOLD_A1_POINTS)/edits.tcl -- sh -c \
	  '$(call fold_a1_stage,$(FOLD_A1_TOP),$(FOLD_A1_START_GDS)) > $(FOLD_A1_TOP)/eco_a1.log 2>&1 \
	  || { tail -n 30 $(FOLD_A1_TOP)/eco_a1.log; exit 1; }'

$(FOLD_A1_TOP)/gds.stamp: $(FOLD_A1_TOP)/finish.stamp flow/merge_gds.py $(TOP_BLOCKS)
	@$(IF_CHANGED) $@ $^ $(FOLD_A1_TOP)/final.def -- \
	  $(LAYOUT_PYTHON) flow/merge_gds.py $(FOLD_A1_TOP)/final.def $(FOLD_A1_TOP)/final.gds \
	  $(addprefix --block ,$(foreach level,$(ROUTE_LEVELS),$(VIEW_DIR)/$(level).lef=$(LAYOUT_DIR)/$(level)/final.gds)) \
	  > $(FOLD_A1_TOP)/merge_gds.log 2>&1 || { tail -n 30 $(FOLD_A1_TOP)/merge_gds.log; exit 1; }

$(FOLD_A1_TOP)/final.def $(FOLD_A1_TOP)/final.odb $(FOLD_A1_TOP)/final.spef $(FOLD_A1_TOP)/final.v: $(FOLD_A1_TOP)/finish.stamp
$(FOLD_A1_TOP)/final.gds: $(FOLD_A1_TOP)/gds.stamp

.PHONY: route-wdec_fold_a1 route-fold-a1 eco-fold-a1-start-negative
route-wdec_fold_a1: $(FOLD_A1_TOP)/gds.stamp
	@cat $(FOLD_A1_TOP)/reports/eco_a1.rpt $(FOLD_A1_TOP)/reports/final_summary.rpt
route-fold-a1: route-wdec_fold_a1

# A start whose GDS differs from the released A0 by one byte must stop the
# stage before any edit
eco-fold-a1-start-negative: $(FOLD_A1_POINTS)/points.stamp $(FOLD_FINAL)/gds.stamp
	@mkdir -p build/negative/fold_a1_start
	@cp $(FOLD_FINAL)/final.gds build/negative/fold_a1_start/a0_changed.gds
	@printf '\001' | dd of=build/negative/fold_a1_start/a0_changed.gds bs=1 seek=4096 conv=notrunc status=none
	@if $(call fold_a1_stage,build/negative/fold_a1_start,build/negative/fold_a1_start/a0_changed.gds) \
	    > build/negative/fold_a1_start/eco_a1.log 2>&1; then echo "the stage ran from a changed start"; exit 1; fi
	@grep '^START REFUSED' build/negative/fold_a1_start/eco_a1.log
	@if [ -e build/negative/fold_a1_start/final.odb ]; then echo "the stage wrote a database"; exit 1; fi
	@echo "the stage stopped before any edit"

# The routed netlist against the patched RTL
$(FOLD_A1_TOP)/equivalence.stamp: $(FOLD_A1_TOP)/finish.stamp $(SYNTH_DIR)/wdec_fold_a1/synth.stamp tools/eqcheck.sh
	@$(IF_CHANGED) $@ $^ $(FOLD_A1_TOP)/final.v -- sh -c 'SYNTH_DIR=$(SYNTH_DIR) EQCHECK_TOP=wdec \
	  EQCHECK_CLOCKS="$(EQCHECK_CLOCKS_wdec)" EQCHECK_DIR=$(FOLD_A1_TOP)/eqcheck \
	  tools/eqcheck.sh wdec_fold_a1 $(FOLD_A1_TOP)/final.v > $(FOLD_A1_TOP)/equivalence.log 2>&1 \
	  || { tail -n 30 $(FOLD_A1_TOP)/equivalence.log; exit 1; }'

.PHONY: equivalence-routed-fold-a1
equivalence-routed-fold-a1: $(FOLD_A1_TOP)/equivalence.stamp
	@tail -n 1 $(FOLD_A1_TOP)/equivalence.log

# ============================================================================
# Sign-off and the project's own checks on stepping A1
# ============================================================================
.PHONY: signoff-wdec_fold_a1 bench-fold-a1 scan-enable-fold-a1 slvt-share-fold-a1
signoff-wdec_fold_a1: route-wdec_fold_a1 $(PARTITION_VIEWS)
	signoff run signoff/wdec_fold_a1.toml --out $(SIGNOFF_DIR)/full_wdec_fold_a1 -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# The bench on the patched RTL through the sign-off's function checks
bench-fold-a1: fold-a1-sources
	signoff run signoff/wdec_fold_a1.toml --only lock,design,bench --out $(SIGNOFF_DIR)/bench_wdec_fold_a1 -j $(BENCH_THREADS)

scan-enable-fold-a1: $(FOLD_A1_TOP)/finish.stamp $(PARTITION_VIEWS)
	@for corner in slow fast; do \
	  env LEVEL=wdec_fold BUILD_DIR=$(FOLD_A1_TOP) CORNER=$$corner REPORT=$(FOLD_A1_TOP)/reports/scan_enable.$$corner.rpt \
	    $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/scan_enable_routed.tcl || exit 1; done

slvt-share-fold-a1: route-wdec_fold_a1
	$(PYTHON) scripts/slvt_share.py 25 wdec=$(FOLD_A1_TOP)/final.v \
	  wdec_stage=$(LAYOUT_DIR)/wdec_stage/final.vx4 wdec_scale=$(LAYOUT_DIR)/wdec_scale/final.v

# Flat timing across the hierarchy on A1's extracted layout: slack, insertion
# delay, port-register skew and clock slew, both modes and corners
FLAT_FOLD_A1 := $(foreach mode,func shift,$(foreach corner,slow fast,flat-timing-fold-a1-$(mode)-$(corner)))
.PHONY: flat-timing-fold-a1 $(FLAT_FOLD_A1)
flat-timing-fold-a1: $(FOLD_A1_TOP)/finish.stamp $(PARTITION_VIEWS)
	@failed=""; for run in $(FLAT_FOLD_A1); do $(MAKE) --no-print-directory $$run || failed="$$failed $$run"; done; \
	  if [ -n "$$failed" ]; then echo "stepping A1 flat timing missed in:$$failed"; exit 1; fi
$(FLAT_FOLD_A1): flat-timing-fold-a1-%: $(FOLD_A1_TOP)/finish.stamp $(PARTITION_VIEWS)
	env LEVEL=wdec_fold BUILD_DIR=$(FOLD_A1_TOP) CORNER=$(lastword $(subst -, ,$*)) MODE=$(firstword $(subst -, ,$*)) FLAT_STAGE=routed \
	  FLAT_DIR=$(FOLD_A1_TOP)/flat/$(firstword $(subst -, ,$*)).$(lastword $(subst -, ,$*)) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/flat_timing.tcl

# The fold's floorplan table on A1, with the spare pins that the edit list used
.PHONY: floorplan-check-fold-a1
floorplan-check-fold-a1: $(FOLD_A1_TOP)/finish.stamp
	env LEVEL=wdec_fold DESIGN=$(FOLD_A1_TOP)/final.odb SPARE_EDITS=$(FOLD_A1_POINTS)/edits.tcl \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/check_fold.tcl

# Scan shift and the four-state reset on A1's routed netlist; the partitions'
# chains are those of their released layouts
FOLD_A1_NETLISTS := $(LAYOUT_DIR)/wdec_stage/final.v $(LAYOUT_DIR)/wdec_scale/final.v $(FOLD_A1_TOP)/final.v

.PHONY: scan-shift-fold-a1 scan-shift-fold-a1-top scan-shift-fold-a1-assembled reset-x-fold-a1
scan-shift-fold-a1: scan-shift-fold-a1-top scan-shift-fold-a1-assembled

scan-shift-fold-a1-top: $(FOLD_A1_TOP)/finish.stamp
	$(call scan_shift,fold_a1,--top wdec --netlist $(FOLD_A1_TOP)/final.v \
	  $(foreach part,$(SCAN_PARTS),--shell $(LAYOUT_DIR)/$(part)/final.v) --chains $(FOLD_TOP)/reports/scan_chains.tsv)

scan-shift-fold-a1-assembled: $(FOLD_A1_TOP)/finish.stamp
	$(call scan_shift,fold_a1_assembled,--top wdec \
	  $(foreach netlist,$(FOLD_A1_NETLISTS),--netlist $(netlist)) $(FOLD_SCAN_CHAINS))

reset-x-fold-a1: $(SIM_DIR)/cells/.done tests/reset_x/reset_x_tb.sv $(FOLD_A1_TOP)/finish.stamp
	$(POPPY) sim -nospecify --timescale 1ns/1ps --top reset_x_tb --threads $(SIM_THREADS) \
	  $(SIM_DIR)/cells/*.v sim/fakeram_256x128.v $(FOLD_A1_NETLISTS) tests/reset_x/reset_x_tb.sv \
	  > $(SIM_DIR)/reset_x_fold_a1.log 2>&1 || { tail -n 30 $(SIM_DIR)/reset_x_fold_a1.log; exit 1; }
	grep -q "RESET X PASS" $(SIM_DIR)/reset_x_fold_a1.log
	tail -n 2 $(SIM_DIR)/reset_x_fold_a1.log

# Without the edit list the check must refuse A1's used spare gates
.PHONY: floorplan-check-fold-a1-negative
floorplan-check-fold-a1-negative: $(FOLD_A1_TOP)/finish.stamp
	@mkdir -p build/negative
	@if env LEVEL=wdec_fold DESIGN=$(FOLD_A1_TOP)/final.odb $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/check_fold.tcl \
	    > build/negative/fold_a1_spares.log 2>&1; then echo "the check passed A1's spares without the edit list"; exit 1; fi
	@grep -E '^MISS +spares' build/negative/fold_a1_spares.log
	@echo "the check refused the used spare gates without the edit list"
