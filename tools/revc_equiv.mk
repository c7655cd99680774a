# ============================================================================
# revc_equiv.mk  Rev C's RTL against the frozen RTL, by eqcheck
# ============================================================================

# Both sides are synthesized without inferred clock gates, each netlist is
# proven against its own RTL, and the two netlists are then compared register
# by register. Needs tools.mk (SYNTH_RTL_wdec) and eco/revc.mk (REVC_SRC).
REVC_EQUIV_DIR     ?= build/revc_equiv
REVC_EQUIV_THREADS ?= 3
REVC_EQUIV_RTL     := $(patsubst rtl/%,$(REVC_SRC)/rtl/%,$(SYNTH_RTL_wdec))

revc_equiv_synth = $(GATESYN) tools/synth_equiv.tcl \
  -top        wdec \
  -sdc        constraints/wdec.func.sdc \
  -out        $(@D) \
  -rtl        "$(1)" \
  -blackboxes "$(SYNTH_BLACKBOXES_wdec)" \
  -resets     "$(SYNTH_RESETS_wdec)" \
  -threads    $(REVC_EQUIV_THREADS) \
  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }

$(REVC_EQUIV_DIR)/frozen/netlist.v: tools/synth_equiv.tcl constraints/wdec.func.sdc $(SYNTH_RTL_wdec)
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call revc_equiv_synth,$(SYNTH_RTL_wdec))

$(REVC_EQUIV_DIR)/patched/netlist.v: tools/synth_equiv.tcl constraints/wdec.func.sdc $(REVC_SRC)/patched.stamp
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call revc_equiv_synth,$(REVC_EQUIV_RTL))

.PHONY: revc-equivalence
revc-equivalence: $(REVC_EQUIV_DIR)/frozen/netlist.v $(REVC_EQUIV_DIR)/patched/netlist.v tools/eqcheck_revc.sh
	EQCHECK_THREADS=$(REVC_EQUIV_THREADS) EQCHECK_CLOCKS="$(EQCHECK_CLOCKS_wdec)" \
	  tools/eqcheck_revc.sh $(REVC_EQUIV_DIR) 2>&1 | tee $(REVC_EQUIV_DIR)/equivalence.log; \
	  exit $${PIPESTATUS[0]}
	$(PYTHON) scripts/revc_points.py $(REVC_EQUIV_DIR)/check/differing_points.txt
