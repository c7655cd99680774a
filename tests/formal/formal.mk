# ============================================================================
# formal.mk  Proofs of rev C's event counters
# ============================================================================

FORMAL_DIR     ?= build/formal
FORMAL_COUNTER := tests/formal/revc_counters.sby
FORMAL_SOURCES := $(FORMAL_COUNTER) tests/formal/wdec_core_regs_props.sv rtl/wdec_sync.v

.PHONY: revc-proof revc-proof-frozen revc-proof-mutants

# Saturation, clear and increment rules of the patched counters, unbounded
revc-proof: $(REVC_SRC)/patched.stamp $(FORMAL_SOURCES)
	@mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/revc_patched $(FORMAL_COUNTER) patched > $(FORMAL_DIR)/revc_patched.log 2>&1 \
	  || { tail -n 30 $(FORMAL_DIR)/revc_patched.log; exit 1; }
	$(PYTHON) tests/formal/sby_result.py proof $(FORMAL_DIR)/revc_patched

# The same properties on the frozen counters have to break, each by a wrap
revc-proof-frozen: rtl/wdec_core_regs.v $(FORMAL_SOURCES)
	@mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/revc_frozen $(FORMAL_COUNTER) frozen > $(FORMAL_DIR)/revc_frozen.log 2>&1 \
	  || { tail -n 30 $(FORMAL_DIR)/revc_frozen.log; exit 1; }
	$(PYTHON) tests/formal/sby_result.py counterexample $(FORMAL_DIR)/revc_frozen \
	  --property u_props.u_group.no_wrap --property u_props.u_load.no_wrap \
	  --property u_props.u_drop.no_wrap --property u_props.u_stall.no_wrap

# Saturation mutants that no short simulation reaches must each break it
revc-proof-mutants: $(REVC_SRC)/patched.stamp $(FORMAL_SOURCES) tests/formal/saturation_mutants.sh
	tests/formal/saturation_mutants.sh $(REVC_SRC)/rtl/wdec_core_regs.v $(FORMAL_DIR)/mutants
