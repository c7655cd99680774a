# ============================================================================
# fold_a1.mk  Stepping A1 sources: the fold's with the stepping's patches
# ============================================================================

# The frozen RTL, testbench and reference model stay as they are. Rev C's
# patches are applied to a copy first, then the fold's, then stepping A1's,
# each set in name order. The copy is made again whenever a patch or a
# frozen source changes.
FOLD_A1_DIR          := build/fold_a1
FOLD_A1_SRC          := $(FOLD_A1_DIR)/src
FOLD_A1_PATCHES      := $(sort $(wildcard eco/fold_a1/*.patch))
FOLD_A1_FROZEN       := $(wildcard rtl/*.v) $(wildcard tb/*.sv) tb/files.f model/wdec_model.py

$(FOLD_A1_SRC)/patched.stamp: $(FOLD_REVC_PATCHES) $(FOLD_PATCHES) $(FOLD_A1_PATCHES) $(FOLD_A1_FROZEN) eco/fold_a1.mk
	@rm -rf $(FOLD_A1_SRC) && mkdir -p $(FOLD_A1_SRC)
	@cp -r rtl tb model $(FOLD_A1_SRC)/
	@for patch in $(FOLD_REVC_PATCHES) $(FOLD_PATCHES) $(FOLD_A1_PATCHES); do \
	  patch --quiet --batch --forward -p1 -d $(FOLD_A1_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	  echo "applied $$patch"; done
	@touch $@

.PHONY: fold-a1-sources
fold-a1-sources: $(FOLD_A1_SRC)/patched.stamp
