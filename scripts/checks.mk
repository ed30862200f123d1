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

.PHONY: checks checks-bad drop-maps $(PROJECT_CHECKS) $(BAD_CHECKS)

checks:
	@failed=""; mkdir -p $(CHECKS_BUILD); \
	$(MAKE) --no-print-directory check-flat-timing > $(CHECKS_BUILD)/flat_timing.log 2>&1 & flat=$$!; \
	for target in $(filter-out check-flat-timing,$(PROJECT_CHECKS)); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	wait $$flat || failed="$$failed check-flat-timing"; cat $(CHECKS_BUILD)/flat_timing.log; \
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
SKEW_SEARCH_S  := 1200
FLAT_RUNS      := slow-func slow-shift fast-func fast-shift

flat_env = CORNER=$(1) MODE=$(2) THREADS=$(CHECK_THREADS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) SKEW_SEARCH_S=$(SKEW_SEARCH_S) \
           LIBS="$(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS)) $(SRAM_LIBS)" \
           TILE_NETLIST=$(TILE_FINAL)/final.v TOP_NETLIST=$(TOP_FINAL)/final.v \
           TILE_SPEF=$(3) TOP_SPEF=$(TOP_FINAL)/final.spef \
           SDC=constraints/torp_cluster_$(2).sdc

# Each corner and mode is a session of its own, and the four run side by
# side, since each takes about twenty minutes
check-flat-timing:
	@mkdir -p $(CHECKS_BUILD)/flat_timing
	@jobs=""; for run in $(FLAT_RUNS); do \
	  $(MAKE) --no-print-directory flat-timing-$$run > $(CHECKS_BUILD)/flat_timing/$$run.out 2>&1 & jobs="$$jobs $$!"; \
	done; \
	failed=0; for job in $$jobs; do wait $$job || failed=1; done; \
	cat $(foreach run,$(FLAT_RUNS),$(CHECKS_BUILD)/flat_timing/$(run).out); \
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

# Two bad inputs: the tile's parasitics cut short to their first tenth,
# which leaves most tile nets without parasitics, and the whole design
# with one register's clock made 200 ps late, which must fail on skew
# and not on another rule.
check-flat-timing-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	@head -c $$(( $$(stat -c %s $(TILE_FINAL)/final.spef) / 10 )) $(TILE_FINAL)/final.spef \
	  | sed '$$d' > $(CHECKS_BUILD)/bad/tile_cut.spef
	$(call expect_failure,$(call flat_env,fast,func,$(CHECKS_BUILD)/bad/tile_cut.spef) \
	  REPORT=$(CHECKS_BUILD)/bad/flat_timing.rpt \
	  $(TIMER) -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $(CHECKS_BUILD)/bad/flat_timing.log 2>&1,$(CHECKS_BUILD)/bad/flat_timing.rpt,check-flat-timing)
	$(call expect_failure,$(call flat_env,slow,func,$(TILE_FINAL)/final.spef) \
	  EXTRA_TCL=tests/cases/flat_skew_late.tcl REPORT=$(CHECKS_BUILD)/bad/flat_skew.rpt \
	  $(TIMER) -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $(CHECKS_BUILD)/bad/flat_skew.log 2>&1,$(CHECKS_BUILD)/bad/flat_skew.rpt,check-flat-timing)
	@grep -q '^FAIL skew_pair' $(CHECKS_BUILD)/bad/flat_skew.rpt || \
	  { echo "check-flat-timing rejected the late register on another rule than skew"; exit 1; }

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
# Grid report
# ----------------------------------------------------------------------

# Power is taken at the typical corner, as sign-off takes it, from the
# netlist runs' activity of the back-projection window (peak) and the
# idle window, the same files and power script as the idle check. The
# specification gives the drop as a share of the slow corner's 0.63 V,
# and the grid is solved at that supply. Each level's share holds at
# peak power and the 3% total at 1.25 times peak.
GRID_SUPPLY     := 0.63
GRID_SCALE      := 1.25
GRID_TOTAL_PCT  := 3.0
tile.GRID_SHARE    := 0.3
cluster.GRID_SHARE := 2.1
SRAM_POWER      := fakeram_256x64 3.0 fakeram_256x128 5.0
GRID_BUILD      := $(CHECKS_BUILD)/grid
GRID_ACTIVITY    = $(ACTIVITY_DIR)
GRID_SIGNOFF    ?= $(BUILD)/signoff
tile_scopes     := $(foreach t,0 1 2 3 4 5 6 7,torp_cluster_tb/dut/u_tile$(t))

