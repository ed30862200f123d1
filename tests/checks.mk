# ----------------------------------------------------------------------
# checks.mk    Scan, reset and idle checks on netlists and RTL
# ----------------------------------------------------------------------

-include tools/sim.mk

SIMCHECK_BUILD      := $(BUILD)/simchecks
SIMCHECK_TILE_V     ?= $(BUILD)/flow/torp_tile/final.v
SIMCHECK_CLUSTER_V  ?= $(BUILD)/flow/torp_cluster/final.v
SIMCHECK_RTL        := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/torp_cluster.json"))["files"]))' 2>/dev/null)
SIMCHECK_SRAMS      := sim/fakeram_256x64.v sim/fakeram_256x128.v
SIMCHECK_CELLS      := $(SIMCHECK_BUILD)/cells_lvt_slvt.v
SIMCHECK_TILES      := 0 1 2 3 4 5 6 7

.PHONY: sim-checks sim-checks-bad check-scan-shift check-reset-x check-idle \
        check-scan-shift-torp_tile check-scan-shift-torp_cluster check-reset-x-rtl check-reset-x-netlist

sim-checks: check-scan-shift check-reset-x check-idle

PROJECT_CHECKS += check-scan-shift check-reset-x check-idle
BAD_CHECKS     += sim-checks-bad

$(SIMCHECK_CELLS): scripts/sim_cells.py
	@mkdir -p $(dir $@)
	@python3 scripts/sim_cells.py $@ $(SIM_KIT_MODELS)

# ----------------------------------------------------------------------
# Netlist copies
# ----------------------------------------------------------------------

# The flow may rewrite its results during a run, so each check reads
# its own copies and records what it ran on: take_netlists,DIR,LEVELS
# and take_layouts,DIR,LEVELS, which adds each level's final database
# and parasitics.
define take_netlists
	rm -rf $(1) && mkdir -p $(1)
	for level in $(2); do \
	  source=$$([ $$level = torp_tile ] && echo $(SIMCHECK_TILE_V) || echo $(SIMCHECK_CLUSTER_V)); \
	  [ -s $$source ] || { echo "no netlist $$source"; exit 1; }; \
	  cp $$source $(1)/$$level.v; \
	  echo "$$level $$source $$(sha256sum < $$source | cut -c1-16) $$(date -r $$source '+%F %T')" >> $(1)/run.txt; \
	done
	echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl tb tests sim || echo ', tree with local changes')" >> $(1)/run.txt
endef

define take_layouts
	for level in $(2); do \
	  for kind in odb spef; do \
	    source=$(FLOW_BUILD)/$$level/final.$$kind; \
	    [ -s $$source ] || { echo "no layout $$source"; exit 1; }; \
	    cp $$source $(1)/$$level.$$kind; \
	    echo "$$level $$source $$(date -r $$source '+%F %T')" >> $(1)/run.txt; \
	  done; \
	done
endef

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

# A pattern is shifted through every chain of the level's netlist with
# scan_en and test_mode high. Each chain must show X for exactly its
# traced length and then the pattern, and the clk_core chains at the
# level's ports must be balanced within 10%.
SCAN_DIR           = $(SIMCHECK_BUILD)/scan_$(1)
scan_tile_scopes  := $(foreach t,$(SIMCHECK_TILES),cluster_scan_tb.dut.u_tile$(t))

torp_tile.SCAN_BENCH       := tile_scan_tb
torp_tile.SCAN_SCOPES      := tile_scan_tb.dut
torp_tile.SCAN_LEVELS      := torp_tile
torp_tile.SCAN_BLOCKS      :=
torp_cluster.SCAN_BENCH    := cluster_scan_tb
torp_cluster.SCAN_SCOPES   := cluster_scan_tb.dut $(scan_tile_scopes)
torp_cluster.SCAN_LEVELS   := torp_tile torp_cluster
torp_cluster.SCAN_BLOCKS   := --block torp_tile=$(call SCAN_DIR,torp_cluster)/torp_tile.v

check-scan-shift: check-scan-shift-torp_tile check-scan-shift-torp_cluster

