# ============================================================================
# partition_views.mk  Partition views against routed netlists in each top
# ============================================================================

PARTITION_VIEWS_DIR     ?= build/partition_views
PARTITION_VIEWS_THREADS ?= 4
PARTITION_VIEWS_LAYPNR  ?= $(or $(LAYPNR),laypnr)
PARTITION_VIEWS_PYTHON  ?= $(or $(PYTHON),python3)
PARTITION_VIEWS_LIMIT   ?= 1
PARTITION_VIEWS_FAIL_ON_OPTIMISM ?= 0
PARTITION_VIEWS_CORNERS := slow typical fast
PARTITION_VIEWS_REVS    := a b c 1200 fold fold_a1
PARTITION_VIEWS_PARTS   := wdec_stage wdec_scale
PARTITION_VIEWS_SCRIPTS := scripts/partition_views.tcl flow/setup.tcl
PARTITION_VIEWS_HANDOFF ?= build/handoff

# ============================================================================
# Revisions
# ============================================================================
# Each top as its whole sign-off reads it: the level whose settings load it,
# its routed layout, and the folder of the partitions' views. Both sides
# read the hand-off's functional constraints, whose port budgets name the
# reference registers that the whole run picked over the partitions' views,
# so that neither side picks another.
PV_LEVEL_a         := wdec
PV_LAYOUT_a        := build/pnr/wdec
PV_SDC_a           := $(PARTITION_VIEWS_HANDOFF)/a/wdec/wdec.func.sdc
PV_VIEWS_a         := build/pnr/views
PV_SETTINGS_a      := flow/wdec.cfg.tcl

PV_LEVEL_b         := wdec
PV_LAYOUT_b        := build/pnr/wdec_revb
PV_SDC_b           := $(PARTITION_VIEWS_HANDOFF)/b/wdec/wdec.func.sdc
PV_VIEWS_b         := build/pnr/views
PV_SETTINGS_b      := flow/wdec.cfg.tcl

PV_LEVEL_c         := wdec
PV_LAYOUT_c        := build/pnr/wdec_revc
PV_SDC_c           := $(PARTITION_VIEWS_HANDOFF)/c/wdec/wdec.func.sdc
PV_VIEWS_c         := build/pnr/views
PV_SETTINGS_c      := flow/wdec.cfg.tcl

PV_LEVEL_1200      := wdec_1200
PV_LAYOUT_1200     := build/pnr/wdec_1200
PV_SDC_1200        := $(PARTITION_VIEWS_HANDOFF)/1200/wdec/wdec.func.sdc
PV_VIEWS_1200      := build/pnr/views_1200
PV_SETTINGS_1200   := flow/wdec_1200.cfg.tcl flow/wdec.cfg.tcl

PV_LEVEL_fold      := wdec_fold
PV_LAYOUT_fold     := build/pnr/wdec_fold/eco
PV_SDC_fold        := $(PARTITION_VIEWS_HANDOFF)/fold/wdec/wdec.func.sdc
PV_VIEWS_fold      := build/pnr/views
PV_SETTINGS_fold   := flow/wdec_fold.cfg.tcl

PV_LEVEL_fold_a1   := wdec_fold
PV_LAYOUT_fold_a1  := build/pnr/wdec_fold_a1
PV_SDC_fold_a1     := $(PARTITION_VIEWS_HANDOFF)/fold_a1/wdec/wdec.func.sdc
PV_VIEWS_fold_a1   := build/pnr/views
PV_SETTINGS_fold_a1 := flow/wdec_fold.cfg.tcl

# One revision a run, in a make of its own that reads this file alone, so
# that no layout or view rule can rebuild what is compared. Its six listing
# sessions, and the six path sessions that follow the join, run two at a
# time. The join fails on optimism over the limit only with
# PARTITION_VIEWS_FAIL_ON_OPTIMISM=1.
partition_views_make = $(MAKE) --no-print-directory -f tools/partition_views.mk -j 2 partition-views-report PV_REV=$(1)

.PHONY: partition-views $(addprefix partition-views-,$(PARTITION_VIEWS_REVS)) partition-views-report \
        partition-views-negative

$(addprefix partition-views-,$(PARTITION_VIEWS_REVS)): partition-views-%:
	@$(call partition_views_make,$*)

# Every revision runs, and the step fails after them if any failed
partition-views:
	@failed=""; for rev in $(PARTITION_VIEWS_REVS); do \
	  $(call partition_views_make,$$rev) || failed="$$failed $$rev"; done; \
	  if [ -n "$$failed" ]; then echo "partition views failed in:$$failed"; exit 1; fi

# ============================================================================
# One revision
# ============================================================================
ifdef PV_REV
ifeq ($(PV_LEVEL_$(PV_REV)),)
$(error no revision $(PV_REV): one of $(PARTITION_VIEWS_REVS))
endif
PV_OUT      := $(PARTITION_VIEWS_DIR)/$(PV_REV)
PV_LAYOUT   := $(PV_LAYOUT_$(PV_REV))
PV_VIEWS    := $(PV_VIEWS_$(PV_REV))
PV_COMMON   := $(PV_LAYOUT)/final.v $(PV_LAYOUT)/final.spef $(PV_SDC_$(PV_REV)) $(PV_SETTINGS_$(PV_REV)) \
               $(PARTITION_VIEWS_SCRIPTS)
