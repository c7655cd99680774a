# ============================================================================
# grade.mk  The 1.2 GHz grade: rev C's function closed at 833 ps, as three
#           levels of their own (synthesis by gatesyn, layout by laypnr)
# ============================================================================

# Each grade level implements one module of rev C's patched RTL under a
# level name of its own. Its design file, constraints, layout settings and
# sign-off configuration carry the level's name; its folders under build/
# do too, and its partitions' views stand in a folder of their own, named
# by module as the top's netlist instantiates them.
GRADE_PARTITIONS := wdec_stage_1200 wdec_scale_1200
GRADE_LEVELS     := wdec_1200 $(GRADE_PARTITIONS)
GRADE_VIEW_DIR   := $(LAYOUT_DIR)/views_1200

GRADE_MODULE_wdec_1200       := wdec
GRADE_MODULE_wdec_stage_1200 := wdec_stage
GRADE_MODULE_wdec_scale_1200 := wdec_scale

# ============================================================================
# Synthesis
# ============================================================================

define grade_synth
SYNTH_RTL_$(1) := $$(call synth_files,designs/$(1).json)

$(SYNTH_DIR)/$(1)/synth.stamp: tools/synth.tcl constraints/$(1).func.sdc designs/$(1).json $(REVC_SRC)/patched.stamp
	@mkdir -p $$(@D)
	@$(IF_CHANGED) $$@ tools/synth.tcl constraints/$(1).func.sdc $$(SYNTH_RTL_$(1)) -- sh -c '$(GATESYN) tools/synth.tcl \
	  -top        $(GRADE_MODULE_$(1)) \
	  -sdc        constraints/$(1).func.sdc \
	  -out        $$(@D) \
	  -rtl        "$$(SYNTH_RTL_$(1))" \
	  -blackboxes "$(SYNTH_BLACKBOXES_$(GRADE_MODULE_$(1)))" \
	  -parameters "$(SYNTH_PARAMETERS)" \
	  -resets     "$(SYNTH_RESETS_$(GRADE_MODULE_$(1)))" \
	  -vts        "$(SYNTH_VTS)" \
	  -effort     $(SYNTH_EFFORT) \
	  -threads    $(SYNTH_THREADS) \
	  > $$(@D)/synth.log 2>&1 || { tail -n 20 $$(@D)/synth.log; exit 1; }; \
	  grep -h "FLOW-040" $$(@D)/synth.log; cat $$(@D)/summary.rpt'

$(SYNTH_DIR)/$(1)/netlist.v: $(SYNTH_DIR)/$(1)/synth.stamp ;

.PHONY: synth-$(1) equivalence-$(1)
synth-$(1): $(SYNTH_DIR)/$(1)/netlist.v

equivalence-$(1): $(SYNTH_DIR)/$(1)/netlist.v
	SYNTH_DIR=$(SYNTH_DIR) EQCHECK_TOP=$(GRADE_MODULE_$(1)) EQCHECK_CLOCKS="$(EQCHECK_CLOCKS_$(GRADE_MODULE_$(1)))" \
	  tools/eqcheck.sh $(1)
endef

$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_synth,$(level))))

# ============================================================================
# Partitions: floorplan to GDS
# ============================================================================
# The grade's settings and shift constraints read the 1.1 GHz level's, so
# those files are inputs of the steps too.
$(eval $(call partition_layout,wdec_stage_1200,flow/wdec_stage.cfg.tcl))
$(eval $(call partition_layout,wdec_scale_1200,$(LAYOUT_DIR)/wdec_stage_1200/floorplan.stamp flow/wdec_scale.cfg.tcl))
$(foreach level,$(GRADE_PARTITIONS),$(eval $(LAYOUT_DIR)/$(level)/place.stamp: constraints/$(GRADE_MODULE_$(level)).shift.sdc))
$(foreach level,$(GRADE_PARTITIONS),$(eval $(call level_route,$(level),,)))
$(foreach level,$(GRADE_PARTITIONS),$(eval $(call partition_route,$(level))))

# equivalence-placed-LEVEL proves the grade's module
$(foreach level,$(GRADE_PARTITIONS),$(eval equivalence-placed-$(level): export EQCHECK_TOP := $(GRADE_MODULE_$(level))))

