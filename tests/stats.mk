# ----------------------------------------------------------------------
# stats.mk    Directed cases of the statistics registers
# ----------------------------------------------------------------------

STATS_BUILD      := $(BUILD)/stats
STATS_BENCH_SV   := tests/stats_cases_tb.sv
STATS_CASES      := all_banks_last_retire merge_one_tile merge_distinct_words sustained_identity clear_drained \
                    clear_traffic first_access_core_reset reset_core_traffic reset_cfg_traffic reset_test_traffic \
                    bist_not_counted unmapped_addresses clear_edge
STATS_SEEDS      ?= 1 2 3

# Cases that hold no register of release 1.4 and pass on release 1.3 too
STATS_KEPT_CASES := unmapped_addresses

.PHONY: stats-cases stats-cases-runs stats-cases-unpatched stats-cases-bad stats-cases-bad-runs stats-cases-netlist

# stats_build,DIR,FILES builds the bench into DIR
define stats_build
mkdir -p $(1) && $(BENCH_VERILATE) --top-module stats_cases_tb -Mdir $(1) $(2) $(BENCH_CELLS) > $(1)/build.log 2>&1 \
  || { grep -m20 '%Error' $(1)/build.log; exit 1; }
endef

# stats_passed,LOG,CASES holds when the run ended cleanly with a pass
# line for each case, no failure, and STATS CASES PASS as its last line
# of its own
define stats_passed
[ "$$(cat $(1).status 2>/dev/null)" = 0 ] && ! grep -qE '^STATS (FAIL|CASES FAIL)|Assertion failed|%Error' $(1) \
  && [ "$$(grep -E '^STATS CASES ' $(1) | tail -n1)" = "STATS CASES PASS" ] \
  && for name in $$(echo $(2) | tr , ' '); do grep -q "^STATS CASE $$name PASS" $(1) || exit 1; done
endef

# stats_report,LOG prints the case line and the first failures of a run
define stats_report
{ grep -hE '^STATS CASE ' $(1); grep -hE '^STATS FAIL|Assertion failed|%Error' $(1) | head -6; }
endef

# stats_runs,BINARY,DIR,KEPT runs every case on every seed. A case in
# KEPT must pass, and with KEPT set every other case must fail, each on
# every seed. A case that the bench does not know fails neither way.
define stats_runs
failed=""; \
for name in $(STATS_CASES); do \
  want=pass; \
  if [ -n "$(3)" ] && ! echo " $(3) " | grep -q " $$name "; then want=fail; fi; \
  for seed in $(STATS_SEEDS); do \
    log=$(2)/$${name}_$$seed.log; rm -f $$log $$log.status; start=$$(date +%s%N); \
    $(1) +case=$$name +seed=$$seed > $$log 2>&1; echo $$? > $$log.status; \
    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
    if ( $(call stats_passed,$$log,$$name) ); then verdict=pass; else verdict=fail; fi; \
    if grep -q '^STATS FAIL .* unknown case' $$log; then verdict=unknown; fi; \
    [ $$verdict = $$want ] || failed="$$failed $$name/$$seed"; \
    printf '%-24s %4d  %-4s (must %-4s) %6d ms  %s\n' $$name $$seed $$verdict $$want $$ms \
      "$$(grep -hE '^STATS CASE ' $$log | sed 's/^STATS CASE [a-z_]* //')"; \
    if [ $$verdict != $$want ]; then $(call stats_report,$$log) | sed 's/^/    /'; \
    elif [ $$verdict = fail ]; then grep -hE -m1 '^STATS FAIL|Assertion failed|%Error' $$log | sed 's/^/    /'; fi; \
  done; \
done
endef

# ----------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------

STATS_RTL_DIR    := $(STATS_BUILD)/rtl
STATS_RTL_BENCH  := $(STATS_RTL_DIR)/obj/Vstats_cases_tb
STATS_FILES       = $(BENCH_RTL) sim/fakeram_256x64.v sim/fakeram_256x128.v model/torp_model.sv $(STATS_BENCH_SV)

