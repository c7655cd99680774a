# ============================================================================
# layout.mk  Layout steps of each level, run by laypnr
# ============================================================================

LAYPNR         ?= laypnr
LAYOUT_THREADS ?= 4
LAYOUT_DIR     ?= build/pnr
IF_CHANGED     := scripts/if_changed.sh

LAYOUT_COMMON  := flow/setup.tcl
LAYOUT_STEPS   := floorplan scan_swap taps pdn place

# Each step reads the database of the step before it, so a step's stamp
# holds the digest of its script, the shared setup and that database.
layout_step = $(IF_CHANGED) $@ $(2) -- \
  env LEVEL=$(1) $(3) $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/$(4).tcl \
  > $(LAYOUT_DIR)/$(1)/$(4).log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/$(1)/$(4).log; exit 1; }

define partition_layout
$(LAYOUT_DIR)/$(1)/floorplan.stamp: $(SYNTH_DIR)/$(1)/netlist.v flow/floorplan.tcl flow/$(1).cfg.tcl \
    constraints/$(1).func.sdc $(LAYOUT_COMMON) $(2)
	@mkdir -p $(LAYOUT_DIR)/$(1)
	@$$(call layout_step,$(1),$$^,,floorplan)

$(LAYOUT_DIR)/$(1)/scan_swap.stamp: $(LAYOUT_DIR)/$(1)/floorplan.stamp flow/scan_swap.tcl $(LAYOUT_COMMON)
	@$$(call layout_step,$(1),$$^ $(LAYOUT_DIR)/$(1)/1_floorplan.odb,,scan_swap)

$(LAYOUT_DIR)/$(1)/taps.stamp: $(LAYOUT_DIR)/$(1)/scan_swap.stamp flow/taps.tcl $(LAYOUT_COMMON)
	@$$(call layout_step,$(1),$$^ $(LAYOUT_DIR)/$(1)/2_scan.odb,,taps)

$(LAYOUT_DIR)/$(1)/pdn.stamp: $(LAYOUT_DIR)/$(1)/taps.stamp flow/pdn.tcl $(LAYOUT_COMMON)
	@$$(call layout_step,$(1),$$^ $(LAYOUT_DIR)/$(1)/3_taps.odb,,pdn)

$(LAYOUT_DIR)/$(1)/place.stamp: $(LAYOUT_DIR)/$(1)/pdn.stamp flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON) \
    constraints/$(1).func.sdc constraints/$(1).shift.sdc
	@$$(call layout_step,$(1),$$^ $(LAYOUT_DIR)/$(1)/4_pdn.odb,STRICT=1,place)

$(LAYOUT_DIR)/$(1)/placed.def: $(LAYOUT_DIR)/$(1)/place.stamp

.PHONY: place-$(1) floorplan-check-$(1) equivalence-placed-$(1)
place-$(1): $(LAYOUT_DIR)/$(1)/place.stamp

floorplan-check-$(1): $(LAYOUT_DIR)/$(1)/place.stamp
	env LEVEL=$(1) DESIGN=$(LAYOUT_DIR)/$(1)/placed.odb STAGE=placed CHAINS=1 \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/check_floorplan.tcl

equivalence-placed-$(1): $(LAYOUT_DIR)/$(1)/place.stamp
	SYNTH_DIR=$(SYNTH_DIR) EQCHECK_CLOCKS="$(EQCHECK_CLOCKS_$(1))" EQCHECK_DIR=build/eqcheck/placed \
	  tools/eqcheck.sh $(1) $(LAYOUT_DIR)/$(1)/placed.v
endef

# The scale partition takes the stage's height and partial-sum pin heights.
$(eval $(call partition_layout,wdec_stage,))
$(eval $(call partition_layout,wdec_scale,$(LAYOUT_DIR)/wdec_stage/floorplan.stamp))

# ============================================================================
# Partition views and the top
# ============================================================================

VIEW_CORNERS := slow fast typical
VIEW_DIR     := $(LAYOUT_DIR)/views

view_step = $(IF_CHANGED) $@ $(2) -- \
  env LEVEL=$(1) CORNER=$(3) VIEW_STAGE=$(4) $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/views.tcl \
  > $(VIEW_DIR)/$(1).$(3).log 2>&1 || { tail -n 30 $(VIEW_DIR)/$(1).$(3).log; exit 1; }