grid_env = LEVEL=$(1) THREADS=$(CHECK_THREADS) SUPPLY=$(GRID_SUPPLY) PEAK_SCALE=$(GRID_SCALE) \
           SHARE_PCT=$($(1).GRID_SHARE) TOTAL_LIMIT_PCT=$(GRID_TOTAL_PCT) PLATFORM_DIR=$(PLATFORM_DIR) \
           REPORT=$(GRID_BUILD)/$(1).rpt FIGURES=$(GRID_BUILD)/$(1).figures

grid_tile = $(call grid_env,tile) LIBS="$(TYPICAL_LIBS)" DB=$(TILE_FINAL)/final.odb SPEF=$(TILE_FINAL)/final.spef \
            SCOPES="$(tile_scopes)" STATED_POWER="" SOURCES=pins

grid-report:
	@$(MAKE) --no-print-directory netlist-activity
	@mkdir -p $(GRID_BUILD)
	@echo "== grid report tile"
	@$(call run_check,$(grid_tile) PEAK_SAIF=$(GRID_ACTIVITY)/workload_pins.saif IDLE_SAIF=$(GRID_ACTIVITY)/idle_pins.saif \
	  $(PNR) scripts/grid_report.tcl > $(GRID_BUILD)/tile.log 2>&1,$(GRID_BUILD)/tile.rpt); \
	tile=$$?; cat $(GRID_BUILD)/tile.rpt 2>/dev/null || tail -5 $(GRID_BUILD)/tile.log; \
	[ -s $(GRID_BUILD)/tile.figures ] || { echo "no tile figures for the cluster's grid"; exit 1; }; \
	echo "== grid report cluster"; \
	$(call run_check,$(call grid_env,cluster) LIBS="$(TYPICAL_LIBS) $(SRAM_LIBS) $(TILE_FINAL)/views/torp_tile_typical.lib" \
	  DB=$(TOP_FINAL)/final.odb SPEF=$(TOP_FINAL)/final.spef SCOPES=torp_cluster_tb/dut \
	  PEAK_SAIF=$(GRID_ACTIVITY)/workload_pins.saif IDLE_SAIF=$(GRID_ACTIVITY)/idle_pins.saif \
	  STATED_POWER="$(SRAM_POWER)" TILE_FIGURES=$(GRID_BUILD)/tile.figures SOURCES=$(TOP_FINAL)/bumps_%s.csv \
	  $(PNR) scripts/grid_report.tcl > $(GRID_BUILD)/cluster.log 2>&1,$(GRID_BUILD)/cluster.rpt); \
	cluster=$$?; cat $(GRID_BUILD)/cluster.rpt 2>/dev/null || tail -5 $(GRID_BUILD)/cluster.log; \
	$(MAKE) --no-print-directory drop-maps || exit 1; \
	python3 scripts/grid_doc.py --tile $(GRID_BUILD)/tile.figures --cluster $(GRID_BUILD)/cluster.figures \
	  --windows $(GRID_ACTIVITY)/windows.txt --signoff $(GRID_SIGNOFF) --build $(BUILD) \
	  --breakdown $(GRID_BREAKDOWN) --out doc/grid_report.rst || exit 1; \
	[ $$tile -eq 0 ] && [ $$cluster -eq 0 ]

# The report written again from the figures of grid-report, once the
# sign-off runs and the power breakdown have ended
GRID_BREAKDOWN  ?= $(SIMCHECK_BUILD)/power/power_breakdown.rst

.PHONY: grid-doc
grid-doc:
	@python3 scripts/grid_doc.py --tile $(GRID_BUILD)/tile.figures --cluster $(GRID_BUILD)/cluster.figures \
	  --windows $(GRID_ACTIVITY)/windows.txt --signoff $(GRID_SIGNOFF) --build $(BUILD) \
	  --breakdown $(GRID_BREAKDOWN) --out doc/grid_report.rst

# Pictures of the drop at peak from the report's own solved voltages
DROP_MAP_WIDTH  := 600

