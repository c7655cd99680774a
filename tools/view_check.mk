# ============================================================================
# view_check.mk  Hand-off timing views against the routed reference (laypnr)
# ============================================================================

VIEW_CHECK_DIR     ?= build/view_check
VIEW_CHECK_THREADS ?= 4
VIEW_CHECK_JOBS    ?= 3
VIEW_CHECK_LAYPNR  ?= $(or $(LAYPNR),laypnr)
VIEW_CHECK_PYTHON  ?= $(or $(PYTHON),python3)
VIEW_CHECK_HANDOFF ?= build/handoff
VIEW_CHECK_GROUPS  := in_* me_* reg_* scan_*
VIEW_CHECK_MODES   := func shift
VIEW_CHECK_CORNERS := slow typical fast
VIEW_CHECK_CAUSES  := flow/view_causes.txt
VIEW_CHECK_SCRIPTS := scripts/port_slack.tcl flow/setup.tcl flow/corners.tcl

# The budget's BUFx4 and 5 fF first, then weaker and stronger chip cells,
# each with no outside wire and with 20 fF of it
VIEW_CHECK_DRIVES  := budget BUFx2_ASAP7_75t_R:0 BUFx2_ASAP7_75t_R:20 BUFx12_ASAP7_75t_R:0 BUFx12_ASAP7_75t_R:20
VIEW_CHECK_TAGS    := budget x2_0 x2_20 x12_0 x12_20

# The mode holds these ports constant, so neither side has a path
VIEW_CHECK_ABSENT_func  := scan_out[*] scan_en
VIEW_CHECK_ABSENT_shift := scan_en

# Revision: the routed top, the level whose settings read it, and its name
# in the sign-off's pending list
VIEW_CHECK_REVS      := a b c 1200 fold fold_a1
VC_LAYOUT_a          := build/pnr/wdec
VC_LAYOUT_b          := build/pnr/wdec_revb
VC_LAYOUT_c          := build/pnr/wdec_revc
VC_LAYOUT_1200       := build/pnr/wdec_1200
VC_LAYOUT_fold       := build/pnr/wdec_fold/eco
VC_LAYOUT_fold_a1    := build/pnr/wdec_fold_a1
VC_LEVEL_a           := wdec
VC_LEVEL_b           := wdec
VC_LEVEL_c           := wdec
VC_LEVEL_1200        := wdec_1200
VC_LEVEL_fold        := wdec_fold
VC_LEVEL_fold_a1     := wdec_fold
VC_PENDING_a         := wdec
VC_PENDING_b         := wdec_revb
VC_PENDING_c         := wdec_revc
VC_PENDING_1200      := wdec_1200
VC_PENDING_fold      := wdec_fold
VC_PENDING_fold_a1   := wdec_fold_a1

# One revision a run, in a make of its own that reads this file alone, so
# that no layout or hand-off rule can rebuild what is compared
view_check_make = $(MAKE) --no-print-directory -f tools/view_check.mk -j $(VIEW_CHECK_JOBS) view-check-report VC_REV=$(1)

.PHONY: view-check $(addprefix view-check-,$(VIEW_CHECK_REVS)) view-check-report view-check-negative

view-check:
	@failed=""; for rev in $(VIEW_CHECK_REVS); do $(call view_check_make,$$rev) || failed="$$failed $$rev"; done; \
	  if [ -n "$$failed" ]; then echo "view check failed for:$$failed"; exit 1; fi

$(addprefix view-check-,$(VIEW_CHECK_REVS)): view-check-%:
	@$(call view_check_make,$*)

# ============================================================================
# One revision
# ============================================================================
ifdef VC_REV
VC_OUT     := $(VIEW_CHECK_DIR)/$(VC_REV)
VC_VIEW    := $(VIEW_CHECK_HANDOFF)/$(VC_REV)/wdec/wdec
VC_LAYOUT  := $(VC_LAYOUT_$(VC_REV))
VC_LEVEL   := $(VC_LEVEL_$(VC_REV))
VC_SESSIONS := $(foreach side,abstract reference,$(foreach mode,$(VIEW_CHECK_MODES),\
  $(foreach corner,$(VIEW_CHECK_CORNERS),$(VC_OUT)/$(side).$(mode).$(corner).stamp)))