# Views of the routed partitions, one corner a session, in the grade's folder
grade_view_step = $(IF_CHANGED) $@ $(2) -- \
  env LEVEL=$(1) CORNER=$(3) VIEW_STAGE=final $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/views.tcl \
  > $(GRADE_VIEW_DIR)/$(1).$(3).log 2>&1 || { tail -n 30 $(GRADE_VIEW_DIR)/$(1).$(3).log; exit 1; }

define grade_views
$(GRADE_VIEW_DIR)/$(1).$(2).stamp: $(LAYOUT_DIR)/$(1)/finish.stamp flow/views.tcl $(LAYOUT_COMMON) constraints/$(1).func.sdc \
    flow/$(GRADE_MODULE_$(1)).cfg.tcl
	@mkdir -p $(GRADE_VIEW_DIR)
	@$$(call grade_view_step,$(1),$$^ $(LAYOUT_DIR)/$(1)/final.odb $(LAYOUT_DIR)/$(1)/final.spef,$(2))
endef
$(foreach level,$(GRADE_PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call grade_views,$(level),$(corner)))))

GRADE_VIEWS := $(foreach level,$(GRADE_PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(GRADE_VIEW_DIR)/$(level).$(corner).stamp))
$(foreach level,$(GRADE_PARTITIONS),$(eval $(GRADE_VIEW_DIR)/$(GRADE_MODULE_$(level)).lef: $(GRADE_VIEW_DIR)/$(level).slow.stamp))

# ============================================================================
# Top: floorplan to GDS in rev C's die
# ============================================================================
GRADE_TOP      := $(LAYOUT_DIR)/wdec_1200
GRADE_TOP_SDC  := constraints/wdec_1200.func.sdc constraints/wdec_1200.shift.sdc constraints/wdec.shift.sdc
GRADE_FROZEN   := $(LAYOUT_DIR)/wdec_revc/final.def

$(LAYOUT_DIR)/wdec_revc/final.def: $(LAYOUT_DIR)/wdec_revc/finish.stamp

$(GRADE_TOP)/floorplan.stamp: $(SYNTH_DIR)/wdec_1200/netlist.v flow/floorplan_top.tcl flow/wdec_1200.cfg.tcl flow/wdec.cfg.tcl \
    constraints/wdec_1200.func.sdc $(LAYOUT_COMMON) $(GRADE_VIEWS) $(GRADE_FROZEN)
	@mkdir -p $(GRADE_TOP)
	@$(call layout_step,wdec_1200,$^,,floorplan_top)

$(GRADE_TOP)/scan_swap.stamp: $(GRADE_TOP)/floorplan.stamp flow/scan_swap.tcl $(LAYOUT_COMMON)
	@$(call layout_step,wdec_1200,$^ $(GRADE_TOP)/1_floorplan.odb,,scan_swap)

$(GRADE_TOP)/taps.stamp: $(GRADE_TOP)/scan_swap.stamp flow/taps.tcl $(LAYOUT_COMMON)
	@$(call layout_step,wdec_1200,$^ $(GRADE_TOP)/2_scan.odb,,taps)

$(GRADE_TOP)/pdn.stamp: $(GRADE_TOP)/taps.stamp flow/pdn.tcl $(LAYOUT_COMMON)
	@$(call layout_step,wdec_1200,$^ $(GRADE_TOP)/3_taps.odb,,pdn)

$(GRADE_TOP)/place.stamp: $(GRADE_TOP)/pdn.stamp flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON) $(GRADE_TOP_SDC)
	@$(call layout_step,wdec_1200,$^ $(GRADE_TOP)/4_pdn.odb,STRICT=1,place)

$(GRADE_TOP)/placed.def: $(GRADE_TOP)/place.stamp

GRADE_BLOCKS := $(foreach level,$(GRADE_PARTITIONS),$(GRADE_VIEW_DIR)/$(GRADE_MODULE_$(level)).lef $(LAYOUT_DIR)/$(level)/final.gds)
$(eval $(call level_route,wdec_1200,$(foreach level,$(GRADE_PARTITIONS),--block $(GRADE_VIEW_DIR)/$(GRADE_MODULE_$(level)).lef=$(LAYOUT_DIR)/$(level)/final.gds),$(GRADE_BLOCKS)))
$(foreach step,cts global_route route finish,$(eval $(GRADE_TOP)/$(step).stamp: $(GRADE_TOP_SDC)))

