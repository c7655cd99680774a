# ============================================================================
# eco.mk  Rev B and rev C ECOs of the top, run by laypnr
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

# ============================================================================
# Rev C functional ECO of the top
# ============================================================================

# Rev C changes the register port's counters (eco/revc). Its top is
# synthesized from the patched copy of the RTL with rev A's script and
# options. The netlist stands in build/synth/wdec_revc/wdec, laid out as a
# level's synthesis folder, so that tools/eqcheck.sh proves against it.
REVC_SYNTH_ROOT  := $(SYNTH_DIR)/wdec_revc
REVC_SYNTH_DIR   := $(REVC_SYNTH_ROOT)/wdec
REVC_SYNTH_RTL   := $(call synth_files,designs/wdec_revc.json)

$(REVC_SYNTH_DIR)/synth.stamp: tools/synth.tcl constraints/wdec.func.sdc designs/wdec_revc.json \
    build/revc/src/patched.stamp
	@mkdir -p $(@D)
	@$(IF_CHANGED) $@ tools/synth.tcl constraints/wdec.func.sdc $(REVC_SYNTH_RTL) -- sh -c '$(GATESYN) tools/synth.tcl \
	  -top        wdec \
	  -sdc        constraints/wdec.func.sdc \
	  -out        $(@D) \
	  -rtl        "$(REVC_SYNTH_RTL)" \
	  -blackboxes "$(SYNTH_BLACKBOXES_wdec)" \
	  -parameters "$(SYNTH_PARAMETERS)" \
	  -resets     "$(SYNTH_RESETS_wdec)" \
	  -vts        "$(SYNTH_VTS)" \
	  -effort     $(SYNTH_EFFORT) \
	  -threads    $(SYNTH_THREADS) \
	  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }; \
	  grep -h "FLOW-040" $(@D)/synth.log; cat $(@D)/summary.rpt'

$(REVC_SYNTH_DIR)/netlist.v: $(REVC_SYNTH_DIR)/synth.stamp ;

.PHONY: synth-wdec_revc
synth-wdec_revc: $(REVC_SYNTH_DIR)/netlist.v

# ----------------------------------------------------------------------------
# Patch of rev B's routed database
# ----------------------------------------------------------------------------
# The patch is computed from rev B's final netlist and the new one, and
# applied to rev B's final database by the edit step. The top's own route
# and finish steps then run on rev C's folder, with rev B's constraints.
# REVC_LAYOUT_DIR and REVC_START point a run at another folder or at another
# copy of rev B, whose final database has its .spef, .def and .v beside it.
REVB_DIR         := $(LAYOUT_DIR)/wdec_revb
REVC_LAYOUT_DIR  ?= $(LAYOUT_DIR)/wdec_revc
REVC_START       ?= $(REVB_DIR)/final.odb
REVC_PATCH       := $(REVC_LAYOUT_DIR)/patch.txt
REVC_CELL_LIMIT  := 500

$(REVB_DIR)/final.v: $(REVB_DIR)/finish.stamp

revc_step = $(IF_CHANGED) $@ $(2) -- \
  env LEVEL=wdec BUILD_DIR=$(REVC_LAYOUT_DIR) VIEWS_DIR=$(ECO_VIEW_DIR) ECO_START=$(REVC_START) \
  ECO_PATCH=$(REVC_PATCH) SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT) \
  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/$(1).tcl \
  > $(REVC_LAYOUT_DIR)/$(1).log 2>&1 || { tail -n 30 $(REVC_LAYOUT_DIR)/$(1).log; exit 1; }

# Scan ports are rewired by the layout, and scan_en is held low, as in the
# equivalence check
$(REVC_LAYOUT_DIR)/patch.stamp: $(REVC_SYNTH_DIR)/synth.stamp $(REVC_START:.odb=.v) $(REVC_START:.odb=.def) \
    scripts/eco_patch.py
	@mkdir -p $(REVC_LAYOUT_DIR)/reports
	@$(IF_CHANGED) $@ $^ $(REVC_SYNTH_DIR)/netlist.v $(REVC_SYNTH_DIR)/libraries.txt $(REVC_SYNTH_DIR)/reference.v.boxes -- \
	  $(PYTHON) scripts/eco_patch.py $(REVC_START:.odb=.v) $(REVC_SYNTH_DIR)/netlist.v --top wdec \
	  --liberty-list $(REVC_SYNTH_DIR)/libraries.txt --boxes $(REVC_SYNTH_DIR)/reference.v.boxes \
	  --def $(REVC_START:.odb=.def) --hold scan_en=0 --skip 'scan_in*' --skip 'scan_out*' \
	  --prefix revc_patch --limit $(REVC_CELL_LIMIT) --out $(REVC_PATCH) --report $(REVC_LAYOUT_DIR)/reports/patch.rpt \
	  > $(REVC_LAYOUT_DIR)/patch.log 2>&1 || { tail -n 30 $(REVC_LAYOUT_DIR)/patch.log; exit 1; }

