# ============================================================================
# handoff.mk  Hand-off views of one revision and their manifest
# ============================================================================

REV              ?= a
HANDOFF_DIR      ?= build/handoff
HANDOFF_PNR      ?= $(or $(LAYOUT_DIR),build/pnr)
HANDOFF_SIGNOFF  ?= $(or $(SIGNOFF_DIR),build/signoff)
HANDOFF_MANIFEST ?= doc/handoff_manifest.csv
HANDOFF_THREADS  ?= 4
HANDOFF_LAYPNR   ?= $(or $(LAYPNR),laypnr)
HANDOFF_PYTHON   ?= $(or $(PYTHON),python3)
HANDOFF_TCLSH    ?= tclsh

# A revision's top keeps one name for its layout folder and its whole
# sign-off run. Rev C takes rev B's constraints, and every revision takes
# rev A's partitions. REV=1200 is the 1.2 GHz grade, whose three levels
# are its own, with their own constraints and partition views. REV=fold is
# the folded derivative, a top of its own over rev A's partitions, whose
# constraints read rev B's. REV=fold_a1 is the fold's metal-only stepping
# A1, with the fold's constraints.
HANDOFF_TOP_a    := wdec
HANDOFF_TOP_b    := wdec_revb
HANDOFF_TOP_c    := wdec_revc
HANDOFF_TOP_1200 := wdec_1200
HANDOFF_TOP_fold := wdec_fold
HANDOFF_TOP_fold_a1 := wdec_fold_a1
HANDOFF_SDC_a    := wdec
HANDOFF_SDC_b    := wdec_revb
HANDOFF_SDC_c    := wdec_revb
HANDOFF_SDC_1200 := wdec_1200
HANDOFF_SDC_fold := wdec_fold
HANDOFF_SDC_fold_a1 := wdec_fold
HANDOFF_TOP      := $(or $(HANDOFF_TOP_$(REV)),$(error REV must be a, b, c, 1200, fold or fold_a1, not '$(REV)'))
HANDOFF_SDC      := $(HANDOFF_SDC_$(REV))
HANDOFF_LEVEL_a  := wdec
HANDOFF_LEVEL_b  := wdec
HANDOFF_LEVEL_c  := wdec
HANDOFF_LEVEL_1200 := wdec_1200
HANDOFF_LEVEL_fold := wdec_fold
HANDOFF_LEVEL_fold_a1 := wdec_fold
HANDOFF_LEVEL    := $(HANDOFF_LEVEL_$(REV))
HANDOFF_GRADE    := $(if $(filter 1200,$(REV)),_1200)

HANDOFF_OUT      := $(HANDOFF_DIR)/$(REV)
HANDOFF_LOGS     := $(HANDOFF_DIR)/logs/$(REV)
HANDOFF_VIEWS    := $(HANDOFF_PNR)/views$(HANDOFF_GRADE)
HANDOFF_PARTS    := wdec_stage wdec_scale
HANDOFF_LEVELS   := wdec $(HANDOFF_PARTS)
HANDOFF_CORNERS  := slow typical fast
HANDOFF_MODES    := func shift
HANDOFF_FLOW     := flow/handoff_views.tcl flow/setup.tcl flow/corners.tcl

handoff_name_wdec       := $(HANDOFF_TOP)
handoff_name_wdec_stage := wdec_stage$(HANDOFF_GRADE)
handoff_name_wdec_scale := wdec_scale$(HANDOFF_GRADE)

handoff_sdc_wdec        := $(HANDOFF_SDC)
handoff_sdc_wdec_stage  := wdec_stage$(HANDOFF_GRADE)
handoff_sdc_wdec_scale  := wdec_scale$(HANDOFF_GRADE)

# The fold's top is the layout of its closure ECO, in a folder of its own
HANDOFF_TOP_LAYOUT_fold := $(HANDOFF_PNR)/wdec_fold/eco
HANDOFF_TOP_LAYOUT_fold_a1 := $(HANDOFF_PNR)/wdec_fold_a1
handoff_layout = $(or $(and $(filter wdec,$(1)),$(HANDOFF_TOP_LAYOUT_$(REV))),$(HANDOFF_PNR)/$(handoff_name_$(1)))
handoff_run    = $(HANDOFF_SIGNOFF)/full_$(handoff_name_$(1))

