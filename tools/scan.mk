# ============================================================================
# scan.mk  Scan shift simulation and scan enable reports
# ============================================================================

POPPY          ?= poppy
SCAN_THREADS   ?= 1
SCAN_DIR       ?= build/scan/shift
SCAN_BENCH     := tests/scan/scan_shift_tb.sv
SCAN_PARTS     := wdec_stage wdec_scale

SCAN_NETLIST_wdec       ?= $(LAYOUT_DIR)/wdec/placed.v
SCAN_NETLIST_wdec_stage ?= $(LAYOUT_DIR)/wdec_stage/placed.v
SCAN_NETLIST_wdec_scale ?= $(LAYOUT_DIR)/wdec_scale/placed.v

scan_record = $(LAYOUT_DIR)/$(1)/reports/scan_chains.tsv

# Chains of the partitions within the top: two for each stage instance, in
# stage order, then the scale partition's two
SCAN_TOP_CHAINS := \
  --chains $(call scan_record,wdec) \
  --chains $(call scan_record,wdec_stage)=3,4 \
  --chains $(call scan_record,wdec_stage)=5,6 \
  --chains $(call scan_record,wdec_stage)=7,8 \
  --chains $(call scan_record,wdec_stage)=9,10 \
  --chains $(call scan_record,wdec_scale)=11,12

# The bench's own verdict line is required, so a run that stops early fails
scan_shift = @mkdir -p $(SCAN_DIR)/$(1) && \
  $(PYTHON) scripts/scan_bench.py --out $(SCAN_DIR)/$(1) $(2) && \
  { start=$$(date +%s); \
    $(POPPY) sim -f $(SCAN_DIR)/$(1)/files.f $(SCAN_BENCH) --top scan_shift_tb -nospecify --threads $(SCAN_THREADS) \
      +chains=$(SCAN_DIR)/$(1)/expected.txt > $(SCAN_DIR)/$(1)/shift.log 2>&1; status=$$?; \
    grep -E '^(chain|ERROR|FATAL|SCAN SHIFT)' $(SCAN_DIR)/$(1)/shift.log; \
    echo "shift simulation of $(1): exit $$status in $$(( $$(date +%s) - start )) s, log $(SCAN_DIR)/$(1)/shift.log"; \
    [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/$(1)/shift.log; }

.PHONY: scan-shift scan-shift-assembled scan-enable $(addprefix scan-shift-,wdec $(SCAN_PARTS)) \
        $(addprefix scan-enable-,wdec $(SCAN_PARTS))

scan-shift: $(addprefix scan-shift-,$(SCAN_PARTS)) scan-shift-wdec scan-shift-assembled

$(foreach level,$(SCAN_PARTS),$(eval scan-shift-$(level): $(LAYOUT_DIR)/$(level)/place.stamp))
$(addprefix scan-shift-,$(SCAN_PARTS)): scan-shift-%:
	$(call scan_shift,$*,--top $* --netlist $(SCAN_NETLIST_$*) --chains $(call scan_record,$*))

# The top alone shifts its own chains, with the partitions as empty shells
scan-shift-wdec: $(LAYOUT_DIR)/wdec/place.stamp
	$(call scan_shift,wdec,--top wdec --netlist $(SCAN_NETLIST_wdec) \
	  $(foreach part,$(SCAN_PARTS),--shell $(SCAN_NETLIST_$(part))) --chains $(call scan_record,wdec))

# The top with the partitions' placed netlists shifts all 13 chains
scan-shift-assembled: $(LAYOUT_DIR)/wdec/place.stamp
	$(call scan_shift,assembled,--top wdec --netlist $(SCAN_NETLIST_wdec) \
	  $(foreach part,$(SCAN_PARTS),--netlist $(SCAN_NETLIST_$(part))) $(SCAN_TOP_CHAINS))

# ============================================================================
# The same bench in Verilator
# ============================================================================
# Reruns a shift simulation's inputs, so scan-shift-TARGET must run first.
# The kit models' specify blocks hold no delays and are ignored.
VERILATOR       ?= verilator
SCAN_VERILATOR  ?= build/scan/verilator

scan-shift-verilator-%:
	@test -f $(SCAN_DIR)/$*/files.f || { echo "run make scan-shift-$* first"; exit 1; }
	@mkdir -p $(SCAN_VERILATOR)/$*
	$(VERILATOR) --binary --timing -j $(LAYOUT_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module scan_shift_tb -Mdir $(SCAN_VERILATOR)/$*/obj -f $(SCAN_DIR)/$*/files.f $(SCAN_BENCH) \
	  > $(SCAN_VERILATOR)/$*/build.log 2>&1 || { tail -n 20 $(SCAN_VERILATOR)/$*/build.log; exit 1; }
	@$(SCAN_VERILATOR)/$*/obj/Vscan_shift_tb +chains=$(SCAN_DIR)/$*/expected.txt > $(SCAN_VERILATOR)/$*/shift.log 2>&1; \
	  status=$$?; grep -E '^(chain|ERROR|SCAN SHIFT)|Fatal' $(SCAN_VERILATOR)/$*/shift.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(SCAN_VERILATOR)/$*/shift.log

# ============================================================================
# Scan enable tree after legalization
# ============================================================================
scan-enable: $(addprefix scan-enable-,$(SCAN_PARTS) wdec)

$(addprefix scan-enable-,wdec $(SCAN_PARTS)): scan-enable-%: $(LAYOUT_DIR)/%/place.stamp
	env LEVEL=$* $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/report_scan_enable.tcl \
	  > $(LAYOUT_DIR)/$*/scan_enable.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/$*/scan_enable.log; exit 1; }
	@awk '/^level/ { exit } { print }' $(LAYOUT_DIR)/$*/reports/scan_enable.rpt
