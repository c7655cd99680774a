# ============================================================================
# fold.mk  Negative run of the fold's directed load test
# ============================================================================

FOLD_NEGATIVE_DIR  := $(FOLD_DIR)/negative
FOLD_NEGATIVE_JOBS ?= 4
FOLD_NEGATIVE_RUN  := +test=upper_load
FOLD_DESIGN        := designs/wdec_fold.json
FOLD_CELL_MODELS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                      $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# Pair 1's drain spacing as the fold sets it, and rev C's figure
FOLD_DRAIN_LINE    := localparam [3:0] ISSUE_TO_DRAIN_PAIR1 = 4'd10;
FOLD_REVC_LINE     := localparam [3:0] ISSUE_TO_DRAIN_PAIR1 = 4'd9;

# The design's and the testbench's files, moved from the fold's sources to
# the copy
FOLD_NEGATIVE_FILES = $(PYTHON) -c 'import json, sys; \
  design = json.load(open("$(FOLD_DESIGN)")); \
  print(" ".join(path.replace("$(FOLD_SRC)/", "$(FOLD_NEGATIVE_DIR)/") \
                 for path in design["files"] + design["bench"]["files"]))'
FOLD_PERIOD_NS      = $(PYTHON) -c 'import json; print(json.load(open("$(FOLD_DESIGN)"))["clocks"][0]["period_ns"])'

# ============================================================================
# Negative run
# ============================================================================

# The fold's sources with pair 1's drain spacing back at 9 cycles. Stage 3
# then reads and writes on the same edge after each load, and the directed
# test has to report the mismatch on the last beat of the group before it.
.PHONY: bench-fold-negative
bench-fold-negative: $(FOLD_SRC)/patched.stamp $(FOLD_DESIGN)
	@rm -rf $(FOLD_NEGATIVE_DIR) && mkdir -p $(FOLD_NEGATIVE_DIR)
	@cp -r $(FOLD_SRC)/rtl $(FOLD_SRC)/tb $(FOLD_NEGATIVE_DIR)/
	@ingress=$(FOLD_NEGATIVE_DIR)/rtl/wdec_ingress.v; \
	[ "$$(grep -cFx "  $(FOLD_DRAIN_LINE)" $$ingress)" = 1 ] \
	  || { echo "FAIL  bench-fold-negative: no single line '$(FOLD_DRAIN_LINE)' in $$ingress"; exit 1; }; \
	sed -i "s/^  localparam \[3:0\] ISSUE_TO_DRAIN_PAIR1 = 4'd10;$$/  $(FOLD_REVC_LINE)/" $$ingress; \
	[ "$$(grep -cFx "  $(FOLD_REVC_LINE)" $$ingress)" = 1 ] \
	  || { echo "FAIL  bench-fold-negative: the spacing was not set to 9 in $$ingress"; exit 1; }
	@files=$$($(FOLD_NEGATIVE_FILES)) && [ -n "$$files" ] \
	  || { echo "FAIL  bench-fold-negative: no files read from $(FOLD_DESIGN)"; exit 1; }; \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module wdec_tb --Mdir $(FOLD_NEGATIVE_DIR)/obj -j $(FOLD_NEGATIVE_JOBS) -o bench \
	  sim/fakeram_256x128.v $(FOLD_CELL_MODELS) $$files > $(FOLD_NEGATIVE_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(FOLD_NEGATIVE_DIR)/build.log; echo "FAIL  bench-fold-negative: the testbench did not build"; exit 1; }
	@log=$(FOLD_NEGATIVE_DIR)/run.log; \
	$(FOLD_NEGATIVE_DIR)/obj/bench $(FOLD_NEGATIVE_RUN) +period_ns=$$($(FOLD_PERIOD_NS)) > $$log 2>&1; \
	echo "exit $$?, $$(grep -c 'ERROR' $$log) errors ($$log)"; \
	if grep -q '^BENCH PASS' $$log; then \
	  echo "FAIL  bench-fold-negative: the directed test passed with the spacing at 9"; exit 1; fi; \
	grep -q '^BENCH FAIL' $$log || { tail -n 20 $$log; echo "FAIL  bench-fold-negative: the run gave no verdict"; exit 1; }; \
	grep 'case upper_load output beat .* differs' $$log \
	  || { grep -m 5 'ERROR' $$log; echo "FAIL  bench-fold-negative: the run failed without a mismatch"; exit 1; }; \
	echo "PASS  bench-fold-negative: the directed test failed with the spacing at 9"
