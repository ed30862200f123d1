# ----------------------------------------------------------------------
# eco.mk    Functional ECO on the routed cluster
# ----------------------------------------------------------------------

ECO_BUILD          := $(BUILD)/eco
ECO_START_DB       ?= $(FLOW_BUILD)/torp_cluster/final.odb
ECO_START_NETLIST  ?= $(FLOW_BUILD)/torp_cluster/synth.v
ECO_DESIGN_JSON    ?= designs/torp_cluster_eco.json
ECO_TREE_TARGET    ?= eco-tree

# ----------------------------------------------------------------------
# Patched design
# ----------------------------------------------------------------------

torp_cluster_eco.TOP             := $(torp_cluster.TOP)
torp_cluster_eco.FILES           ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON) 2>/dev/null)
torp_cluster_eco.SDC             := $(torp_cluster.SDC)
torp_cluster_eco.MACRO_LEFS      := $(torp_cluster.MACRO_LEFS)
torp_cluster_eco.MACRO_SLOW_LIBS := $(torp_cluster.MACRO_SLOW_LIBS)
torp_cluster_eco.BLACKBOX        := $(torp_cluster.BLACKBOX)
torp_cluster_eco.KEEP_MIN_SIZE   := $(torp_cluster.KEEP_MIN_SIZE)

$(eval $(call eco_synth_rules,torp_cluster_eco,$(ECO_BUILD)))

# ----------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------

# Random patterns a cone is simulated with, ahead of its proof
ECO_PATTERNS        := 1024

# Fill is taken out this far around each new cell before legalizing
ECO_PLACE_WINDOW    := 10
ECO_MAX_DISPLACEMENT := 20

# Chains stay within this share of each other
ECO_CHAIN_SPREAD    := 0.10

# A new load gate and its own net of 32 sinks add about 80 ps below the
# leaf it joins, so it joins the net this many buffers above the leaf to
# bring the counters level with the spine's registers
ECO_GATE_CLIMB      := 2

# New paths keep the margin target at sign-off, and before routing the
# target plus the most that routing took from one path in release 1.3
ECO_TARGET_PS       := 40
ECO_ROUTING_LOSS_PS := 56

# ----------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------

# Cones of the new and changed registers against the start netlist,
# written as a patch by instance and pin for the database. The start
# database's own netlist, written beside it, shows where repair changed
# the logic around a start net.
ECO_START_ROUTED   = $(basename $(ECO_START_DB)).v

$(ECO_BUILD)/patch.hash: $(ECO_BUILD)/synth.v $(ECO_START_NETLIST) $(ECO_START_DB) FORCE
	$(call write_stamp,$(ECO_BUILD)/synth.v $(ECO_START_NETLIST) $(ECO_START_ROUTED) scripts/eco_patch.py,$(ECO_PATTERNS))

$(ECO_BUILD)/patch.txt: $(ECO_BUILD)/patch.hash
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@echo "== torp_cluster eco patch"
	@python3 scripts/eco_patch.py --old $(ECO_START_NETLIST) --new $(ECO_BUILD)/synth.v --routed $(ECO_START_ROUTED) \
	  $(foreach l,$(SLOW_LIBS),--lib $(l)) $(foreach l,$(torp_cluster.MACRO_SLOW_LIBS),--macro-lib $(l)) \
	  --patterns $(ECO_PATTERNS) --patch $@.new --report $(ECO_BUILD)/reports/eco_patch.rpt \
	  > $(ECO_BUILD)/logs/eco_patch.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco_patch.log; exit 1; }
	@mv $@.new $@

# ----------------------------------------------------------------------
# Stages on the routed database
# ----------------------------------------------------------------------

# Each stage that changes connections lists them in STAGE.changes beside
# its database, for the later stages
ECO_STAGES             := eco_netlist eco_place eco_connect eco_repair eco_route eco_route_repair eco_final