# The partitions' views come from their routed layouts, one corner a session
define partition_views
$(VIEW_DIR)/$(1).$(2).stamp: $(LAYOUT_DIR)/$(1)/finish.stamp flow/views.tcl $(LAYOUT_COMMON) constraints/$(1).func.sdc
	@mkdir -p $(VIEW_DIR)
	@$$(call view_step,$(1),$$^ $(LAYOUT_DIR)/$(1)/final.odb $(LAYOUT_DIR)/$(1)/final.spef,$(2),final)
endef

$(foreach level,wdec_stage wdec_scale,$(foreach corner,$(VIEW_CORNERS),$(eval $(call partition_views,$(level),$(corner)))))

# The slow session also writes the abstract, the netlist and the parasitics
$(foreach level,wdec_stage wdec_scale,$(eval $(VIEW_DIR)/$(level).lef $(VIEW_DIR)/$(level).v $(VIEW_DIR)/$(level).spef: $(VIEW_DIR)/$(level).slow.stamp))

# The top's netlist and placement parasitics, for flat timing at placement
$(VIEW_DIR)/wdec.slow.stamp: $(LAYOUT_DIR)/wdec/place.stamp flow/views.tcl $(LAYOUT_COMMON) constraints/wdec.func.sdc
	@mkdir -p $(VIEW_DIR)
	@$(call view_step,wdec,$^ $(LAYOUT_DIR)/wdec/placed.odb,slow,placed)

PARTITION_VIEWS := $(foreach level,wdec_stage wdec_scale,$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(level).$(corner).stamp))

$(LAYOUT_DIR)/wdec/floorplan.stamp: $(SYNTH_DIR)/wdec/netlist.v flow/floorplan_top.tcl flow/wdec.cfg.tcl \
    constraints/wdec.func.sdc $(LAYOUT_COMMON) $(PARTITION_VIEWS)
	@mkdir -p $(LAYOUT_DIR)/wdec
	@$(call layout_step,wdec,$^,,floorplan_top)

$(LAYOUT_DIR)/wdec/scan_swap.stamp: $(LAYOUT_DIR)/wdec/floorplan.stamp flow/scan_swap.tcl $(LAYOUT_COMMON)
	@$(call layout_step,wdec,$^ $(LAYOUT_DIR)/wdec/1_floorplan.odb,,scan_swap)

$(LAYOUT_DIR)/wdec/taps.stamp: $(LAYOUT_DIR)/wdec/scan_swap.stamp flow/taps.tcl $(LAYOUT_COMMON)
	@$(call layout_step,wdec,$^ $(LAYOUT_DIR)/wdec/2_scan.odb,,taps)

$(LAYOUT_DIR)/wdec/pdn.stamp: $(LAYOUT_DIR)/wdec/taps.stamp flow/pdn.tcl $(LAYOUT_COMMON)
	@$(call layout_step,wdec,$^ $(LAYOUT_DIR)/wdec/3_taps.odb,,pdn)

$(LAYOUT_DIR)/wdec/place.stamp: $(LAYOUT_DIR)/wdec/pdn.stamp flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON) \
    constraints/wdec.func.sdc constraints/wdec.shift.sdc
	@$(call layout_step,wdec,$^ $(LAYOUT_DIR)/wdec/4_pdn.odb,STRICT=1,place)

$(LAYOUT_DIR)/wdec/placed.def: $(LAYOUT_DIR)/wdec/place.stamp

.PHONY: place-wdec flat-timing
place-wdec: $(LAYOUT_DIR)/wdec/place.stamp

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================

flat-timing: $(VIEW_DIR)/wdec.slow.stamp $(PARTITION_VIEWS)
	env CORNER=slow FLAT_STAGE=placed MODE=func $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/flat_timing.tcl
	env CORNER=fast FLAT_STAGE=placed MODE=func $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/flat_timing.tcl

# Routed: every level's extracted parasitics, both corners and both modes.
# Each run is a step of its own, so that all four report.
FLAT_ROUTED := $(foreach mode,func shift,$(foreach corner,slow fast,flat-timing-routed-$(mode)-$(corner)))
.PHONY: flat-timing-routed $(FLAT_ROUTED)
# All four run, and the step fails after them if any missed
flat-timing-routed: $(LAYOUT_DIR)/wdec/finish.stamp $(PARTITION_VIEWS)
	@failed=""; for run in $(FLAT_ROUTED); do $(MAKE) --no-print-directory $$run || failed="$$failed $$run"; done; \
	  if [ -n "$$failed" ]; then echo "flat timing missed in:$$failed"; exit 1; fi
