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
LANES_BENCH    := $(LANES_BUILD)/Vtorp_cluster_tb
LANES_SEEDS    ?= 1 2 3 4 5 6 7 8

# lanes_build,DIR,FILES builds the bench with the monitor
define lanes_build
	mkdir -p $(1)
	$(BENCH_VERILATE) --top-module torp_cluster_tb -Mdir $(1) $(BENCH_FILES) $(BENCH_CELLS) $(2) \
	  > $(1)/build.log 2>&1 || { grep -m20 '%Error' $(1)/build.log; exit 1; }
endef

# lanes_run,DIR,SEED,LOG runs forward_sustained and keeps the exit status
define lanes_run
	$(1)/Vtorp_cluster_tb +test=forward_sustained +seed=$(2) +period_ns=$(BENCH_PERIOD) > $(3) 2>&1; echo $$? > $(3).status
endef

# A run passes when the simulator ends cleanly and both the bench and the monitor pass
define lanes_passed
[ "$$(cat $(1).status)" = 0 ] && grep -qx 'BENCH PASS' $(1) && grep -q '^LANE LOSSES PASS' $(1)
endef

.PHONY: lane-losses lane-losses-bad lane-seeds lane-bound lane-bound-bad

$(LANES_BENCH): $(BENCH_FILES) $(BENCH_CELLS) $(LANES_FILES)
	@echo "== lane losses build"
	@$(call lanes_build,$(LANES_BUILD),$(LANES_FILES))

lane-losses: $(LANES_BENCH)
	@echo "== lane losses, seed 1"
	@$(call lanes_run,$(LANES_BUILD),1,$(LANES_BUILD)/forward_sustained.log)
	@grep -hE '^(LANE|LANES|FIGURE|sustained|[xyz]-major|BENCH)' $(LANES_BUILD)/forward_sustained.log
	@$(call lanes_passed,$(LANES_BUILD)/forward_sustained.log)

# A probe copy that drops the slot stage class must stop the run at the
# first cycle that no class claims
LANES_BAD      := $(LANES_BUILD)/bad

lane-losses-bad: $(BENCH_FILES) $(BENCH_CELLS) $(LANES_FILES)
	@echo "== lane losses, probe without the slot stage class"
	@rm -rf $(LANES_BAD) && mkdir -p $(LANES_BAD)
	@sed 's/^\(\s*cause\[CLASS_SLOT_STAGE\]\s*=\).*/\1 1'"'"'b0;/' tests/lane_probe.sv > $(LANES_BAD)/lane_probe.sv
	@! cmp -s tests/lane_probe.sv $(LANES_BAD)/lane_probe.sv || { echo "cannot drop the class in the copy"; exit 1; }
	@$(call lanes_build,$(LANES_BAD),$(subst tests/lane_probe.sv,$(LANES_BAD)/lane_probe.sv,$(LANES_FILES)))
	@$(call lanes_run,$(LANES_BAD),1,$(LANES_BAD)/forward_sustained.log)
	@grep -h 'LANE LOSSES FAIL' $(LANES_BAD)/forward_sustained.log | head -1
	@if [ "$$(cat $(LANES_BAD)/forward_sustained.log.status)" = 0 ] || \
	  ! grep -q 'LANE LOSSES FAIL: .* claimed by 0 classes' $(LANES_BAD)/forward_sustained.log; then \
	  echo "lane-losses-bad: the monitor passed a probe that drops a class"; exit 1; fi
	@echo "lane-losses-bad: the probe without the slot stage class was rejected, as it must be"

# ----------------------------------------------------------------------
# Seed table of the sustained forward run
# ----------------------------------------------------------------------

# One log a seed, so make -j2 runs two seeds at once. The shares are those
# of the sustained window (the monitor's window 1): tile cycles sending,
# without a word for the owned bank, without a tube (tail) and at a
# tile's ends, then the cycles sending outside the tail (steady) and
# between a tile's first and last word (within), which the rotation
# bound limits.
LANES_SEED_LOGS := $(foreach seed,$(LANES_SEEDS),$(LANES_BUILD)/seeds/forward_sustained_$(seed).log)

$(LANES_BUILD)/seeds/forward_sustained_%.log: $(LANES_BENCH)
	@mkdir -p $(dir $@)
	@echo "== lane seeds, seed $*"
	@$(call lanes_run,$(LANES_BUILD),$*,$@)

