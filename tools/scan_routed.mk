# ============================================================================
# scan_routed.mk  Scan enable arrivals on the routed design, run by laypnr
# ============================================================================

# Included after layout.mk, whose layout folders, views and laypnr settings it
# takes. SCAN_ENABLE_LIMIT replaces the specification's 6,973 ps budget.
SCAN_ENABLE_REPORT ?= build/flat/scan_enable.rpt
SCAN_ENABLE_LIMIT  ?=

.PHONY: scan-enable-routed
scan-enable-routed: $(LAYOUT_DIR)/wdec/finish.stamp $(PARTITION_VIEWS)
	@mkdir -p $(dir $(SCAN_ENABLE_REPORT))
	env LEVEL=wdec CORNER=slow REPORT=$(SCAN_ENABLE_REPORT) LIMIT=$(SCAN_ENABLE_LIMIT) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/scan_enable_routed.tcl