$(REVC_LAYOUT_DIR)/edit.stamp: $(REVC_LAYOUT_DIR)/patch.stamp $(REVC_START) $(REVC_START:.odb=.spef) \
    flow/eco_revc_edit.tcl $(ROUTE_COMMON) $(ECO_SDC) $(ECO_VIEW_STAMPS)
	@$(call revc_step,eco_revc_edit,$^ $(REVC_PATCH) $(ECO_VIEW_LIBS))

$(REVC_LAYOUT_DIR)/route.stamp: $(REVC_LAYOUT_DIR)/edit.stamp flow/route.tcl $(ROUTE_COMMON) $(ECO_SDC)
	@$(call revc_step,route,$^ $(REVC_LAYOUT_DIR)/6_grt.odb)

$(REVC_LAYOUT_DIR)/finish.stamp: $(REVC_LAYOUT_DIR)/route.stamp flow/finish.tcl $(ROUTE_COMMON) $(ECO_SDC)
	@$(call revc_step,finish,$^ $(REVC_LAYOUT_DIR)/7_route.odb)

$(REVC_LAYOUT_DIR)/gds.stamp: $(REVC_LAYOUT_DIR)/finish.stamp flow/merge_gds.py $(ECO_BLOCKS)
	@$(IF_CHANGED) $@ $^ $(REVC_LAYOUT_DIR)/final.def -- \
	  $(LAYOUT_PYTHON) flow/merge_gds.py $(REVC_LAYOUT_DIR)/final.def $(REVC_LAYOUT_DIR)/final.gds \
	  $(foreach level,$(ROUTE_LEVELS),--block $(ECO_VIEW_DIR)/$(level).lef=$(ECO_BLOCK_DIR)/$(level)/final.gds) \
	  > $(REVC_LAYOUT_DIR)/merge_gds.log 2>&1 || { tail -n 30 $(REVC_LAYOUT_DIR)/merge_gds.log; exit 1; }

# Changed cells and rerouted nets between rev B and rev C
$(REVC_LAYOUT_DIR)/eco_record.stamp: $(REVC_LAYOUT_DIR)/finish.stamp scripts/eco_report.py $(REVC_START:.odb=.def)
	@$(IF_CHANGED) $@ $^ $(REVC_LAYOUT_DIR)/final.def -- \
	  $(LAYOUT_PYTHON) scripts/eco_report.py $(REVC_START:.odb=.def) $(REVC_LAYOUT_DIR)/final.def \
	  --out $(REVC_LAYOUT_DIR)/reports/eco_record.rpt > $(REVC_LAYOUT_DIR)/eco_report.log 2>&1 \
	  || { tail -n 30 $(REVC_LAYOUT_DIR)/eco_report.log; exit 1; }

# The routed netlist against the patched RTL, as rev A's routed proofs run
$(REVC_LAYOUT_DIR)/equivalence.stamp: $(REVC_LAYOUT_DIR)/finish.stamp $(REVC_SYNTH_DIR)/synth.stamp tools/eqcheck.sh
	@$(IF_CHANGED) $@ $^ $(REVC_LAYOUT_DIR)/final.v -- sh -c 'SYNTH_DIR=$(REVC_SYNTH_ROOT) \
	  EQCHECK_CLOCKS="$(EQCHECK_CLOCKS_wdec)" EQCHECK_DIR=$(REVC_LAYOUT_DIR)/eqcheck \
	  tools/eqcheck.sh wdec $(REVC_LAYOUT_DIR)/final.v > $(REVC_LAYOUT_DIR)/equivalence.log 2>&1 \
	  || { tail -n 30 $(REVC_LAYOUT_DIR)/equivalence.log; exit 1; }'

$(REVC_LAYOUT_DIR)/final.def $(REVC_LAYOUT_DIR)/final.odb $(REVC_LAYOUT_DIR)/final.spef \
  $(REVC_LAYOUT_DIR)/final.v: $(REVC_LAYOUT_DIR)/finish.stamp