# The files that a level's whole sign-off run must have judged, so that its
# parasitics belong to the layout handed off. The top's run also read the
# partitions' views and layouts.
handoff_judged_wdec_stage := $(call handoff_layout,wdec_stage)/final.def $(call handoff_layout,wdec_stage)/final.gds
handoff_judged_wdec_scale := $(call handoff_layout,wdec_scale)/final.def $(call handoff_layout,wdec_scale)/final.gds
handoff_judged_wdec       := $(call handoff_layout,wdec)/final.def $(call handoff_layout,wdec)/final.gds \
  $(foreach part,$(HANDOFF_PARTS),$(HANDOFF_VIEWS)/$(part).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/$(part).$(corner).lib) \
    $(call handoff_layout,$(part))/final.gds)

# A run's report names each input by its path in the checkout
handoff_input = $(patsubst $(HANDOFF_PNR)/%,build/pnr/%,$(1))=$(1)

# Rev B's constraints read rev A's, so both files count for rev B and rev C,
# and the fold's and its stepping's read rev B's
handoff_constraints = $(sort constraints/$(HANDOFF_SDC).$(1).sdc constraints/wdec.$(1).sdc \
  $(if $(filter fold fold_a1,$(REV)),constraints/wdec_revb.$(1).sdc))

# Every level: layout, abstract, netlist, pins, parasitics and constraints.
# The partitions keep one timing view a corner, the one that the top was
# built with. The top gets one a mode and corner, each with port-only
# constraints for timing it from the abstract.
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_OUT)/$(level)/$(level),\
  .gds .lef .v .def .odb .pins.csv $(foreach corner,$(HANDOFF_CORNERS),.$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))) \
  $(foreach part,$(HANDOFF_PARTS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(part)/$(part).$(corner).lib)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_OUT)/wdec/wdec.$(mode).$(corner).lib $(HANDOFF_OUT)/wdec/wdec.$(mode).$(corner).ports.sdc))

handoff_copy = @mkdir -p $(@D) && cp $(1) $@.tmp && mv $@.tmp $@ && echo "copied $(1)"

# One laypnr session of flow/handoff_views.tcl; $(1) is the level, $(2) the
# log's name and $(3) the session's variables
handoff_session = @mkdir -p $(@D) $(HANDOFF_LOGS) && \
  env LEVEL=$(1) BUILD_DIR=$(call handoff_layout,$(1)) VIEWS_DIR=$(HANDOFF_VIEWS) \
    SDC_FUNC=constraints/$(handoff_sdc_$(1)).func.sdc SDC_SHIFT=constraints/$(handoff_sdc_$(1)).shift.sdc $(3) \
    $(HANDOFF_LAYPNR) -threads $(HANDOFF_THREADS) -exit flow/handoff_views.tcl > $(HANDOFF_LOGS)/$(2).log 2>&1 \
  || { tail -n 30 $(HANDOFF_LOGS)/$(2).log; exit 1; }; grep -h -e '^wrote' -e '^arcs into' $(HANDOFF_LOGS)/$(2).log

# ============================================================================
# Every level
# ============================================================================
# GDS, the routed DEF and the router's database, the router's final
# netlist, the pin table from the routed DEF, the sign-off run's parasitics
# at each corner and the constraints of each mode
define handoff_level
$(HANDOFF_OUT)/$(1)/$(1).gds: $(call handoff_layout,$(1))/final.gds
	$$(call handoff_copy,$$<)

$(HANDOFF_OUT)/$(1)/$(1).def: $(call handoff_layout,$(1))/final.def
	$$(call handoff_copy,$$<)

$(HANDOFF_OUT)/$(1)/$(1).odb: $(call handoff_layout,$(1))/final.odb
	$$(call handoff_copy,$$<)

$(HANDOFF_OUT)/$(1)/$(1).v: $(call handoff_layout,$(1))/final.v
	$$(call handoff_copy,$$<)

