# ============================================================================
# fold.mk  The folded derivative's top (synthesis by gatesyn, layout by laypnr)
# ============================================================================

# The fold implements the top module of rev C's RTL with the turn's rank
# patch, as the level wdec_fold. It takes the released 1.1 GHz partitions
# as they are: their layouts, their views and their sign-off runs.
FOLD_TOP     := $(LAYOUT_DIR)/wdec_fold
FOLD_TOP_SDC := constraints/wdec_fold.func.sdc constraints/wdec_fold.shift.sdc \
                constraints/wdec_revb.func.sdc constraints/wdec_revb.shift.sdc \
                constraints/wdec.func.sdc constraints/wdec.shift.sdc

# ============================================================================
# Synthesis
# ============================================================================
SYNTH_RTL_wdec_fold = $(call synth_files,designs/wdec_fold.json)

$(SYNTH_DIR)/wdec_fold/synth.stamp: tools/synth.tcl $(FOLD_TOP_SDC) designs/wdec_fold.json $(FOLD_SRC)/patched.stamp
	@mkdir -p $(@D)
	@$(IF_CHANGED) $@ tools/synth.tcl $(FOLD_TOP_SDC) $(SYNTH_RTL_wdec_fold) -- sh -c '$(GATESYN) tools/synth.tcl \
	  -top        wdec \
	  -sdc        constraints/wdec_fold.func.sdc \
	  -out        $(@D) \
	  -rtl        "$(SYNTH_RTL_wdec_fold)" \
	  -blackboxes "$(SYNTH_BLACKBOXES_wdec)" \
	  -parameters "$(SYNTH_PARAMETERS)" \
	  -resets     "$(SYNTH_RESETS_wdec)" \
	  -vts        "$(SYNTH_VTS)" \
	  -effort     $(SYNTH_EFFORT) \
	  -threads    $(SYNTH_THREADS) \
	  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }; \
	  grep -h "FLOW-040" $(@D)/synth.log; cat $(@D)/summary.rpt'

$(SYNTH_DIR)/wdec_fold/netlist.v: $(SYNTH_DIR)/wdec_fold/synth.stamp ;

.PHONY: synth-wdec_fold equivalence-wdec_fold
synth-wdec_fold: $(SYNTH_DIR)/wdec_fold/netlist.v

equivalence-wdec_fold: $(SYNTH_DIR)/wdec_fold/netlist.v
	SYNTH_DIR=$(SYNTH_DIR) EQCHECK_TOP=wdec EQCHECK_CLOCKS="$(EQCHECK_CLOCKS_wdec)" tools/eqcheck.sh wdec_fold

# ============================================================================
# Layout: floorplan to GDS
# ============================================================================
FOLD_FLOORPLAN := flow/floorplan_fold.tcl flow/fences.tcl flow/wdec_fold.cfg.tcl

$(FOLD_TOP)/floorplan.stamp: $(SYNTH_DIR)/wdec_fold/netlist.v $(FOLD_FLOORPLAN) $(FOLD_TOP_SDC) $(LAYOUT_COMMON) $(PARTITION_VIEWS)
	@mkdir -p $(FOLD_TOP)
	@$(call layout_step,wdec_fold,$^,,floorplan_fold)

$(FOLD_TOP)/scan_swap.stamp: $(FOLD_TOP)/floorplan.stamp flow/scan_swap.tcl $(LAYOUT_COMMON)
	@$(call layout_step,wdec_fold,$^ $(FOLD_TOP)/1_floorplan.odb,,scan_swap)

$(FOLD_TOP)/taps.stamp: $(FOLD_TOP)/scan_swap.stamp flow/taps.tcl $(LAYOUT_COMMON)
	@$(call layout_step,wdec_fold,$^ $(FOLD_TOP)/2_scan.odb,,taps)

$(FOLD_TOP)/pdn.stamp: $(FOLD_TOP)/taps.stamp flow/pdn.tcl $(LAYOUT_COMMON)
	@$(call layout_step,wdec_fold,$^ $(FOLD_TOP)/3_taps.odb,,pdn)

$(FOLD_TOP)/place.stamp: $(FOLD_TOP)/pdn.stamp flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON) $(FOLD_TOP_SDC)
	@$(call layout_step,wdec_fold,$^ $(FOLD_TOP)/4_pdn.odb,STRICT=1,place)

$(FOLD_TOP)/placed.def: $(FOLD_TOP)/place.stamp

