# ----------------------------------------------------------------------
# flow.mk    Layout stages of the tile and the cluster
# ----------------------------------------------------------------------

FLOW_BUILD    := $(BUILD)/flow
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM

# ----------------------------------------------------------------------
# Platform views
# ----------------------------------------------------------------------

VT_FLAVOURS   := LVT RVT SLVT
cell_libs      = $(foreach vt,$(VT_FLAVOURS), \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS     := $(call cell_libs,SS)
FAST_LIBS     := $(call cell_libs,FF)
TYPICAL_LIBS  := $(call cell_libs,TT)
SRAM_NAMES    := fakeram_256x64 fakeram_256x128
SRAM_LIBS     := $(foreach m,$(SRAM_NAMES),$(LIB_DIR)/$(m).lib)
TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS     := $(foreach t,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef)
SRAM_LEFS     := $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
RC_SCRIPT     := $(PLATFORM_DIR)/setRC.tcl
TRACKS_SCRIPT := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops come in by swap.
# The platform's own list bars the weakest sizes.
DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

design_files   = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)

include flow/torp_tile.mk
include flow/torp_cluster.mk

FLOW_DESIGNS  := torp_tile torp_cluster

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

# Each stage reads the one before it and writes STAGE.odb and STAGE.def.
# A stage runs again only when the hash of what it reads changes: its
# script, the loader, the constraints, the previous database and the
# settings that it names below.
PLACE_STAGES           := floorplan pins macros power_grid scan_swap \
                          global_place scan_stitch detail_place
ROUTE_STAGES           := cts global_route detail_route final
TREE_STAGES            := global_route detail_route final

floorplan.PREVIOUS     := synth
pins.PREVIOUS          := floorplan
macros.PREVIOUS        := pins
power_grid.PREVIOUS    := macros
scan_swap.PREVIOUS     := power_grid
global_place.PREVIOUS  := scan_swap
scan_stitch.PREVIOUS   := global_place
detail_place.PREVIOUS  := scan_stitch
cts.PREVIOUS           := detail_place
global_route.PREVIOUS  := cts
detail_route.PREVIOUS  := global_route
final.PREVIOUS         := detail_route

floorplan.VARS         := UTILIZATION GROWTH ASPECT CORE_MARGIN DIE_WIDTH DIE_HEIGHT CHANNEL
pins.VARS              := PIN_LAYER PIN_PITCH CHANNEL
macros.VARS            := MACRO_HALO CHANNEL CORE_MARGIN SPINE_CHANNEL WEST_SHARE
power_grid.VARS        := STRAP_PITCH COLUMN_STRAPS TAP_DISTANCE MACRO_HALO
scan_swap.VARS         := SCAN_EXCLUDE
global_place.VARS      := PLACE_DENSITY PLACE_SEED MACRO_HALO CHANNEL
scan_stitch.VARS       := SCAN_CHAINS SCAN_FIRST_CHAIN
detail_place.VARS      := MAX_FANOUT
cts.VARS               := CTS_MAX_SKEW CTS_MAX_SINK_SLEW HOLD_MARGIN
global_route.VARS      := MIN_ROUTING_LAYER MAX_ROUTING_LAYER HOLD_MARGIN
detail_route.VARS      := MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_MARGIN HOLD_MARGIN
final.VARS             := GDS_FILES
detail_route.HOOKS     := $(ROUTE_REPAIR_HOOK)
final.HOOKS            := $(GDS_HOOK)
torp_cluster.global_route.HOOKS := $(REPAIR_SETTINGS_HOOK)

stage_script   = $(firstword $(wildcard flow/$($(1).LEVEL)_$(2).tcl) flow/$(2).tcl)
stage_vars     = $(foreach v,$($(2).VARS),$(v)="$($(1).$(v))")
previous_stage = $(FLOW_BUILD)/$(1)/$($(2).PREVIOUS)$(if $(filter synth,$($(2).PREVIOUS)),.v,.odb)

# Content stamp: the file is rewritten only when its text changes
define write_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Environment of a layout session
flow_env       = DESIGN=$(1) LEVEL=$($(1).LEVEL) THREADS=$(THREADS) \
                 PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
                 CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$($(1).MACRO_LEFS)" \
                 SLOW_LIBS="$(SLOW_LIBS) $($(1).MACRO_SLOW_LIBS)" \
                 FAST_LIBS="$(FAST_LIBS) $($(1).MACRO_FAST_LIBS)" \
                 TYPICAL_LIBS="$(TYPICAL_LIBS) $($(1).MACRO_TYPICAL_LIBS)" \
                 RC_SCRIPT=$(RC_SCRIPT) TRACKS_SCRIPT=$(TRACKS_SCRIPT) \
                 DONT_USE="$(DONT_USE)" SDC=$($(1).SDC) SHIFT_SDC=$($(1).SHIFT_SDC) \
                 ROUTE_REPAIR_HOOK=$(ROUTE_REPAIR_HOOK) GDS_HOOK=$(GDS_HOOK) \
                 REPAIR_SETTINGS_HOOK=$(REPAIR_SETTINGS_HOOK) VIEWS_HOOK=$(VIEWS_HOOK) \
                 RESULTS=$(FLOW_BUILD)/$(1) $(call stage_vars,$(1),$(2)) \
                 CLOCK_TREE_BUILT=$(if $(filter $(2),$(TREE_STAGES)),1,0)