$(HANDOFF_OUT)/$(1)/$(1).pins.csv: $(call handoff_layout,$(1))/final.def scripts/handoff_pins.py
	@mkdir -p $$(@D)
	$(HANDOFF_PYTHON) scripts/handoff_pins.py $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(1).$(corner).spef) &: \
    $(call handoff_run,$(1))/report.json $(handoff_judged_$(1)) scripts/handoff_parasitics.py
	$(HANDOFF_PYTHON) scripts/handoff_parasitics.py --run $(call handoff_run,$(1)) --design $(1) \
	  $(foreach file,$(handoff_judged_$(1)),--input $(call handoff_input,$(file))) --out $(HANDOFF_OUT)/$(1)/$(1)

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(1)/$(1).$(mode).sdc): $(HANDOFF_OUT)/$(1)/$(1).%.sdc: \
    constraints/$(handoff_sdc_$(1)).%.sdc $(if $(filter wdec,$(1)),constraints/wdec.%.sdc) $(call handoff_layout,$(1))/final.odb \
    $(HANDOFF_OUT)/$(1)/$(1).slow.spef $(HANDOFF_OUT)/$(1)/$(1).fast.spef $(HANDOFF_FLOW) flow/$(1).cfg.tcl $(handoff_views_$(1))
	$$(call handoff_session,$(1),$(1).$$*.sdc,HANDOFF_VIEW=sdc MODE=$$* HANDOFF_FILE=$$@ \
	  HANDOFF_SPEF_SLOW=$(HANDOFF_OUT)/$(1)/$(1).slow.spef HANDOFF_SPEF_FAST=$(HANDOFF_OUT)/$(1)/$(1).fast.spef)
endef

# ============================================================================
# Partitions
# ============================================================================
# Their abstracts and timing views are the ones that the top was built with
# and signed off against, so they are copied, not written again.
define handoff_partition
$(HANDOFF_OUT)/$(1)/$(1).lef: $(HANDOFF_VIEWS)/$(1).lef
	$$(call handoff_copy,$$<)

$(HANDOFF_OUT)/$(1)/$(1).%.lib: $(HANDOFF_VIEWS)/$(1).%.lib
	$$(call handoff_copy,$$<)
endef

# ============================================================================
# Top
# ============================================================================
# The top's own timing view, one mode and corner a session, written over
# the partitions' routed netlists and parasitics, and its abstract from the
# routed database
handoff_parts_routed := $(foreach part,$(HANDOFF_PARTS),$(HANDOFF_VIEWS)/$(part).v $(HANDOFF_VIEWS)/$(part).spef)

# The constraints are read on the routed database, over the partitions' views
handoff_views_wdec := $(foreach part,$(HANDOFF_PARTS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/$(part).$(corner).lib))

# The same session measures the early and late arrival at the reference
# register of the hand-off's constraints, for the port constraints; that
# file is no view and stays beside the logs, as does the view as written
# before its margins.
handoff_arrivals = $(HANDOFF_LOGS)/wdec.$(1).$(2).arrivals
handoff_raw_view = $(HANDOFF_LOGS)/wdec.$(1).$(2).written.lib

$(HANDOFF_OUT)/wdec/wdec.lef: $(call handoff_layout,wdec)/final.odb $(HANDOFF_FLOW) flow/wdec.cfg.tcl
	$(call handoff_session,wdec,wdec.lef,HANDOFF_VIEW=lef CORNER=slow HANDOFF_FILE=$@)

define handoff_top_view
$(call handoff_raw_view,$(1),$(2)) $(call handoff_arrivals,$(1),$(2)) &: \
    $(call handoff_constraints,$(1)) $(call handoff_layout,wdec)/final.v $(call handoff_layout,wdec)/final.spef \
    $(HANDOFF_OUT)/wdec/wdec.$(1).sdc $(HANDOFF_FLOW) flow/wdec.cfg.tcl $(handoff_parts_routed)
	$$(call handoff_session,wdec,wdec.$(1).$(2).lib,HANDOFF_VIEW=liberty MODE=$(1) CORNER=$(2) \
	  HANDOFF_FILE=$(call handoff_raw_view,$(1),$(2)) HANDOFF_ARRIVALS=$(call handoff_arrivals,$(1),$(2)) \
	  HANDOFF_REFERENCE_SDC=$(HANDOFF_OUT)/wdec/wdec.$(1).sdc)

