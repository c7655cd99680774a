# ============================================================================
# revc.mk  Rev C sources, the frozen design with the ECO's patches
# ============================================================================

# The frozen RTL and testbench stay as they are. Rev C's design file names
# the patched copy under build/, which is made again whenever a patch or a
# frozen source changes.
REVC_DIR      := build/revc
REVC_SRC      := $(REVC_DIR)/src
REVC_PATCHES  := $(wildcard eco/revc/*.patch)
REVC_FROZEN   := $(wildcard rtl/*.v) $(wildcard tb/*.sv) tb/files.f

$(REVC_SRC)/patched.stamp: $(REVC_PATCHES) $(REVC_FROZEN) eco/revc.mk
	@rm -rf $(REVC_SRC) && mkdir -p $(REVC_SRC)
	@cp -r rtl tb $(REVC_SRC)/
	@for patch in $(REVC_PATCHES); do \
	  patch --quiet --batch --forward -p1 -d $(REVC_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	  echo "applied $$patch"; done
	@touch $@

.PHONY: revc-sources
revc-sources: $(REVC_SRC)/patched.stamp
