# ============================================================================
# sim.mk  Four-state reset simulation of the placed netlists, run by Poppy
# ============================================================================

POPPY        ?= poppy
SIM_DIR      ?= build/sim
CELL_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The platform ships cell models for one threshold flavour. The other two
# flavours have the same functions under other names, so run-time copies
# are renamed into the build folder.
$(SIM_DIR)/cells/.done: $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v) $(CELL_MODELS)/empty.v
	@mkdir -p $(@D)
	for model in $^; do \
	  base=$$(basename $$model .v); \
	  [ $$base = empty ] && { cp $$model $(@D)/empty.v; continue; }; \
	  cp $$model $(@D)/$$base.R.v; \
	  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g'  $$model > $(@D)/$$base.L.v; \
	  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(@D)/$$base.SL.v; \
	done
	touch $@

RESET_X_NETLISTS := $(LAYOUT_DIR)/wdec_stage/placed.v $(LAYOUT_DIR)/wdec_scale/placed.v $(LAYOUT_DIR)/wdec/placed.v

.PHONY: reset-x
reset-x: $(SIM_DIR)/cells/.done tests/reset_x/reset_x_tb.sv $(addsuffix .stamp,$(addprefix $(LAYOUT_DIR)/,wdec_stage/place wdec_scale/place wdec/place))
	$(POPPY) sim -nospecify --timescale 1ns/1ps --top reset_x_tb --threads 2 \
	  $(SIM_DIR)/cells/*.v sim/fakeram_256x128.v $(RESET_X_NETLISTS) tests/reset_x/reset_x_tb.sv \
	  > $(SIM_DIR)/reset_x.log 2>&1 || { tail -n 30 $(SIM_DIR)/reset_x.log; exit 1; }
	grep -q "RESET X PASS" $(SIM_DIR)/reset_x.log
	tail -n 2 $(SIM_DIR)/reset_x.log