$(eval $(call level_route,wdec_fold,$(addprefix --block ,$(foreach level,$(ROUTE_LEVELS),$(VIEW_DIR)/$(level).lef=$(LAYOUT_DIR)/$(level)/final.gds)),$(TOP_BLOCKS)))
$(foreach step,cts global_route route finish,$(eval $(FOLD_TOP)/$(step).stamp: $(FOLD_TOP_SDC)))

# The top's congestion map, over the partitions' abstracts
$(FOLD_TOP)/congestion.stamp: $(FOLD_TOP)/global_route.stamp flow/congestion_map.py
	@$(call python_step,wdec_fold,$^ $(FOLD_TOP)/6_grt.def $(FOLD_TOP)/6_grt.segments,\
	  flow/congestion_map.py $(FOLD_TOP)/6_grt.def $(FOLD_TOP)/6_grt.segments \
	  $(VIEW_DIR)/wdec_stage.lef$(COMMA)$(VIEW_DIR)/wdec_scale.lef $(FOLD_TOP)/wdec_fold.congestion.png \
	  $(FOLD_TOP)/reports/grt_channels.rpt,congestion_map)

# ============================================================================
# Closure ECO on the routed top
# ============================================================================
# The last electrical misses of the routed top are repaired on its routed
# database, with its extracted wires, and routed again incrementally. The
# ECO's folder holds the fold's final layout.
FOLD_FINAL := $(FOLD_TOP)/eco

fold_eco_step = $(IF_CHANGED) $@ $(2) -- \
  env LEVEL=wdec_fold BUILD_DIR=$(FOLD_FINAL) ECO_START=$(FOLD_TOP)/final.odb \
  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/$(1).tcl \
  > $(FOLD_FINAL)/$(1).log 2>&1 || { tail -n 30 $(FOLD_FINAL)/$(1).log; exit 1; }

$(FOLD_FINAL)/edit.stamp: $(FOLD_TOP)/finish.stamp flow/eco_fold.tcl $(ROUTE_COMMON) $(FOLD_TOP_SDC) $(PARTITION_VIEWS)
	@mkdir -p $(FOLD_FINAL)
	@$(call fold_eco_step,eco_fold,$^ $(FOLD_TOP)/final.odb $(FOLD_TOP)/final.spef)

$(FOLD_FINAL)/route.stamp: $(FOLD_FINAL)/edit.stamp flow/route.tcl $(ROUTE_COMMON) $(FOLD_TOP_SDC)
	@$(call fold_eco_step,route,$^ $(FOLD_FINAL)/6_grt.odb)

$(FOLD_FINAL)/finish.stamp: $(FOLD_FINAL)/route.stamp flow/finish.tcl $(ROUTE_COMMON) $(FOLD_TOP_SDC)
	@$(call fold_eco_step,finish,$^ $(FOLD_FINAL)/7_route.odb)

$(FOLD_FINAL)/gds.stamp: $(FOLD_FINAL)/finish.stamp flow/merge_gds.py $(TOP_BLOCKS)
	@$(IF_CHANGED) $@ $^ $(FOLD_FINAL)/final.def -- \
	  $(LAYOUT_PYTHON) flow/merge_gds.py $(FOLD_FINAL)/final.def $(FOLD_FINAL)/final.gds \
	  $(addprefix --block ,$(foreach level,$(ROUTE_LEVELS),$(VIEW_DIR)/$(level).lef=$(LAYOUT_DIR)/$(level)/final.gds)) \
	  > $(FOLD_FINAL)/merge_gds.log 2>&1 || { tail -n 30 $(FOLD_FINAL)/merge_gds.log; exit 1; }

$(FOLD_FINAL)/final.def $(FOLD_FINAL)/final.odb $(FOLD_FINAL)/final.spef $(FOLD_FINAL)/final.v: $(FOLD_FINAL)/finish.stamp
$(FOLD_FINAL)/final.gds: $(FOLD_FINAL)/gds.stamp

.PHONY: place-wdec_fold route-fold
place-wdec_fold: $(FOLD_TOP)/place.stamp
route-wdec_fold: $(FOLD_TOP)/congestion.stamp $(FOLD_FINAL)/gds.stamp
	@cat $(FOLD_FINAL)/reports/eco_edit.rpt
route-fold: route-wdec_fold

# ============================================================================
# Flat timing across the fold's hierarchy
# ============================================================================
# At placement: the top's placement parasitics and ideal clocks, with the
# released partitions' routed netlists and parasitics
$(FOLD_TOP)/views.stamp: $(FOLD_TOP)/place.stamp flow/views.tcl $(LAYOUT_COMMON) $(FOLD_TOP_SDC)
	@$(IF_CHANGED) $@ $^ $(FOLD_TOP)/placed.odb -- \
	  env LEVEL=wdec_fold CORNER=slow VIEW_STAGE=placed VIEWS_DIR=$(FOLD_TOP)/views \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/views.tcl > $(FOLD_TOP)/views.log 2>&1 \
	  || { tail -n 30 $(FOLD_TOP)/views.log; exit 1; }

