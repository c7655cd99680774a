# ============================================================================
# eco.mk  Rev B timing ECO of the top, run by laypnr
# ============================================================================

# Rev B starts from rev A's final database, which layout.mk builds from the
# committed files, and keeps its stages in a folder of its own. ECO_START,
# ECO_VIEW_DIR and ECO_BLOCK_DIR point a run at another copy of rev A, whose
# final database has its final.spef and final.def beside it.
ECO_DIR        ?= $(LAYOUT_DIR)/wdec_revb
ECO_START      ?= $(LAYOUT_DIR)/wdec/final.odb
ECO_VIEW_DIR   ?= $(VIEW_DIR)
ECO_BLOCK_DIR  ?= $(LAYOUT_DIR)
ECO_SDC_FUNC   := constraints/wdec_revb.func.sdc
ECO_SDC_SHIFT  := constraints/wdec_revb.shift.sdc

# Rev B's constraints read rev A's
ECO_SDC         := $(ECO_SDC_FUNC) $(ECO_SDC_SHIFT) constraints/wdec.func.sdc constraints/wdec.shift.sdc
ECO_VIEW_STAMPS := $(foreach level,$(ROUTE_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_DIR)/$(level).$(corner).stamp))
ECO_VIEW_LIBS   := $(ECO_VIEW_STAMPS:.stamp=.lib)
ECO_BLOCKS      := $(foreach level,$(ROUTE_LEVELS),$(ECO_VIEW_DIR)/$(level).lef $(ECO_BLOCK_DIR)/$(level)/final.gds)

# The route and finish steps are the top's own, run on the ECO's folder
eco_step = $(IF_CHANGED) $@ $(2) -- \
  env LEVEL=wdec BUILD_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEW_DIR) ECO_START=$(ECO_START) \
  SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT) \
  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/$(1).tcl \
  > $(ECO_DIR)/$(1).log 2>&1 || { tail -n 30 $(ECO_DIR)/$(1).log; exit 1; }

$(ECO_DIR)/edit.stamp: $(ECO_START) $(ECO_START:.odb=.spef) flow/eco_revb_edit.tcl $(ROUTE_COMMON) \
    $(ECO_SDC) $(ECO_VIEW_STAMPS)
	@mkdir -p $(ECO_DIR)
	@$(call eco_step,eco_revb_edit,$^ $(ECO_VIEW_LIBS))

$(ECO_DIR)/route.stamp: $(ECO_DIR)/edit.stamp flow/route.tcl $(ROUTE_COMMON) $(ECO_SDC)
	@$(call eco_step,route,$^ $(ECO_DIR)/6_grt.odb)

$(ECO_DIR)/finish.stamp: $(ECO_DIR)/route.stamp flow/finish.tcl $(ROUTE_COMMON) $(ECO_SDC)
	@$(call eco_step,finish,$^ $(ECO_DIR)/7_route.odb)

$(ECO_DIR)/gds.stamp: $(ECO_DIR)/finish.stamp flow/merge_gds.py $(ECO_BLOCKS)
	@$(IF_CHANGED) $@ $^ $(ECO_DIR)/final.def -- \
	  $(LAYOUT_PYTHON) flow/merge_gds.py $(ECO_DIR)/final.def $(ECO_DIR)/final.gds \
	  $(foreach level,$(ROUTE_LEVELS),--block $(ECO_VIEW_DIR)/$(level).lef=$(ECO_BLOCK_DIR)/$(level)/final.gds) \
	  > $(ECO_DIR)/merge_gds.log 2>&1 || { tail -n 30 $(ECO_DIR)/merge_gds.log; exit 1; }

# Changed cells, rerouted nets and ingress wires between rev A and rev B
$(ECO_DIR)/eco_record.stamp: $(ECO_DIR)/finish.stamp scripts/eco_report.py $(ECO_START:.odb=.def)
	@$(IF_CHANGED) $@ $^ $(ECO_DIR)/final.def -- \
	  $(LAYOUT_PYTHON) scripts/eco_report.py $(ECO_START:.odb=.def) $(ECO_DIR)/final.def \
	  --out $(ECO_DIR)/reports/eco_record.rpt > $(ECO_DIR)/eco_report.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/eco_report.log; exit 1; }

$(ECO_DIR)/final.def $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef: $(ECO_DIR)/finish.stamp
$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.stamp

.PHONY: route-wdec_revb signoff-wdec_revb
route-wdec_revb: $(ECO_DIR)/gds.stamp $(ECO_DIR)/eco_record.stamp
	@cat $(ECO_DIR)/reports/eco_record.rpt

# The whole sign-off of rev B reads the partitions' whole runs, as the top's
# does, so it follows signoff-wdec_stage and signoff-wdec_scale
signoff-wdec_revb: route-wdec_revb
	signoff run signoff/wdec_revb.toml --out build/signoff/full_wdec_revb -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Flat timing of rev B across the hierarchy, both modes and corners, as for
# rev A; all four run, and the step fails after them if any missed
FLAT_REVB := $(foreach mode,func shift,$(foreach corner,slow fast,flat-timing-revb-$(mode)-$(corner)))
.PHONY: flat-timing-revb $(FLAT_REVB)
flat-timing-revb: $(ECO_DIR)/finish.stamp $(PARTITION_VIEWS)
	@failed=""; for run in $(FLAT_REVB); do $(MAKE) --no-print-directory $$run || failed="$$failed $$run"; done; \
	  if [ -n "$$failed" ]; then echo "rev B flat timing missed in:$$failed"; exit 1; fi
$(FLAT_REVB): flat-timing-revb-%: $(ECO_DIR)/finish.stamp $(PARTITION_VIEWS)
	env LEVEL=wdec BUILD_DIR=$(ECO_DIR) SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT) \
	  CORNER=$(lastword $(subst -, ,$*)) MODE=$(firstword $(subst -, ,$*)) FLAT_STAGE=routed \
	  FLAT_DIR=build/flat/revb.$(firstword $(subst -, ,$*)).$(lastword $(subst -, ,$*)) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/flat_timing.tcl
