# ----------------------------------------------------------------------
# checks.mk    Project checks beyond the sign-off command
# ----------------------------------------------------------------------

CHECKS_BUILD   := $(BUILD)/checks
CHECK_THREADS  ?= 2
TIMER          ?= sta -no_init -no_splash -exit
LAYOUT_SHELL   ?= openroad -no_init -no_splash -exit

TILE_FINAL     := $(BUILD)/flow/torp_tile
TOP_FINAL      := $(BUILD)/flow/torp_cluster

# Check targets that make signoff runs after both levels are built.
# Other checks add their own targets here.
PROJECT_CHECKS += check-flat-timing check-slvt check-utilization grid-report
BAD_CHECKS     += check-flat-timing-bad check-slvt-bad check-utilization-bad grid-report-bad

.PHONY: checks checks-bad $(PROJECT_CHECKS) $(BAD_CHECKS)

checks:
	@failed=""; for target in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "checks passed"

checks-bad:
	@failed=""; for target in $(BAD_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "bad inputs passed:$$failed"; exit 1; fi; echo "every check rejected its bad input"

# A check passes only when its session ends well and its report holds
# PASS lines and no FAIL line, so a session that stops early fails.
# $(1) is the command and $(2) the report.
define run_check
	rm -f $(2); $(1); status=$$?; \
	if [ $$status -eq 0 ] && [ -s $(2) ] && grep -q '^PASS' $(2) && ! grep -q '^FAIL' $(2); then true; else false; fi
endef

# A check given a bad input must fail: $(1) is the command, $(2) its
# report and $(3) its name
define expect_failure
	@if $(call run_check,$(1),$(2)); then echo "$(3) passed a bad input"; exit 1; fi; \
	grep -h '^FAIL' $(2) 2>/dev/null; echo "$(3) rejected its bad input, as it must"
endef

# ----------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------

SKEW_LIMIT_PS  := 100
FLAT_RUNS      := slow-func slow-shift fast-func fast-shift

flat_env = CORNER=$(1) MODE=$(2) THREADS=$(CHECK_THREADS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
           LIBS="$(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS)) $(SRAM_LIBS)" \
           TILE_NETLIST=$(TILE_FINAL)/final.v TOP_NETLIST=$(TOP_FINAL)/final.v \
           TILE_SPEF=$(3) TOP_SPEF=$(TOP_FINAL)/final.spef \
           SDC=constraints/torp_cluster_$(2).sdc

# Each corner and mode is a session of its own
check-flat-timing:
	@mkdir -p $(CHECKS_BUILD)/flat_timing
	@failed=0; for run in $(FLAT_RUNS); do \
	  corner=$${run%-*}; mode=$${run#*-}; \
	  $(MAKE) --no-print-directory flat-timing-$$corner-$$mode || failed=1; \
	done; \
	cat $(foreach run,$(FLAT_RUNS),$(CHECKS_BUILD)/flat_timing/$(run).rpt) > $(CHECKS_BUILD)/flat_timing.rpt 2>/dev/null; \
	exit $$failed

flat-timing-%:
	@mkdir -p $(CHECKS_BUILD)/flat_timing
	@echo "== flat timing $*"
	@if $(call run_check,$(call flat_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(TILE_FINAL)/final.spef) \
	  REPORT=$(CHECKS_BUILD)/flat_timing/$*.rpt \
	  $(TIMER) -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing/$*.log 2>&1,$(CHECKS_BUILD)/flat_timing/$*.rpt); \
	then cat $(CHECKS_BUILD)/flat_timing/$*.rpt; \
	else cat $(CHECKS_BUILD)/flat_timing/$*.rpt 2>/dev/null; tail -5 $(CHECKS_BUILD)/flat_timing/$*.log; exit 1; fi

# The tile's parasitics cut short to their first tenth leave most tile
# nets without parasitics
check-flat-timing-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	@head -c $$(( $$(stat -c %s $(TILE_FINAL)/final.spef) / 10 )) $(TILE_FINAL)/final.spef \
	  | sed '$$d' > $(CHECKS_BUILD)/bad/tile_cut.spef
	$(call expect_failure,$(call flat_env,fast,func,$(CHECKS_BUILD)/bad/tile_cut.spef) \
	  REPORT=$(CHECKS_BUILD)/bad/flat_timing.rpt \
	  $(TIMER) -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $(CHECKS_BUILD)/bad/flat_timing.log 2>&1,$(CHECKS_BUILD)/bad/flat_timing.rpt,check-flat-timing)

# ----------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------

SLVT_LIMIT_PCT := 32

slvt_command = python3 scripts/check_slvt.py --tile-def $(1) --top-def $(2) \
               --limit-pct $(SLVT_LIMIT_PCT) --report $(3)

check-slvt:
	@mkdir -p $(CHECKS_BUILD)
	@$(call run_check,$(call slvt_command,$(TILE_FINAL)/final.def,$(TOP_FINAL)/final.def,$(CHECKS_BUILD)/slvt.rpt) \
	  > /dev/null,$(CHECKS_BUILD)/slvt.rpt); status=$$?; cat $(CHECKS_BUILD)/slvt.rpt; exit $$status

# A tile of twelve cells, half of them SLVT
check-slvt-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	$(call expect_failure,$(call slvt_command,tests/cases/tile_slvt_bad.def,$(TOP_FINAL)/final.def,$(CHECKS_BUILD)/bad/slvt.rpt) \
	  > /dev/null,$(CHECKS_BUILD)/bad/slvt.rpt,check-slvt)

# ----------------------------------------------------------------------
# Utilization, outline and channels
# ----------------------------------------------------------------------

UTILIZATION_PCT       := 58
UTILIZATION_TOLERANCE := 1.0
CHANNEL_LIMIT_UM      := 12
LAYOUT_LEFS           := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TILE_FINAL)/views/torp_tile.lef

utilization_command = python3 scripts/check_utilization.py --tile-def $(1) --top-def $(2) \
                      --lef $(LAYOUT_LEFS) --utilization $(UTILIZATION_PCT) \
                      --tolerance $(UTILIZATION_TOLERANCE) --aspect $(torp_tile.ASPECT) \
                      --channel $(CHANNEL_LIMIT_UM) --report $(3)

# The flow's floorplan check, run again on the routed cluster, holds
# pin sides and macro orientation. Its utilization window is set for
# the placed design, so only those rules are taken from it here.
FINAL_FLOORPLAN_RULES := pins_placed pin_sides macro_orient

check-utilization:
	@mkdir -p $(CHECKS_BUILD)/floorplan
	@$(call run_check,$(call utilization_command,$(TILE_FINAL)/final.def,$(TOP_FINAL)/final.def,$(CHECKS_BUILD)/utilization.rpt) \
	  > /dev/null,$(CHECKS_BUILD)/utilization.rpt); status=$$?; \
	$(call flow_env,torp_cluster,check) CHECK_DB=$(TOP_FINAL)/final.odb LIMITS_FILE=signoff/torp_cluster.limits.toml \
	  CHECK_REPORT=$(CHECKS_BUILD)/floorplan/torp_cluster_final.rpt THREADS=$(CHECK_THREADS) \
	  $(PNR) scripts/check_floorplan.tcl > $(CHECKS_BUILD)/floorplan/torp_cluster_final.log 2>&1; \
	for rule in $(FINAL_FLOORPLAN_RULES); do \
	  line=$$(grep -E "^(PASS|FAIL) +$$rule " $(CHECKS_BUILD)/floorplan/torp_cluster_final.rpt 2>/dev/null); \
	  if [ -z "$$line" ]; then line="FAIL $$rule (no such line in the floorplan check of the routed cluster)"; fi; \
	  echo "$$line" >> $(CHECKS_BUILD)/utilization.rpt; \
	  case "$$line" in PASS*) ;; *) status=1;; esac; \
	done; \
	cat $(CHECKS_BUILD)/utilization.rpt; exit $$status