eco_netlist.INPUT      := $(ECO_START_DB)
eco_place.INPUT        := $(ECO_BUILD)/eco_netlist.odb
eco_connect.INPUT      := $(ECO_BUILD)/eco_place.odb
eco_repair.INPUT       := $(ECO_BUILD)/eco_connect.odb
eco_route.INPUT        := $(ECO_BUILD)/eco_repair.odb
eco_route_repair.INPUT := $(ECO_BUILD)/eco_route.odb
eco_final.INPUT        := $(ECO_BUILD)/eco_route_repair.odb

eco_netlist.FILES      := $(ECO_BUILD)/patch.txt
eco_place.FILES        := flow/eco_fill.tcl
eco_connect.FILES      :=
eco_repair.FILES       := flow/eco_fill.tcl flow/eco_paths.tcl
eco_route.FILES        :=
eco_route_repair.FILES := flow/eco_fill.tcl flow/eco_paths.tcl
eco_final.FILES        := flow/eco_paths.tcl

eco_netlist.VARS       :=
eco_place.VARS         := ECO_PLACE_WINDOW ECO_MAX_DISPLACEMENT
eco_connect.VARS       := ECO_CHAIN_SPREAD ECO_GATE_CLIMB SCAN_CHAINS SCAN_FIRST_CHAIN
eco_repair.VARS        := ECO_PLACE_WINDOW ECO_MAX_DISPLACEMENT HOLD_MARGIN ECO_TARGET_PS ECO_ROUTING_LOSS_PS
eco_route.VARS         := MIN_ROUTING_LAYER MAX_ROUTING_LAYER
eco_route_repair.VARS  := ECO_PLACE_WINDOW HOLD_MARGIN ECO_TARGET_PS
eco_final.VARS         := GDS_FILES ECO_TARGET_PS

eco_route_repair.HOOKS := $(ECO_REPAIR_HOOK)
eco_final.HOOKS        := $(GDS_HOOK)

eco_vars       = $(foreach v,$($(1).VARS),$(v)="$(or $($(v)),$(torp_cluster.$(v)))")

define eco_stage_rules
$(ECO_BUILD)/$(1).hash: $($(1).INPUT) $($(1).FILES) FORCE
	$$(call write_stamp,$($(1).INPUT) $($(1).FILES) flow/$(1).tcl flow/load.tcl flow/save.tcl $(torp_cluster.SDC) $(torp_cluster.SHIFT_SDC) $($(1).HOOKS),$(call eco_vars,$(1)))

$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/$(1).hash
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@echo "== torp_cluster $(1)"
	@$(call flow_env,torp_cluster,$(1)) RESULTS=$(ECO_BUILD) CLOCK_TREE_BUILT=1 \
	  STAGE=$(1) STAGE_IN=$($(1).INPUT) ECO_BUILD=$(ECO_BUILD) ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) \
	  $(call eco_vars,$(1)) \
	  $(PNR) flow/$(1).tcl > $(ECO_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -40 $(ECO_BUILD)/logs/$(1).log; exit 1; }
	@grep -h '^stage ' $(ECO_BUILD)/logs/$(1).log || true

.PHONY: $(1)
$(1): $(ECO_BUILD)/$(1).odb
endef

$(foreach s,$(ECO_STAGES),$(eval $(call eco_stage_rules,$(s))))

.PHONY: eco-synth eco-patch eco
eco-synth: $(ECO_BUILD)/synth.v
eco-patch: $(ECO_BUILD)/patch.txt
eco: eco_final

# ----------------------------------------------------------------------
# Hand-off views of the ECO cluster
# ----------------------------------------------------------------------

# As the release 1.3 cluster's views (views.mk), from the ECO database
ECO_FINAL      := $(ECO_BUILD)/final
ECO_VIEWS      := $(ECO_BUILD)/views
ECO_MODELS     := $(foreach c,$(VIEW_CORNERS),$(ECO_VIEWS)/torp_cluster_$(c).lib)
ECO_SDCS       := $(foreach m,$(VIEW_MODES),$(ECO_VIEWS)/torp_cluster_$(m).sdc)
ECO_COPIES     := $(foreach k,gds v spef,$(ECO_VIEWS)/torp_cluster.$(k))

