# ----------------------------------------------------------------------
# formal.mk    Formal proofs of the bank grant bound and mutants
# ----------------------------------------------------------------------

FORMAL_BUILD   := $(abspath $(BUILD))/formal
FORMAL_JOBS    ?= 3
FORMAL_CELLS   := tb/ICGx1_ASAP7_75t_R.sv
FORMAL_MACROS  := sim/fakeram_256x64.v sim/fakeram_256x128.v

.PHONY: formal formal-fairness formal-fairness-bad formal-mutants formal-mutants-bad

formal: formal-fairness formal-mutants

# ----------------------------------------------------------------------
# Grant fairness of the bank unit
# ----------------------------------------------------------------------

FAIRNESS_TASKS     := bmc prove cover
FAIRNESS_BAD_TASKS := bmc prove
FAIRNESS_BANKS     ?= 0 1 2 3 4 5 6 7
FAIRNESS_PARALLEL  ?= 4

# $(1) is the tree that holds rtl/ and formal/, $(2) the work folder
# prefix, $(3) the tasks and $(4) the bank. The script is copied with
# the bank's parameter and every path made absolute, since sby finds
# its files from the script's own folder.
define run_fairness
	sed -e 's/BANK=0/BANK=$(4)/g' -e 's|^\.\./|$(1)/|' -e 's|^torp_bank_fairness\.sv|$(1)/formal/&|' \
	  $(1)/formal/torp_bank_fairness.sby > $(2).sby; \
	sby -f -j $(FORMAL_JOBS) --prefix $(2) $(2).sby $(3) > $(2).log 2>&1; \
	for task in $(3); do \
	  status=$$(cut -d' ' -f1 $(2)_$$task/status 2>/dev/null); \
	  seconds=$$(grep -o 'Elapsed process time.*' $(2)_$$task/logfile.txt 2>/dev/null | grep -o '([0-9]*)' | tr -d '()'); \
	  echo "fairness bank $(4) $$task: $${status:-ERROR}, $${seconds:-?} s of processor time"; \
	done
endef

# Passes only when, on every bank, the bounded run, the PDR proof and the
# cover of a two-rotation wait all end in PASS
FAIRNESS_BANK_TARGETS := $(addprefix formal-fairness-bank-,$(FAIRNESS_BANKS))

.PHONY: $(FAIRNESS_BANK_TARGETS)

formal-fairness:
	@mkdir -p $(FORMAL_BUILD)
	@$(MAKE) --no-print-directory -j $(FAIRNESS_PARALLEL) $(FAIRNESS_BANK_TARGETS); \
	failed=""; \
	for bank in $(FAIRNESS_BANKS); do \
	  for task in $(FAIRNESS_TASKS); do \
	    grep -q '^PASS' $(FORMAL_BUILD)/fairness_bank$$bank\_$$task/status 2>/dev/null || failed="$$failed $$bank/$$task"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "fairness proof not passed (bank/task):$$failed, see $(FORMAL_BUILD)/fairness_bank*"; exit 1; fi; \
	echo "fairness proof passed on banks $(FAIRNESS_BANKS)"

$(FAIRNESS_BANK_TARGETS): formal-fairness-bank-%:
	@mkdir -p $(FORMAL_BUILD)
	@$(call run_fairness,$(CURDIR),$(FORMAL_BUILD)/fairness_bank$*,$(FAIRNESS_TASKS),$*)

# The same proof on a copy of the RTL without the urgent rule must fail
# with a counterexample in both tasks
FAIRNESS_BAD      := $(FORMAL_BUILD)/no_urgent
FAIRNESS_BAD_BANK ?= 5

formal-fairness-bad:
	@rm -rf $(FAIRNESS_BAD); mkdir -p $(FAIRNESS_BAD)/sim $(FAIRNESS_BAD)/tb
	@cp -r rtl formal $(FAIRNESS_BAD)/
	@cp $(FORMAL_MACROS) $(FAIRNESS_BAD)/sim/
	@cp $(FORMAL_CELLS) $(FAIRNESS_BAD)/tb/
	@patch -s -p1 -d $(FAIRNESS_BAD) < tests/cases/fairness_no_urgent.patch
	@$(call run_fairness,$(FAIRNESS_BAD),$(FAIRNESS_BAD)/fairness,$(FAIRNESS_BAD_TASKS),$(FAIRNESS_BAD_BANK))
	@for task in $(FAIRNESS_BAD_TASKS); do \
	  work=$(FAIRNESS_BAD)/fairness_$$task; \
	  if grep -q '^FAIL' $$work/status 2>/dev/null && [ -s $$work/engine_0/trace.vcd ]; then \
	    grep -h 'failed assertion' $$work/logfile.txt | sed 's/.*summary: *//'; \
	  else \
	    echo "fairness proof did not fail without the urgent rule ($$task)"; exit 1; \
	  fi; \
	done; echo "fairness proof rejected bank $(FAIRNESS_BAD_BANK) without the urgent rule, as it must"

# ----------------------------------------------------------------------
# Surviving mutants of the tile
# ----------------------------------------------------------------------

# Mutants 3 and 30 come from the tile's draw, 93, 95, 96 and 101 from the
# cluster's, where each sits in one tile's setup unit. Each is proved
# equal to the released tile at its ports. The registers listed for a
# mutant differ between the two tiles and are tied by the invariants of
# formal/torp_tile_miter.sv.
MUTANTS          := 003 030 093 095 096 101
MUTANT_APART_003 := u_setup.quotient_bit_v u_setup.square_v
MUTANT_APART_030 := u_setup.quotient_bit_u u_setup.square_u
MUTANT_APART_093 := u_setup.end_m
MUTANT_APART_095 := u_setup.empty
MUTANT_APART_096 := u_setup.tube_offset_v u_walker.offset_v
MUTANT_APART_101 := u_setup.magnitude
MUTANT_DEPTH     ?= 48
MUTANT_INDUCTION ?= 4

# Passes only when the bounded run and the induction of every mutant
# end in PASS
formal-mutants:
	@failed=""; \
	$(foreach number,$(MUTANTS),MUTANT_DEPTH=$(MUTANT_DEPTH) MUTANT_INDUCTION=$(MUTANT_INDUCTION) MUTANT_JOBS=2 \
	  formal/mutant_proof.sh $(number) $(FORMAL_BUILD)/mutants/$(number) $(MUTANT_APART_$(number)) || failed="$$failed $(number)"; ) \
	if [ -n "$$failed" ]; then echo "mutant proofs failed:$$failed"; exit 1; fi; echo "every mutant proved equal to the released tile"

# Mutant 103 changes when the walker passes a plane outside the window,
# so its bounded run must find the tiles apart. The counterexample needs
# a tube through setup and into the walker, about 70 cycles.
MUTANT_BAD_DEPTH ?= 72

formal-mutants-bad:
	@MUTANT_DEPTH=$(MUTANT_BAD_DEPTH) MUTANT_INDUCTION=$(MUTANT_INDUCTION) MUTANT_JOBS=2 \
	  formal/mutant_proof.sh 103 $(FORMAL_BUILD)/mutants/103; \
	work=$(FORMAL_BUILD)/mutants/103/proof_bmc; \
	if grep -q '^FAIL' $$work/status 2>/dev/null && [ -s $$work/engine_0/trace.vcd ]; then \
	  grep -h 'failed assertion' $$work/logfile.txt | sed 's/.*summary: *//'; \
	  echo "mutant proof found mutant 103 apart from the released tile, as it must"; \
	else \
	  echo "mutant proof did not tell mutant 103 from the released tile"; exit 1; \
	fi
