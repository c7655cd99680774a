# ============================================================================
# tools.mk  Synthesis and equivalence rules
# ============================================================================

GATESYN           ?= gatesyn
SYNTH_DIR         ?= build/synth
SYNTH_THREADS     ?= 4
SYNTH_EFFORT      ?= medium
SYNTH_VTS         ?= RVT LVT SLVT
SYNTH_PARAMETERS  ?=
PYTHON            ?= python3
SYNTH_LEVELS      := wdec wdec_stage wdec_scale

# The partitions are hardened apart, so the top sees them as black boxes
SYNTH_BLACKBOXES_wdec       := wdec_stage wdec_scale
SYNTH_BLACKBOXES_wdec_stage :=
SYNTH_BLACKBOXES_wdec_scale :=

SYNTH_RESETS_wdec           := rst_n cfg_rst_n
SYNTH_RESETS_wdec_stage     := rst_n
SYNTH_RESETS_wdec_scale     := rst_n

EQCHECK_CLOCKS_wdec       := clk cfg_clk
EQCHECK_CLOCKS_wdec_stage := clk
EQCHECK_CLOCKS_wdec_scale := clk

# ============================================================================
# Synthesis
# ============================================================================

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS))

synth: $(addprefix synth-,$(SYNTH_LEVELS))

$(foreach level,$(SYNTH_LEVELS),$(eval synth-$(level): $(SYNTH_DIR)/$(level)/netlist.v))

# Each level reads the RTL files that its design JSON lists, and is redone
# only when their content, the script or the constraints change.
synth_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SYNTH_RTL_wdec       := $(call synth_files,design.json)
SYNTH_RTL_wdec_stage := $(call synth_files,designs/wdec_stage.json)
SYNTH_RTL_wdec_scale := $(call synth_files,designs/wdec_scale.json)

$(SYNTH_DIR)/%/netlist.v: $(SYNTH_DIR)/%/synth.stamp ;

.SECONDEXPANSION:
$(SYNTH_DIR)/%/synth.stamp: tools/synth.tcl constraints/%.func.sdc $$(SYNTH_RTL_$$*)
	@mkdir -p $(@D)
	@scripts/if_changed.sh $@ $^ -- sh -c '$(GATESYN) tools/synth.tcl \
	  -top        $* \
	  -sdc        constraints/$*.func.sdc \
	  -out        $(@D) \
	  -rtl        "$(SYNTH_RTL_$*)" \
	  -blackboxes "$(SYNTH_BLACKBOXES_$*)" \
	  -parameters "$(SYNTH_PARAMETERS)" \
	  -resets     "$(SYNTH_RESETS_$*)" \
	  -vts        "$(SYNTH_VTS)" \
	  -effort     $(SYNTH_EFFORT) \
	  -threads    $(SYNTH_THREADS) \
	  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }; \
	  grep -h "FLOW-040" $(@D)/synth.log; cat $(@D)/summary.rpt'

# ============================================================================
# Equivalence of the synthesized netlist
# ============================================================================

.PHONY: equivalence $(addprefix equivalence-,$(SYNTH_LEVELS))

equivalence: $(addprefix equivalence-,$(SYNTH_LEVELS))

$(foreach level,$(SYNTH_LEVELS),$(eval equivalence-$(level): $(SYNTH_DIR)/$(level)/netlist.v))

$(addprefix equivalence-,$(SYNTH_LEVELS)): equivalence-%:
	SYNTH_DIR=$(SYNTH_DIR) EQCHECK_CLOCKS="$(EQCHECK_CLOCKS_$*)" tools/eqcheck.sh $*