BAD_CHECKS += stats-cases-unpatched stats-cases-bad

$(STATS_RTL_BENCH): $(STATS_FILES) $(BENCH_CELLS)
	@[ -n "$(BENCH_RTL)" ] || { echo "stats-cases: no file list in designs/torp_cluster.json"; exit 1; }
	@echo "== statistics cases build, RTL"
	@$(call stats_build,$(@D),$(STATS_FILES))

stats-cases stats-cases-runs: $(STATS_RTL_BENCH)
	@echo "== statistics cases, RTL"
	@$(call stats_runs,$<,$(STATS_RTL_DIR),); \
	if [ -n "$$failed" ]; then echo "stats-cases: failing:$$failed"; exit 1; fi; \
	echo "stats-cases: every case passed on every seed"

# ----------------------------------------------------------------------
# Release 1.3's RTL
# ----------------------------------------------------------------------

# The same bench on release 1.3's RTL, taken from the repository's
# history at the release commit, with today's model. Every case that
# reads a statistics register must fail there, which shows that its
# checks can fail.
STATS_OLD_COMMIT := 3a61ef1
STATS_OLD_DIR    := $(STATS_BUILD)/unpatched
STATS_OLD_BENCH  := $(STATS_OLD_DIR)/obj/Vstats_cases_tb

$(STATS_OLD_BENCH): $(STATS_FILES) $(BENCH_CELLS)
	@rm -rf $(STATS_OLD_DIR)/tree && mkdir -p $(STATS_OLD_DIR)/tree
	@git archive $(STATS_OLD_COMMIT) rtl | tar -x -C $(STATS_OLD_DIR)/tree \
	  || { echo "stats-cases-unpatched: release 1.3's RTL ($(STATS_OLD_COMMIT)) is not in this repository's history"; exit 1; }
	@echo "== statistics cases build, release 1.3's RTL"
	@$(call stats_build,$(@D),$(addprefix $(STATS_OLD_DIR)/tree/,$(BENCH_RTL)) sim/fakeram_256x64.v sim/fakeram_256x128.v \
	  model/torp_model.sv $(STATS_BENCH_SV))

stats-cases-unpatched: $(STATS_OLD_BENCH)
	@echo "== statistics cases, release 1.3's RTL"
	@$(call stats_runs,$<,$(STATS_OLD_DIR),$(STATS_KEPT_CASES)); \
	if [ -n "$$failed" ]; then echo "stats-cases-unpatched: not as required:$$failed"; exit 1; fi; \
	echo "stats-cases-unpatched: every counter case failed on release 1.3's RTL, as it must"

# ----------------------------------------------------------------------
# Bad copies of the RTL
# ----------------------------------------------------------------------

