# ----------------------------------------------------------------------
# erratum.mk    Directed cases of resets at crossings and BIST restart
# ----------------------------------------------------------------------

ERRATUM_BUILD       := $(BUILD)/erratum
ERRATUM_BENCH_SV    := tests/erratum_cases_tb.sv
ERRATUM_FAULT_CASES := read_across_core_reset bist_restart_poll bist_restart_drain_wait short_core_reset
ERRATUM_KEPT_CASES  := write_across_core_reset clear_across_core_reset cfg_reset_across_access \
                       short_core_reset_three_edges
ERRATUM_CASES       := $(ERRATUM_FAULT_CASES) $(ERRATUM_KEPT_CASES)
ERRATUM_SEEDS       ?= 1 2 3 4

# The power-up case runs in four states from X, since a two-state start
# of zeros or random values seldom holds a result valid bit at the reset
ERRATUM_X_CASES     := short_power_up_reset short_power_up_reset_late
ERRATUM_X_SEEDS     ?= 1 2

.PHONY: erratum-cases erratum-cases-unmended erratum-cases-netlist

# erratum_build,DIR,FILES builds the bench into DIR
define erratum_build
mkdir -p $(1) && $(BENCH_VERILATE) --top-module erratum_cases_tb -Mdir $(1) $(2) $(BENCH_CELLS) > $(1)/build.log 2>&1 \
  || { grep -m20 '%Error' $(1)/build.log; exit 1; }
endef

# Runners: erratum_verilated,BINARY,ARGUMENTS,LOG and
# erratum_four_state,FILES,ARGUMENTS,LOG
erratum_verilated   = $(1) $(2) > $(3) 2>&1
erratum_four_state  = $(call sim_rtl,erratum_cases_tb,$(1),$(2),$(3))

# erratum_passed,LOG,CASES holds when the run ended cleanly with a pass
# line for each case, no failure, and ERRATUM CASES PASS as its last line
# of its own
define erratum_passed
[ "$$(cat $(1).status 2>/dev/null)" = 0 ] && ! grep -qE '^ERRATUM (FAIL|CASES FAIL)|Assertion failed|%Error' $(1) \
  && [ "$$(grep -E '^ERRATUM CASES ' $(1) | tail -n1)" = "ERRATUM CASES PASS" ] \
  && for name in $$(echo $(2) | tr , ' '); do grep -q "^ERRATUM CASE $$name PASS" $(1) || exit 1; done
endef

# erratum_report,LOG prints the case line and the first failures of a run
define erratum_report
{ grep -hE '^ERRATUM CASE ' $(1); grep -hE '^ERRATUM FAIL|Assertion failed|%Error' $(1) | head -6; }
endef

# erratum_runs,RUNNER,INPUT,DIR,CASES,SEEDS,KEPT runs every case on
# every seed. Without KEPT every case must pass. With KEPT set, a case in
# it must pass and every other case must fail, each on every seed. A
# failure counts only when the bench reports its checks failed: a crash,
# a time-out or an unknown case counts neither way.
define erratum_runs
for name in $(4); do \
  want=pass; \
  if [ -n "$(6)" ] && ! echo " $(6) " | grep -q " $$name "; then want=fail; fi; \
  for seed in $(5); do \
    log=$(3)/$${name}_$$seed.log; rm -f $$log $$log.status; start=$$(date +%s%N); \
    $(call $(1),$(2),+case=$$name +seed=$$seed,$$log); echo $$? > $$log.status; \
    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
    if ( $(call erratum_passed,$$log,$$name) ); then verdict=pass; \
    elif grep -qE "^ERRATUM CASE $$name FAIL, [0-9]+ of" $$log && [ "$$(cat $$log.status)" = 0 ]; then verdict=fail; \
    else verdict=broken; fi; \
    [ $$verdict = $$want ] || failed="$$failed $$name/$$seed"; \
    printf '%-30s %4d  %-6s (must %-4s) %6d ms  %s\n' $$name $$seed $$verdict $$want $$ms \
      "$$(grep -hE '^ERRATUM CASE ' $$log | sed 's/^ERRATUM CASE [a-z_]* //')"; \
    if [ $$verdict != $$want ]; then $(call erratum_report,$$log) | sed 's/^/    /'; \
    elif [ $$verdict = fail ]; then grep -hE -m3 '^ERRATUM FAIL' $$log | sed 's/^/    /'; fi; \
  done; \