PV_LISTINGS := $(foreach corner,$(PARTITION_VIEWS_CORNERS),$(PV_OUT)/view.$(corner).pins $(PV_OUT)/netlist.$(corner).pins)
PV_PATHS    := $(PV_LISTINGS:.pins=.paths)

# $(1) is the side, $(2) the corner, $(3) the session's name and $(4) its
# outputs. A failed session shows its FAIL line or the end of its log, and
# leaves no output.
pv_session = mkdir -p $(PV_OUT) && start=$$(date +%s) && \
  env LEVEL=$(PV_LEVEL_$(PV_REV)) BUILD_DIR=$(PV_LAYOUT) SDC_FUNC=$(firstword $(PV_SDC_$(PV_REV))) \
    CORNER=$(2) MODE=func SIDE=$(1) $(4) \
    $(PARTITION_VIEWS_LAYPNR) -threads $(PARTITION_VIEWS_THREADS) -exit scripts/partition_views.tcl \
    > $(PV_OUT)/$(3).log 2>&1 \
  || { grep -h '^PARTITION VIEWS FAIL' $(PV_OUT)/$(3).log || tail -n 20 $(PV_OUT)/$(3).log; \
       rm -f $@; echo "session $(3) of $(PV_REV) failed, see $(PV_OUT)/$(3).log"; exit 1; }; \
  echo "$(PV_REV) $(3): $$(grep -h '^wrote $@' $(PV_OUT)/$(3).log) in $$(($$(date +%s) - start)) s"

# View: the top's netlist and parasitics with each partition as its view
# and abstract of the corner
$(PV_OUT)/view.%.pins: $(PV_COMMON) $(foreach part,$(PARTITION_VIEWS_PARTS),$(PV_VIEWS)/$(part).lef $(PV_VIEWS)/$(part).%.lib)
	@$(call pv_session,view,$*,view.$*,PINS_FILE=$@)

# Netlist: the partitions' routed netlists and parasitics under the top
$(PV_OUT)/netlist.%.pins: $(PV_COMMON) $(foreach part,$(PARTITION_VIEWS_PARTS),$(PV_VIEWS)/$(part).v $(PV_VIEWS)/$(part).spef)
	@$(call pv_session,netlist,$*,netlist.$*,PINS_FILE=$@)

# The join fails on a listing that it cannot read and on a pin or path
# that one side lacks, not on optimism, which it lists
$(PV_OUT)/partition_views.rpt: $(PV_LISTINGS) scripts/partition_views.py
	@$(PARTITION_VIEWS_PYTHON) scripts/partition_views.py join --name $(PV_REV) --limit $(PARTITION_VIEWS_LIMIT) \
	  $(if $(filter 1,$(PARTITION_VIEWS_FAIL_ON_OPTIMISM)),--fail-on-optimism) \
	  $(foreach corner,$(PARTITION_VIEWS_CORNERS),--corner $(corner) $(PV_OUT)/view.$(corner).pins $(PV_OUT)/netlist.$(corner).pins) \
	  --path-pins $(PV_OUT)/path_pins --out $@ > $(PV_OUT)/join.log 2>&1 || { cat $(PV_OUT)/join.log; rm -f $@; exit 1; }

# Worst paths on both sides through the most optimistic pin of each pin
# group over the limit, to read the cause
$(PV_OUT)/%.paths: $(PV_OUT)/partition_views.rpt
	@pins=$$(cat $(PV_OUT)/path_pins.$(lastword $(subst ., ,$*))); \
	  if [ -z "$$pins" ]; then echo "no pin over the limit at $(lastword $(subst ., ,$*)) (generated by tools/partition_views.mk)" > $@; exit 0; fi; \
	  $(call pv_session,$(firstword $(subst ., ,$*)),$(lastword $(subst ., ,$*)),paths.$*,PATHS_FILE=$@ PATH_PINS="$$pins")

partition-views-report: $(PV_OUT)/partition_views.rpt $(PV_PATHS)
	@grep -h '^PARTITION VIEWS' $(PV_OUT)/partition_views.rpt
	@echo "report: $(PV_OUT)/partition_views.rpt, paths: $(PV_OUT)/*.paths"

# Inputs that nothing here makes
$(PV_LAYOUT)/%:
	@echo "$@ is missing: the routed layout of $(PV_REV) must be made first"; exit 1
$(PV_VIEWS)/%:
	@echo "$@ is missing: the partitions' views must be made first"; exit 1
endif

