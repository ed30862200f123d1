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
# Activity of the idle, workload and forward windows
# ----------------------------------------------------------------------

# The cluster bench runs its idle, workload and sustained forward runs
# on the final netlists. A first pass of each finds its window, with a
# monitor on the tiles' gated clock pins in the idle run and one on the
# bench's measured period in the forward run. A second pass writes the
# activity of the window and stops at its end. The idle check, the grid
# report and the power breakdown take their power from these files.
ACTIVITY_DIR      ?= $(SIMCHECK_BUILD)/activity
IDLE_BENCH        := rtl/torp_pkg.sv model/torp_model.sv tb/torp_cluster_tb.sv
activity_scopes   := torp_cluster_tb.dut $(foreach t,$(SIMCHECK_TILES),torp_cluster_tb.dut.u_tile$(t))
activity_files     = $(SIMCHECK_CELLS) $(SIMCHECK_SRAMS) $(ACTIVITY_DIR)/torp_tile.v $(ACTIVITY_DIR)/torp_cluster.v $(IDLE_BENCH)
figure             = $$(sed -n 's/^FIGURE $(2) //p' $(1) | head -1)

# Bench test, monitor and the figures that open and close each window
window_test.idle         := idle
window_test.workload     := workload
window_test.forward      := forward_sustained
window_monitor.idle      := resume_monitor
window_monitor.forward   := forward_monitor
window_start.idle        := idle_start_ns
window_start.workload    := bp_window_start_ns
window_start.forward     := fwd_sustained_start_ns
window_end.idle          := idle_end_ns
window_end.workload      := bp_window_end_ns
window_end.forward       := fwd_sustained_end_ns

# Both passes of one window, in a subshell of its own: activity_window,WINDOW
define activity_window
	( log=$(ACTIVITY_DIR)/net_$(1).log; \
	  $(call sim_gate,torp_cluster_tb $(window_monitor.$(1)),$(activity_scopes), \
	    $(activity_files) $(patsubst %,tests/%.sv,$(window_monitor.$(1))),+test=$(window_test.$(1)),$$log); \
	  grep -hE '^(RESUME|IDLE|FORWARD|FIGURE|BENCH)' $$log; \
	  grep -q '^BENCH PASS' $$log || { echo "the bench failed on the netlist in the $(1) run"; exit 1; }; \
	  ! grep -q 'WINDOW FAIL' $$log || exit 1; \
	  start=$(call figure,$$log,$(window_start.$(1))); end=$(call figure,$$log,$(window_end.$(1))); \
	  [ -n "$$start" ] && [ -n "$$end" ] && [ "$$end" -gt "$$start" ] \
	    || { echo "no $(1) window in the netlist run (from '$$start' to '$$end' ns)"; exit 1; }; \
	  echo "== activity of the $(1) window $$start to $$end ns"; \
	  $(call sim_gate,torp_cluster_tb,$(activity_scopes),$(activity_files), \
	    +test=$(window_test.$(1)) $(call sim_activity,$(ACTIVITY_DIR)/$(1).saif,torp_cluster_tb.dut,$${start}000,$${end}000), \
	    $(ACTIVITY_DIR)/saif_$(1).log); \
	  [ -s $(ACTIVITY_DIR)/$(1).saif ] || { echo "no activity written for the $(1) window"; exit 1; }; \
	  python3 scripts/saif_pins.py $(ACTIVITY_DIR)/$(1).saif $(ACTIVITY_DIR)/$(1)_pins.saif \
	    --scope torp_cluster_tb/dut --netlist $(ACTIVITY_DIR)/torp_cluster.v \
	    --block torp_tile=$(ACTIVITY_DIR)/torp_tile.v > $(ACTIVITY_DIR)/pins_$(1).log 2>&1 \
	    || { tail -5 $(ACTIVITY_DIR)/pins_$(1).log; exit 1; }; \
	  tail -1 $(ACTIVITY_DIR)/pins_$(1).log; \
	  echo "$(1) $$start $$end" > $(ACTIVITY_DIR)/window_$(1).txt )
endef

.PHONY: netlist-activity
netlist-activity: $(ACTIVITY_DIR)/windows.txt

