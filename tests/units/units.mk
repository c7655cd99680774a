# ============================================================================
# units.mk  Unit tests of the arithmetic and the scale partition
# ============================================================================

UNITS_BUILD   ?= build/units
UNITS_THREADS ?= 3
UNITS_CELLS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

UNITS_SCALE_SOURCES = rtl/wdec_scale.v \
                      rtl/wdec_out_fifo.v \
                      rtl/wdec_fp16_scale_mul.v \
                      rtl/wdec_clock_gate.v

.PHONY: units units-fp16 units-scale

units: units-fp16 units-scale

# Adder and multiplier against the binary16 reference
units-fp16:
	python3 tests/units/check_fp16_units.py --build $(UNITS_BUILD)/fp16 --jobs $(UNITS_THREADS)

# Scale partition with the stall loop closed through one and two registers
$(UNITS_BUILD)/scale/Vscale_tb: tests/units/scale_tb.sv $(UNITS_SCALE_SOURCES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module scale_tb --Mdir $(UNITS_BUILD)/scale -j $(UNITS_THREADS) \
	  tests/units/scale_tb.sv $(UNITS_SCALE_SOURCES) $(UNITS_CELLS)

units-scale: $(UNITS_BUILD)/scale/Vscale_tb
	$(UNITS_BUILD)/scale/Vscale_tb +stall_regs=1 +seed=1
	$(UNITS_BUILD)/scale/Vscale_tb +stall_regs=2 +seed=2