$(REVC_LAYOUT_DIR)/final.gds: $(REVC_LAYOUT_DIR)/gds.stamp

.PHONY: route-wdec_revc signoff-wdec_revc
route-wdec_revc: $(REVC_LAYOUT_DIR)/gds.stamp $(REVC_LAYOUT_DIR)/eco_record.stamp $(REVC_LAYOUT_DIR)/equivalence.stamp
	@cat $(REVC_LAYOUT_DIR)/reports/patch.rpt $(REVC_LAYOUT_DIR)/reports/eco_record.rpt
	@tail -n 1 $(REVC_LAYOUT_DIR)/equivalence.log

# The whole sign-off of rev C reads the partitions' whole runs, as rev B's does
signoff-wdec_revc: route-wdec_revc
	signoff run signoff/wdec_revc.toml --out build/signoff/full_wdec_revc -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Slack by interface and flat timing of rev C
# ----------------------------------------------------------------------------
# Each interface's worst slack on rev B's final layout and on rev C's, both
# modes and corners, one corner a session
REVC_INTERFACE_DIR  := $(REVC_LAYOUT_DIR)/reports/interfaces
REVC_INTERFACE_RUNS := $(foreach revision,revb revc,$(foreach mode,func shift,$(foreach corner,slow fast,$(revision).$(mode).$(corner))))

.PHONY: interface-slack-revc
interface-slack-revc: $(REVC_LAYOUT_DIR)/finish.stamp $(REVB_DIR)/finish.stamp
	@mkdir -p $(REVC_INTERFACE_DIR)
	@for run in $(REVC_INTERFACE_RUNS); do \
	  set -- $$(echo $$run | tr . ' '); \
	  env LEVEL=wdec BUILD_DIR=$(LAYOUT_DIR)/wdec_$$1 SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT) \
	    MODE=$$2 CORNER=$$3 REPORT=$(REVC_INTERFACE_DIR)/$$run.rpt \
	    $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/interface_slack.tcl \
	    > $(REVC_INTERFACE_DIR)/$$run.log 2>&1 || { tail -n 30 $(REVC_INTERFACE_DIR)/$$run.log; exit 1; }; \
	  cat $(REVC_INTERFACE_DIR)/$$run.rpt; done

# Flat timing across the hierarchy, as for rev B; all four run, and the step
# fails after them if any missed
FLAT_REVC := $(foreach mode,func shift,$(foreach corner,slow fast,flat-timing-revc-$(mode)-$(corner)))
.PHONY: flat-timing-revc $(FLAT_REVC)
flat-timing-revc: $(REVC_LAYOUT_DIR)/finish.stamp $(PARTITION_VIEWS)
	@failed=""; for run in $(FLAT_REVC); do $(MAKE) --no-print-directory $$run || failed="$$failed $$run"; done; \
	  if [ -n "$$failed" ]; then echo "rev C flat timing missed in:$$failed"; exit 1; fi
$(FLAT_REVC): flat-timing-revc-%: $(REVC_LAYOUT_DIR)/finish.stamp $(PARTITION_VIEWS)
	env LEVEL=wdec BUILD_DIR=$(REVC_LAYOUT_DIR) SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT) \
	  CORNER=$(lastword $(subst -, ,$*)) MODE=$(firstword $(subst -, ,$*)) FLAT_STAGE=routed \
	  FLAT_DIR=$(REVC_LAYOUT_DIR)/flat/$(firstword $(subst -, ,$*)).$(lastword $(subst -, ,$*)) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/flat_timing.tcl

# Scan enable across the routed hierarchy of rev B and rev C, in shift at
# both corners, with rev B's constraints
.PHONY: scan-enable-revb scan-enable-revc
scan-enable-revb: $(ECO_DIR)/finish.stamp $(PARTITION_VIEWS)
	@for corner in slow fast; do \
	  env LEVEL=wdec BUILD_DIR=$(ECO_DIR) SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT) CORNER=$$corner \
	    REPORT=$(ECO_DIR)/reports/scan_enable.$$corner.rpt \
	    $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/scan_enable_routed.tcl || exit 1; done

scan-enable-revc: $(REVC_LAYOUT_DIR)/finish.stamp $(PARTITION_VIEWS)
	@for corner in slow fast; do \
	  env LEVEL=wdec BUILD_DIR=$(REVC_LAYOUT_DIR) SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT) CORNER=$$corner \
	    REPORT=$(REVC_LAYOUT_DIR)/reports/scan_enable.$$corner.rpt \
	    $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/scan_enable_routed.tcl || exit 1; done