# Margins: the written view with its port constraints against the routed
# top with the hand-off's constraints and no reconvergence credit, both at
# the budget's port driver and load. Where the view reads more slack, its
# arcs of that port and check get the difference.
$(HANDOFF_LOGS)/margins/abstract.$(1).$(2).budget.ports: $(call handoff_raw_view,$(1),$(2)) \
    $(HANDOFF_OUT)/wdec/wdec.$(1).$(2).ports.sdc $(HANDOFF_OUT)/wdec/wdec.lef scripts/abstract_ports.tcl scripts/port_slack.tcl
	$$(call handoff_ports_session,abstract.$(1).$(2),scripts/abstract_ports.tcl,CORNER=$(2) ABSENT_PORTS="$(HANDOFF_ABSENT_$(1))" \
	  BUILD_DIR=$(HANDOFF_LOGS)/margins/work ABSTRACT_LIBERTY=$(call handoff_raw_view,$(1),$(2)) \
	  ABSTRACT_LEF=$(HANDOFF_OUT)/wdec/wdec.lef ABSTRACT_SDC=$(HANDOFF_OUT)/wdec/wdec.$(1).$(2).ports.sdc)

$(HANDOFF_LOGS)/margins/reference.$(1).$(2).budget.ports: $(call handoff_layout,wdec)/final.v $(call handoff_layout,wdec)/final.spef \
    $(HANDOFF_OUT)/wdec/wdec.$(1).sdc $(handoff_parts_routed) scripts/flat_ports.tcl scripts/port_slack.tcl
	$$(call handoff_ports_session,reference.$(1).$(2),scripts/flat_ports.tcl,CORNER=$(2) MODE=$(1) CRPR=0 \
	  ABSENT_PORTS="$(HANDOFF_ABSENT_$(1))" BUILD_DIR=$(call handoff_layout,wdec) PORTS_SDC=$(HANDOFF_OUT)/wdec/wdec.$(1).sdc)

$(HANDOFF_OUT)/wdec/wdec.$(1).$(2).lib: $(call handoff_raw_view,$(1),$(2)) scripts/view_margins.py \
    $(HANDOFF_LOGS)/margins/abstract.$(1).$(2).budget.ports $(HANDOFF_LOGS)/margins/reference.$(1).$(2).budget.ports
	@mkdir -p $$(@D)
	$(HANDOFF_PYTHON) scripts/view_margins.py --view $(call handoff_raw_view,$(1),$(2)) \
	  --abstract $(HANDOFF_LOGS)/margins/abstract.$(1).$(2).budget.ports \
	  --reference $(HANDOFF_LOGS)/margins/reference.$(1).$(2).budget.ports \
	  --report $(HANDOFF_LOGS)/margins/margins.$(1).$(2).tsv --out $$@
endef

# One port-slack session at the budget's drive; $(1) is its name, $(2) its
# script and $(3) its variables
HANDOFF_GROUPS       := in_* me_* reg_* scan_*
HANDOFF_ABSENT_func  := scan_out[*] scan_en
HANDOFF_ABSENT_shift := scan_en
handoff_ports_session = @mkdir -p $(HANDOFF_LOGS)/margins && \
  env LEVEL=$(HANDOFF_LEVEL) VIEWS_DIR=$(HANDOFF_VIEWS) $(3) PORT_GROUPS="$(HANDOFF_GROUPS)" DRIVES=budget \
    PORTS_PREFIX=$(HANDOFF_LOGS)/margins/$(1) PATHS_FILE=$(HANDOFF_LOGS)/margins/$(1).paths \
    $(HANDOFF_LAYPNR) -threads $(HANDOFF_THREADS) -exit $(2) > $(HANDOFF_LOGS)/margins/$(1).log 2>&1 \
  || { grep -h '^PORT SLACK FAIL' $(HANDOFF_LOGS)/margins/$(1).log || tail -n 20 $(HANDOFF_LOGS)/margins/$(1).log; \
       rm -f $(HANDOFF_LOGS)/margins/$(1).budget.ports; exit 1; }; grep -h '^wrote.*port checks' $(HANDOFF_LOGS)/margins/$(1).log

