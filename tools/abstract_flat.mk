# ============================================================================
# abstract_flat.mk  Port slack of the abstract against flat timing (laypnr)
# ============================================================================

ABSTRACT_FLAT_DIR     ?= build/abstract_flat
ABSTRACT_FLAT_THREADS ?= 4
ABSTRACT_FLAT_LAYPNR  ?= $(or $(LAYPNR),laypnr)
ABSTRACT_FLAT_PYTHON  ?= $(or $(PYTHON),python3)
ABSTRACT_FLAT_LIMIT   ?= 5
ABSTRACT_FLAT_GROUPS  ?= in_* me_* reg_*
ABSTRACT_FLAT_VIEWS   ?= build/pnr/views
ABSTRACT_FLAT_SCRIPTS := scripts/port_slack.tcl flow/setup.tcl

# One revision a run, in a make of its own that reads this file alone, so
# that no layout or hand-off rule can rebuild what is compared. The run
# gets the report folder's name (AF_REV), the hand-off folder that holds
# the top's abstract (AF_HANDOFF), the routed top timed flat (AF_LAYOUT)
# and the level whose settings read it (AF_LEVEL). Its four sessions run
# two at a time.
abstract_flat_make = $(MAKE) --no-print-directory -f tools/abstract_flat.mk -j 2 abstract-flat-report \
  AF_REV=$(1) AF_HANDOFF=$(2) AF_LAYOUT=$(3) AF_LEVEL=wdec_fold

.PHONY: abstract-flat-fold abstract-flat-fold-a1 abstract-flat-fold-negative abstract-flat-report

# Stepping A0: the released fold, whose final layout is its closure ECO's
abstract-flat-fold:
	@$(call abstract_flat_make,fold,build/handoff/fold,build/pnr/wdec_fold/eco)

# Stepping A1: the metal-only ECO on A0, with its own hand-off
abstract-flat-fold-a1:
	@$(call abstract_flat_make,fold_a1,build/handoff/fold_a1,build/pnr/wdec_fold_a1)

# ============================================================================
# One revision
# ============================================================================
ifdef AF_REV
AF_OUT      := $(ABSTRACT_FLAT_DIR)/$(AF_REV)
AF_VIEW     := $(AF_HANDOFF)/wdec/wdec
AF_SDC      := constraints/$(AF_LEVEL).func.sdc
AF_PARTS    := $(foreach part,wdec_stage wdec_scale,$(ABSTRACT_FLAT_VIEWS)/$(part).v $(ABSTRACT_FLAT_VIEWS)/$(part).spef)
AF_LISTINGS := $(AF_OUT)/abstract.slow.setup.ports $(AF_OUT)/abstract.fast.hold.ports \
               $(AF_OUT)/flat.slow.setup.ports $(AF_OUT)/flat.fast.hold.ports

# $(1) is the session's name, $(2) its script and $(3) its variables. A
# failed session shows the end of its log and leaves no listing.
abstract_flat_session = mkdir -p $(AF_OUT) && start=$$(date +%s) && \
  env LEVEL=$(AF_LEVEL) $(3) PORT_GROUPS="$(ABSTRACT_FLAT_GROUPS)" \
    PORTS_FILE=$(AF_OUT)/$(1).ports PATHS_FILE=$(AF_OUT)/$(1).paths \
    $(ABSTRACT_FLAT_LAYPNR) -threads $(ABSTRACT_FLAT_THREADS) -exit $(2) > $(AF_OUT)/$(1).log 2>&1 \
  || { grep -h -e '^PORT SLACK FAIL' -e '^wrote' $(AF_OUT)/$(1).log || tail -n 20 $(AF_OUT)/$(1).log; \
       rm -f $(AF_OUT)/$(1).ports; echo "session $(1) of $(AF_REV) failed, see $(AF_OUT)/$(1).log"; exit 1; }; \
  echo "$$(grep -h '^wrote.*port checks' $(AF_OUT)/$(1).log) in $$(($$(date +%s) - start)) s"

# Abstract: the top's timing view of the corner in a wrapper, with the
# port constraints of func at that corner. Setup at SS, hold at FF, each
# named by the listing as <corner>.<check>.
$(AF_OUT)/abstract.%.ports: $(AF_VIEW).lef scripts/abstract_ports.tcl $(ABSTRACT_FLAT_SCRIPTS)
	@$(call abstract_flat_session,abstract.$*,scripts/abstract_ports.tcl,\
	  CORNER=$(firstword $(subst ., ,$*)) CHECKS=$(lastword $(subst ., ,$*)) BUILD_DIR=$(AF_OUT)/work \
	  ABSTRACT_LIBERTY=$(AF_VIEW).func.$(firstword $(subst ., ,$*)).lib ABSTRACT_LEF=$(AF_VIEW).lef \
	  ABSTRACT_SDC=$(AF_VIEW).func.$(firstword $(subst ., ,$*)).ports.sdc)

$(AF_OUT)/abstract.slow.setup.ports: $(AF_VIEW).func.slow.lib $(AF_VIEW).func.slow.ports.sdc
$(AF_OUT)/abstract.fast.hold.ports:  $(AF_VIEW).func.fast.lib $(AF_VIEW).func.fast.ports.sdc

# Flat: the routed top and its partitions, one corner a session
$(AF_OUT)/flat.%.ports: $(AF_LAYOUT)/final.v $(AF_LAYOUT)/final.spef $(AF_PARTS) $(AF_SDC) \
    scripts/flat_ports.tcl $(ABSTRACT_FLAT_SCRIPTS)
	@$(call abstract_flat_session,flat.$*,scripts/flat_ports.tcl,\
	  CORNER=$(firstword $(subst ., ,$*)) CHECKS=$(lastword $(subst ., ,$*)) MODE=func BUILD_DIR=$(AF_LAYOUT))

