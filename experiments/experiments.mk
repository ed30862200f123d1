# ----------------------------------------------------------------------
# experiments.mk    Throughput experiments on patched copies of the RTL
# ----------------------------------------------------------------------

# NAME lists patches of experiments/ joined by '+', applied in that
# order to a copy of rtl/ with the working tree's tb/, model/, sim/ and
# designs/. NAME=released runs the copy unchanged. The working tree is
# never touched.
NAME                ?= released

# The patches are written against release 1.0, so rtl/ is taken from
# its commit and not from the working tree. An empty EXPERIMENT_BASE
# copies the working tree's rtl/ instead.
EXPERIMENT_BASE     ?= 0a41a2a
EXPERIMENT_BUILD     = $(BUILD)/experiments/$(NAME)$(if $(EXPERIMENT_BASE),,-working)
EXPERIMENT_THREADS  ?= 4
EXPERIMENT_RUNS     ?= $(BENCH_RUNS)
EXPERIMENT_MONITOR  ?= experiments/lane_monitor.sv
EXPERIMENT_PATCHES   = $(if $(filter released,$(NAME)),,$(addprefix experiments/,$(addsuffix .patch,$(subst +, ,$(NAME)))))

.PHONY: experiment experiment-build experiment-cells experiment-rerun

# $(1) is the folder that receives the patched tree
define experiment_tree
	@rm -rf $(1)
	@mkdir -p $(1)/experiments
	@cp -r tb model sim designs $(1)/
	@$(if $(EXPERIMENT_BASE),git archive $(EXPERIMENT_BASE) rtl | tar -x -C $(1),cp -r rtl $(1)/)
	@test -s $(1)/rtl/torp_tile.sv || { echo "no rtl/ in $(or $(EXPERIMENT_BASE),the working tree)"; exit 1; }
	@cp $(EXPERIMENT_MONITOR) $(1)/experiments/
	@for patch in $(EXPERIMENT_PATCHES); do \
	  echo "== apply $$patch"; \
	  patch -s -p1 -d $(1) < $$patch || exit 1; \
	done
endef

# ----------------------------------------------------------------------
# Bench on the patched copy
# ----------------------------------------------------------------------

experiment-build:
	@rm -rf $(EXPERIMENT_BUILD)/obj
	$(call experiment_tree,$(EXPERIMENT_BUILD)/tree)
	@echo "== build $(NAME) on $(or $(EXPERIMENT_BASE),the working tree's rtl/)"
	@cd $(EXPERIMENT_BUILD)/tree && verilator --binary --timing -j $(EXPERIMENT_THREADS) -Wno-fatal \
	  --top-module torp_cluster_tb -Mdir $(abspath $(EXPERIMENT_BUILD))/obj \
	  $(BENCH_FILES) $(BENCH_CELLS) $(EXPERIMENT_MONITOR) > $(abspath $(EXPERIMENT_BUILD))/build.log 2>&1 \
	  || { grep -m20 '%Error' $(abspath $(EXPERIMENT_BUILD))/build.log; exit 1; }

# Each run passes on the same rule as make bench. The monitor's lines
# come after the verdict and are summed over the tiles for the first
# measured window. The tail is the tiles' cycles without a tube
# (draining, dispatch_gap and no_work). The runs of forward_sustained
# end with their means. experiment-rerun runs the last build again, for
# other runs or seeds.
define experiment_runs
	@failed=0; \
	sustained=$(EXPERIMENT_BUILD)/sustained.txt; rm -f $$sustained; \
	for run in $(EXPERIMENT_RUNS); do \
	  test=$${run%/*}; seed=1; \
	  case $$run in */*) seed=$${run#*/};; esac; \
	  log=$(EXPERIMENT_BUILD)/$${test}_$$seed.log; \
	  $(EXPERIMENT_BUILD)/obj/Vtorp_cluster_tb +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- \|^MONITOR' $$log | tail -n1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-20s %4d  %-5s %s\n' $$test $$seed $$verdict "$$(grep -h '^FIGURE fwd\|^FIGURE bp_w' $$log | cut -d' ' -f2- | tr '\n' ' ')"; \
	  grep -h -- '-major batch\|^word shapes' $$log | sed 's/^/    /'; \
	  awk -v seed=$$seed -v test=$$test -v sustained=$$sustained \
	      '/^FIGURE fwd_weights_per_cycle /{slots = $$3} /^FIGURE fwd_window_weights_per_cycle /{window = $$3} \
	       /^MONITOR .* window 0 /{for (i = 5; i < NF; i += 2) total[$$i] += $$(i + 1)} \
	       END{if (total["cycles"] > 0) {printf "    tile cycles"; \
	           n = split("issued other_bank walking setup draining dispatch_gap no_work", key, " "); \
	           for (k = 1; k <= n; k++) printf " %s %.1f%%", key[k], 100 * total[key[k]] / total["cycles"]; \
	           issued = 100 * total["issued"] / total["cycles"]; \
	           tail = 100 * (total["draining"] + total["dispatch_gap"] + total["no_work"]) / total["cycles"]; \
	           printf ", tail %.1f%%, out-of-window %.1f%% of issued slots\n", tail, 100 * total["out_of_window"] / (4 * total["issued"]); \
	           if (test == "forward_sustained" && slots != "") \
	             printf "%s %s %s %.2f %.2f\n", seed, slots, window, issued, tail >> sustained}}' $$log; \
	done; \
	if [ -s $$sustained ]; then \
	  awk '{for (i = 2; i <= 5; i++) sum[i] += $$i; n++} \
	       END{printf "forward_sustained mean of %d seeds: fwd_weights_per_cycle %.2f fwd_window_weights_per_cycle %.2f issued %.2f%% tail %.2f%% steady %.2f%%\n", \
	           n, sum[2] / n, sum[3] / n, sum[4] / n, sum[5] / n, 100 * sum[4] / (100 * n - sum[5])}' $$sustained; \
	fi; \
	echo "$(NAME): $$failed failing"; \
	[ $$failed -eq 0 ]
endef

experiment: experiment-build
	$(experiment_runs)

experiment-rerun:
	$(experiment_runs)

# ----------------------------------------------------------------------
# Cell count and synthesis slack of the patched tile
# ----------------------------------------------------------------------

EXPERIMENT_CELLS = $(abspath $(EXPERIMENT_BUILD))/cells

experiment-cells:
	$(call experiment_tree,$(EXPERIMENT_CELLS)/tree)
	@echo "== synthesize torp_tile of $(NAME)"
	@$(call synth_env,torp_tile,$(EXPERIMENT_CELLS)/synth) \
	  SYNTH_FILES="$(addprefix $(EXPERIMENT_CELLS)/tree/,$(torp_tile.FILES))" \
	  $(SYNTH) tools/synth.tcl > $(EXPERIMENT_CELLS)/synth.log 2>&1 \
	  || { tail -20 $(EXPERIMENT_CELLS)/synth.log; exit 1; }
	@python3 scripts/count_cells.py $(EXPERIMENT_CELLS)/synth/netlist.v 1
	@cat $(EXPERIMENT_CELLS)/synth/wns.rpt