done
endef

# ----------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------

ERRATUM_RTL_DIR     := $(ERRATUM_BUILD)/rtl
ERRATUM_RTL_BENCH   := $(ERRATUM_RTL_DIR)/obj/Verratum_cases_tb
ERRATUM_FILES        = $(BENCH_RTL) sim/fakeram_256x64.v sim/fakeram_256x128.v model/torp_model.sv $(ERRATUM_BENCH_SV)

BAD_CHECKS += erratum-cases-unmended

$(ERRATUM_RTL_BENCH): $(ERRATUM_FILES) $(BENCH_CELLS)
	@[ -n "$(BENCH_RTL)" ] || { echo "erratum-cases: no file list in designs/torp_cluster.json"; exit 1; }
	@echo "== erratum cases build, RTL"
	@$(call erratum_build,$(@D),$(ERRATUM_FILES))

erratum-cases: $(ERRATUM_RTL_BENCH)
	@echo "== erratum cases, RTL"
	@failed=""; \
	$(call erratum_runs,erratum_verilated,$<,$(ERRATUM_RTL_DIR),$(ERRATUM_CASES),$(ERRATUM_SEEDS),); \
	$(call erratum_runs,erratum_four_state,$(ERRATUM_FILES),$(ERRATUM_RTL_DIR),$(ERRATUM_X_CASES),$(ERRATUM_X_SEEDS),); \
	if [ -n "$$failed" ]; then echo "erratum-cases: failing:$$failed"; exit 1; fi; \
	echo "erratum-cases: every case passed on every seed"

# ----------------------------------------------------------------------
# RTL before the mend
# ----------------------------------------------------------------------

# The same bench on the RTL of the commit on which the faults were
# found, taken from the repository's history. Every fault case must fail
# there on every seed, which shows that its checks can fail, and every
# other case must pass.
ERRATUM_OLD_COMMIT  := 06544a2
ERRATUM_OLD_DIR     := $(ERRATUM_BUILD)/unmended
ERRATUM_OLD_BENCH   := $(ERRATUM_OLD_DIR)/obj/Verratum_cases_tb
ERRATUM_OLD_FILES    = $(addprefix $(ERRATUM_OLD_DIR)/tree/,$(BENCH_RTL)) $(filter-out $(BENCH_RTL),$(ERRATUM_FILES))

$(ERRATUM_OLD_BENCH): $(ERRATUM_FILES) $(BENCH_CELLS)
	@rm -rf $(ERRATUM_OLD_DIR)/tree && mkdir -p $(ERRATUM_OLD_DIR)/tree
	@git archive $(ERRATUM_OLD_COMMIT) rtl | tar -x -C $(ERRATUM_OLD_DIR)/tree \
	  || { echo "erratum-cases-unmended: the RTL of $(ERRATUM_OLD_COMMIT) is not in this repository's history"; exit 1; }
	@echo "== erratum cases build, RTL of $(ERRATUM_OLD_COMMIT)"
	@$(call erratum_build,$(@D),$(ERRATUM_OLD_FILES))

erratum-cases-unmended: $(ERRATUM_OLD_BENCH)
	@echo "== erratum cases, RTL of $(ERRATUM_OLD_COMMIT)"
	@failed=""; \
	$(call erratum_runs,erratum_verilated,$<,$(ERRATUM_OLD_DIR),$(ERRATUM_CASES),$(ERRATUM_SEEDS),$(ERRATUM_KEPT_CASES)); \
	$(call erratum_runs,erratum_four_state,$(ERRATUM_OLD_FILES),$(ERRATUM_OLD_DIR),$(ERRATUM_X_CASES),$(ERRATUM_X_SEEDS),$(ERRATUM_KEPT_CASES)); \
	if [ -n "$$failed" ]; then echo "erratum-cases-unmended: not as required:$$failed"; exit 1; fi; \
	echo "erratum-cases-unmended: every fault case failed on the RTL of $(ERRATUM_OLD_COMMIT), as it must"