# A tile DEF whose cells fill 80% of its core and whose outline is square
check-utilization-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	$(call expect_failure,$(call utilization_command,tests/cases/tile_outline_bad.def,$(TOP_FINAL)/final.def,$(CHECKS_BUILD)/bad/utilization.rpt) \
	  > /dev/null,$(CHECKS_BUILD)/bad/utilization.rpt,check-utilization)

# ----------------------------------------------------------------------
# Activity of the testbench's workload and idle runs
# ----------------------------------------------------------------------

ACTIVITY_BUILD := $(CHECKS_BUILD)/activity
ACTIVITY_BENCH := $(ACTIVITY_BUILD)/obj/Vactivity_window

$(ACTIVITY_BENCH): $(BENCH_FILES) $(BENCH_CELLS) scripts/activity_window.sv
	@mkdir -p $(ACTIVITY_BUILD)
	@echo "== activity bench build"
	@verilator --binary --timing --trace-saif -j $(CHECK_THREADS) -Wno-fatal --top-module activity_window \
	  -Mdir $(ACTIVITY_BUILD)/obj $(BENCH_FILES) $(BENCH_CELLS) scripts/activity_window.sv \
	  > $(ACTIVITY_BUILD)/build.log 2>&1 || { grep -m20 '%Error' $(ACTIVITY_BUILD)/build.log; exit 1; }