# $(1) is the session's name, $(2) its script and $(3) its variables. A
# failed session shows its failure and leaves no stamp.
view_check_session = mkdir -p $(VC_OUT) && start=$$(date +%s) && \
  env LEVEL=$(VC_LEVEL) $(3) PORT_GROUPS="$(VIEW_CHECK_GROUPS)" DRIVES="$(VIEW_CHECK_DRIVES)" \
    PORTS_PREFIX=$(VC_OUT)/$(1) PATHS_FILE=$(VC_OUT)/$(1).paths \
    $(VIEW_CHECK_LAYPNR) -threads $(VIEW_CHECK_THREADS) -exit $(2) > $(VC_OUT)/$(1).log 2>&1 \
  || { grep -h -e '^PORT SLACK FAIL' $(VC_OUT)/$(1).log || tail -n 20 $(VC_OUT)/$(1).log; \
       rm -f $(VC_OUT)/$(1).*.ports; echo "session $(1) of $(VC_REV) failed, see $(VC_OUT)/$(1).log"; exit 1; }; \
  touch $(VC_OUT)/$(1).stamp; echo "$(VC_REV) $(1): $$(grep -c '^wrote.*port checks' $(VC_OUT)/$(1).log) drives in $$(($$(date +%s) - start)) s"

vc_mode   = $(word 2,$(subst ., ,$(1)))
vc_corner = $(word 3,$(subst ., ,$(1)))

# Abstract: the top's timing view of the mode and corner in a wrapper, with
# the port constraints of that mode and corner
$(VC_OUT)/abstract.%.stamp: $(VC_VIEW).lef scripts/abstract_ports.tcl $(VIEW_CHECK_SCRIPTS)
	@$(call view_check_session,abstract.$*,scripts/abstract_ports.tcl,\
	  CORNER=$(call vc_corner,x.$*) BUILD_DIR=$(VC_OUT)/work ABSENT_PORTS="$(VIEW_CHECK_ABSENT_$(call vc_mode,x.$*))" \
	  ABSTRACT_LIBERTY=$(VC_VIEW).$*.lib ABSTRACT_LEF=$(VC_VIEW).lef ABSTRACT_SDC=$(VC_VIEW).$*.ports.sdc)

# Reference: the routed top over the partitions' routed netlists and
# parasitics, with the hand-off's constraints of the mode, whose port
# budgets count from the reference registers, and no reconvergence credit
$(VC_OUT)/reference.%.stamp: $(VC_LAYOUT)/final.v $(VC_LAYOUT)/final.spef scripts/flat_ports.tcl $(VIEW_CHECK_SCRIPTS)
	@$(call view_check_session,reference.$*,scripts/flat_ports.tcl,\
	  CORNER=$(call vc_corner,x.$*) MODE=$(call vc_mode,x.$*) BUILD_DIR=$(VC_LAYOUT) CRPR=0 \
	  ABSENT_PORTS="$(VIEW_CHECK_ABSENT_$(call vc_mode,x.$*))" PORTS_SDC=$(VC_VIEW).$(call vc_mode,x.$*).sdc)

$(foreach mode,$(VIEW_CHECK_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),\
  $(eval $(VC_OUT)/abstract.$(mode).$(corner).stamp: $(VC_VIEW).$(mode).$(corner).lib $(VC_VIEW).$(mode).$(corner).ports.sdc)\
  $(eval $(VC_OUT)/reference.$(mode).$(corner).stamp: $(VC_VIEW).$(mode).sdc)))

view-check-report: $(VC_SESSIONS) scripts/view_check.py $(VIEW_CHECK_CAUSES)
	@$(VIEW_CHECK_PYTHON) scripts/view_check.py --dir $(VC_OUT) --name $(VC_REV) --drives "$(VIEW_CHECK_TAGS)" \
	  --modes "$(VIEW_CHECK_MODES)" --corners "$(VIEW_CHECK_CORNERS)" --causes $(VIEW_CHECK_CAUSES) \
	  --misses signoff/pending --level $(VC_PENDING_$(VC_REV)) --out $(VC_OUT)/view_check.rpt

# Inputs that nothing here makes
$(VIEW_CHECK_HANDOFF)/%:
	@echo "$@ is missing: the hand-off of $(VC_REV) must be made first"; exit 1
$(VC_LAYOUT)/%:
	@echo "$@ is missing: the routed layout of $(VC_REV) must be made first"; exit 1
endif

# ============================================================================
# Bad view
# ============================================================================
# Rev B's view of func at FF with the hold arcs of one input made 2 ps
# optimistic, at an input whose margin was fitted, and a listing cut short.
# The comparison must refuse both. It reads rev B's listings, so
# view-check-b runs first.
VC_NEGATIVE      := $(VIEW_CHECK_DIR)/negative
VC_NEGATIVE_VIEW := $(VIEW_CHECK_HANDOFF)/b/wdec/wdec
VC_NEGATIVE_TSV  := $(VIEW_CHECK_HANDOFF)/logs/b/margins/margins.func.fast.tsv