FLAT_FOLD := $(foreach mode,func shift,$(foreach corner,slow fast,flat-timing-fold-$(mode)-$(corner)))
.PHONY: flat-timing-fold flat-timing-fold-placed $(FLAT_FOLD)
flat-timing-fold-placed: $(FOLD_TOP)/views.stamp $(PARTITION_VIEWS)
	env LEVEL=wdec_fold CORNER=slow MODE=func FLAT_STAGE=placed FLAT_DIR=$(FOLD_TOP)/flat/placed.func.slow \
	  TOP_VIEWS_DIR=$(FOLD_TOP)/views \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/flat_timing.tcl

flat-timing-fold: $(FOLD_FINAL)/finish.stamp $(PARTITION_VIEWS)
	@failed=""; for run in $(FLAT_FOLD); do $(MAKE) --no-print-directory $$run || failed="$$failed $$run"; done; \
	  if [ -n "$$failed" ]; then echo "fold flat timing missed in:$$failed"; exit 1; fi
$(FLAT_FOLD): flat-timing-fold-%: $(FOLD_FINAL)/finish.stamp $(PARTITION_VIEWS)
	env LEVEL=wdec_fold BUILD_DIR=$(FOLD_FINAL) CORNER=$(lastword $(subst -, ,$*)) MODE=$(firstword $(subst -, ,$*)) FLAT_STAGE=routed \
	  FLAT_DIR=$(FOLD_TOP)/flat/$(firstword $(subst -, ,$*)).$(lastword $(subst -, ,$*)) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/flat_timing.tcl

# ============================================================================
# Sign-off and the project's own checks on the fold
# ============================================================================
.PHONY: signoff-wdec_fold bench-fold bumps-check-fold scan-enable-fold slvt-share-fold equivalence-routed-fold
signoff-wdec_fold: route-wdec_fold $(PARTITION_VIEWS)
	signoff run signoff/wdec_fold.toml --out $(SIGNOFF_DIR)/full_wdec_fold -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# The fold's testbench on its patched RTL, through the sign-off's function
# checks; coverage and mutants run in its whole sign-off
bench-fold: fold-sources
	signoff run signoff/wdec_fold.toml --only lock,design,bench --out $(SIGNOFF_DIR)/bench_wdec_fold -j $(BENCH_THREADS)

# The committed bump feed points must be those of the fold's grid
bumps-check-fold: $(FOLD_TOP)/pdn.stamp
	@diff -u signoff/wdec_fold.bumps.toml $(FOLD_TOP)/bumps.toml \
	  && echo "signoff/wdec_fold.bumps.toml equals the grid's feed points" \
	  || { echo "signoff/wdec_fold.bumps.toml differs from $(FOLD_TOP)/bumps.toml: copy it over"; exit 1; }

# Scan enable across the routed hierarchy, in shift at both corners
scan-enable-fold: $(FOLD_FINAL)/finish.stamp $(PARTITION_VIEWS)
	@for corner in slow fast; do \
	  env LEVEL=wdec_fold BUILD_DIR=$(FOLD_FINAL) CORNER=$$corner REPORT=$(FOLD_FINAL)/reports/scan_enable.$$corner.rpt \
	    $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/scan_enable_routed.tcl || exit 1; done

# The specification's bar on SLVT cells over the fold's routed netlists,
# each stage partition counted four times
slvt-share-fold: route-wdec_fold
	$(PYTHON) scripts/slvt_share.py 25 wdec=$(FOLD_FINAL)/final.v \
	  wdec_stage=$(LAYOUT_DIR)/wdec_stage/final.vx4 wdec_scale=$(LAYOUT_DIR)/wdec_scale/final.v

# The fold's routed netlist against its patched RTL
equivalence-routed-fold: route-wdec_fold
	SYNTH_DIR=$(SYNTH_DIR) EQCHECK_TOP=wdec EQCHECK_CLOCKS="$(EQCHECK_CLOCKS_wdec)" EQCHECK_DIR=build/eqcheck/routed \
	  tools/eqcheck.sh wdec_fold $(FOLD_FINAL)/final.v