abstract-flat-report: $(AF_LISTINGS) scripts/abstract_vs_flat.py
	@$(ABSTRACT_FLAT_PYTHON) scripts/abstract_vs_flat.py --name $(AF_REV) --limit $(ABSTRACT_FLAT_LIMIT) \
	  --groups "$(ABSTRACT_FLAT_GROUPS)" \
	  --abstract-setup $(AF_OUT)/abstract.slow.setup.ports --abstract-hold $(AF_OUT)/abstract.fast.hold.ports \
	  --flat-setup $(AF_OUT)/flat.slow.setup.ports --flat-hold $(AF_OUT)/flat.fast.hold.ports \
	  --out $(AF_OUT)/abstract_vs_flat.rpt

# Inputs that nothing here makes
$(AF_HANDOFF)/%:
	@echo "$@ is missing: the hand-off of $(AF_REV) must be made first"; exit 1
$(AF_LAYOUT)/%:
	@echo "$@ is missing: the routed layout of $(AF_REV) must be made first"; exit 1
$(ABSTRACT_FLAT_VIEWS)/%:
	@echo "$@ is missing: the partitions' views must be made first"; exit 1
endif

# ============================================================================
# Bad inputs
# ============================================================================
# Each must make the comparison fail: a port renamed in the port
# constraints, a port left out of the flat listing, and a listing whose
# session did not finish. The target passes only if every case fails with
# the expected reason. It reads A0's listings, so abstract-flat-fold runs
# first.
AF_NEGATIVE     := $(ABSTRACT_FLAT_DIR)/fold/negative
AF_NEGATIVE_SDC := build/handoff/fold/wdec/wdec.func.slow.ports.sdc

abstract_flat_join = $(ABSTRACT_FLAT_PYTHON) scripts/abstract_vs_flat.py --name negative --limit $(ABSTRACT_FLAT_LIMIT) \
  --abstract-setup $(1) --abstract-hold $(ABSTRACT_FLAT_DIR)/fold/abstract.fast.hold.ports \
  --flat-setup $(2) --flat-hold $(ABSTRACT_FLAT_DIR)/fold/flat.fast.hold.ports --out $(AF_NEGATIVE)/$(3).rpt

abstract-flat-fold-negative:
	@test -f $(ABSTRACT_FLAT_DIR)/fold/abstract_vs_flat.rpt || { echo "run make abstract-flat-fold first"; exit 1; }
	@mkdir -p $(AF_NEGATIVE)
	@sed 's/\bin_valid\b/in_valid_renamed/' $(AF_NEGATIVE_SDC) > $(AF_NEGATIVE)/renamed_port.ports.sdc
	@grep -v -P '^me_\*\tme_data\[99\]\t' $(ABSTRACT_FLAT_DIR)/fold/flat.slow.setup.ports > $(AF_NEGATIVE)/dropped_port.ports
	@grep -v '^# end:' $(ABSTRACT_FLAT_DIR)/fold/flat.slow.setup.ports > $(AF_NEGATIVE)/unfinished.ports
	@grep -q in_valid_renamed $(AF_NEGATIVE)/renamed_port.ports.sdc \
	  && ! grep -q -P '\tme_data\[99\]\t' $(AF_NEGATIVE)/dropped_port.ports \
	  && ! grep -q '^# end:' $(AF_NEGATIVE)/unfinished.ports || { echo "the bad inputs were not made"; exit 1; }
	@env LEVEL=wdec_fold CORNER=slow CHECKS=setup BUILD_DIR=$(AF_NEGATIVE)/work \
	  ABSTRACT_LIBERTY=build/handoff/fold/wdec/wdec.func.slow.lib ABSTRACT_LEF=build/handoff/fold/wdec/wdec.lef \
	  ABSTRACT_SDC=$(AF_NEGATIVE)/renamed_port.ports.sdc PORTS_FILE=$(AF_NEGATIVE)/renamed_port.abstract.ports \
	  PATHS_FILE=$(AF_NEGATIVE)/renamed_port.abstract.paths \
	  $(ABSTRACT_FLAT_LAYPNR) -threads $(ABSTRACT_FLAT_THREADS) -exit scripts/abstract_ports.tcl \
	  > $(AF_NEGATIVE)/renamed_port.log 2>&1; status=$$?; \
	  line=$$(grep -h '^PORT SLACK FAIL' $(AF_NEGATIVE)/renamed_port.log); echo "renamed_port: exit $$status, $$line"; \
	  if [ $$status -eq 0 ] || ! echo "$$line" | grep -q in_valid_renamed; then echo "the abstract session did not refuse renamed_port"; exit 1; fi
	@for bad in dropped_port:"me_data\[99\] setup: in the abstract, not found in flat timing" unfinished:"has no end line"; do \
	  name=$${bad%%:*}; expected=$${bad#*:}; \
	  $(call abstract_flat_join,$(ABSTRACT_FLAT_DIR)/fold/abstract.slow.setup.ports,$(AF_NEGATIVE)/$$name.ports,$$name) \
	    > $(AF_NEGATIVE)/$$name.log 2>&1; status=$$?; \
	  line=$$(grep -h '^ABSTRACT VS FLAT' $(AF_NEGATIVE)/$$name.log); echo "$$name: exit $$status, $$line"; \
	  if [ $$status -eq 0 ] || ! echo "$$line" | grep -q "$$expected"; then echo "the comparison did not refuse $$name"; exit 1; fi; \
	done
	@echo "ABSTRACT VS FLAT NEGATIVE PASS: every bad input was refused"