.PHONY: place-wdec_1200 route-1200
place-wdec_1200: $(GRADE_TOP)/place.stamp
route-1200: $(addprefix route-,$(GRADE_PARTITIONS) wdec_1200)

# ============================================================================
# Flat timing across the grade's hierarchy
# ============================================================================
# Every level's extracted parasitics, both corners and both modes, as for
# rev A; all four run, and the step fails after them if any missed
FLAT_1200 := $(foreach mode,func shift,$(foreach corner,slow fast,flat-timing-1200-$(mode)-$(corner)))
.PHONY: flat-timing-1200 $(FLAT_1200)
flat-timing-1200: $(GRADE_TOP)/finish.stamp $(GRADE_VIEWS)
	@failed=""; for run in $(FLAT_1200); do $(MAKE) --no-print-directory $$run || failed="$$failed $$run"; done; \
	  if [ -n "$$failed" ]; then echo "grade flat timing missed in:$$failed"; exit 1; fi
$(FLAT_1200): flat-timing-1200-%: $(GRADE_TOP)/finish.stamp $(GRADE_VIEWS)
	env LEVEL=wdec_1200 CORNER=$(lastword $(subst -, ,$*)) MODE=$(firstword $(subst -, ,$*)) FLAT_STAGE=routed \
	  FLAT_DIR=$(GRADE_TOP)/flat/$(firstword $(subst -, ,$*)).$(lastword $(subst -, ,$*)) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/flat_timing.tcl

# ============================================================================
# Sign-off of the grade's levels
# ============================================================================
# The partitions first, since the top reads their runs
.PHONY: $(addprefix signoff-,$(GRADE_LEVELS))
$(addprefix signoff-,$(GRADE_PARTITIONS)): signoff-%: route-%
	signoff run signoff/$*.toml --out $(SIGNOFF_DIR)/full_$* -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-wdec_1200: route-wdec_1200 $(GRADE_VIEWS)
	signoff run signoff/wdec_1200.toml --out $(SIGNOFF_DIR)/full_wdec_1200 -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Each view session writes its corner's timing view beside its stamp, and
# the slow one the abstract, netlist and parasitics
$(foreach level,$(GRADE_PARTITIONS),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(GRADE_VIEW_DIR)/$(GRADE_MODULE_$(level)).$(corner).lib: $(GRADE_VIEW_DIR)/$(level).$(corner).stamp)))
$(foreach level,$(GRADE_PARTITIONS),$(eval $(GRADE_VIEW_DIR)/$(GRADE_MODULE_$(level)).v $(GRADE_VIEW_DIR)/$(GRADE_MODULE_$(level)).spef: \
  $(GRADE_VIEW_DIR)/$(level).slow.stamp))

# ============================================================================
# The grade's own checks on the routed design
# ============================================================================
# The committed bump feed points must be those of the grade's grid
.PHONY: bumps-check-1200 scan-enable-1200 slvt-share-1200 floorplan-check-1200 insertion-delay-1200 equivalence-routed-1200
bumps-check-1200: $(GRADE_TOP)/pdn.stamp
	@diff -u signoff/wdec_1200.bumps.toml $(GRADE_TOP)/bumps.toml \
	  && echo "signoff/wdec_1200.bumps.toml equals the grid's feed points" \
	  || { echo "signoff/wdec_1200.bumps.toml differs from $(GRADE_TOP)/bumps.toml: copy it over"; exit 1; }

# Scan enable across the routed hierarchy, in shift at both corners
scan-enable-1200: $(GRADE_TOP)/finish.stamp $(GRADE_VIEWS)
	@for corner in slow fast; do \
	  env LEVEL=wdec_1200 CORNER=$$corner REPORT=$(GRADE_TOP)/reports/scan_enable.$$corner.rpt \
	    $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/scan_enable_routed.tcl || exit 1; done

# The specification's bar on SLVT cells over the grade's routed netlists,
# each stage partition counted four times
slvt-share-1200: route-1200
	$(PYTHON) scripts/slvt_share.py 25 wdec=$(GRADE_TOP)/final.v \
	  wdec_stage=$(LAYOUT_DIR)/wdec_stage_1200/final.vx4 wdec_scale=$(LAYOUT_DIR)/wdec_scale_1200/final.v

floorplan-check-1200: $(addprefix floorplan-check-,$(GRADE_PARTITIONS))

insertion-delay-1200: $(addprefix insertion-delay-,$(GRADE_PARTITIONS))

