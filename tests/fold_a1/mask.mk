# ============================================================================
# mask.mk  Mask-change list of stepping A1 against A0
# ============================================================================

FOLD_A0_GDS          ?= build/pnr/wdec_fold/eco/final.gds
FOLD_A1_GDS          ?= build/pnr/wdec_fold_a1/final.gds
MASK_CHANGES_LIST    := doc/fold_a1_mask_changes.txt
MASK_CHANGES_DIR     ?= build/fold_a1/mask
MASK_CHANGES_THREADS ?= 4
MASK_CHANGES_PYTHON  ?= $(or $(PYTHON_EXE),python3)
MASK_CHANGES         := $(MASK_CHANGES_PYTHON) scripts/mask_changes.py
MASK_ALTER           := $(MASK_CHANGES_PYTHON) scripts/mask_alter.py

# ============================================================================
# Stepping A1
# ============================================================================

# The list is drawn again on every call, because a GDS rebuilt from the
# build cache can be older than a fresh checkout of the list
.PHONY: mask-changes-fold-a1
mask-changes-fold-a1: $(FOLD_A0_GDS) $(FOLD_A1_GDS) scripts/mask_changes.py
	@mkdir -p $(MASK_CHANGES_DIR)
	@log=$(MASK_CHANGES_DIR)/fold_a1.log; \
	$(MASK_CHANGES) $(FOLD_A0_GDS) $(FOLD_A1_GDS) --out $(MASK_CHANGES_LIST) --threads $(MASK_CHANGES_THREADS) \
	  > $$log 2>&1; status=$$?; \
	tail -n 1 $$log; \
	[ $$status = 0 ] || { echo "FAIL  mask-changes-fold-a1: exit $$status ($$log)"; exit 1; }; \
	grep -qx 'MASK CHANGES PASS: only metal and via layers differ' $(MASK_CHANGES_LIST) \
	  || { echo "FAIL  mask-changes-fold-a1: no PASS verdict in $(MASK_CHANGES_LIST)"; exit 1; }; \
	grep '^Changed layers' $(MASK_CHANGES_LIST); \
	echo "PASS  mask-changes-fold-a1: $(MASK_CHANGES_LIST)"

# ============================================================================
# Check of the check
# ============================================================================

# A copy of A0 with one standard cell moved by one site must fail with exit
# 1 and name the active layer among the base layers
.PHONY: mask-changes-negative
mask-changes-negative: $(FOLD_A0_GDS) scripts/mask_changes.py scripts/mask_alter.py
	@rm -rf $(MASK_CHANGES_DIR)/negative && mkdir -p $(MASK_CHANGES_DIR)/negative
	@$(MASK_ALTER) $(FOLD_A0_GDS) $(MASK_CHANGES_DIR)/negative/a0_base.gds --change base \
	  || { echo "FAIL  mask-changes-negative: no base-altered copy of $(FOLD_A0_GDS)"; exit 1; }
	@list=$(MASK_CHANGES_DIR)/negative/mask_changes.txt; \
	$(MASK_CHANGES) $(FOLD_A0_GDS) $(MASK_CHANGES_DIR)/negative/a0_base.gds --out $$list \
	  --threads $(MASK_CHANGES_THREADS) > $(MASK_CHANGES_DIR)/negative/run.log 2>&1; status=$$?; \
	tail -n 1 $(MASK_CHANGES_DIR)/negative/run.log; \
	[ $$status = 1 ] || { echo "FAIL  mask-changes-negative: exit $$status, not 1"; exit 1; }; \
	grep -q '^MASK CHANGES FAIL: base layers differ: .*11/0 (Active drawing)' $$list \
	  || { echo "FAIL  mask-changes-negative: the verdict in $$list names no active layer"; exit 1; }; \
	echo "PASS  mask-changes-negative: a moved standard cell failed the check"

# A copy with one M3 rectangle added must pass and name M3 alone
.PHONY: mask-changes-metal-only
mask-changes-metal-only: $(FOLD_A0_GDS) scripts/mask_changes.py scripts/mask_alter.py
	@rm -rf $(MASK_CHANGES_DIR)/metal && mkdir -p $(MASK_CHANGES_DIR)/metal
	@$(MASK_ALTER) $(FOLD_A0_GDS) $(MASK_CHANGES_DIR)/metal/a0_metal.gds --change metal \
	  || { echo "FAIL  mask-changes-metal-only: no metal-altered copy of $(FOLD_A0_GDS)"; exit 1; }
	@list=$(MASK_CHANGES_DIR)/metal/mask_changes.txt; \
	$(MASK_CHANGES) $(FOLD_A0_GDS) $(MASK_CHANGES_DIR)/metal/a0_metal.gds --out $$list \
	  --threads $(MASK_CHANGES_THREADS) > $(MASK_CHANGES_DIR)/metal/run.log 2>&1; status=$$?; \
	tail -n 1 $(MASK_CHANGES_DIR)/metal/run.log; \
	[ $$status = 0 ] || { echo "FAIL  mask-changes-metal-only: exit $$status, not 0"; exit 1; }; \
	grep -qx 'Changed layers: 30/0 (M3 drawing, metal)' $$list \
	  || { echo "FAIL  mask-changes-metal-only: $$list does not name M3 alone"; exit 1; }; \
	echo "PASS  mask-changes-metal-only: an added M3 rectangle passed and was named"
