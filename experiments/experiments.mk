# ----------------------------------------------------------------------
# experiments.mk    Throughput experiments on patched copies of the RTL
# ----------------------------------------------------------------------

# NAME lists patches of experiments/ joined by '+', applied in that
# order to a copy of rtl/, tb/ and model/. NAME=released runs the copy
# unchanged. The released tree is never touched.
NAME                ?= released
EXPERIMENT_BUILD     = $(BUILD)/experiments/$(NAME)
EXPERIMENT_THREADS  ?= 4
EXPERIMENT_RUNS     ?= $(BENCH_RUNS)
EXPERIMENT_MONITOR  ?= experiments/lane_monitor.sv
EXPERIMENT_PATCHES   = $(if $(filter released,$(NAME)),,$(addprefix experiments/,$(addsuffix .patch,$(subst +, ,$(NAME)))))

.PHONY: experiment experiment-build experiment-cells experiment-rerun

# $(1) is the folder that receives the patched tree
define experiment_tree
	@rm -rf $(1)
	@mkdir -p $(1)/experiments
	@cp -r rtl tb model sim designs $(1)/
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
	@echo "== build $(NAME)"
	@cd $(EXPERIMENT_BUILD)/tree && verilator --binary --timing -j $(EXPERIMENT_THREADS) -Wno-fatal \
	  --top-module torp_cluster_tb -Mdir $(abspath $(EXPERIMENT_BUILD))/obj \
	  $(BENCH_FILES) $(BENCH_CELLS) $(EXPERIMENT_MONITOR) > $(abspath $(EXPERIMENT_BUILD))/build.log 2>&1 \
	  || { grep -m20 '%Error' $(abspath $(EXPERIMENT_BUILD))/build.log; exit 1; }

# Each run passes on the same rule as make bench. The monitor's lines
# come after the verdict and are summed over the tiles for the first
# measured window. experiment-rerun runs the last build again, for
# other runs or seeds.
define experiment_runs
	@failed=0; \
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
	  awk '/^MONITOR .* window 0 /{for (i = 5; i < NF; i += 2) total[$$i] += $$(i + 1)} \
	       END{if (total["cycles"] > 0) {printf "    tile cycles"; \
	           n = split("issued other_bank walking setup draining dispatch_gap no_work", key, " "); \
	           for (k = 1; k <= n; k++) printf " %s %.1f%%", key[k], 100 * total[key[k]] / total["cycles"]; \
	           printf ", out-of-window %.1f%% of issued slots\n", 100 * total["out_of_window"] / (4 * total["issued"])}}' $$log; \
	done; \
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