$(ECO_BUILD)/views.hash: $(ECO_BUILD)/eco_final.odb FORCE
	$(call write_stamp,$(ECO_FINAL).odb $(ECO_FINAL).spef flow/cluster_views.tcl flow/load.tcl $(VIEWS_HOOK) \
	  $(torp_cluster.SDC) $(torp_cluster.SHIFT_SDC) $(foreach c,$(VIEW_CORNERS),$(TILE_VIEWS)/torp_tile_$(c).lib),$(VIEW_CORNERS) $(VIEW_MODES))

$(ECO_VIEWS)/torp_cluster.lef: $(ECO_BUILD)/views.hash
	@mkdir -p $(ECO_VIEWS) $(ECO_BUILD)/logs
	@sed -e '/set_driving_cell/d' -e '/set_case_analysis/d' $(torp_cluster.SDC) > $(ECO_BUILD)/torp_cluster_model.sdc
	@for corner in $(VIEW_CORNERS); do \
	  echo "== torp_cluster eco views $$corner"; \
	  $(call flow_env,torp_cluster,views) STAGE=views VIEW_ROLE=model CORNERS=$$corner VIEWS=$(ECO_VIEWS) \
	    CLOCK_TREE_BUILT=1 SDC=$(ECO_BUILD)/torp_cluster_model.sdc STAGE_IN=$(ECO_FINAL).odb \
	    $(PNR) flow/cluster_views.tcl > $(ECO_BUILD)/logs/model_$$corner.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/logs/model_$$corner.log; exit 1; }; \
	done
	@for mode in $(VIEW_MODES); do \
	  echo "== torp_cluster eco views $$mode SDC"; \
	  $(call flow_env,torp_cluster,views) STAGE=views VIEW_ROLE=sdc MODE=$$mode VIEWS=$(ECO_VIEWS) \
	    SDC=constraints/torp_cluster_$$mode.sdc STAGE_IN=$(ECO_FINAL).odb \
	    $(PNR) flow/cluster_views.tcl > $(ECO_BUILD)/logs/sdc_$$mode.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/logs/sdc_$$mode.log; exit 1; }; \
	done

$(ECO_MODELS) $(ECO_SDCS): $(ECO_VIEWS)/torp_cluster.lef

$(ECO_COPIES): $(ECO_VIEWS)/torp_cluster.%: $(ECO_BUILD)/eco_final.odb
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_FINAL).$* $@

.PHONY: eco-views
eco-views: $(ECO_VIEWS)/torp_cluster.lef $(ECO_MODELS) $(ECO_SDCS) $(ECO_COPIES)
	@ls -l $(ECO_VIEWS)

# ----------------------------------------------------------------------
# Netlist check
# ----------------------------------------------------------------------

# The ECO netlist against the patched synthesis, register by register
# and by proof where their logic differs, with the scan outputs left out.
# It is a quick check ahead of sign-off's equivalence. Release 1.3's own
# routed netlist must fail it.
eco_compare = python3 scripts/eco_patch.py --old $(1) --new $(ECO_BUILD)/synth.v \
                $(foreach l,$(SLOW_LIBS),--lib $(l)) $(foreach l,$(torp_cluster.MACRO_SLOW_LIBS),--macro-lib $(l)) \
                --patterns $(ECO_PATTERNS) --expect-equal --ignore-port 'scan_out*' --patch /dev/null --report $(2)

.PHONY: eco-compare eco-compare-bad
eco-compare: $(ECO_BUILD)/eco_final.odb
	@$(call eco_compare,$(ECO_FINAL).v,$(ECO_BUILD)/reports/eco_compare.rpt)

eco-compare-bad: $(ECO_BUILD)/synth.v
	@mkdir -p $(ECO_BUILD)/reports
	@if $(call eco_compare,$(basename $(ECO_START_DB)).v,$(ECO_BUILD)/reports/eco_compare_bad.rpt); then \
	  echo "eco-compare passed release 1.3's netlist"; exit 1; fi; \
	  echo "eco-compare rejected release 1.3's netlist, as it must"