# Port-only constraints of a mode and corner, from the top's constraints and
# the arrivals of the view's session. The whole sign-off run must have
# passed on this layout: the corner's parasitics are copied only from a run
# that judged it, so they stand for that check here.
define handoff_top_ports
$(HANDOFF_OUT)/wdec/wdec.$(1).$(2).ports.sdc: $(call handoff_constraints,$(1)) scripts/handoff_port_sdc.tcl \
    $(call handoff_run,wdec)/report.json $(HANDOFF_OUT)/wdec/wdec.$(2).spef $(call handoff_arrivals,$(1),$(2))
	$(HANDOFF_TCLSH) scripts/handoff_port_sdc.tcl --constraints constraints/$(HANDOFF_SDC).$(1).sdc --mode $(1) --corner $(2) \
	  --run $(call handoff_run,wdec) --arrivals $(call handoff_arrivals,$(1),$(2)) --out $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach part,$(HANDOFF_PARTS),$(eval $(call handoff_partition,$(part))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_top_view,$(mode),$(corner)))$(eval $(call handoff_top_ports,$(mode),$(corner)))))

# The finish step writes each level's netlist with its DEF, and each view
# session its corner's timing view with its stamp
$(foreach level,$(HANDOFF_LEVELS),$(eval $(or $(LAYOUT_DIR),build/pnr)/$(handoff_name_$(level))/final.v: $(or $(LAYOUT_DIR),build/pnr)/$(handoff_name_$(level))/finish.stamp))
$(foreach part,$(HANDOFF_PARTS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(or $(VIEW_DIR),build/pnr/views)/$(part).$(corner).lib: $(or $(VIEW_DIR),build/pnr/views)/$(part).$(corner).stamp)))

# A whole sign-off run is never started from here: the top's takes up to 36 GB
$(HANDOFF_SIGNOFF)/full_%/report.json:
	@echo "$@ is missing: run 'signoff run signoff/$*.toml --out $(@D)' first"; exit 1

# ============================================================================
# Targets
# ============================================================================
.PHONY: handoff handoff-manifest handoff-check

handoff: $(HANDOFF_FILES)
	@echo "hand-off of revision $(REV) in $(HANDOFF_OUT): $(words $(HANDOFF_FILES)) files"

# The manifest is committed from the release build only
handoff-manifest: handoff
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py write --root $(HANDOFF_DIR) --rev $(REV) --manifest $(HANDOFF_MANIFEST) \
	  --source "layout $(HANDOFF_PNR), whole sign-off runs $(HANDOFF_SIGNOFF)/full_*, checkout $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)"

handoff-check: handoff-check-manifest handoff-check-ports

handoff-check-manifest:
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py check --root $(HANDOFF_DIR) --rev $(REV) --manifest $(HANDOFF_MANIFEST)

# ============================================================================
# Port constraints against the abstract
# ============================================================================
# Each mode and corner is read in a session that links only the top's LEF
# and its timing view of that mode and corner. The check passes only on its
# own pass line and a clean exit. $(1) is the log's name, $(2) the corner,
# $(3) the timing view and $(4) the constraints.
HANDOFF_CHECK_DIR := $(HANDOFF_LOGS)/ports

handoff_port_check = mkdir -p $(HANDOFF_CHECK_DIR) && \
  env LEVEL=wdec CORNER=$(2) BUILD_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_CELL=wdec HANDOFF_WORK=$(HANDOFF_CHECK_DIR) \
    HANDOFF_LEF=$(HANDOFF_OUT)/wdec/wdec.lef HANDOFF_LIBERTY=$(3) HANDOFF_SDC=$(4) \
    $(HANDOFF_LAYPNR) -threads $(HANDOFF_THREADS) -exit scripts/handoff_port_check.tcl > $(HANDOFF_CHECK_DIR)/$(1).log 2>&1

HANDOFF_PORT_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-check-ports-$(mode)-$(corner)))
.PHONY: handoff-check-manifest handoff-check-ports handoff-check-ports-negative $(HANDOFF_PORT_CHECKS)

handoff-check-ports: $(HANDOFF_PORT_CHECKS)
	@echo "PORT CONSTRAINTS PASS revision $(REV): $(words $(HANDOFF_PORT_CHECKS)) modes and corners"