drop-maps:
	@for level in tile cluster; do \
	  python3 scripts/drop_map.py --vdd $(GRID_BUILD)/$${level}_VDD.csv --vss $(GRID_BUILD)/$${level}_VSS.csv \
	    --figures $(GRID_BUILD)/$$level.figures --width $(DROP_MAP_WIDTH) \
	    --out doc/images/torp_$${level}_drop.png || exit 1; \
	done

# An activity file that names no pin of the design
grid-report-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	@printf '(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION 1000)\n(INSTANCE torp_cluster_tb\n (INSTANCE dut\n%s\n )\n)\n)\n' \
	  "$$(for t in 0 1 2 3 4 5 6 7; do printf '  (INSTANCE u_tile%s\n   (NET\n    (no_such_net (T0 500) (T1 500) (TX 0) (TC 10) (IG 0))\n   )\n  )\n' $$t; done)" \
	  > $(CHECKS_BUILD)/bad/activity_bad.saif
	$(call expect_failure,$(subst $(GRID_BUILD)/tile,$(CHECKS_BUILD)/bad/grid,$(grid_tile)) \
	  PEAK_SAIF=$(CHECKS_BUILD)/bad/activity_bad.saif IDLE_SAIF=$(CHECKS_BUILD)/bad/activity_bad.saif \
	  $(PNR) scripts/grid_report.tcl > $(CHECKS_BUILD)/bad/grid.log 2>&1,$(CHECKS_BUILD)/bad/grid.rpt,grid-report)

# ----------------------------------------------------------------------
# Cells by what added them
# ----------------------------------------------------------------------

# A report, not a check: each level's standard cells at every stage, by
# the step that added them, in count and area. Hardened tiles and SRAMs
# are left out at the top.
.PHONY: cell-growth
cell-growth:
	@mkdir -p $(CHECKS_BUILD)
	@for design in torp_tile torp_cluster; do \
	  python3 scripts/cell_growth.py $(BUILD)/flow/$$design --lef $(CELL_LEFS) --skip torp_tile $(SRAM_NAMES) \
	    > $(CHECKS_BUILD)/cell_growth_$$design.txt || exit 1; \
	  echo "== $$design"; cat $(CHECKS_BUILD)/cell_growth_$$design.txt; \
	done

# ----------------------------------------------------------------------
# Hold paths of a cluster stage
# ----------------------------------------------------------------------

# A report, not a check: the cluster's hold endpoints under the repair
# margin by class at the fast corner, their worst paths with the clock
# arrivals, the arrivals of each clock branch and the hold buffers by
# class. The tree stage's database is timed on a new global route, as
# the repair of the global route stage first sees it.
HOLD_STAGE      ?= cts
HOLD_DB         ?= $(FLOW_BUILD)/torp_cluster/$(HOLD_STAGE).odb
HOLD_WORST      ?= 3
HOLD_BASELINE   ?=
HOLD_ESTIMATE_HOOK ?=
HOLD_OUT        ?= $(CHECKS_BUILD)/hold_paths
hold_parasitics  = $(or $(HOLD_PARASITICS),$(if $(filter final,$(HOLD_STAGE)),$(dir $(HOLD_DB))final.spef,$(if \
                   $(filter detail_route,$(HOLD_STAGE)),extraction,$(if $(filter cts global_route,$(HOLD_STAGE)),global_route,placement))))

.PHONY: hold-paths
hold-paths:
	@mkdir -p $(HOLD_OUT)
	@rm -f $(HOLD_OUT)/$(HOLD_STAGE).rpt
	@$(call flow_env,torp_cluster,global_route) STAGE=$(HOLD_STAGE) STAGE_IN=$(HOLD_DB) THREADS=$(CHECK_THREADS) \
	  CLOCK_TREE_BUILT=$(if $(filter cts $(TREE_STAGES),$(HOLD_STAGE)),1,0) HOLD_PARASITICS=$(hold_parasitics) \
	  HOLD_WORST=$(HOLD_WORST) HOLD_BASELINE=$(HOLD_BASELINE) HOLD_ESTIMATE_HOOK=$(HOLD_ESTIMATE_HOOK) HOLD_REPORT=$(HOLD_OUT)/$(HOLD_STAGE).rpt \
	  $(PNR) scripts/hold_paths.tcl > $(HOLD_OUT)/$(HOLD_STAGE).log 2>&1 \
	  || { tail -20 $(HOLD_OUT)/$(HOLD_STAGE).log; exit 1; }
	@cat $(HOLD_OUT)/$(HOLD_STAGE).rpt

