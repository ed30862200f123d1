# ----------------------------------------------------------------------
# formal.mk    Formal proofs of the bank grant bound and mutants
# ----------------------------------------------------------------------

FORMAL_BUILD   := $(abspath $(BUILD))/formal
FORMAL_JOBS    ?= 3
FORMAL_CELLS   := tb/ICGx1_ASAP7_75t_R.sv
FORMAL_MACROS  := sim/fakeram_256x64.v sim/fakeram_256x128.v

.PHONY: formal-fairness formal-fairness-bad

# ----------------------------------------------------------------------
# Grant fairness of the bank unit
# ----------------------------------------------------------------------

FAIRNESS_TASKS     := bmc prove cover
FAIRNESS_BAD_TASKS := bmc prove

# $(1) is the tree that holds rtl/ and formal/, $(2) the work folder
# prefix and $(3) the tasks
define run_fairness
	cd $(1)/formal && sby -f -j $(FORMAL_JOBS) --prefix $(2) torp_bank_fairness.sby $(3) > $(2).log 2>&1; \
	for task in $(3); do \
	  status=$$(cut -d' ' -f1 $(2)_$$task/status 2>/dev/null); \
	  seconds=$$(grep -o 'Elapsed process time.*' $(2)_$$task/logfile.txt 2>/dev/null | grep -o '([0-9]*)' | tr -d '()'); \
	  echo "fairness $$task: $${status:-ERROR}, $${seconds:-?} s of processor time"; \
	done
endef

# Passes only when the bounded run, the PDR proof and the cover of a
# two-rotation wait all end in PASS
formal-fairness:
	@mkdir -p $(FORMAL_BUILD)
	@$(call run_fairness,$(CURDIR),$(FORMAL_BUILD)/fairness,$(FAIRNESS_TASKS))
	@for task in $(FAIRNESS_TASKS); do \
	  grep -q '^PASS' $(FORMAL_BUILD)/fairness_$$task/status 2>/dev/null \
	    || { echo "fairness proof not passed ($$task), see $(FORMAL_BUILD)/fairness_$$task/logfile.txt"; exit 1; }; \
	done; echo "fairness proof passed"

# The same proof on a copy of the RTL without the urgent rule must fail
# with a counterexample in both tasks
FAIRNESS_BAD := $(FORMAL_BUILD)/no_urgent

formal-fairness-bad:
	@rm -rf $(FAIRNESS_BAD); mkdir -p $(FAIRNESS_BAD)/sim $(FAIRNESS_BAD)/tb
	@cp -r rtl formal $(FAIRNESS_BAD)/
	@cp $(FORMAL_MACROS) $(FAIRNESS_BAD)/sim/
	@cp $(FORMAL_CELLS) $(FAIRNESS_BAD)/tb/
	@patch -s -p1 -d $(FAIRNESS_BAD) < tests/cases/fairness_no_urgent.patch
	@$(call run_fairness,$(FAIRNESS_BAD),$(FAIRNESS_BAD)/fairness,$(FAIRNESS_BAD_TASKS))
	@for task in $(FAIRNESS_BAD_TASKS); do \
	  work=$(FAIRNESS_BAD)/fairness_$$task; \
	  if grep -q '^FAIL' $$work/status 2>/dev/null && [ -s $$work/engine_0/trace.vcd ]; then \
	    grep -h 'failed assertion' $$work/logfile.txt | sed 's/.*summary: *//'; \
	  else \
	    echo "fairness proof did not fail without the urgent rule ($$task)"; exit 1; \
	  fi; \
	done; echo "fairness proof rejected the bank without the urgent rule, as it must"