$(HANDOFF_PORT_CHECKS): handoff-check-ports-%:
	@$(call handoff_port_check,$*,$(lastword $(subst -, ,$*)),$(HANDOFF_OUT)/wdec/wdec.$(subst -,.,$*).lib,$(HANDOFF_OUT)/wdec/wdec.$(subst -,.,$*).ports.sdc); \
	status=$$?; log=$(HANDOFF_CHECK_DIR)/$*.log; \
	grep -h -e '^worst slack' -e '^PORT CONSTRAINTS' $$log; \
	if [ $$status -ne 0 ] || ! grep -q '^PORT CONSTRAINTS PASS' $$log; then \
	  grep -q '^PORT CONSTRAINTS FAIL' $$log || tail -n 20 $$log; echo "port constraints $* of revision $(REV) failed, see $$log"; exit 1; fi

# Bad inputs, each of which the check must refuse: a renamed port, a port
# left without its delays and a missing file. The target passes only if
# every run fails with the expected reason.
HANDOFF_NEGATIVE_DIR := $(HANDOFF_CHECK_DIR)/negative
handoff_negative_view := $(HANDOFF_OUT)/wdec/wdec.func.slow.lib
handoff_negative_sdc  := $(HANDOFF_OUT)/wdec/wdec.func.slow.ports.sdc

handoff-check-ports-negative:
	@mkdir -p $(HANDOFF_NEGATIVE_DIR)
	@test -f $(handoff_negative_sdc) || { echo "$(handoff_negative_sdc) is missing: run make handoff REV=$(REV)"; exit 1; }
	@sed 's/\bin_valid\b/in_valid_renamed/' $(handoff_negative_sdc) > $(HANDOFF_NEGATIVE_DIR)/renamed_port.sdc
	@grep -v -e '-clock clk_io .* \[get_ports in_ready\]$$' $(handoff_negative_sdc) > $(HANDOFF_NEGATIVE_DIR)/no_delay.sdc
	@grep -q in_valid_renamed $(HANDOFF_NEGATIVE_DIR)/renamed_port.sdc && \
	  test $$(($$(wc -l < $(handoff_negative_sdc)) - $$(wc -l < $(HANDOFF_NEGATIVE_DIR)/no_delay.sdc))) -eq 2 || \
	  { echo "the bad inputs were not made"; exit 1; }
	@for case in renamed_port:in_valid_renamed no_delay:in_ready missing_file:missing; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  ( $(call handoff_port_check,negative/$$name,slow,$(handoff_negative_view),$(HANDOFF_NEGATIVE_DIR)/$$name.sdc) ); status=$$?; \
	  line=$$(grep -h '^PORT CONSTRAINTS' $(HANDOFF_CHECK_DIR)/negative/$$name.log); echo "$$name: exit $$status, $$line"; \
	  if [ $$status -eq 0 ] || ! echo "$$line" | grep -q "^PORT CONSTRAINTS FAIL.*$$expected"; then \
	    echo "the check did not refuse $$name as expected"; exit 1; fi; \
	done
	@echo "PORT CONSTRAINTS NEGATIVE PASS: the check refused every bad input"

# Every revision, the grade, the fold and its stepping, each checked against the committed manifest
.PHONY: handoff-revisions
handoff-revisions:
	$(MAKE) --no-print-directory -j 3 handoff REV=a && $(MAKE) --no-print-directory handoff-check handoff-check-ports-negative REV=a
	$(MAKE) --no-print-directory -j 3 handoff REV=b && $(MAKE) --no-print-directory handoff-check REV=b
	$(MAKE) --no-print-directory -j 3 handoff REV=c && $(MAKE) --no-print-directory handoff-check REV=c
	$(MAKE) --no-print-directory -j 3 handoff REV=1200 && $(MAKE) --no-print-directory handoff-check REV=1200
	$(MAKE) --no-print-directory -j 3 handoff REV=fold && $(MAKE) --no-print-directory handoff-check REV=fold
	$(MAKE) --no-print-directory -j 3 handoff REV=fold_a1 && $(MAKE) --no-print-directory handoff-check REV=fold_a1