lane-seeds: $(LANES_SEED_LOGS)
	@printf '%-5s %-5s %22s %29s %7s %7s %7s %7s %7s %7s\n' seed run fwd_weights_per_cycle fwd_window_weights_per_cycle \
	  sent other tail ends steady within
	@for seed in $(LANES_SEEDS); do \
	  log=$(LANES_BUILD)/seeds/forward_sustained_$$seed.log; \
	  if $(call lanes_passed,$$log); then verdict=pass; else verdict=FAIL; fi; \
	  awk -v seed=$$seed -v verdict=$$verdict \
	      '/^FIGURE fwd_weights_per_cycle /{slots = $$3} /^FIGURE fwd_window_weights_per_cycle /{window = $$3} \
	       /^LANES window 1 shares:/{sent = $$6; other = $$8; tail = $$10; ends = $$12; steady = $$14} \
	       END{within = ends < 100 ? sprintf("%.2f", 100 * sent / (100 - ends)) : ""; \
	           printf "%-5s %-5s %22s %29s %6s%% %6s%% %6s%% %6s%% %6s%% %6s%%\n", seed, verdict, slots, window, \
	             sent, other, tail, ends, steady, within}' $$log; \
	done | tee $(LANES_BUILD)/seeds/table.txt; \
	awk '$$2 == "pass" {n++; for (i = 3; i <= 10; i++) sum[i] += $$i} \
	     END{if (n) printf "%-5s %-5d %22.2f %29.2f %6.2f%% %6.2f%% %6.2f%% %6.2f%% %6.2f%% %6.2f%%\n", "mean", n, \
	         sum[3] / n, sum[4] / n, sum[5] / n, sum[6] / n, sum[7] / n, sum[8] / n, sum[9] / n, sum[10] / n}' $(LANES_BUILD)/seeds/table.txt; \
	failed=$$(grep -vc ' pass ' $(LANES_BUILD)/seeds/table.txt); \
	[ $$failed -eq 0 ] || { echo "lane-seeds: $$failed failing"; exit 1; }

# ----------------------------------------------------------------------
# Word share and rotation bound
# ----------------------------------------------------------------------

# Specification 9.4 gives the bound of release 1.0's timing and of the
# present one
lane-bound:
	@python3 scripts/lane_bound.py

# Three bad inputs must each fail one of the model's checks: a select
# without the bypass of this cycle's write, a rotation held for one cycle
# with words pooled, and one credit more than the pool has entries
LANES_BOUND_BAD := --select-without-bypass --hold-rotation=500 --credits=19

lane-bound-bad:
	@mkdir -p $(LANES_BUILD)
	@for input in $(LANES_BOUND_BAD); do \
	  name=$${input#--}; log=$(LANES_BUILD)/bound_bad_$${name%%=*}.log; \
	  if python3 scripts/lane_bound.py --tubes 60 $$input > $$log 2>&1 || ! grep -q '^LANE BOUND FAIL' $$log; then \
	    tail -3 $$log; echo "lane-bound-bad: the model passed $$input"; exit 1; fi; \
	  echo "$$input: $$(grep -m1 '^LANE BOUND FAIL' $$log)"; \
	done
	@echo "lane-bound-bad: every bad input was rejected, as it must be"

# ----------------------------------------------------------------------
# The pool's assertions on bad copies of the tile
# ----------------------------------------------------------------------

# Each copy (tests/cases/pool_bad/CASE.sed, whose head names the file
# it edits and the comment above the assertion it must meet) breaks the
# tile in one way and must stop forward_sustained at that assertion: a
# select made for the bank two ahead issues words of the wrong bank, and
# an owned bank that skips while words wait leaves the pool full.
POOL_BAD       := $(BUILD)/pool_bad
POOL_BAD_CASES := $(wildcard tests/cases/pool_bad/*.sed)

.PHONY: pool-asserts-bad

pool-asserts-bad:
	@failed=""; [ -n "$(POOL_BAD_CASES)" ] || { echo "pool-asserts-bad: no cases"; exit 1; }; \
	for script in $(POOL_BAD_CASES); do \
	  case=$$(basename $$script .sed); dir=$(POOL_BAD)/$$case; rm -rf $$dir; mkdir -p $$dir; \
	  cp -r rtl tb model sim designs $$dir/; \
	  file=$$(sed -n 's/^# file: //p' $$script); line=$$(sed -n 's/^# expect: //p' $$script); \
	  sed -i -f $$script $$dir/$$file; \
	  if [ -z "$$file" ] || cmp -s $$file $$dir/$$file; then echo "$$case: the edit did not apply"; failed="$$failed $$case"; continue; fi; \
	  at=$$(awk -v key="$$line" 'index($$0, key) {armed = 1} armed && /assert property/ {print NR; exit}' $$dir/rtl/torp_tile_queues.sv); \
	  if [ -z "$$line" ] || [ -z "$$at" ]; then echo "$$case: no assertion under the comment '$$line'"; failed="$$failed $$case"; continue; fi; \
	  echo "== $$case: $$file changed, expecting the assertion at torp_tile_queues.sv:$$at"; \
	  ( cd $$dir && $(BENCH_VERILATE) --top-module torp_cluster_tb -Mdir obj $(BENCH_FILES) $(BENCH_CELLS) > build.log 2>&1 ) \
	    || { echo "$$case: build failed"; failed="$$failed $$case"; continue; }; \
	  $$dir/obj/Vtorp_cluster_tb +test=forward_sustained +seed=1 +period_ns=$(BENCH_PERIOD) > $$dir/run.log 2>&1; \
	  if grep -q "torp_tile_queues.sv:$$at: Assertion failed" $$dir/run.log; then \
	    echo "$$case: stopped by $$(grep -m1 'Assertion failed' $$dir/run.log)"; \
	  else echo "$$case: the assertion at line $$at did not fire"; failed="$$failed $$case"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "pool-asserts-bad: bad copies passed:$$failed"; exit 1; fi; \
	echo "pool-asserts-bad: every bad copy was stopped by its assertion"