# Test and window figures of each run
peak.TEST   := workload
peak.WINDOW := bp_window_start_ns bp_window_end_ns
idle.TEST   := idle
idle.WINDOW := idle_start_ns idle_end_ns

# A first run finds the window, a second dumps the activity within it
$(ACTIVITY_BUILD)/%.tsv: $(ACTIVITY_BENCH) scripts/saif_activity.py
	@$< +test=$($*.TEST) +period_ns=$(BENCH_PERIOD) > $(ACTIVITY_BUILD)/$*_window.log 2>&1
	@grep -q '^BENCH PASS' $(ACTIVITY_BUILD)/$*_window.log || { echo "$($*.TEST) run failed"; exit 1; }
	@from=$$(awk '$$1 == "FIGURE" && $$2 == "$(word 1,$($*.WINDOW))" {print $$3}' $(ACTIVITY_BUILD)/$*_window.log); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "$(word 2,$($*.WINDOW))" {print $$3}' $(ACTIVITY_BUILD)/$*_window.log); \
	if [ -z "$$from" ] || [ -z "$$to" ]; then echo "no $($*.WINDOW) figures in the $($*.TEST) run"; exit 1; fi; \
	$< +test=$($*.TEST) +period_ns=$(BENCH_PERIOD) +activity_from_ns=$$from +activity_to_ns=$$to \
	  +activity_file=$(ACTIVITY_BUILD)/$*.saif > $(ACTIVITY_BUILD)/$*_dump.log 2>&1; \
	grep -q '^ACTIVITY window' $(ACTIVITY_BUILD)/$*_dump.log || { echo "$($*.TEST) dump failed"; exit 1; }; \
	python3 scripts/saif_activity.py $(ACTIVITY_BUILD)/$*.saif --scope activity_window/bench/dut \
	  --from-ns $$from --to-ns $$to --out $@

# ----------------------------------------------------------------------
# Grid report
# ----------------------------------------------------------------------

# The limits are shares of the slow corner's 0.63 V. Power is taken at
# the typical corner, where sign-off takes it.
GRID_SUPPLY     := 0.63
GRID_SCALE      := 1.25
GRID_TILE       ?= u_tile0
SRAM_POWER      := fakeram_256x64 3.0 fakeram_256x128 5.0
GRID_BUILD      := $(CHECKS_BUILD)/grid