check-scan-shift-torp_tile check-scan-shift-torp_cluster: check-scan-shift-%: $(SIMCHECK_CELLS)
	@$(call take_netlists,$(call SCAN_DIR,$*),$($*.SCAN_LEVELS))
	@python3 scripts/scan_chains.py $(call SCAN_DIR,$*)/$*.v $(call SCAN_DIR,$*)/chains.txt $($*.SCAN_BLOCKS) \
	  --plan "$($*.SCAN_CHAINS)" --first $($*.SCAN_FIRST_CHAIN)
	@echo "== $* scan shift"
	@$(call sim_gate,$($*.SCAN_BENCH),$($*.SCAN_SCOPES), \
	  $(SIMCHECK_CELLS) $(SIMCHECK_SRAMS) $(foreach l,$($*.SCAN_LEVELS),$(call SCAN_DIR,$*)/$(l).v) \
	  tests/scan_shift_checker.sv tests/$($*.SCAN_BENCH).sv,+chains=$(call SCAN_DIR,$*)/chains.txt, \
	  $(call SCAN_DIR,$*)/sim.log); status=$$?; \
	  grep -hE '^(CHAIN|BALANCE|SCAN|ERROR)' $(call SCAN_DIR,$*)/sim.log | grep -E 'FAIL|ERROR'; \
	  grep -hE '^(BALANCE|SCAN SHIFT PASS)' $(call SCAN_DIR,$*)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(call SCAN_DIR,$*)/sim.log

# ----------------------------------------------------------------------
# Reset from X
# ----------------------------------------------------------------------

# The cluster starts with every flop unknown, takes the three resets
# together and then each alone, and no control output may be unknown
# once a reset has acted. The RTL runs first, then the final netlist.
RESET_DIR          = $(SIMCHECK_BUILD)/reset_$(1)
reset_scopes      := reset_x_tb.dut $(foreach t,$(SIMCHECK_TILES),reset_x_tb.dut.u_tile$(t))

check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl:
	@rm -rf $(call RESET_DIR,rtl) && mkdir -p $(call RESET_DIR,rtl)
	@echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl tests || echo ', tree with local changes')" > $(call RESET_DIR,rtl)/run.txt
	@echo "== torp_cluster reset from X, RTL"
	@$(call sim_rtl,reset_x_tb,$(SIMCHECK_RTL) $(SIMCHECK_SRAMS) tests/reset_x_tb.sv,,$(call RESET_DIR,rtl)/sim.log); \
	  status=$$?; grep -hE '^(RESET|before|after|tile)' $(call RESET_DIR,rtl)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^RESET X PASS' $(call RESET_DIR,rtl)/sim.log

check-reset-x-netlist: $(SIMCHECK_CELLS)
	@$(call take_netlists,$(call RESET_DIR,netlist),torp_tile torp_cluster)
	@echo "== torp_cluster reset from X, final netlist"
	@$(call sim_gate,reset_x_tb,$(reset_scopes),$(SIMCHECK_CELLS) $(SIMCHECK_SRAMS) \
	  $(call RESET_DIR,netlist)/torp_tile.v $(call RESET_DIR,netlist)/torp_cluster.v tests/reset_x_tb.sv,, \
	  $(call RESET_DIR,netlist)/sim.log); status=$$?; \
	  grep -hE '^(RESET|before|after|tile)' $(call RESET_DIR,netlist)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^RESET X PASS' $(call RESET_DIR,netlist)/sim.log

# ----------------------------------------------------------------------
# Idle power and resume
# ----------------------------------------------------------------------

# The cluster bench runs its idle and workload runs on the final
# netlists. A first pass of each finds its window, with a monitor on the
# tiles' gated clock pins in the idle run. A second pass writes the
# activity of the window and stops at its end. Power is computed on the
# final layouts of both levels from that activity, and the standard
# cells' idle power must be at most 15% of the workload's.
IDLE_DIR          ?= $(SIMCHECK_BUILD)/idle
IDLE_BENCH        := rtl/torp_pkg.sv model/torp_model.sv tb/torp_cluster_tb.sv
IDLE_LIMIT        := 0.15
idle_scopes       := torp_cluster_tb.dut $(foreach t,$(SIMCHECK_TILES),torp_cluster_tb.dut.u_tile$(t))
idle_files         = $(SIMCHECK_CELLS) $(SIMCHECK_SRAMS) $(IDLE_DIR)/torp_tile.v $(IDLE_DIR)/torp_cluster.v $(IDLE_BENCH)
figure             = $$(sed -n 's/^FIGURE $(2) //p' $(1) | head -1)