define stage_rules
$(FLOW_BUILD)/$(1)/$(2).hash: $(call previous_stage,$(1),$(2)) FORCE
	$$(call write_stamp,$(call previous_stage,$(1),$(2)) $(call stage_script,$(1),$(2)) flow/load.tcl flow/save.tcl $($(1).SDC) $($(1).SHIFT_SDC) $($(2).HOOKS) $($(1).$(2).HOOKS),$(call stage_vars,$(1),$(2)))

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).hash
	@mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	@echo "== $(1) $(2)"
	@$(call flow_env,$(1),$(2)) STAGE=$(2) STAGE_IN=$(call previous_stage,$(1),$(2)) \
	  $(PNR) $(call stage_script,$(1),$(2)) > $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -h '^stage ' $(FLOW_BUILD)/$(1)/logs/$(2).log || true

flow-$(1)-$(2): $(FLOW_BUILD)/$(1)/$(2).odb
endef

$(foreach d,$(FLOW_DESIGNS),$(foreach s,$(PLACE_STAGES) $(ROUTE_STAGES),$(eval $(call stage_rules,$(d),$(s)))))

# ----------------------------------------------------------------------
# Checks and aggregates
# ----------------------------------------------------------------------

.PHONY: FORCE flow-torp_tile flow-torp_cluster ci-flow check-floorplan check-floorplan-bad

FORCE:

flow-torp_tile: flow-torp_tile-detail_place
flow-torp_cluster: flow-torp_cluster-detail_place

check.VARS             := UTILIZATION ASPECT MACRO_HALO SCAN_CHAINS SCAN_FIRST_CHAIN MAX_ROUTING_LAYER

# Placed design against the floorplan and scan targets
check-floorplan: check-floorplan-torp_tile

# The top's chains are balanced against the tile's, as its stitching logged them
torp_cluster.BLOCK_CHAINS = $(shell sed -n 's/^stage scan_stitch: chains //p' $(FLOW_BUILD)/torp_tile/logs/scan_stitch.log 2>/dev/null \
                              | tr ' ' '\n' | grep ':clk_core:' | cut -d: -f3)

check-floorplan-%: $(FLOW_BUILD)/%/detail_place.odb
	@$(call flow_env,$*,check) CHECK_DB=$< LIMITS_FILE=signoff/$*.limits.toml BLOCK_CHAIN_FLOPS="$($*.BLOCK_CHAINS)" \
	  CHECK_REPORT=$(FLOW_BUILD)/$*/reports/check_floorplan.rpt \
	  $(PNR) scripts/check_floorplan.tcl > $(FLOW_BUILD)/$*/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_floorplan|Error)' $(FLOW_BUILD)/$*/logs/check_floorplan.log; exit $$status

# The same check on a floorplan kept with its pins on the wrong edge and
# a chain out of balance: it must fail
check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD)/check_bad
	@$(call flow_env,torp_tile,check) CHECK_DEF=tests/cases/floorplan_bad.def LIMITS_FILE=signoff/torp_tile.limits.toml \
	  CHECK_REPORT=$(FLOW_BUILD)/check_bad/check_floorplan.rpt \
	  $(PNR) scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_bad/check.log 2>&1; \
	  status=$$?; grep '^FAIL' $(FLOW_BUILD)/check_bad/check.log; \
	  if [ $$status -eq 0 ]; then echo "check_floorplan passed a bad floorplan"; exit 1; fi; \
	  echo "check_floorplan rejected the bad floorplan, as it must"

$(foreach d,$(FLOW_DESIGNS),$(eval $(call synth_rules,$(d))))
$(foreach n,$(TILE_LANES),$(eval $(call lanes_rules,$(n))))


# ----------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------

# Abstract and timing models of the routed tile, one corner a session.
# The models are written with scan_en free, so that they hold the scan
# arcs too; the top's own case analysis picks the mode.
TILE_VIEW_SOURCE := final
TILE_VIEWS       := $(FLOW_BUILD)/torp_tile/views
VIEW_CORNERS     := slow typical fast

$(TILE_VIEWS)/views.hash: $(FLOW_BUILD)/torp_tile/$(TILE_VIEW_SOURCE).odb FORCE
	$(call write_stamp,$< flow/tile_views.tcl flow/load.tcl $(torp_tile.SDC) $(VIEWS_HOOK),$(VIEW_CORNERS))