# ============================================================================
# Picture of the fold's routed top
# ============================================================================
FOLD_PICTURE := $(PICTURE_DIR)/wdec_fold_routed.png
$(FOLD_PICTURE): $(FOLD_FINAL)/final.def $(PICTURE_BLOCKS) flow/picture.py
	$(LAYOUT_PYTHON) flow/picture.py $@ $(filter %.def,$^)

.PHONY: picture-fold
picture-fold: $(FOLD_PICTURE)
pictures: $(FOLD_PICTURE)

# ============================================================================
# Floorplan check
# ============================================================================
# The placed and the routed top against the fold's floorplan table. The
# negative run feeds the check a copy of the placed layout with u_stage0
# turned back to R0, and passes only if the check refuses it.
.PHONY: floorplan-check-fold floorplan-check-fold-routed floorplan-check-fold-negative
floorplan-check-fold: $(FOLD_TOP)/place.stamp
	env LEVEL=wdec_fold DESIGN=$(FOLD_TOP)/placed.odb $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/check_fold.tcl

floorplan-check-fold-routed: $(FOLD_FINAL)/finish.stamp
	env LEVEL=wdec_fold DESIGN=$(FOLD_FINAL)/final.odb $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/check_fold.tcl

floorplan-check-fold-negative: $(FOLD_TOP)/place.stamp
	@mkdir -p build/negative
	@sed -E 's/^( +- u_stage0 wdec_stage \+ FIXED \( [0-9]+ [0-9]+ \)) FS ;/\1 N ;/' $(FOLD_TOP)/placed.def > build/negative/wdec_fold_r0.def
	@grep -Eq '^ +- u_stage0 wdec_stage \+ FIXED \( [0-9]+ [0-9]+ \) N ;' build/negative/wdec_fold_r0.def || { echo "the bad input was not made"; exit 1; }
	@if env LEVEL=wdec_fold DESIGN=build/negative/wdec_fold_r0.def $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/check_fold.tcl \
	    > build/negative/wdec_fold_r0.log 2>&1; then echo "the check passed u_stage0 in R0"; exit 1; fi
	@grep -E '^MISS' build/negative/wdec_fold_r0.log
	@echo "the check refused u_stage0 in R0"

# ============================================================================
# Scan shift and the four-state reset on the routed fold
# ============================================================================
# The top's own chains with the partitions as shells, then every chain
# through the assembled hierarchy of routed netlists. The partitions' chains
# are those of their released layouts.
FOLD_NETLISTS    := $(LAYOUT_DIR)/wdec_stage/final.v $(LAYOUT_DIR)/wdec_scale/final.v $(FOLD_FINAL)/final.v
FOLD_SCAN_CHAINS := --chains $(FOLD_TOP)/reports/scan_chains.tsv \
  --chains $(call scan_record,wdec_stage)=3,4 \
  --chains $(call scan_record,wdec_stage)=5,6 \
  --chains $(call scan_record,wdec_stage)=7,8 \
  --chains $(call scan_record,wdec_stage)=9,10 \
  --chains $(call scan_record,wdec_scale)=11,12

.PHONY: scan-shift-fold scan-shift-fold-top scan-shift-fold-assembled reset-x-fold
scan-shift-fold: scan-shift-fold-top scan-shift-fold-assembled

scan-shift-fold-top: $(FOLD_FINAL)/finish.stamp
	$(call scan_shift,fold,--top wdec --netlist $(FOLD_FINAL)/final.v \
	  $(foreach part,$(SCAN_PARTS),--shell $(LAYOUT_DIR)/$(part)/final.v) --chains $(FOLD_TOP)/reports/scan_chains.tsv)

scan-shift-fold-assembled: $(FOLD_FINAL)/finish.stamp
	$(call scan_shift,fold_assembled,--top wdec \
	  $(foreach netlist,$(FOLD_NETLISTS),--netlist $(netlist)) $(FOLD_SCAN_CHAINS))

reset-x-fold: $(SIM_DIR)/cells/.done tests/reset_x/reset_x_tb.sv $(FOLD_FINAL)/finish.stamp
	$(POPPY) sim -nospecify --timescale 1ns/1ps --top reset_x_tb --threads $(SIM_THREADS) \
	  $(SIM_DIR)/cells/*.v sim/fakeram_256x128.v $(FOLD_NETLISTS) tests/reset_x/reset_x_tb.sv \
	  > $(SIM_DIR)/reset_x_fold.log 2>&1 || { tail -n 30 $(SIM_DIR)/reset_x_fold.log; exit 1; }
	grep -q "RESET X PASS" $(SIM_DIR)/reset_x_fold.log
	tail -n 2 $(SIM_DIR)/reset_x_fold.log
