# ============================================================================
# fold_a1.mk  Stepping A1's directed tests on both steppings' RTL
# ============================================================================

FOLD_A1_DESIGN       := designs/wdec_fold_a1.json
FOLD_A1_NEGATIVE_DIR := $(FOLD_A1_DIR)/negative
FOLD_A1_NEGATIVE_RTL ?= $(FOLD_SRC)/rtl
FOLD_A1_DIRECTED_DIR ?= $(FOLD_A1_DIR)/directed
FOLD_A1_DIRECTED_RTL ?= $(FOLD_A1_SRC)/rtl
FOLD_A1_BENCH_JOBS   ?= 4
FOLD_A1_WRAPPER      := tests/fold_a1/wdec_preset_tb.sv
FOLD_A1_CELL_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                        $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# Tests whose outcome differs between the steppings, and the mismatch that
# each must report on the released fold's RTL
FOLD_A1_DIFFERING := disabled_load disabled_cut enable_race stepping_read stepping_write
FOLD_A1_MISMATCH_disabled_load  := ERROR .*: disabled load .*: DROP_COUNT grew by 1, expected 0
FOLD_A1_MISMATCH_disabled_cut   := ERROR .*: disabled load header cutting a decode packet .*: DROP_COUNT grew by 2, expected 1
FOLD_A1_MISMATCH_enable_race    := ERROR .*: load of entry .*: discarded and counted
FOLD_A1_MISMATCH_stepping_read  := ERROR .*: STEPPING: register 2 reads 00000000, expected 000000a1
FOLD_A1_MISMATCH_stepping_write := ERROR .*: STEPPING after a write of .*: register 2 reads 00000000, expected 000000a1

# Tests whose outcome is the same on both
FOLD_A1_SAME := unlisted_read unknown_kind past_end saturation past_end_race

FOLD_A1_PERIOD_NS = $(PYTHON) -c 'import json; print(json.load(open("$(FOLD_A1_DESIGN)"))["clocks"][0]["period_ns"])'

# ============================================================================
# Build and run
# ============================================================================

# The testbench with the wrapper that presets DROP_COUNT for the saturation
# test, built in folder $(1) against the RTL of folder $(2). The design's
# files are those of the design file, moved to the copy.
define fold_a1_build
rm -rf $(1) && mkdir -p $(1) && cp -r $(2) $(1)/rtl && cp -r $(FOLD_A1_SRC)/tb $(1)/tb; \
files=$$($(PYTHON) -c 'import json; \
  design = json.load(open("$(FOLD_A1_DESIGN)")); \
  print(" ".join(path.replace("$(FOLD_A1_SRC)/", "$(1)/") \
                 for path in design["files"] + design["bench"]["files"]))') && [ -n "$$files" ] \
  || { echo "FAIL  no files read from $(FOLD_A1_DESIGN)"; exit 1; }; \
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module wdec_preset_tb --Mdir $(1)/obj -j $(FOLD_A1_BENCH_JOBS) -o bench \
  sim/fakeram_256x128.v $(FOLD_A1_CELL_MODELS) $$files $(FOLD_A1_WRAPPER) > $(1)/build.log 2>&1 \
  || { tail -n 20 $(1)/build.log; echo "FAIL  the testbench did not build in $(1)"; exit 1; }
endef

# One run of test $(2) in folder $(1). With $(3) set to fail, the run has to
# fail with the test's own mismatch, otherwise it has to pass.
define fold_a1_run
log=$(1)/$(2).log; \
$(1)/obj/bench +test=$(2) +period_ns=$$period > $$log 2>&1; \
if [ "$(3)" = fail ]; then \
  if grep -q '^BENCH PASS' $$log; then \
    echo "FAIL  $(2): passed, a mismatch was expected ($$log)"; failed=1; \
  elif ! grep -q '^BENCH FAIL' $$log; then \
    echo "FAIL  $(2): no verdict ($$log)"; failed=1; \
  elif ! grep -q -- '$(FOLD_A1_MISMATCH_$(2))' $$log; then \
    echo "FAIL  $(2): failed without its mismatch: $$(grep -m 1 'ERROR' $$log) ($$log)"; failed=1; \
  else \
    echo "PASS  $(2): failed as expected, $$(grep -m 1 '^BENCH FAIL' $$log | sed 's/.*: //'), first $$(grep -m 1 -- '$(FOLD_A1_MISMATCH_$(2))' $$log | sed 's/.*ERROR //')"; \
  fi; \
elif grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL\|%Error' $$log; then \
  echo "PASS  $(2): passed"; \
else \
  echo "FAIL  $(2): $$(grep -m 1 'ERROR\|BENCH FAIL\|%Error' $$log) ($$log)"; failed=1; \
fi;
endef

# ============================================================================
# Targets
# ============================================================================

.PHONY: bench-fold-a1-negative bench-fold-a1-rtl model-fold-a1

# A1's testbench on the released fold's RTL: the tests whose outcome differs
# must each fail with their own mismatch, the others must pass
bench-fold-a1-negative: $(FOLD_SRC)/patched.stamp $(FOLD_A1_SRC)/patched.stamp $(FOLD_A1_DESIGN) $(FOLD_A1_WRAPPER)
	@$(call fold_a1_build,$(FOLD_A1_NEGATIVE_DIR),$(FOLD_A1_NEGATIVE_RTL))
	@period=$$($(FOLD_A1_PERIOD_NS)); failed=0; \
	$(foreach test,$(FOLD_A1_DIFFERING),$(call fold_a1_run,$(FOLD_A1_NEGATIVE_DIR),$(test),fail)) \
	$(foreach test,$(FOLD_A1_SAME),$(call fold_a1_run,$(FOLD_A1_NEGATIVE_DIR),$(test),pass)) \
	if [ $$failed = 0 ]; then echo "PASS  bench-fold-a1-negative"; else echo "FAIL  bench-fold-a1-negative"; exit 1; fi

# The same tests on A1's RTL, each on its own
bench-fold-a1-rtl: $(FOLD_A1_SRC)/patched.stamp $(FOLD_A1_DESIGN) $(FOLD_A1_WRAPPER)
	@$(call fold_a1_build,$(FOLD_A1_DIRECTED_DIR),$(FOLD_A1_DIRECTED_RTL))
	@period=$$($(FOLD_A1_PERIOD_NS)); failed=0; \
	$(foreach test,$(FOLD_A1_DIFFERING) $(FOLD_A1_SAME),$(call fold_a1_run,$(FOLD_A1_DIRECTED_DIR),$(test),pass)) \
	if [ $$failed = 0 ]; then echo "PASS  bench-fold-a1-rtl"; else echo "FAIL  bench-fold-a1-rtl"; exit 1; fi

# The reference model with A1's DROP_COUNT rule, and its tests
model-fold-a1: $(FOLD_A1_SRC)/patched.stamp
	$(PYTHON) -m pytest -q -p no:cacheprovider $(FOLD_A1_SRC)/model
