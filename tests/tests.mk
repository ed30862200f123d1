# ----------------------------------------------------------------------
# tests.mk    Local testbench build and runs
# ----------------------------------------------------------------------

BENCH_BUILD    := $(BUILD)/bench
BENCH_THREADS  ?= 4
BENCH_PERIOD   := 0.937
BENCH_TESTS    := forward_basic back_basic forward_sustained workload registers reset_core \
                  reset_config_test drain ijtag_bist saturation idle

# Seeds of reset_core that failed at 0.937 ns while the bench dropped an
# unload beat left on offer only at the mode write's acknowledge (runs/r43).
# Seed 1 is the plain run. Sign-off runs seed 30 as well.
BENCH_RESET_SEEDS := 30 42 103 148 164 206 215 235 273 287 298 339 344 355
BENCH_RUNS        := $(BENCH_TESTS) $(addprefix reset_core/,$(BENCH_RESET_SEEDS))

# The RTL list comes from the design description, so these runs see what sign-off sees
BENCH_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/torp_cluster.json"))["files"]))' 2>/dev/null)
BENCH_FILES    := $(BENCH_RTL) sim/fakeram_256x64.v sim/fakeram_256x128.v model/torp_model.sv tb/torp_cluster_tb.sv

# Sign-off brings its own models of kit cells; local runs use these
BENCH_CELLS    := tb/ICGx1_ASAP7_75t_R.sv tb/ICGx2_ASAP7_75t_R.sv

BENCH_VERILATE  = verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal

# ----------------------------------------------------------------------
# Cluster bench
# ----------------------------------------------------------------------

$(BENCH_BUILD)/cluster/Vtorp_cluster_tb: $(BENCH_FILES) $(BENCH_CELLS)
	@mkdir -p $(BENCH_BUILD)/cluster
	@echo "== bench build"
	@$(BENCH_VERILATE) --top-module torp_cluster_tb -Mdir $(BENCH_BUILD)/cluster \
	  $(BENCH_FILES) $(BENCH_CELLS) > $(BENCH_BUILD)/cluster/build.log 2>&1 \
	  || { grep -m20 '%Error' $(BENCH_BUILD)/cluster/build.log; tail -5 $(BENCH_BUILD)/cluster/build.log; exit 1; }

# Each run passes when its last own line is BENCH PASS and no line says BENCH FAIL
.PHONY: bench
bench: $(BENCH_BUILD)/cluster/Vtorp_cluster_tb
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%/*}; seed=1; \
	  case $$run in */*) seed=$${run#*/};; esac; \
	  log=$(BENCH_BUILD)/cluster/$${test}_$$seed.log; \
	  start=$$(date +%s%N); \
	  $< +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + ms)); \
	  last=$$(grep -v '^- ' $$log | tail -n1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-20s %4d  %-5s %6d ms  %s\n' $$test $$seed $$verdict $$ms "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	echo "total $$total ms, $$failed failing"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# Reference model cases
# ----------------------------------------------------------------------

$(BENCH_BUILD)/model/Vtorp_model_tb: model/torp_model.sv tb/torp_model_tb.sv
	@mkdir -p $(BENCH_BUILD)/model
	@$(BENCH_VERILATE) --top-module torp_model_tb -Mdir $(BENCH_BUILD)/model \
	  model/torp_model.sv tb/torp_model_tb.sv > $(BENCH_BUILD)/model/build.log 2>&1 \
	  || { grep -m20 '%Error' $(BENCH_BUILD)/model/build.log; exit 1; }

.PHONY: bench-model
bench-model: $(BENCH_BUILD)/model/Vtorp_model_tb
	@$< | grep -v '^- '

# ----------------------------------------------------------------------
# Lane slot losses
# ----------------------------------------------------------------------

# The sustained forward run with a probe bound into every tile, which
# puts each tile cycle of each measured window into one class. It is
# built apart from the bench, so the bench and its figures stay as they are.
LANES_BUILD    := $(BUILD)/lane_losses
LANES_FILES    := tests/lane_losses_pkg.sv tests/lane_probe.sv tests/lane_losses_monitor.sv tests/lane_losses_bind.sv
LANES_RUN       = +test=forward_sustained +seed=1 +period_ns=$(BENCH_PERIOD)

# lanes_run,DIR,FILES builds and runs the bench with the monitor
define lanes_run
	mkdir -p $(1)
	$(BENCH_VERILATE) --top-module torp_cluster_tb -Mdir $(1) $(BENCH_FILES) $(BENCH_CELLS) $(2) \
	  > $(1)/build.log 2>&1 || { grep -m20 '%Error' $(1)/build.log; exit 1; }
	$(1)/Vtorp_cluster_tb $(LANES_RUN) > $(1)/forward_sustained.log 2>&1; echo $$? > $(1)/status
endef

.PHONY: lane-losses lane-losses-bad lane-bound

lane-losses: $(BENCH_FILES) $(BENCH_CELLS) $(LANES_FILES)
	@echo "== lane losses"
	@$(call lanes_run,$(LANES_BUILD),$(LANES_FILES))
	@grep -hE '^(LANE|LANES|FIGURE|sustained|[xyz]-major|BENCH)' $(LANES_BUILD)/forward_sustained.log
	@[ "$$(cat $(LANES_BUILD)/status)" = 0 ] && grep -qx 'BENCH PASS' $(LANES_BUILD)/forward_sustained.log && \
	  grep -q '^LANE LOSSES PASS' $(LANES_BUILD)/forward_sustained.log

# A probe copy that drops the pipeline class must stop the run at the
# first cycle that no class claims
LANES_BAD      := $(LANES_BUILD)/bad

lane-losses-bad: $(BENCH_FILES) $(BENCH_CELLS) $(LANES_FILES)
	@echo "== lane losses, probe without the pipeline class"
	@rm -rf $(LANES_BAD) && mkdir -p $(LANES_BAD)
	@sed 's/^\(\s*cause\[CLASS_PIPELINE\]\s*=\).*/\1 1'"'"'b0;/' tests/lane_probe.sv > $(LANES_BAD)/lane_probe.sv
	@! cmp -s tests/lane_probe.sv $(LANES_BAD)/lane_probe.sv || { echo "cannot drop the class in the copy"; exit 1; }
	@$(call lanes_run,$(LANES_BAD),$(subst tests/lane_probe.sv,$(LANES_BAD)/lane_probe.sv,$(LANES_FILES)))
	@grep -h 'LANE LOSSES FAIL' $(LANES_BAD)/forward_sustained.log | head -1
	@if [ "$$(cat $(LANES_BAD)/status)" = 0 ] || ! grep -q 'LANE LOSSES FAIL: .* claimed by 0 classes' $(LANES_BAD)/forward_sustained.log; then \
	  echo "lane-losses-bad: the monitor passed a probe that drops a class"; exit 1; fi
	@echo "lane-losses-bad: the probe without the pipeline class was rejected, as it must be"

# Word share and rotation bound of specification 9.4
lane-bound:
	@python3 scripts/lane_bound.py