# Two netlist runs at a time: the idle and workload windows one after
# the other beside the forward window, which runs longest
$(ACTIVITY_DIR)/windows.txt: $(SIMCHECK_CELLS) $(SIMCHECK_TILE_V) $(SIMCHECK_CLUSTER_V) $(IDLE_BENCH) \
                             tests/resume_monitor.sv tests/forward_monitor.sv scripts/saif_pins.py
	@$(call take_netlists,$(ACTIVITY_DIR),torp_tile torp_cluster)
	@$(call take_layouts,$(ACTIVITY_DIR),torp_tile torp_cluster)
	@echo "== torp_cluster idle, workload and forward runs on the final netlists"
	@{ $(call activity_window,idle) && $(call activity_window,workload); } & first=$$!; \
	  $(call activity_window,forward) & second=$$!; \
	  failed=0; wait $$first || failed=1; wait $$second || failed=1; \
	  [ $$failed -eq 0 ] || { echo "the activity runs failed"; exit 1; }; \
	  cat $(foreach window,idle workload forward,$(ACTIVITY_DIR)/window_$(window).txt) > $@

# ----------------------------------------------------------------------
# Power of the top by group, unit and window
# ----------------------------------------------------------------------

# A report with its own checks: the top's standard cells by power group
# and by unit, and the SRAMs by their Liberty views, in each window, at
# the typical corner on the final layout. The clocks of the functional
# constraints are defined, so that report_power gives the clock network
# as its Clock group. The target fails on a missing window or activity
# file, a cell in no unit or in two, an unreadable group line, or sums
# more than 0.1% from report_power's.
POWER_DIR         ?= $(SIMCHECK_BUILD)/power
POWER_TOLERANCE   := 0.001
power_windows     := idle workload forward
power_env          = THREADS=$(SIM_THREADS) POWER_DIR=$(1) POWER_SCOPE=torp_cluster_tb/dut \
                     POWER_DB=$(ACTIVITY_DIR)/torp_cluster.odb POWER_SPEF=$(ACTIVITY_DIR)/torp_cluster.spef \
                     POWER_LIBS="$(TYPICAL_LIBS) $(IDLE_LIBS.torp_cluster)" POWER_SDC=$(torp_cluster.SDC)

# Both steps of the breakdown in a subshell, with one session of the
# analysis a window: power_breakdown,OUT_DIR,ACTIVITY,WINDOWS
define power_breakdown
	( for window in $(power_windows); do \
	  $(power_env) POWER_WINDOW=$$window POWER_SAIF=$(2)/$${window}_pins.saif \
	    $(PNR) scripts/power_breakdown.tcl > $(1)/power_$$window.log 2>&1 \
	    || { grep -E '^(Error|POWER)' $(1)/power_$$window.log | tail -5; \
	         echo "POWER BREAKDOWN FAIL: the power analysis of the $$window window stopped"; exit 1; }; \
	done; \
	python3 scripts/power_table.py --dir $(1) --windows $(3) --tolerance $(POWER_TOLERANCE) \
	  --out $(1)/power_breakdown.rst --figures $(1)/power_breakdown.figures )
endef

.PHONY: power-breakdown power-breakdown-bad
power-breakdown: $(ACTIVITY_DIR)/windows.txt
	@rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	@cp $(ACTIVITY_DIR)/run.txt $(ACTIVITY_DIR)/windows.txt $(POWER_DIR)/
	@echo "== power of the top by group and unit"
	@$(call power_breakdown,$(POWER_DIR),$(ACTIVITY_DIR),$(POWER_DIR)/windows.txt)

# The breakdown must reject an idle activity file cut off half way and
# an empty forward window
POWER_BAD_DIR     := $(SIMCHECK_BUILD)/power_bad

power-breakdown-bad: $(ACTIVITY_DIR)/windows.txt
	@rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)/activity $(POWER_BAD_DIR)/cut $(POWER_BAD_DIR)/empty
	@for window in $(power_windows); do ln -s $(abspath $(ACTIVITY_DIR))/$${window}_pins.saif $(POWER_BAD_DIR)/activity/; done
	@rm $(POWER_BAD_DIR)/activity/idle_pins.saif
	@head -c $$(( $$(stat -c %s $(ACTIVITY_DIR)/idle_pins.saif) / 2 )) $(ACTIVITY_DIR)/idle_pins.saif \
	  > $(POWER_BAD_DIR)/activity/idle_pins.saif
	@if $(call power_breakdown,$(POWER_BAD_DIR)/cut,$(POWER_BAD_DIR)/activity,$(ACTIVITY_DIR)/windows.txt); then \
	  echo "power-breakdown passed a cut activity file"; exit 1; fi
	@sed 's/^\(forward \)\([0-9]*\) [0-9]*$$/\1\2 \2/' $(ACTIVITY_DIR)/windows.txt > $(POWER_BAD_DIR)/windows.txt
	@grep -qE '^forward ([0-9]+) \1$$' $(POWER_BAD_DIR)/windows.txt || { echo "cannot empty the forward window"; exit 1; }
	@if $(call power_breakdown,$(POWER_BAD_DIR)/empty,$(ACTIVITY_DIR),$(POWER_BAD_DIR)/windows.txt); then \
	  echo "power-breakdown passed an empty window"; exit 1; fi
	@echo "power-breakdown-bad: both bad inputs rejected, as they must be"