$(FLAT_ROUTED): flat-timing-routed-%: $(LAYOUT_DIR)/wdec/finish.stamp $(PARTITION_VIEWS)
	env CORNER=$(lastword $(subst -, ,$*)) MODE=$(firstword $(subst -, ,$*)) FLAT_STAGE=routed \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/flat_timing.tcl

# The committed bump feed points must be those of the present grid
.PHONY: bumps-check
bumps-check: $(LAYOUT_DIR)/wdec/pdn.stamp
	@diff -u signoff/wdec.bumps.toml $(LAYOUT_DIR)/wdec/bumps.toml \
	  && echo "signoff/wdec.bumps.toml equals the grid's feed points" \
	  || { echo "signoff/wdec.bumps.toml differs from $(LAYOUT_DIR)/wdec/bumps.toml: copy it over"; exit 1; }

# ============================================================================
# Clock tree, routing and GDS of the partitions
# ============================================================================

LAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),python3)
COMMA           := ,
ROUTE_COMMON    := $(LAYOUT_COMMON) flow/corners.tcl
ROUTE_LEVELS    := wdec_stage wdec_scale
SIGNOFF_LAYOUT  := placement,macros,grid,routing,antenna

# The partition tree's share of the insertion budget: 360 ps at SS, 378 ps
# with the 5% late derate that the measurement includes
INSERTION_LIMIT ?= 378

python_step = $(IF_CHANGED) $@ $(2) -- $(LAYOUT_PYTHON) $(3) \
  > $(LAYOUT_DIR)/$(1)/$(4).log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/$(1)/$(4).log; exit 1; }

# Steps from the clock tree to GDS, for any level. $(2) are the merge's
# extra arguments (the partitions' abstracts and layouts at the top), $(3)
# the files they name.
define level_route
$(LAYOUT_DIR)/$(1)/cts.stamp: $(LAYOUT_DIR)/$(1)/place.stamp flow/cts.tcl $(ROUTE_COMMON) constraints/$(1).func.sdc
	@$$(call layout_step,$(1),$$^ $(LAYOUT_DIR)/$(1)/placed.odb,,cts)

$(LAYOUT_DIR)/$(1)/global_route.stamp: $(LAYOUT_DIR)/$(1)/cts.stamp flow/global_route.tcl $(ROUTE_COMMON) constraints/$(1).func.sdc
	@$$(call layout_step,$(1),$$^ $(LAYOUT_DIR)/$(1)/5_cts.odb,,global_route)

$(LAYOUT_DIR)/$(1)/route.stamp: $(LAYOUT_DIR)/$(1)/global_route.stamp flow/route.tcl $(ROUTE_COMMON) constraints/$(1).func.sdc
	@$$(call layout_step,$(1),$$^ $(LAYOUT_DIR)/$(1)/6_grt.odb,,route)

$(LAYOUT_DIR)/$(1)/finish.stamp: $(LAYOUT_DIR)/$(1)/route.stamp flow/finish.tcl $(ROUTE_COMMON) constraints/$(1).func.sdc
	@$$(call layout_step,$(1),$$^ $(LAYOUT_DIR)/$(1)/7_route.odb,,finish)

$(LAYOUT_DIR)/$(1)/gds.stamp: $(LAYOUT_DIR)/$(1)/finish.stamp flow/merge_gds.py $(3)
	@$$(call python_step,$(1),$$^ $(LAYOUT_DIR)/$(1)/final.def,\
	  flow/merge_gds.py $(LAYOUT_DIR)/$(1)/final.def $(LAYOUT_DIR)/$(1)/final.gds $(2),merge_gds)

$(LAYOUT_DIR)/$(1)/final.def $(LAYOUT_DIR)/$(1)/final.odb $(LAYOUT_DIR)/$(1)/final.spef: $(LAYOUT_DIR)/$(1)/finish.stamp
$(LAYOUT_DIR)/$(1)/final.gds: $(LAYOUT_DIR)/$(1)/gds.stamp

.PHONY: cts-$(1) route-$(1) signoff-layout-$(1)
cts-$(1): $(LAYOUT_DIR)/$(1)/cts.stamp
route-$(1): $(LAYOUT_DIR)/$(1)/gds.stamp