# ============================================================================
# Bad inputs
# ============================================================================
# A copy of the stage partition's view with the hold constraints of one
# input pin 2 ps lower must give rev A a listed optimism over 1 ps at that
# pin, which the released view does not show, and the join must then fail
# when told to. A listing without its end line must be refused. The pin is
# one whose hold with the released view reads within 1 ps of the netlist.
PV_NEGATIVE        := $(PARTITION_VIEWS_DIR)/negative
PV_NEGATIVE_CORNER ?= fast
PV_NEGATIVE_PIN    ?= sum_in[115]
PV_NEGATIVE_BASE   := $(PARTITION_VIEWS_DIR)/a

pv_negative_join = $(PARTITION_VIEWS_PYTHON) scripts/partition_views.py join --name negative \
  --limit $(PARTITION_VIEWS_LIMIT) --fail-on-optimism --corner $(PV_NEGATIVE_CORNER) $(1) $(2) --out $(PV_NEGATIVE)/$(3).rpt

partition-views-negative:
	@$(call partition_views_make,a)
	@mkdir -p $(PV_NEGATIVE)/views
	@listed="^$(PV_NEGATIVE_CORNER) +u_stage[0-3]/$(subst [,\[,$(subst ],\],$(PV_NEGATIVE_PIN))) +hold "; \
	  if grep -q -E "$$listed" $(PV_NEGATIVE_BASE)/partition_views.rpt; then \
	    echo "$(PV_NEGATIVE_PIN) hold is already over the limit with the released view: pick another PV_NEGATIVE_PIN"; exit 1; fi
	@cp build/pnr/views/wdec_stage.lef build/pnr/views/wdec_scale.lef build/pnr/views/wdec_scale.$(PV_NEGATIVE_CORNER).lib \
	  $(PV_NEGATIVE)/views/
	@$(PARTITION_VIEWS_PYTHON) scripts/partition_views.py alter-hold --pin "$(PV_NEGATIVE_PIN)" --by 2 \
	  --lib build/pnr/views/wdec_stage.$(PV_NEGATIVE_CORNER).lib --out $(PV_NEGATIVE)/views/wdec_stage.$(PV_NEGATIVE_CORNER).lib
	@env LEVEL=wdec BUILD_DIR=$(PV_LAYOUT_a) SDC_FUNC=$(PV_SDC_a) VIEWS_DIR=$(PV_NEGATIVE)/views \
	  CORNER=$(PV_NEGATIVE_CORNER) MODE=func SIDE=view PINS_FILE=$(PV_NEGATIVE)/optimistic_hold.pins \
	  $(PARTITION_VIEWS_LAYPNR) -threads $(PARTITION_VIEWS_THREADS) -exit scripts/partition_views.tcl \
	  > $(PV_NEGATIVE)/optimistic_hold.log 2>&1 \
	  || { grep -h '^PARTITION VIEWS FAIL' $(PV_NEGATIVE)/optimistic_hold.log; echo "the view session on the altered view failed"; exit 1; }
	@grep -v '^# end:' $(PV_NEGATIVE_BASE)/netlist.$(PV_NEGATIVE_CORNER).pins > $(PV_NEGATIVE)/unfinished.pins
	@! grep -q '^# end:' $(PV_NEGATIVE)/unfinished.pins || { echo "the bad listing was not made"; exit 1; }
	@$(call pv_negative_join,$(PV_NEGATIVE)/optimistic_hold.pins,$(PV_NEGATIVE_BASE)/netlist.$(PV_NEGATIVE_CORNER).pins,optimistic_hold) \
	  > $(PV_NEGATIVE)/optimistic_hold.join.log 2>&1; status=$$?; \
	  listed="^$(PV_NEGATIVE_CORNER) +u_stage[0-3]/$(subst [,\[,$(subst ],\],$(PV_NEGATIVE_PIN))) +hold "; \
	  echo "optimistic_hold: exit $$status"; grep -h '^PARTITION VIEWS' $(PV_NEGATIVE)/optimistic_hold.join.log; \
	  grep -E "$$listed" $(PV_NEGATIVE)/optimistic_hold.rpt | cut -c 1-80; \
	  if [ $$status -ne 1 ] || ! grep -q -E "$$listed" $(PV_NEGATIVE)/optimistic_hold.rpt; then \
	    echo "the comparison did not list $(PV_NEGATIVE_PIN) hold over the limit"; exit 1; fi
	@$(call pv_negative_join,$(PV_NEGATIVE_BASE)/view.$(PV_NEGATIVE_CORNER).pins,$(PV_NEGATIVE)/unfinished.pins,unfinished) \
	  > $(PV_NEGATIVE)/unfinished.join.log 2>&1; status=$$?; \
	  line=$$(grep -h '^PARTITION VIEWS FAIL' $(PV_NEGATIVE)/unfinished.join.log); echo "unfinished: exit $$status, $$line"; \
	  if [ $$status -ne 1 ] || ! echo "$$line" | grep -q "has no end line"; then echo "the comparison did not refuse unfinished"; exit 1; fi
	@echo "PARTITION VIEWS NEGATIVE PASS: the altered hold arc was listed and the unfinished listing refused"