# Release targets of the top's power, hold buffers and area on the final
# layouts. The bad input is release 1.2's breakdown, which misses the
# power targets.
PROJECT_CHECKS += check-power-targets
BAD_CHECKS     += check-power-targets-bad

.PHONY: check-power-targets check-power-targets-bad
check-power-targets: power-breakdown cell-growth
	@python3 scripts/power_targets.py $(POWER_DIR)/power_breakdown.figures $(CHECKS_BUILD)/cell_growth_torp_cluster.txt \
	  | tee $(POWER_DIR)/targets.txt; exit $${PIPESTATUS[0]}

check-power-targets-bad: cell-growth
	@if python3 scripts/power_targets.py tests/cases/power_r58.figures $(CHECKS_BUILD)/cell_growth_torp_cluster.txt; then \
	  echo "check-power-targets passed release 1.2's figures"; exit 1; fi; \
	  echo "check-power-targets rejected release 1.2's figures, as it must"

# ----------------------------------------------------------------------
# Idle power and resume
# ----------------------------------------------------------------------

# Power is computed at the typical corner on the final layouts of both
# levels from the windows' activity, by the grid report's own power
# script, and the standard cells' idle power (top and all eight tiles)
# must be at most 15% of the workload's.
IDLE_DIR          ?= $(SIMCHECK_BUILD)/idle
IDLE_LIMIT        := 0.15
IDLE_LIBS.torp_cluster := $(SRAM_LIBS) $(TILE_VIEWS)/torp_tile_typical.lib

# Power of one level: idle_power,LEVEL,SCOPES
define idle_power
	THREADS=$(SIM_THREADS) POWER_REPORTS=$(IDLE_DIR)/reports POWER_LEVEL=$(1) \
	  POWER_DB=$(ACTIVITY_DIR)/$(1).odb POWER_SPEF=$(ACTIVITY_DIR)/$(1).spef \
	  POWER_LIBS="$(TYPICAL_LIBS) $(IDLE_LIBS.$(1))" POWER_SCOPES="$(2)" \
	  POWER_SAIFS="idle $(ACTIVITY_DIR)/idle_pins.saif workload $(ACTIVITY_DIR)/workload_pins.saif" \
	  POWER_RESULT=$(IDLE_DIR)/power_$(1).txt \
	  $(PNR) scripts/activity_power.tcl > $(IDLE_DIR)/power_$(1).log 2>&1 \
	  || { tail -20 $(IDLE_DIR)/power_$(1).log; exit 1; }
	grep -h '^POWER' $(IDLE_DIR)/power_$(1).log
endef

check-idle: $(ACTIVITY_DIR)/windows.txt
	@rm -rf $(IDLE_DIR) && mkdir -p $(IDLE_DIR)/reports
	@cp $(ACTIVITY_DIR)/run.txt $(ACTIVITY_DIR)/windows.txt $(IDLE_DIR)/
	@echo "== power of both levels"
	@$(call idle_power,torp_cluster,torp_cluster_tb/dut)
	@$(call idle_power,torp_tile,$(foreach t,$(SIMCHECK_TILES),torp_cluster_tb/dut/u_tile$(t)))
	@python3 scripts/idle_ratio.py --limit $(IDLE_LIMIT) --windows $(ACTIVITY_DIR)/windows.txt --corner typical \
	  $(IDLE_DIR)/power_torp_cluster.txt $(IDLE_DIR)/power_torp_tile.txt \
	  | tee $(IDLE_DIR)/ratio.txt; status=$${PIPESTATUS[0]}; \
	  grep -h '^RESUME' $(ACTIVITY_DIR)/net_idle.log; \
	  grep -q '^RESUME PASS' $(ACTIVITY_DIR)/net_idle.log || exit 1; \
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