signoff-layout-$(1): $(LAYOUT_DIR)/$(1)/gds.stamp
	signoff run signoff/$(1).toml --only $(SIGNOFF_LAYOUT) --out build/signoff/layout_$(1) -j $(LAYOUT_THREADS)
endef

# The partitions' congestion maps and their own insertion delay
define partition_route
$(LAYOUT_DIR)/$(1)/congestion.stamp: $(LAYOUT_DIR)/$(1)/global_route.stamp flow/congestion_map.py
	@$$(call python_step,$(1),$$^ $(LAYOUT_DIR)/$(1)/6_grt.def $(LAYOUT_DIR)/$(1)/6_grt.segments,\
	  flow/congestion_map.py $(LAYOUT_DIR)/$(1)/6_grt.def $(LAYOUT_DIR)/$(1)/6_grt.segments \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(LAYOUT_DIR)/$(1)/$(1).congestion.png \
	  $(LAYOUT_DIR)/$(1)/reports/grt_channels.rpt,congestion_map)

.PHONY: insertion-delay-$(1)
route-$(1): $(LAYOUT_DIR)/$(1)/congestion.stamp

insertion-delay-$(1): $(LAYOUT_DIR)/$(1)/finish.stamp
	env LEVEL=$(1) LIMIT=$(INSERTION_LIMIT) $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/insertion_delay.tcl
endef

$(foreach level,$(ROUTE_LEVELS),$(eval $(call level_route,$(level),,)))
$(foreach level,$(ROUTE_LEVELS),$(eval $(call partition_route,$(level))))

# The top's congestion map, over the partitions' abstracts
$(LAYOUT_DIR)/wdec/congestion.stamp: $(LAYOUT_DIR)/wdec/global_route.stamp flow/congestion_map.py
	@$(call python_step,wdec,$^ $(LAYOUT_DIR)/wdec/6_grt.def $(LAYOUT_DIR)/wdec/6_grt.segments,\
	  flow/congestion_map.py $(LAYOUT_DIR)/wdec/6_grt.def $(LAYOUT_DIR)/wdec/6_grt.segments \
	  $(VIEW_DIR)/wdec_stage.lef$(COMMA)$(VIEW_DIR)/wdec_scale.lef $(LAYOUT_DIR)/wdec/wdec.congestion.png \
	  $(LAYOUT_DIR)/wdec/reports/grt_channels.rpt,congestion_map)

route-wdec: $(LAYOUT_DIR)/wdec/congestion.stamp

# The top's GDS takes each partition's routed layout in place of its abstract
TOP_BLOCKS := $(foreach level,$(ROUTE_LEVELS),$(VIEW_DIR)/$(level).lef $(LAYOUT_DIR)/$(level)/final.gds)
$(eval $(call level_route,wdec,$(addprefix --block ,$(foreach level,$(ROUTE_LEVELS),$(VIEW_DIR)/$(level).lef=$(LAYOUT_DIR)/$(level)/final.gds)),$(TOP_BLOCKS)))

.PHONY: route
route: $(addprefix route-,$(ROUTE_LEVELS) wdec)

# ============================================================================
# Layout pictures
# ============================================================================

# Drawn into doc/images and committed. The top's pictures show the routed
# partitions inside their outlines.
PICTURE_DIR      := doc/images
PICTURE_BLOCKS   := $(LAYOUT_DIR)/wdec_stage/final.def $(LAYOUT_DIR)/wdec_scale/final.def
PICTURES         := $(addprefix $(PICTURE_DIR)/,wdec_placed.png wdec_routed.png \
                      wdec_stage_placed.png wdec_stage_routed.png wdec_scale_routed.png)

$(PICTURE_DIR)/wdec_placed.png:       $(LAYOUT_DIR)/wdec/placed.def $(PICTURE_BLOCKS)
$(PICTURE_DIR)/wdec_routed.png:       $(LAYOUT_DIR)/wdec/final.def $(PICTURE_BLOCKS)
$(PICTURE_DIR)/wdec_stage_placed.png: $(LAYOUT_DIR)/wdec_stage/placed.def
$(PICTURE_DIR)/wdec_stage_routed.png: $(LAYOUT_DIR)/wdec_stage/final.def
$(PICTURE_DIR)/wdec_scale_routed.png: $(LAYOUT_DIR)/wdec_scale/final.def
$(PICTURES): flow/picture.py
	$(LAYOUT_PYTHON) flow/picture.py $@ $(filter %.def,$^)

.PHONY: pictures
pictures: $(PICTURES)
