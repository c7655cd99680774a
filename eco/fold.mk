# ============================================================================
# fold.mk  Folded derivative sources, rev C with the fold's patches
# ============================================================================

# The frozen RTL and testbench stay as they are. Rev C's patches are applied
# to a copy first and the fold's after them, each set in name order, so the
# RTL patch comes before the testbench patch. The copy is made again whenever
# a patch or a frozen source changes.
FOLD_DIR          := build/fold
FOLD_SRC          := $(FOLD_DIR)/src
FOLD_REVC_PATCHES := $(sort $(wildcard eco/revc/*.patch))
FOLD_PATCHES      := $(sort $(wildcard eco/fold/*.patch))
FOLD_FROZEN       := $(wildcard rtl/*.v) $(wildcard tb/*.sv) tb/files.f

$(FOLD_SRC)/patched.stamp: $(FOLD_REVC_PATCHES) $(FOLD_PATCHES) $(FOLD_FROZEN) eco/fold.mk
	@rm -rf $(FOLD_SRC) && mkdir -p $(FOLD_SRC)
	@cp -r rtl tb $(FOLD_SRC)/
	@for patch in $(FOLD_REVC_PATCHES) $(FOLD_PATCHES); do \
	  patch --quiet --batch --forward -p1 -d $(FOLD_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	  echo "applied $$patch"; done
	@touch $@

.PHONY: fold-sources
fold-sources: $(FOLD_SRC)/patched.stamp
