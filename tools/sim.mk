# ============================================================================
# sim.mk  Poppy rules for reset and assertion simulations
# ============================================================================

POPPY        ?= poppy
PYTHON       ?= python3
SIM_DIR      ?= build/sim
SIM_THREADS  ?= 2
CELL_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# ============================================================================
# Cell models
# ============================================================================

# The platform ships cell models for one threshold flavour. The other two
# flavours have the same functions under other names, so run-time copies
# are renamed into the build folder. The routed netlists also hold fill cells
# of every flavour, which come from the empty models.
$(SIM_DIR)/cells/.done: $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v) $(CELL_MODELS)/empty.v tools/sim.mk
	@mkdir -p $(@D)
	rm -f $(@D)/*.v
	for model in $(filter %.v,$^); do \
	  base=$$(basename $$model .v); \
	  cp $$model $(@D)/$$base.R.v; \
	  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g'  $$model > $(@D)/$$base.L.v; \
	  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(@D)/$$base.SL.v; \
	done
	touch $@

# ============================================================================
# Four-state reset simulation
# ============================================================================

RESET_X_NETLISTS        ?= $(LAYOUT_DIR)/wdec_stage/placed.v $(LAYOUT_DIR)/wdec_scale/placed.v $(LAYOUT_DIR)/wdec/placed.v
RESET_X_ROUTED_NETLISTS ?= $(LAYOUT_DIR)/wdec_stage/final.v $(LAYOUT_DIR)/wdec_scale/final.v $(LAYOUT_DIR)/wdec/final.v

.PHONY: reset-x reset-x-routed
reset-x: $(SIM_DIR)/cells/.done tests/reset_x/reset_x_tb.sv $(addsuffix .stamp,$(addprefix $(LAYOUT_DIR)/,wdec_stage/place wdec_scale/place wdec/place))
	$(POPPY) sim -nospecify --timescale 1ns/1ps --top reset_x_tb --threads $(SIM_THREADS) \
	  $(SIM_DIR)/cells/*.v sim/fakeram_256x128.v $(RESET_X_NETLISTS) tests/reset_x/reset_x_tb.sv \
	  > $(SIM_DIR)/reset_x.log 2>&1 || { tail -n 30 $(SIM_DIR)/reset_x.log; exit 1; }
	grep -q "RESET X PASS" $(SIM_DIR)/reset_x.log
	tail -n 2 $(SIM_DIR)/reset_x.log

reset-x-routed: $(SIM_DIR)/cells/.done tests/reset_x/reset_x_tb.sv $(addsuffix .stamp,$(addprefix $(LAYOUT_DIR)/,wdec_stage/finish wdec_scale/finish wdec/finish))
	$(POPPY) sim -nospecify --timescale 1ns/1ps --top reset_x_tb --threads $(SIM_THREADS) \
	  $(SIM_DIR)/cells/*.v sim/fakeram_256x128.v $(RESET_X_ROUTED_NETLISTS) tests/reset_x/reset_x_tb.sv \
	  > $(SIM_DIR)/reset_x_routed.log 2>&1 || { tail -n 30 $(SIM_DIR)/reset_x_routed.log; exit 1; }
	grep -q "RESET X PASS" $(SIM_DIR)/reset_x_routed.log
	tail -n 2 $(SIM_DIR)/reset_x_routed.log

# ============================================================================
# Testbench with the partitions' assertions
# ============================================================================

# Every run of the design's testbench, with tb/wdec_checks.sv bound into the
# partitions and macros. The sign-off runs the testbench without it, because
# there the testbench may not reach inside the design.
BENCH_RUNS       := $(shell $(PYTHON) -c 'import json; print(" ".join(run.replace("+", "").replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD_NS  := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_RTL_FILES  ?= -f tb/files.f
BENCH_NETLISTS   ?= $(RESET_X_ROUTED_NETLISTS)

# 16 macros, 4 stage partitions and the scale partition each print one line
BENCH_CHECK_LINES := 21

# $(1) names the run's folder, $(2) gives the design's files
define bench_checks
	@mkdir -p $(SIM_DIR)/$(1)
	@[ -n "$(BENCH_RUNS)" ] && [ -n "$(BENCH_PERIOD_NS)" ] || { echo "no runs or clock period read from design.json"; exit 2; }
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/$(1)/$$run.log; \
	  $(POPPY) sim $(2) tb/wdec_checks.sv --top wdec_tb --timescale 1ns/1ps --threads $(SIM_THREADS) \
	    +$${run//,/ +} +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  lines=$$(grep -c '^CHECK wdec_tb' $$log); \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || grep -q 'CHECK FAIL' $$log \
	     || [ $$lines -ne $(BENCH_CHECK_LINES) ]; then \
	    echo "FAIL  $$run: exit $$status, $$lines of $(BENCH_CHECK_LINES) checks reported ($$log)"; \
	    grep -m 5 -e 'CHECK FAIL' -e 'BENCH FAIL' -e 'rror' $$log; \
	    failed=1; \
	  else \
	    echo "PASS  $$run"; \
	  fi; \
	done; \
	exit $$failed
endef

.PHONY: bench-checks bench-checks-routed
bench-checks: tb/wdec_tb.sv tb/wdec_checks.sv tb/files.f
	$(call bench_checks,bench_checks,$(BENCH_RTL_FILES))

bench-checks-routed: $(SIM_DIR)/cells/.done tb/wdec_tb.sv tb/wdec_checks.sv \
                     $(addsuffix .stamp,$(addprefix $(LAYOUT_DIR)/,wdec_stage/finish wdec_scale/finish wdec/finish))
	$(call bench_checks,bench_checks_routed,-nospecify $(SIM_DIR)/cells/*.v sim/fakeram_256x128.v $(BENCH_NETLISTS) tb/wdec_tb.sv)