# Power of one level: idle_power,LEVEL,SCOPES
define idle_power
	THREADS=$(SIM_THREADS) POWER_REPORTS=$(IDLE_DIR)/reports POWER_LEVEL=$(1) \
	  POWER_DB=$(IDLE_DIR)/$(1).odb POWER_SPEF=$(IDLE_DIR)/$(1).spef \
	  POWER_LIBS="$(TYPICAL_LIBS) $(IDLE_LIBS.$(1))" POWER_SCOPES="$(2)" \
	  POWER_SAIFS="idle $(IDLE_DIR)/idle_pins.saif workload $(IDLE_DIR)/workload_pins.saif" \
	  POWER_RESULT=$(IDLE_DIR)/power_$(1).txt \
	  $(PNR) scripts/activity_power.tcl > $(IDLE_DIR)/power_$(1).log 2>&1 \
	  || { tail -20 $(IDLE_DIR)/power_$(1).log; exit 1; }
	grep -h '^POWER' $(IDLE_DIR)/power_$(1).log
endef

IDLE_LIBS.torp_cluster := $(SRAM_LIBS) $(TILE_VIEWS)/torp_tile_typical.lib

check-idle: $(SIMCHECK_CELLS)
	@$(call take_netlists,$(IDLE_DIR),torp_tile torp_cluster)
	@$(call take_layouts,$(IDLE_DIR),torp_tile torp_cluster)
	@mkdir -p $(IDLE_DIR)/reports
	@echo "== torp_cluster idle and workload runs on the final netlists"
	@( $(call sim_gate,torp_cluster_tb resume_monitor,$(idle_scopes),$(idle_files) tests/resume_monitor.sv, \
	    +test=idle,$(IDLE_DIR)/net_idle.log) ) & \
	  ( $(call sim_gate,torp_cluster_tb,$(idle_scopes),$(idle_files),+test=workload,$(IDLE_DIR)/net_workload.log) ) & \
	  wait; \
	  grep -hE '^(RESUME|IDLE|FIGURE|BENCH)' $(IDLE_DIR)/net_idle.log $(IDLE_DIR)/net_workload.log
	@idle_start=$(call figure,$(IDLE_DIR)/net_idle.log,idle_start_ns); idle_end=$(call figure,$(IDLE_DIR)/net_idle.log,idle_end_ns); \
	  work_start=$(call figure,$(IDLE_DIR)/net_workload.log,bp_window_start_ns); \
	  work_end=$(call figure,$(IDLE_DIR)/net_workload.log,bp_window_end_ns); \
	  [ -n "$$idle_start" ] && [ -n "$$idle_end" ] && [ -n "$$work_start" ] && [ -n "$$work_end" ] \
	    || { echo "a window is missing from the netlist runs"; exit 1; }; \
	  echo "== activity of the idle window $$idle_start to $$idle_end ns and the workload window $$work_start to $$work_end ns"; \
	  ( $(call sim_gate,torp_cluster_tb,$(idle_scopes),$(idle_files), \
	      +test=idle $(call sim_activity,$(IDLE_DIR)/idle.saif,torp_cluster_tb.dut,$${idle_start}000,$${idle_end}000), \
	      $(IDLE_DIR)/saif_idle.log) ) & \
	  ( $(call sim_gate,torp_cluster_tb,$(idle_scopes),$(idle_files), \
	      +test=workload $(call sim_activity,$(IDLE_DIR)/workload.saif,torp_cluster_tb.dut,$${work_start}000,$${work_end}000), \
	      $(IDLE_DIR)/saif_workload.log) ) & \
	  wait; \
	  [ -s $(IDLE_DIR)/idle.saif ] && [ -s $(IDLE_DIR)/workload.saif ] || { echo "no activity written"; exit 1; }
	@for window in idle workload; do \
	  python3 scripts/saif_pins.py $(IDLE_DIR)/$$window.saif $(IDLE_DIR)/$${window}_pins.saif --scope torp_cluster_tb/dut \
	    --netlist $(IDLE_DIR)/torp_cluster.v --block torp_tile=$(IDLE_DIR)/torp_tile.v | tail -1 || exit 1; \
	done
	@echo "== power of both levels"
	@$(call idle_power,torp_cluster,torp_cluster_tb/dut)
	@$(call idle_power,torp_tile,$(foreach t,$(SIMCHECK_TILES),torp_cluster_tb/dut/u_tile$(t)))
	@python3 scripts/idle_ratio.py $(IDLE_LIMIT) $(IDLE_DIR)/power_torp_cluster.txt $(IDLE_DIR)/power_torp_tile.txt \
	  | tee $(IDLE_DIR)/ratio.txt; status=$${PIPESTATUS[0]}; \
	  grep -h '^BENCH PASS' $(IDLE_DIR)/net_idle.log $(IDLE_DIR)/net_workload.log | wc -l | grep -qx 2 \
	    || { echo "the bench failed on the netlist"; exit 1; }; \
	  grep -q '^RESUME PASS' $(IDLE_DIR)/net_idle.log || exit 1; \
	  exit $$status

