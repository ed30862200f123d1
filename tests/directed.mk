# ----------------------------------------------------------------------
# directed.mk    Directed cases of the cluster ports at idle
# ----------------------------------------------------------------------

DIRECTED_BUILD  := $(BUILD)/directed
IDLE_CASES      := image_load_idle bist_idle fwd_held_idle unload_backpressure event_after_idle
IDLE_BENCH_SV   := tests/idle_cases_tb.sv
IDLE_FILES       = $(filter-out tb/torp_cluster_tb.sv,$(BENCH_FILES)) $(IDLE_BENCH_SV)

.PHONY: idle-cases idle-cases-netlist idle-cases-bad

PROJECT_CHECKS += idle-cases-netlist
BAD_CHECKS     += idle-cases-bad

# idle_build,DIR,FILES builds the bench into DIR
define idle_build
mkdir -p $(1) && $(BENCH_VERILATE) --top-module idle_cases_tb -Mdir $(1) $(2) $(BENCH_CELLS) > $(1)/build.log 2>&1 || { grep -m20 '%Error' $(1)/build.log; exit 1; }
endef

# idle_passed,LOG,CASES holds when the run ended cleanly with a pass for
# each case, no failure, and IDLE CASES PASS as its last line of its own
define idle_passed
[ "$$(cat $(1).status 2>/dev/null)" = 0 ] && ! grep -qE '^IDLE (FAIL|CASES FAIL)|Assertion failed|%Error' $(1) && [ "$$(grep -E '^IDLE ' $(1) | tail -n1)" = "IDLE CASES PASS" ] && for name in $$(echo $(2) | tr , ' '); do grep -q "^IDLE CASE $$name PASS" $(1) || exit 1; done
endef

# idle_report,LOG prints the case lines and the first failures of a run
define idle_report
{ grep -hE '^IDLE (CASE |[a-z_]+:)' $(1); grep -hE '^IDLE FAIL|Assertion failed|%Error' $(1) | head -8; }
endef

# ----------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------

IDLE_RTL_DIR    := $(DIRECTED_BUILD)/rtl
IDLE_RTL_BENCH  := $(IDLE_RTL_DIR)/Vidle_cases_tb

$(IDLE_RTL_BENCH): $(IDLE_FILES) $(BENCH_CELLS)
	@echo "== idle cases build"
	@$(call idle_build,$(IDLE_RTL_DIR),$(IDLE_FILES))

# One run a case and seed. A case takes well under a second on RTL, so
# each runs on several seeds, which move the quiet gaps and ready patterns.
IDLE_SEEDS      ?= 1 2 3 4

idle-cases: $(IDLE_RTL_BENCH)
	@echo "== idle cases, RTL"
	@failed=""; \
	for name in $(IDLE_CASES); do \
	  for seed in $(IDLE_SEEDS); do \
	    log=$(IDLE_RTL_DIR)/$${name}_$$seed.log; rm -f $$log $$log.status; start=$$(date +%s%N); \
	    $< +case=$$name +seed=$$seed > $$log 2>&1; echo $$? > $$log.status; \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if ( $(call idle_passed,$$log,$$name) ); then verdict=pass; else verdict=FAIL; failed="$$failed $$name/$$seed"; fi; \
	    printf '%-20s %4d  %-5s %6d ms\n' $$name $$seed $$verdict $$ms; \
	    [ $$seed != $(firstword $(IDLE_SEEDS)) ] && [ $$verdict = pass ] || $(call idle_report,$$log) | sed 's/^/    /'; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "idle-cases: failing:$$failed"; exit 1; fi; \
	echo "idle-cases: every case passed"

# ----------------------------------------------------------------------
# Final netlists
# ----------------------------------------------------------------------

# The cases run in two simulations side by side, each on two threads
IDLE_NET_DIR    := $(DIRECTED_BUILD)/netlist
IDLE_NET_GROUPS := image_load_idle,bist_idle,unload_backpressure fwd_held_idle,event_after_idle
idle_net_scopes  = idle_cases_tb.dut $(foreach t,$(SIMCHECK_TILES),idle_cases_tb.dut.u_tile$(t))
idle_net_files   = $(SIMCHECK_CELLS) $(SIMCHECK_SRAMS) $(IDLE_NET_DIR)/torp_tile.v $(IDLE_NET_DIR)/torp_cluster.v \
                   rtl/torp_pkg.sv model/torp_model.sv $(IDLE_BENCH_SV)