# ----------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------

# The latency below each gate is measured once on a reference layout
# with a built tree, and the table is committed: the enable report at
# placement reads it, since its own database has no tree yet. Gates that
# the reference lacks take their kind's default row.
GATE_REFERENCE     ?= $(FLOW_BUILD)/torp_cluster/cts.odb
GATE_LATENCY_TABLE ?= flow/torp_cluster_gate_latency.txt
GATE_STAGE         ?= detail_place
GATE_DB            ?= $(FLOW_BUILD)/torp_cluster/$(GATE_STAGE).odb
GATE_OUT           ?= $(CHECKS_BUILD)/gate_enables
stage_parasitics    = $(if $(filter final,$(1)),$(dir $(2))final.spef,$(if $(filter global_route detail_route,$(1)),global_route,placement))

.PHONY: gate-latency gate-enables gate-enables-bad

gate-latency:
	@mkdir -p $(GATE_OUT)
	@$(call flow_env,torp_cluster,global_route) STAGE=gate_latency STAGE_IN=$(GATE_REFERENCE) THREADS=$(CHECK_THREADS) \
	  GATE_SPEF=$(filter %.spef,$(call stage_parasitics,$(basename $(notdir $(GATE_REFERENCE))),$(GATE_REFERENCE))) \
	  TILE_VIEW=$(torp_cluster.TILE_VIEWS)/torp_tile_slow.lib GATE_LATENCY_TABLE=$(GATE_LATENCY_TABLE) \
	  $(PNR) scripts/gate_latency.tcl > $(GATE_OUT)/latency.log 2>&1 || { tail -20 $(GATE_OUT)/latency.log; exit 1; }
	@grep '^gate latency' $(GATE_OUT)/latency.log

# Enable slack of every gate at the slow corner on a stage's database.
# Before routing each enable must keep the margin target plus the most
# that routing took from one enable in R58 (tile 7's return gate, cts to
# final), and after routing the target alone.
GATE_TARGET_PS       := 40
GATE_ROUTING_LOSS_PS := 56
GATE_MIN_SLACK       ?= $(if $(filter detail_route final,$(GATE_STAGE)),$(GATE_TARGET_PS),$(shell expr $(GATE_TARGET_PS) + $(GATE_ROUTING_LOSS_PS)))

gate_command = $(call flow_env,$(1),global_route) STAGE=$(2) STAGE_IN=$(3) THREADS=$(CHECK_THREADS) \
               CLOCK_TREE_BUILT=$(if $(filter cts $(TREE_STAGES),$(2)),1,0) \
               SESSION_PARASITICS=$(call stage_parasitics,$(2),$(3)) SESSION_SCRIPTS=scripts/gate_enables.tcl \
               GATE_LATENCY_TABLE=$(GATE_LATENCY_TABLE) GATE_MIN_SLACK=$(4) GATE_REPORT=$(5) \
               $(PNR) scripts/stage_session.tcl > $(basename $(5)).log 2>&1

gate-enables:
	@mkdir -p $(GATE_OUT)
	@$(call run_check,$(call gate_command,torp_cluster,$(GATE_STAGE),$(GATE_DB),$(GATE_MIN_SLACK),$(GATE_OUT)/$(GATE_STAGE).rpt),$(GATE_OUT)/$(GATE_STAGE).rpt); \
	  status=$$?; grep -h '^FAIL\|^PASS\|^gate enables' $(GATE_OUT)/$(GATE_STAGE).rpt 2>/dev/null || tail -5 $(GATE_OUT)/$(GATE_STAGE).log; exit $$status

# On the final layouts every enable keeps the margin target, and make
# signoff runs it with the other checks
PROJECT_CHECKS += check-gate-enables
BAD_CHECKS     += gate-enables-bad

.PHONY: check-gate-enables
check-gate-enables:
	@$(MAKE) --no-print-directory gate-enables GATE_STAGE=final