view-check-negative:
	@test -f $(VIEW_CHECK_DIR)/b/view_check.rpt || { echo "run make view-check-b first"; exit 1; }
	@rm -rf $(VC_NEGATIVE) && mkdir -p $(VC_NEGATIVE)/listings
	@port=$$(awk -F'\t' '$$2 == "input" && $$3 == "hold" { print $$1; exit }' $(VC_NEGATIVE_TSV)); \
	  test -n "$$port" || { echo "no fitted input hold margin in $(VC_NEGATIVE_TSV)"; exit 1; }; \
	  echo "$$port" > $(VC_NEGATIVE)/port; \
	  $(VIEW_CHECK_PYTHON) scripts/view_margins.py --view $(VC_NEGATIVE_VIEW).func.fast.lib --alter "$$port:hold:-2" \
	    --out $(VC_NEGATIVE)/wdec.func.fast.lib || exit 1; \
	  cp $(VIEW_CHECK_DIR)/b/*.ports $(VC_NEGATIVE)/listings/ && rm -f $(VC_NEGATIVE)/listings/abstract.func.fast.*.ports; \
	  env LEVEL=wdec CORNER=fast BUILD_DIR=$(VC_NEGATIVE)/work ABSENT_PORTS="$(VIEW_CHECK_ABSENT_func)" \
	    ABSTRACT_LIBERTY=$(VC_NEGATIVE)/wdec.func.fast.lib ABSTRACT_LEF=$(VC_NEGATIVE_VIEW).lef \
	    ABSTRACT_SDC=$(VC_NEGATIVE_VIEW).func.fast.ports.sdc PORT_GROUPS="$(VIEW_CHECK_GROUPS)" DRIVES="$(VIEW_CHECK_DRIVES)" \
	    PORTS_PREFIX=$(VC_NEGATIVE)/listings/abstract.func.fast PATHS_FILE=$(VC_NEGATIVE)/abstract.func.fast.paths \
	    $(VIEW_CHECK_LAYPNR) -threads $(VIEW_CHECK_THREADS) -exit scripts/abstract_ports.tcl > $(VC_NEGATIVE)/abstract.log 2>&1 \
	    || { tail -n 20 $(VC_NEGATIVE)/abstract.log; exit 1; }; \
	  $(VIEW_CHECK_PYTHON) scripts/view_check.py --dir $(VC_NEGATIVE)/listings --name negative --drives "$(VIEW_CHECK_TAGS)" \
	    --causes $(VIEW_CHECK_CAUSES) --misses signoff/pending --level wdec_revb --out $(VC_NEGATIVE)/optimistic.rpt \
	    > $(VC_NEGATIVE)/optimistic.log 2>&1; status=$$?; \
	  line=$$(grep -h -F "$$port hold (func fast): abstract" $(VC_NEGATIVE)/optimistic.rpt | head -n 1); \
	  echo "optimistic $$port: exit $$status, $$line"; \
	  if [ $$status -eq 0 ] || ! echo "$$line" | grep -q "ps optimistic"; then echo "the comparison did not refuse the optimistic view"; exit 1; fi
	@mkdir -p $(VC_NEGATIVE)/unfinished && cp $(VIEW_CHECK_DIR)/b/*.ports $(VC_NEGATIVE)/unfinished/ && \
	  grep -v '^# end:' $(VIEW_CHECK_DIR)/b/reference.shift.slow.x2_20.ports > $(VC_NEGATIVE)/unfinished/reference.shift.slow.x2_20.ports; \
	  $(VIEW_CHECK_PYTHON) scripts/view_check.py --dir $(VC_NEGATIVE)/unfinished --name negative --drives "$(VIEW_CHECK_TAGS)" \
	    --causes $(VIEW_CHECK_CAUSES) --misses signoff/pending --level wdec_revb --out $(VC_NEGATIVE)/unfinished.rpt \
	    > $(VC_NEGATIVE)/unfinished.log 2>&1; status=$$?; line=$$(grep -h '^VIEW CHECK' $(VC_NEGATIVE)/unfinished.log); \
	  echo "unfinished: exit $$status, $$line"; \
	  if [ $$status -eq 0 ] || ! echo "$$line" | grep -q "has no end line"; then echo "the comparison did not refuse the unfinished listing"; exit 1; fi
	@echo "VIEW CHECK NEGATIVE PASS: the optimistic view and the unfinished listing were refused"