grid_env = LEVEL=$(1) THREADS=$(CHECK_THREADS) SUPPLY=$(GRID_SUPPLY) PEAK_SCALE=$(GRID_SCALE) PLATFORM_DIR=$(PLATFORM_DIR) \
           LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TILE_FINAL)/views/torp_tile.lef" \
           PEAK_ACTIVITY=$(ACTIVITY_BUILD)/peak.tsv IDLE_ACTIVITY=$(ACTIVITY_BUILD)/idle.tsv \
           REPORT=$(GRID_BUILD)/$(1).rpt FIGURES=$(GRID_BUILD)/$(1).figures

grid-report: $(ACTIVITY_BUILD)/peak.tsv $(ACTIVITY_BUILD)/idle.tsv
	@mkdir -p $(GRID_BUILD)
	@echo "== grid report tile"
	@$(call run_check,$(call grid_env,tile) LIBS="$(TYPICAL_LIBS)" DEF=$(TILE_FINAL)/final.def \
	  SPEF=$(TILE_FINAL)/final.spef SDC=$(torp_tile.SDC) ACTIVITY_PREFIX=$(GRID_TILE). IR_LIMIT_PCT=0.3 \
	  STATED_POWER="" SOURCES=pins $(LAYOUT_SHELL) scripts/grid_report.tcl > $(GRID_BUILD)/tile.log 2>&1, \
	  $(GRID_BUILD)/tile.rpt); tile=$$?; cat $(GRID_BUILD)/tile.rpt 2>/dev/null || tail -5 $(GRID_BUILD)/tile.log; \
	tile_mw=$$(awk '$$1 == "peak_mw" {print $$2}' $(GRID_BUILD)/tile.figures 2>/dev/null); \
	if [ -z "$$tile_mw" ]; then echo "no tile power for the cluster's grid"; exit 1; fi; \
	echo "== grid report cluster"; \
	$(call run_check,$(call grid_env,cluster) LIBS="$(TYPICAL_LIBS) $(SRAM_LIBS) $(TILE_FINAL)/views/torp_tile_typical.lib" \
	  DEF=$(TOP_FINAL)/final.def SPEF=$(TOP_FINAL)/final.spef SDC=$(torp_cluster.SDC) ACTIVITY_PREFIX= \
	  IR_LIMIT_PCT=2.1 STATED_POWER="$(SRAM_POWER) torp_tile $$tile_mw" SOURCES=$(TOP_FINAL)/bumps_%s.csv \
	  $(LAYOUT_SHELL) scripts/grid_report.tcl > $(GRID_BUILD)/cluster.log 2>&1, \
	  $(GRID_BUILD)/cluster.rpt); cluster=$$?; cat $(GRID_BUILD)/cluster.rpt 2>/dev/null || tail -5 $(GRID_BUILD)/cluster.log; \
	python3 scripts/grid_doc.py --tile $(GRID_BUILD)/tile.figures --cluster $(GRID_BUILD)/cluster.figures \
	  --build $(BUILD) --out doc/grid_report.rst || exit 1; \
	[ $$tile -eq 0 ] && [ $$cluster -eq 0 ]

# An activity file with no register of the design in it
grid-report-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	$(call expect_failure,$(call grid_env,tile) LIBS="$(TYPICAL_LIBS)" DEF=$(TILE_FINAL)/final.def \
	  SPEF=$(TILE_FINAL)/final.spef SDC=$(torp_tile.SDC) ACTIVITY_PREFIX=$(GRID_TILE). IR_LIMIT_PCT=0.3 \
	  PEAK_ACTIVITY=tests/cases/activity_bad.tsv IDLE_ACTIVITY=tests/cases/activity_bad.tsv \
	  REPORT=$(CHECKS_BUILD)/bad/grid.rpt FIGURES=$(CHECKS_BUILD)/bad/grid.figures \
	  STATED_POWER="" SOURCES=pins $(LAYOUT_SHELL) scripts/grid_report.tcl > $(CHECKS_BUILD)/bad/grid.log 2>&1,$(CHECKS_BUILD)/bad/grid.rpt,grid-report)