idle-cases-netlist: $(SIMCHECK_CELLS)
	@$(call take_netlists,$(IDLE_NET_DIR),torp_tile torp_cluster)
	@echo "== idle cases, final netlists"
	@group=0; for cases in $(IDLE_NET_GROUPS); do \
	  group=$$((group + 1)); log=$(IDLE_NET_DIR)/group$$group.log; \
	  ( $(call sim_gate,idle_cases_tb,$(idle_net_scopes),$(idle_net_files),+case=$$cases,$$log); echo $$? > $$log.status ) & \
	done; wait
	@failed=""; group=0; \
	for cases in $(IDLE_NET_GROUPS); do \
	  group=$$((group + 1)); log=$(IDLE_NET_DIR)/group$$group.log; \
	  if ( $(call idle_passed,$$log,$$cases) ); then verdict=pass; else verdict=FAIL; failed="$$failed $$cases"; fi; \
	  echo "$$cases: $$verdict"; \
	  $(call idle_report,$$log) | sed 's/^/    /'; \
	done; \
	if [ -n "$$failed" ]; then echo "idle-cases-netlist: failing: $$failed"; exit 1; fi; \
	echo "idle-cases-netlist: every case passed"

# ----------------------------------------------------------------------
# Bad copies of the RTL
# ----------------------------------------------------------------------

# Each patch under tests/cases/idle breaks the spine's clock stop in one
# way and names, on a line "# expect: CASE", the case that must fail on
# the patched copy. Cases 1 and 3 both run on every copy. The RTL's own
# assertions are switched off in these runs, so that a copy counts as
# rejected only when a check of the bench fails. The named case then
# runs once more with the assertions on, and one of them must fail.
IDLE_BAD_DIR     := $(DIRECTED_BUILD)/bad
IDLE_BAD_PATCHES := $(sort $(wildcard tests/cases/idle/*.patch))
IDLE_BAD_CASES   := image_load_idle fwd_held_idle

idle-cases-bad:
	@[ -n "$(IDLE_BAD_PATCHES)" ] || { echo "idle-cases-bad: no patches under tests/cases/idle"; exit 1; }
	@failed=""; \
	for patch in $(IDLE_BAD_PATCHES); do \
	  name=$$(basename $$patch .patch); dir=$(IDLE_BAD_DIR)/$$name; \
	  expect=$$(sed -n 's/^# expect: //p' $$patch); \
	  rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/; \
	  if [ -z "$$expect" ] || ! patch -s -d $$dir -p1 < $$patch > $$dir/patch.log 2>&1 || diff -rq rtl $$dir/rtl > /dev/null; then \
	    echo "$$name: the patch does not apply or names no case"; failed="$$failed $$name"; continue; fi; \
	  echo "== $$name: $$(diff -rq rtl $$dir/rtl | wc -l) changed files, $$expect must fail"; \
	  ( $(call idle_build,$$dir/obj,$(patsubst rtl/%,$$dir/rtl/%,$(IDLE_FILES))) ) || { failed="$$failed $$name"; continue; }; \
	  rejected=0; \
	  for case in $(IDLE_BAD_CASES); do \
	    log=$$dir/$$case.log; \
	    $$dir/obj/Vidle_cases_tb +case=$$case +verilator+noassert > $$log 2>&1; echo $$? > $$log.status; \
	    if ( $(call idle_passed,$$log,$$case) ); then verdict=passed; else verdict=failed; fi; \
	    echo "   $$case $$verdict: $$(grep -hE -m1 '^IDLE FAIL|Assertion failed|%Error' $$log)"; \
	    if [ $$case = $$expect ] && [ $$verdict = failed ] && grep -q '^IDLE FAIL' $$log; then rejected=1; fi; \
	  done; \
	  [ $$rejected = 1 ] || { echo "$$name: no check of $$expect failed on the bad copy"; failed="$$failed $$name"; }; \
	  log=$$dir/$$expect.asserts.log; $$dir/obj/Vidle_cases_tb +case=$$expect > $$log 2>&1; \
	  echo "   $$expect with the RTL assertions: $$(grep -h -m1 'Assertion failed' $$log || echo none failed)"; \
	  grep -q 'Assertion failed' $$log || { echo "$$name: no RTL assertion failed on the bad copy"; failed="$$failed $$name"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "idle-cases-bad: bad copies not rejected:$$failed"; exit 1; fi; \
	echo "idle-cases-bad: every bad copy was rejected, as it must be"