$(TILE_VIEWS)/torp_tile.lef: $(TILE_VIEWS)/views.hash
	@mkdir -p $(TILE_VIEWS) $(FLOW_BUILD)/torp_tile/logs
	@sed -e '/set_driving_cell/d' -e '/set_case_analysis/d' $(torp_tile.SDC) > $(TILE_VIEWS)/torp_tile_views.sdc
	@for corner in $(VIEW_CORNERS); do \
	  echo "== torp_tile views $$corner"; \
	  $(call flow_env,torp_tile,views) STAGE=views CORNERS=$$corner VIEWS=$(TILE_VIEWS) CLOCK_TREE_BUILT=1 \
	    SDC=$(TILE_VIEWS)/torp_tile_views.sdc STAGE_IN=$(FLOW_BUILD)/torp_tile/$(TILE_VIEW_SOURCE).odb \
	    $(PNR) flow/tile_views.tcl > $(FLOW_BUILD)/torp_tile/logs/views_$$corner.log 2>&1 \
	    || { tail -30 $(FLOW_BUILD)/torp_tile/logs/views_$$corner.log; exit 1; }; \
	done

.PHONY: flow-torp_tile-views
flow-torp_tile-views: $(TILE_VIEWS)/torp_tile.lef

# The cluster reads the tile's views
$(FLOW_BUILD)/torp_cluster/synth.hash: $(TILE_VIEWS)/torp_tile.lef

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# Early sign-off of each level: the placed tile as DEF, the cluster as
# its synthesized netlist
.PHONY: early-torp_tile early-torp_cluster

early-torp_tile: $(FLOW_BUILD)/torp_tile/detail_place.odb
	signoff run signoff/torp_tile.toml --early $(FLOW_BUILD)/torp_tile/detail_place.def

early-torp_cluster: $(FLOW_BUILD)/torp_cluster/synth.v
	signoff run signoff/torp_cluster.toml --early $(FLOW_BUILD)/torp_cluster/synth.v

# Tile flow through placement with its checks, equivalence of its netlist
# with the RTL, and the early sign-off of both levels
ci-flow:
	$(MAKE) flow-torp_tile-detail_place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) equiv-tile
	$(MAKE) early-torp_tile
	$(MAKE) early-torp_cluster

# ----------------------------------------------------------------------
# Bump feed points for sign-off
# ----------------------------------------------------------------------

# Written from the power grid stage; commit the result whenever the
# die changes, since sign-off reads it from the configuration.
signoff/torp_cluster_bumps.toml: $(FLOW_BUILD)/torp_cluster/power_grid.odb scripts/bump_sources.py
	python3 scripts/bump_sources.py $(FLOW_BUILD)/torp_cluster/bumps_VDD.csv \
	  $(FLOW_BUILD)/torp_cluster/bumps_VSS.csv $@

.PHONY: bump-sources
bump-sources: signoff/torp_cluster_bumps.toml

# ----------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------

# Committed under doc/images; RESOLUTION is in um per pixel
torp_tile.PICTURE_RESOLUTION    := 0.25
torp_cluster.PICTURE_RESOLUTION := 0.9

doc/images/%.png: $(FLOW_BUILD)/%/final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_BUILD)/$*/final.def PICTURE=$@ \
	  RESOLUTION=$($*.PICTURE_RESOLUTION) EXTRA_LEFS="$(filter %torp_tile.lef,$($*.MACRO_LEFS))" \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(FLOW_BUILD)/$*/logs/picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$*/logs/picture.log; exit 1; }

# Floorplan of the cluster: placed cells by unit, tiles and SRAMs. The
# script needs the klayout Python module.
PYTHON_EXE ?= python3

doc/images/torp_cluster_floorplan.png: $(FLOW_BUILD)/torp_cluster/final.def scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $< $(foreach l,$(CELL_LEFS) $(torp_cluster.MACRO_LEFS),--lef $(l)) \
	  --out $@ --width 600

.PHONY: pictures
pictures: doc/images/torp_tile.png doc/images/torp_cluster.png doc/images/torp_cluster_floorplan.png

# ----------------------------------------------------------------------
# Named paths of the tile's forward path on a stage (PATH_STAGE)
# ----------------------------------------------------------------------

PATH_STAGE     ?= detail_place
PATH_MIN_SLACK ?= -0.05

.PHONY: tile-paths
tile-paths: $(FLOW_BUILD)/torp_tile/$(PATH_STAGE).odb
	@$(call flow_env,torp_tile,$(PATH_STAGE)) STAGE=$(PATH_STAGE) STAGE_IN=$< \
	  PATH_MIN_SLACK=$(PATH_MIN_SLACK) $(PNR) flow/tile_paths.tcl > $(FLOW_BUILD)/torp_tile/logs/paths_$(PATH_STAGE).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/torp_tile/logs/paths_$(PATH_STAGE).log; exit 1; }
	@grep -h '^path ' $(FLOW_BUILD)/torp_tile/logs/paths_$(PATH_STAGE).log