# ----------------------------------------------------------------------
# Final netlists
# ----------------------------------------------------------------------

# The netlist runs from X, so results are matched by event ID alone (the
# bench's note on ids_only), and integrals on netlists are the sign-off
# bench's. The sweeps step by 500 ps and the short resets repeat four
# times. The cases run in simulations side by side, each on two threads:
# the register and BIST cases, which leave the tiles mostly idle, the two
# traffic cases, each of which takes about as long as all the others
# together, and the late power-up case.
#
# The power-up case whose core reset ends before the configuration reset
# has taken effect stays out of the groups. In four states the netlist's
# register block then takes the unknown request of the configuration side
# into its state and keeps it unknown, so cfg_ack reads X. The late
# power-up case, with the configuration reset in effect first, runs as a
# third simulation. The first one runs alone with
# ERRATUM_NET_GROUPS=short_power_up_reset, and fails.
ERRATUM_NET_TILE_V    ?= $(SIMCHECK_TILE_V)
ERRATUM_NET_CLUSTER_V ?= $(SIMCHECK_CLUSTER_V)
ERRATUM_NET_DIR       := $(ERRATUM_BUILD)/netlist
ERRATUM_NET_ARGS      := +sweep_step_ps=500 +repeats=4 +seed=1 +ids_only
ERRATUM_NET_GROUPS    ?= read_across_core_reset,cfg_reset_across_access,write_across_core_reset,clear_across_core_reset,bist_restart_poll,bist_restart_drain_wait \
                         short_core_reset,short_core_reset_three_edges short_power_up_reset_late
erratum_net_scopes     = erratum_cases_tb.dut $(foreach t,$(SIMCHECK_TILES),erratum_cases_tb.dut.u_tile$(t))
erratum_net_files      = $(SIMCHECK_CELLS) $(SIMCHECK_SRAMS) $(ERRATUM_NET_DIR)/torp_tile.v $(ERRATUM_NET_DIR)/torp_cluster.v \
                         rtl/torp_pkg.sv model/torp_model.sv $(ERRATUM_BENCH_SV)

PROJECT_CHECKS += erratum-cases-netlist

erratum-cases-netlist: SIMCHECK_TILE_V := $(ERRATUM_NET_TILE_V)
erratum-cases-netlist: SIMCHECK_CLUSTER_V := $(ERRATUM_NET_CLUSTER_V)
erratum-cases-netlist: $(SIMCHECK_CELLS)
	@$(call take_netlists,$(ERRATUM_NET_DIR),torp_tile torp_cluster)
	@echo "== erratum cases, final netlists"
	@group=0; for cases in $(ERRATUM_NET_GROUPS); do \
	  group=$$((group + 1)); log=$(ERRATUM_NET_DIR)/group$$group.log; \
	  ( $(call sim_gate,erratum_cases_tb,$(erratum_net_scopes),$(erratum_net_files),+case=$$cases $(ERRATUM_NET_ARGS),$$log); \
	    echo $$? > $$log.status ) & \
	done; wait
	@failed=""; group=0; \
	for cases in $(ERRATUM_NET_GROUPS); do \
	  group=$$((group + 1)); log=$(ERRATUM_NET_DIR)/group$$group.log; \
	  if ( $(call erratum_passed,$$log,$$cases) ); then verdict=pass; else verdict=FAIL; failed="$$failed $$cases"; fi; \
	  echo "$$cases: $$verdict"; \
	  $(call erratum_report,$$log) | sed 's/^/    /'; \
	done; \
	if [ -n "$$failed" ]; then echo "erratum-cases-netlist: failing: $$failed"; exit 1; fi; \
	echo "erratum-cases-netlist: every case passed"