# Each patch under tests/cases/stats breaks the RTL in one way
# and names, on a line "# expect: CASE", the case that must fail on the
# copy. The RTL's own assertions are off in these runs, so that a copy
# counts as rejected only by a check of the bench.
STATS_BAD_DIR     := $(STATS_BUILD)/bad
STATS_BAD_PATCHES := $(sort $(wildcard tests/cases/stats/*.patch))

stats-cases-bad stats-cases-bad-runs:
	@[ -n "$(STATS_BAD_PATCHES)" ] || { echo "stats-cases-bad: no patches under tests/cases/stats"; exit 1; }
	@failed=""; \
	for patch in $(STATS_BAD_PATCHES); do \
	  name=$$(basename $$patch .patch); dir=$(STATS_BAD_DIR)/$$name; \
	  expect=$$(sed -n 's/^# expect: //p' $$patch); \
	  rm -rf $$dir && mkdir -p $$dir/tree && cp -r rtl sim model $$dir/tree/; \
	  if [ -z "$$expect" ] || ! patch -s -p1 -d $$dir/tree < $$patch > $$dir/patch.log 2>&1 \
	     || diff -rq rtl $$dir/tree/rtl > /dev/null; then \
	    echo "$$name: the patch does not apply or names no case"; failed="$$failed $$name"; continue; fi; \
	  ( $(call stats_build,$$dir/obj,$(addprefix $$dir/tree/,$(filter-out $(STATS_BENCH_SV),$(STATS_FILES))) $(STATS_BENCH_SV)) ) \
	    || { failed="$$failed $$name"; continue; }; \
	  log=$$dir/$$expect.log; \
	  $$dir/obj/Vstats_cases_tb +case=$$expect +seed=1 +verilator+noassert > $$log 2>&1; \
	  if grep -q "^STATS CASE $$expect FAIL" $$log; then \
	    echo "$$name: $$expect failed, $$(grep -hE -m1 '^STATS FAIL' $$log | sed 's/^STATS FAIL //')"; \
	  else echo "$$name: $$expect did not fail on the bad copy"; failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "stats-cases-bad: bad copies not rejected:$$failed"; exit 1; fi; \
	echo "stats-cases-bad: every bad copy was rejected, as it must be"

# ----------------------------------------------------------------------
# Final netlists
# ----------------------------------------------------------------------

# The counter's name in the netlist is not
# known, so the run defines STATS_NO_PROBE, which leaves out clear_edge
# and the clear abandoned by a configuration reset. The cases run in two
# simulations side by side, each on two threads.
STATS_NET_TILE_V    ?= $(SIMCHECK_TILE_V)
STATS_NET_CLUSTER_V ?= $(SIMCHECK_CLUSTER_V)

PROJECT_CHECKS += stats-cases-netlist
STATS_NET_DIR       := $(STATS_BUILD)/netlist
STATS_NET_GROUPS    := all_banks_last_retire,merge_one_tile,merge_distinct_words,clear_drained,first_access_core_reset,bist_not_counted,unmapped_addresses \
                       sustained_identity,clear_traffic,reset_core_traffic,reset_cfg_traffic,reset_test_traffic
stats_net_scopes     = stats_cases_tb.dut $(foreach t,$(SIMCHECK_TILES),stats_cases_tb.dut.u_tile$(t))
stats_net_files      = $(SIMCHECK_CELLS) $(SIMCHECK_SRAMS) $(STATS_NET_DIR)/torp_tile.v $(STATS_NET_DIR)/torp_cluster.v \
                       rtl/torp_pkg.sv model/torp_model.sv $(STATS_NET_DIR)/no_probe.svh \
                       $(STATS_BENCH_SV)

stats-cases-netlist: SIMCHECK_TILE_V := $(STATS_NET_TILE_V)
stats-cases-netlist: SIMCHECK_CLUSTER_V := $(STATS_NET_CLUSTER_V)
stats-cases-netlist: $(SIMCHECK_CELLS)
	@$(call take_netlists,$(STATS_NET_DIR),torp_tile torp_cluster)
	@echo '`define STATS_NO_PROBE' > $(STATS_NET_DIR)/no_probe.svh
	@echo "== statistics cases, final netlists"
	@group=0; for cases in $(STATS_NET_GROUPS); do \
	  group=$$((group + 1)); log=$(STATS_NET_DIR)/group$$group.log; \
	  ( $(call sim_gate,stats_cases_tb,$(stats_net_scopes),$(stats_net_files),+case=$$cases,$$log); echo $$? > $$log.status ) & \
	done; wait
	@failed=""; group=0; \
	for cases in $(STATS_NET_GROUPS); do \
	  group=$$((group + 1)); log=$(STATS_NET_DIR)/group$$group.log; \
	  if ( $(call stats_passed,$$log,$$cases) ); then verdict=pass; else verdict=FAIL; failed="$$failed $$cases"; fi; \
	  echo "$$cases: $$verdict"; \
	  $(call stats_report,$$log) | sed 's/^/    /'; \
	done; \
	if [ -n "$$failed" ]; then echo "stats-cases-netlist: failing: $$failed"; exit 1; fi; \
	echo "stats-cases-netlist: every case passed"