# Each routed netlist of the grade against rev C's patched RTL, as the
# synthesis's reference holds it
equivalence-routed-1200: route-1200
	@for level in $(GRADE_LEVELS); do \
	  case $$level in wdec_1200) top=wdec ;; wdec_stage_1200) top=wdec_stage ;; *) top=wdec_scale ;; esac; \
	  clocks="clk"; [ $$top = wdec ] && clocks="clk cfg_clk"; \
	  SYNTH_DIR=$(SYNTH_DIR) EQCHECK_TOP=$$top EQCHECK_CLOCKS="$$clocks" EQCHECK_DIR=build/eqcheck/routed \
	    tools/eqcheck.sh $$level $(LAYOUT_DIR)/$$level/final.v || exit 1; done

# ============================================================================
# Picture of the grade's routed top
# ============================================================================
GRADE_PICTURE := $(PICTURE_DIR)/wdec_1200_routed.png
$(GRADE_PICTURE): $(GRADE_TOP)/final.def $(foreach level,$(GRADE_PARTITIONS),$(LAYOUT_DIR)/$(level)/final.def) flow/picture.py
	$(LAYOUT_PYTHON) flow/picture.py $@ $(filter %.def,$^)

.PHONY: picture-1200
picture-1200: $(GRADE_PICTURE)
pictures: $(GRADE_PICTURE)

# Worst slack at each interface of the routed top, rev C's and the grade's,
# both modes and corners, one corner a session
GRADE_INTERFACE_DIR  := $(GRADE_TOP)/reports/interfaces
GRADE_INTERFACE_RUNS := $(foreach revision,revc 1200,$(foreach mode,func shift,$(foreach corner,slow fast,$(revision).$(mode).$(corner))))

.PHONY: interface-slack-1200
interface-slack-1200: $(GRADE_TOP)/finish.stamp $(LAYOUT_DIR)/wdec_revc/finish.stamp
	@mkdir -p $(GRADE_INTERFACE_DIR)
	@for run in $(GRADE_INTERFACE_RUNS); do \
	  set -- $$(echo $$run | tr . ' '); \
	  if [ $$1 = revc ]; then level="LEVEL=wdec BUILD_DIR=$(LAYOUT_DIR)/wdec_revc SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT)"; \
	  else level="LEVEL=wdec_1200"; fi; \
	  env $$level MODE=$$2 CORNER=$$3 REPORT=$(GRADE_INTERFACE_DIR)/$$run.rpt \
	    $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/interface_slack.tcl \
	    > $(GRADE_INTERFACE_DIR)/$$run.log 2>&1 || { tail -n 30 $(GRADE_INTERFACE_DIR)/$$run.log; exit 1; }; \
	  cat $(GRADE_INTERFACE_DIR)/$$run.rpt; done

# The grade's testbench at 833 ps on rev C's patched RTL, through the
# sign-off's function checks; coverage and mutants run in its whole sign-off
.PHONY: bench-1200
bench-1200: revc-sources
	signoff run signoff/wdec_1200.toml --only lock,design,bench --out $(SIGNOFF_DIR)/bench_wdec_1200 -j $(BENCH_THREADS)

# No figure of the 909 ps period may stand in the grade's constraints or in
# the files that they source (comments aside). The negative run feeds the
# check a copy of the top's constraints with the 1.1 GHz crossing bound, and
# passes only if the check refuses it.
GRADE_SDC := $(foreach level,$(GRADE_LEVELS),constraints/$(level).func.sdc constraints/$(level).shift.sdc)
.PHONY: constraints-check-1200 constraints-check-1200-negative
constraints-check-1200:
	$(PYTHON) scripts/period_literals.py 909 $(GRADE_SDC)

constraints-check-1200-negative:
	@mkdir -p build/negative
	@sed 's/^set crossing_bound 833$$/set crossing_bound 909/' constraints/wdec_1200.func.sdc > build/negative/wdec_1200.func.sdc
	@grep -q '^set crossing_bound 909$$' build/negative/wdec_1200.func.sdc || { echo "the bad input was not made"; exit 1; }
	@if $(PYTHON) scripts/period_literals.py 909 build/negative/wdec_1200.func.sdc; then \
	  echo "the check did not refuse a crossing bound of 909 ps"; exit 1; fi
	@echo "the check refused a crossing bound of 909 ps"