# ----------------------------------------------------------------------
# Damaged inputs
# ----------------------------------------------------------------------

# Each check must reject a damaged copy: a tile netlist with one scan
# link tied low, and cluster RTL whose result queue pointer resets to X.
BAD_DIR           := $(SIMCHECK_BUILD)/bad

sim-checks-bad: $(SIMCHECK_CELLS)
	@rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)/rtl
	@cp $(SIMCHECK_TILE_V) $(BAD_DIR)/good_tile.v
	@python3 scripts/scan_chains.py $(BAD_DIR)/good_tile.v $(BAD_DIR)/chains.txt --plan "$(torp_tile.SCAN_CHAINS)"
	@python3 scripts/damage_netlist.py $(BAD_DIR)/good_tile.v $(BAD_DIR)/torp_tile.v
	@$(call sim_gate,tile_scan_tb,tile_scan_tb.dut,$(SIMCHECK_CELLS) $(BAD_DIR)/torp_tile.v \
	  tests/scan_shift_checker.sv tests/tile_scan_tb.sv,+chains=$(BAD_DIR)/chains.txt,$(BAD_DIR)/scan.log); \
	  status=$$?; grep -hE '^(CHAIN|SCAN)' $(BAD_DIR)/scan.log | grep -E 'FAIL|ERROR'; \
	  if [ $$status -eq 0 ] || grep -q '^SCAN SHIFT PASS' $(BAD_DIR)/scan.log; then \
	    echo "scan shift check passed a broken chain"; exit 1; fi
	@cp $(SIMCHECK_RTL) $(BAD_DIR)/rtl/
	@sed -i "s/read_pointer  <= 1'b0;/read_pointer  <= 1'bx;/" $(BAD_DIR)/rtl/torp_fwd_arbiter.sv
	@grep -q "read_pointer  <= 1'bx;" $(BAD_DIR)/rtl/torp_fwd_arbiter.sv || { echo "cannot damage the arbiter copy"; exit 1; }
	@$(call sim_rtl,reset_x_tb,$(addprefix $(BAD_DIR)/rtl/,$(notdir $(SIMCHECK_RTL))) $(SIMCHECK_SRAMS) tests/reset_x_tb.sv,, \
	  $(BAD_DIR)/reset.log); status=$$?; grep -hE '^RESET' $(BAD_DIR)/reset.log | head -4; \
	  if [ $$status -eq 0 ] || grep -q '^RESET X PASS' $(BAD_DIR)/reset.log; then \
	    echo "reset check passed an unknown output"; exit 1; fi
	@echo "sim-checks-bad: both damaged copies rejected, as they must be"