# A threshold that no enable meets, and the tile's placed database,
# which holds no clock gate
gate-enables-bad:
	@mkdir -p $(GATE_OUT)/bad
	$(call expect_failure,$(call gate_command,torp_cluster,final,$(FLOW_BUILD)/torp_cluster/final.odb,1000,$(GATE_OUT)/bad/threshold.rpt),$(GATE_OUT)/bad/threshold.rpt,gate-enables)
	$(call expect_failure,$(call gate_command,torp_tile,detail_place,$(FLOW_BUILD)/torp_tile/detail_place.odb,0,$(GATE_OUT)/bad/no_gates.rpt),$(GATE_OUT)/bad/no_gates.rpt,gate-enables)

# ----------------------------------------------------------------------
# Clock insertion and port slack
# ----------------------------------------------------------------------

# Clock arrivals at the port registers, the gates and the macro and
# tile clock pins, and the worst setup slack of each interface, on the
# final top with the tile's model, one corner a session, side by side
# (doc/integration.rst sections 3.2 and 4). A session that stops short
# writes no report, and the target fails.
INSERTION_OUT      ?= $(CHECKS_BUILD)/insertion
INSERTION_CORNERS  := slow:SS typical:TT fast:FF

insertion_command = CORNER=$(1) LIBS="$(call cell_libs,$(2)) $(SRAM_LIBS) $(TILE_VIEWS)/torp_tile_$(1).lib" \
                    NETLIST=$(TOP_FINAL)/final.v SPEF=$(TOP_FINAL)/final.spef SDC=constraints/torp_cluster_func.sdc \
                    REPORT=$(INSERTION_OUT)/$(1).rpt $(TIMER) -threads $(CHECK_THREADS) scripts/insertion_delays.tcl \
                    > $(INSERTION_OUT)/$(1).log 2>&1

.PHONY: insertion-delays
insertion-delays:
	@mkdir -p $(INSERTION_OUT); rm -f $(INSERTION_OUT)/*.rpt
	@jobs=""; $(foreach c,$(INSERTION_CORNERS),( $(call insertion_command,$(word 1,$(subst :, ,$(c))),$(word 2,$(subst :, ,$(c)))) ) & jobs="$$jobs $$!";) \
	  failed=0; for job in $$jobs; do wait $$job || failed=1; done; \
	  for c in $(foreach c,$(INSERTION_CORNERS),$(word 1,$(subst :, ,$(c)))); do \
	    test -s $(INSERTION_OUT)/$$c.rpt || { echo "insertion-delays: no report at $$c"; tail -5 $(INSERTION_OUT)/$$c.log; failed=1; }; \
	  done; \
	  cat $(INSERTION_OUT)/*.rpt 2>/dev/null | sort -s -k1,2; exit $$failed

# ----------------------------------------------------------------------
# Clock branches of one register pair
# ----------------------------------------------------------------------

# make clock-pair LAUNCH=inst/CLK CAPTURE=inst/CLK prints both pins'
# arrivals and the path between them with each clock branch expanded,
# at the slow and fast corners, as used to trace check-flat-timing's
# worst skew pair
PAIR_OUT     ?= $(CHECKS_BUILD)/clock_pair
PAIR_CORNERS := slow:SS fast:FF

pair_command = CORNER=$(1) LIBS="$(call cell_libs,$(2)) $(SRAM_LIBS) $(TILE_VIEWS)/torp_tile_$(1).lib" \
               NETLIST=$(TOP_FINAL)/final.v SPEF=$(TOP_FINAL)/final.spef SDC=constraints/torp_cluster_func.sdc \
               LAUNCH='$(LAUNCH)' CAPTURE='$(CAPTURE)' $(TIMER) -threads $(CHECK_THREADS) scripts/clock_pair.tcl \
               > $(PAIR_OUT)/$(1).log 2>&1

.PHONY: clock-pair
clock-pair:
	@[ -n "$(LAUNCH)" ] && [ -n "$(CAPTURE)" ] || { echo "clock-pair: set LAUNCH and CAPTURE"; exit 1; }
	@mkdir -p $(PAIR_OUT)
	@failed=0; $(foreach c,$(PAIR_CORNERS),$(call pair_command,$(word 1,$(subst :, ,$(c))),$(word 2,$(subst :, ,$(c)))) || { echo "clock-pair: $(word 1,$(subst :, ,$(c))) failed"; tail -5 $(PAIR_OUT)/$(word 1,$(subst :, ,$(c))).log; failed=1; };) \
	  grep -h '^arrival' $(PAIR_OUT)/*.log; exit $$failed
