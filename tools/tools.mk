# ----------------------------------------------------------------------
# tools.mk    Tool commands and the steps that name them
# ----------------------------------------------------------------------

SYNTH          := gatesyn
PNR            := laypnr -exit
SIM            := poppy
EQUIV          := eqcheck

SYNTH_EFFORT   ?= medium

# Steps that only the router's own commands do, sourced by flow/
ROUTE_REPAIR_HOOK := tools/hooks/repair_routed.tcl
GDS_HOOK          := tools/hooks/write_gds.tcl
REPAIR_SETTINGS_HOOK := tools/hooks/repair_settings.tcl
VIEWS_HOOK        := tools/hooks/timing_model.tcl
ECO_REPAIR_HOOK   := tools/hooks/repair_routed_eco.tcl

# ----------------------------------------------------------------------
# Synthesis of one level: synth_rules,DESIGN
# ----------------------------------------------------------------------

synth_env = THREADS=$(THREADS) SYNTH_TOP=$($(1).TOP) SYNTH_FILES="$($(1).FILES)" \
            SYNTH_SDC=$($(1).SDC) SYNTH_OUT=$(2) SYNTH_EFFORT=$(SYNTH_EFFORT) \
            SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$($(1).MACRO_SLOW_LIBS)" \
            SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $($(1).MACRO_LEFS)" \
            SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOX="$($(1).BLACKBOX)" \
            SYNTH_KEEP_MIN_SIZE=$($(1).KEEP_MIN_SIZE)

define synth_rules
$(FLOW_BUILD)/$(1)/synth.hash: FORCE
	$$(call write_stamp,tools/synth.tcl $($(1).FILES) $($(1).SDC) $($(1).MACRO_SLOW_LIBS),$($(1).TOP) $(SYNTH_EFFORT) $($(1).BLACKBOX) $(DONT_USE) $($(1).KEEP_MIN_SIZE))

$(FLOW_BUILD)/$(1)/synth.v: $(FLOW_BUILD)/$(1)/synth.hash
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@echo "== $(1) synth"
	@$(call synth_env,$(1),$(FLOW_BUILD)/$(1)/synth) $(SYNTH) tools/synth.tcl \
	  > $(FLOW_BUILD)/$(1)/logs/synth.log 2>&1 || { tail -40 $(FLOW_BUILD)/$(1)/logs/synth.log; exit 1; }
	@cp $(FLOW_BUILD)/$(1)/synth/netlist.v $$@

flow-$(1)-synth: $(FLOW_BUILD)/$(1)/synth.v
endef

# ----------------------------------------------------------------------
# Cell counts of the tile at three, four and five lanes
# ----------------------------------------------------------------------

# The package is copied with LANES changed, since a package parameter
# cannot be overridden from the command line.
TILE_LANES     := 3 4 5

define lanes_rules
$(FLOW_BUILD)/lanes_$(1)/synth/cells_by_module.rpt: $(torp_tile.FILES) $(torp_tile.SDC) tools/synth.tcl
	@mkdir -p $(FLOW_BUILD)/lanes_$(1)/rtl
	@sed -E 's/(LANES[[:space:]]*=[[:space:]]*)[0-9]+/\1$(1)/' rtl/torp_pkg.sv > $(FLOW_BUILD)/lanes_$(1)/rtl/torp_pkg.sv
	@grep -q 'LANES *= *$(1)' $(FLOW_BUILD)/lanes_$(1)/rtl/torp_pkg.sv
	@echo "== torp_tile synth at $(1) lanes"
	@$(call synth_env,torp_tile,$(FLOW_BUILD)/lanes_$(1)/synth) \
	  SYNTH_FILES="$(patsubst rtl/torp_pkg.sv,$(FLOW_BUILD)/lanes_$(1)/rtl/torp_pkg.sv,$(torp_tile.FILES))" \
	  $(SYNTH) tools/synth.tcl > $(FLOW_BUILD)/lanes_$(1)/synth.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/lanes_$(1)/synth.log; exit 1; }
endef

.PHONY: synth-lanes
synth-lanes: $(foreach n,$(TILE_LANES),$(BUILD)/flow/lanes_$(n)/synth/cells_by_module.rpt)
	@for n in $(TILE_LANES); do echo "LANES=$$n"; grep -i -m3 'cells\|total' $(FLOW_BUILD)/lanes_$$n/synth/cells_by_module.rpt; done

# ----------------------------------------------------------------------
# Equivalence of a placed tile netlist with the RTL
# ----------------------------------------------------------------------

# The placed netlist carries scan, so scan_en is held low and the scan
# outputs are left out of both sides. The checker refuses paths through
# a link, so the job runs in the real build folder.
TILE_EQUIV     = $(realpath $(BUILD))/flow/torp_tile/equiv
comma         := ,

.PHONY: equiv-tile
equiv-tile: $(BUILD)/flow/torp_tile/detail_place.odb
	@rm -rf $(TILE_EQUIV) && mkdir -p $(TILE_EQUIV)/in
	@$(SYNTH) ref --top torp_tile $(foreach l,$(filter %SEQ_%,$(SLOW_LIBS)),--lib $(l)) \
	  --remove-port scan_out -o $(TILE_EQUIV)/in/ref.v $(torp_tile.FILES) > $(TILE_EQUIV)/ref.log 2>&1 \
	  || { tail -20 $(TILE_EQUIV)/ref.log; exit 1; }
	@python3 scripts/strip_ports.py scan_out $(FLOW_BUILD)/torp_tile/detail_place.v $(TILE_EQUIV)/in/net.v
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'torp_tile'" \
	  "verilog_design2_top: 'torp_tile'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach l,$(SLOW_LIBS),'$(l)'))]" \
	  "ignored_cells: ['TAPCELL_ASAP7_75t_L']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core']" \
	  "constants: {scan_en: 0}" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1500" > $(TILE_EQUIV)/job.yaml
	@echo "== torp_tile equivalence of the placed netlist"
	@cd $(TILE_EQUIV) && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; exit $$status

# ----------------------------------------------------------------------
# Synthesis of the patched cluster for the ECO: eco_synth_rules,DESIGN,DIR
# ----------------------------------------------------------------------

# The patched RTL runs through the same script and settings as release
# 1.3's cluster, so register names and polarity match between the two
# netlists.
define eco_synth_rules
$(2)/synth.hash: FORCE | $(ECO_TREE_TARGET)
	$$(call write_stamp,tools/synth.tcl $($(1).FILES) $($(1).SDC) $($(1).MACRO_SLOW_LIBS),$($(1).TOP) $(SYNTH_EFFORT) $($(1).BLACKBOX) $(DONT_USE) $($(1).KEEP_MIN_SIZE))

$(2)/synth.v: $(2)/synth.hash
	@mkdir -p $(2)/logs
	@echo "== $(1) synth"
	@$(call synth_env,$(1),$(2)/synth) $(SYNTH) tools/synth.tcl \
	  > $(2)/logs/synth.log 2>&1 || { tail -40 $(2)/logs/synth.log; exit 1; }
	@cp $(2)/synth/netlist.v $$@
endef
