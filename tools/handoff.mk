# ============================================================================
# handoff.mk  Hand-off views of one revision and their manifest
# ============================================================================

REV              ?= a
HANDOFF_DIR      ?= build/handoff
HANDOFF_PNR      ?= $(or $(LAYOUT_DIR),build/pnr)
HANDOFF_SIGNOFF  ?= $(or $(SIGNOFF_DIR),build/signoff)
HANDOFF_MANIFEST ?= doc/handoff_manifest.csv
HANDOFF_THREADS  ?= 2
HANDOFF_LAYPNR   ?= $(or $(LAYPNR),laypnr)
HANDOFF_PYTHON   ?= $(or $(PYTHON),python3)

# A revision's top keeps one name for its layout folder, its whole sign-off
# run and its constraints. Both revisions take rev A's partitions.
HANDOFF_TOP_a    := wdec
HANDOFF_TOP_b    := wdec_revb
HANDOFF_TOP      := $(or $(HANDOFF_TOP_$(REV)),$(error REV must be a or b, not '$(REV)'))

HANDOFF_OUT      := $(HANDOFF_DIR)/$(REV)
HANDOFF_LOGS     := $(HANDOFF_DIR)/logs/$(REV)
HANDOFF_VIEWS    := $(HANDOFF_PNR)/views
HANDOFF_PARTS    := wdec_stage wdec_scale
HANDOFF_LEVELS   := wdec $(HANDOFF_PARTS)
HANDOFF_CORNERS  := slow typical fast
HANDOFF_MODES    := func shift
HANDOFF_FLOW     := flow/handoff_views.tcl flow/setup.tcl flow/corners.tcl

handoff_name_wdec       := $(HANDOFF_TOP)
handoff_name_wdec_stage := wdec_stage
handoff_name_wdec_scale := wdec_scale

handoff_layout = $(HANDOFF_PNR)/$(handoff_name_$(1))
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

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_OUT)/$(level)/$(level),\
  .gds .lef .v .pins.csv $(foreach corner,$(HANDOFF_CORNERS),.$(corner).lib .$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc)))

handoff_copy = @mkdir -p $(@D) && cp $(1) $@.tmp && mv $@.tmp $@ && echo "copied $(1)"

# One laypnr session of flow/handoff_views.tcl; $(1) is the level, $(2) the
# log's name and $(3) the session's variables
handoff_session = @mkdir -p $(@D) $(HANDOFF_LOGS) && \
  env LEVEL=$(1) BUILD_DIR=$(call handoff_layout,$(1)) VIEWS_DIR=$(HANDOFF_VIEWS) \
    SDC_FUNC=constraints/$(handoff_name_$(1)).func.sdc SDC_SHIFT=constraints/$(handoff_name_$(1)).shift.sdc $(3) \
    $(HANDOFF_LAYPNR) -threads $(HANDOFF_THREADS) -exit flow/handoff_views.tcl > $(HANDOFF_LOGS)/$(2).log 2>&1 \
  || { tail -n 30 $(HANDOFF_LOGS)/$(2).log; exit 1; }; grep -h '^wrote' $(HANDOFF_LOGS)/$(2).log

# ============================================================================
# Every level
# ============================================================================
# GDS, the router's final netlist, the pin table from the routed DEF, the
# sign-off run's parasitics at each corner and the constraints of each mode
define handoff_level
$(HANDOFF_OUT)/$(1)/$(1).gds: $(call handoff_layout,$(1))/final.gds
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

$(HANDOFF_OUT)/$(1)/$(1).%.sdc: constraints/$(handoff_name_$(1)).%.sdc $(call handoff_layout,$(1))/final.odb \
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
# The top's own timing view, one corner a session over the partitions' views
# of that corner, and its abstract from the slow session
handoff_views_wdec := $(foreach part,$(HANDOFF_PARTS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/$(part).$(corner).lib))

define handoff_top_corner
$(HANDOFF_OUT)/wdec/wdec.$(1).lib $(if $(filter slow,$(1)),$(HANDOFF_OUT)/wdec/wdec.lef) &: \
    constraints/$(HANDOFF_TOP).func.sdc $(call handoff_layout,wdec)/final.odb $(call handoff_layout,wdec)/final.spef \
    $(HANDOFF_FLOW) flow/wdec.cfg.tcl $(foreach part,$(HANDOFF_PARTS),$(HANDOFF_VIEWS)/$(part).$(1).lib)
	$$(call handoff_session,wdec,wdec.$(1).lib,HANDOFF_VIEW=liberty CORNER=$(1) HANDOFF_FILE=$(HANDOFF_OUT)/wdec/wdec.$(1).lib \
	  $(if $(filter slow,$(1)),HANDOFF_LEF=$(HANDOFF_OUT)/wdec/wdec.lef))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach part,$(HANDOFF_PARTS),$(eval $(call handoff_partition,$(part))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_corner,$(corner))))

# The finish step writes each level's netlist with its DEF, and each view
# session its corner's timing view with its stamp
$(foreach level,$(HANDOFF_LEVELS),$(eval $(or $(LAYOUT_DIR),build/pnr)/$(level)/final.v: $(or $(LAYOUT_DIR),build/pnr)/$(level)/finish.stamp))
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

handoff-check:
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py check --root $(HANDOFF_DIR) --rev $(REV) --manifest $(HANDOFF_MANIFEST)

# Both revisions, each checked against the committed manifest
.PHONY: handoff-revisions
handoff-revisions:
	$(MAKE) --no-print-directory handoff handoff-check REV=a
	$(MAKE) --no-print-directory handoff handoff-check REV=b
