# ----------------------------------------------------------------------
# eco.mk    Patched tree of release 1.4 and its bench runs
# ----------------------------------------------------------------------

ECO_BUILD       := $(BUILD)/eco
ECO_TREE        := $(ECO_BUILD)/tree
ECO_COPIED      := rtl tb model sim designs tests

# rtl.patch goes first, since the others are written on top of it
ECO_PATCHES     := eco/rtl.patch $(sort $(filter-out eco/rtl.patch,$(wildcard eco/*.patch)))

# The RTL and bench lists come from the patched design's description,
# which names the tree under build/, so these runs see what sign-off sees
ECO_DESIGN      := designs/torp_cluster_eco.json
ECO_BENCH_FILES := $(patsubst build/eco/tree/%,$(ECO_TREE)/%,$(shell python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))' 2>/dev/null))

# One log a run, named TEST_SEED
ECO_RUN_NAMES   := $(foreach run,$(BENCH_RUNS),$(if $(findstring /,$(run)),$(subst /,_,$(run)),$(run)_1))

.PHONY: eco-tree eco-bench eco-bench-runs eco-asserts-bad eco-asserts-bad-runs

BAD_CHECKS += eco-asserts-bad

# ----------------------------------------------------------------------
# Patched tree
# ----------------------------------------------------------------------

# The tree is built apart and then synchronized by content, so files that
# a rebuild leaves unchanged keep their times and the bench is not built
# again for nothing.
eco-tree:
	@rm -rf $(ECO_BUILD)/next && mkdir -p $(ECO_BUILD)/next $(ECO_TREE)
	@cp -r $(ECO_COPIED) $(ECO_BUILD)/next/
	@for patch in $(ECO_PATCHES); do \
	  test -s $$patch || { echo "eco-tree: $$patch is missing"; exit 1; }; \
	  echo "== apply $$patch"; \
	  patch -s -p1 -d $(ECO_BUILD)/next < $$patch || { echo "eco-tree: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO_BUILD)/next -name '*.orig' -delete
	@rsync -rlp --checksum --delete $(ECO_BUILD)/next/ $(ECO_TREE)/
	@rm -rf $(ECO_BUILD)/next
	@echo "eco-tree: $(ECO_TREE) with $(words $(ECO_PATCHES)) patches, $$(diff -rq rtl $(ECO_TREE)/rtl | wc -l) RTL files changed"

# ----------------------------------------------------------------------
# Locked bench on the patched tree
# ----------------------------------------------------------------------

ECO_BENCH_DIR   := $(ECO_BUILD)/bench
ECO_REF_DIR     := $(ECO_BUILD)/reference
ECO_BENCH_BIN   := $(ECO_BENCH_DIR)/obj/Vtorp_cluster_tb
ECO_REF_BIN     := $(BENCH_BUILD)/cluster/Vtorp_cluster_tb

$(ECO_BENCH_BIN): $(ECO_BENCH_FILES) $(BENCH_CELLS)
	@mkdir -p $(dir $@)
	@echo "== bench build on the patched tree"
	@$(BENCH_VERILATE) --top-module torp_cluster_tb -Mdir $(dir $@) \
	  $(ECO_BENCH_FILES) $(BENCH_CELLS) > $(dir $@)build.log 2>&1 \
	  || { grep -m20 '%Error' $(dir $@)build.log; tail -5 $(dir $@)build.log; exit 1; }

# eco_run,BINARY,LOG runs the test and seed that the log's name gives,
# and keeps the exit status and the time in LOG.status. The verdict is
# taken later, so that a failing run does not stop the others.
define eco_run
	@mkdir -p $(dir $(2))
	@name=$(basename $(notdir $(2))); test=$${name%_*}; seed=$${name##*_}; start=$$(date +%s%N); \
	$(1) +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $(2) 2>&1; status=$$?; \
	echo "$$status $$(( ($$(date +%s%N) - start) / 1000000 ))" > $(2).status
endef

$(ECO_BENCH_DIR)/%.log: $(ECO_BENCH_BIN)
	$(call eco_run,$<,$@)

$(ECO_REF_DIR)/%.log: $(ECO_REF_BIN)
	$(call eco_run,$<,$@)

# eco_passed,LOG is the rule of make bench: the last own line is BENCH
# PASS and no line says BENCH FAIL
define eco_passed
[ "$$(grep -v '^- ' $(1) | tail -n1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)
endef

# Every run passes on both trees, and every FIGURE line of the patched
# tree equals the unpatched one's, in number, order and value
eco-bench: eco-tree
	@$(MAKE) --no-print-directory eco-bench-runs

eco-bench-runs: $(addprefix $(ECO_BENCH_DIR)/,$(addsuffix .log,$(ECO_RUN_NAMES))) \
                $(addprefix $(ECO_REF_DIR)/,$(addsuffix .log,$(ECO_RUN_NAMES)))
	@failed=0; differing=0; \
	echo "== locked bench on the patched tree"; \
	for name in $(ECO_RUN_NAMES); do \
	  for side in patched unpatched; do \
	    [ $$side = patched ] && log=$(ECO_BENCH_DIR)/$$name.log || log=$(ECO_REF_DIR)/$$name.log; \
	    if $(call eco_passed,$$log); then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-20s %4s  %-9s %-5s %6d ms\n' $${name%_*} $${name##*_} $$side $$verdict $$(cut -d' ' -f2 $$log.status); \
	  done; \
	done; \
	echo "== FIGURE lines, patched against unpatched"; \
	for name in $(ECO_RUN_NAMES); do \
	  grep '^FIGURE' $(ECO_BENCH_DIR)/$$name.log > $(ECO_BENCH_DIR)/$$name.figures; \
	  grep '^FIGURE' $(ECO_REF_DIR)/$$name.log > $(ECO_REF_DIR)/$$name.figures; \
	  paste -d'|' $(ECO_BENCH_DIR)/$$name.figures $(ECO_REF_DIR)/$$name.figures | \
	  awk -F'|' -v run=$$name '{split($$1, p, " "); split($$2, r, " "); \
	       verdict = ($$1 == $$2) ? "equal" : "DIFFERENT"; \
	       printf "%-20s %-38s %12s %12s  %s\n", run, (p[2] != "" ? p[2] : r[2]), p[3], r[3], verdict}'; \
	  cmp -s $(ECO_BENCH_DIR)/$$name.figures $(ECO_REF_DIR)/$$name.figures || differing=$$((differing + 1)); \
	done; \
	echo "eco-bench: $$failed failing runs, $$differing runs with differing figures"; \
	[ $$failed -eq 0 ] && [ $$differing -eq 0 ]

# ----------------------------------------------------------------------
# Assertions on bad copies
# ----------------------------------------------------------------------

# Each patch under tests/cases/eco is applied on top of the patched tree
# and breaks it in one way. Its header names the file changed (file:),
# the comment above the assertion that must stop it (expect:), the bench
# run (run: TEST or TEST/SEED) and, where the locked bench alone never
# meets the case, a driver bound into it (driver:). The good tree then
# runs every such run and driver and must pass the bench with no
# assertion failing, and a driver must report that its access ended.
# Runs without a driver take the bench of eco-bench.
ECO_BAD_DIR     := $(ECO_BUILD)/bad
ECO_BAD_PATCHES := $(sort $(wildcard tests/cases/eco/*.patch))

eco-asserts-bad: eco-tree
	@$(MAKE) --no-print-directory eco-asserts-bad-runs

# eco_bad_field,PATCH,KEY reads one header field of a bad copy
eco_bad_field = $$(sed -n 's/^\# $(2): //p' $(1) | head -n1)

# eco_bad_build,DIR,FILES builds the bench from FILES in DIR
define eco_bad_build
( cd $(1) && $(BENCH_VERILATE) --top-module torp_cluster_tb -Mdir obj $(2) $(abspath $(BENCH_CELLS)) > build.log 2>&1 ) \
  || { grep -m10 '%Error' $(1)/build.log; false; }
endef

# eco_bad_run,DIR,RUN runs TEST or TEST/SEED into DIR/run.log, whatever its end
define eco_bad_run
run=$(2); test=$${run%/*}; seed=1; case $$run in */*) seed=$${run#*/};; esac; \
$(1)/obj/Vtorp_cluster_tb +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $(1)/run.log 2>&1 || true
endef

eco-asserts-bad-runs: $(ECO_BENCH_BIN)
	@[ -n "$(ECO_BAD_PATCHES)" ] || { echo "eco-asserts-bad: no patches under tests/cases/eco"; exit 1; }
	@failed=""; rm -rf $(ECO_BAD_DIR); mkdir -p $(ECO_BAD_DIR); \
	for patch in $(ECO_BAD_PATCHES); do \
	  name=$$(basename $$patch .patch); dir=$(abspath $(ECO_BAD_DIR))/$$name; mkdir -p $$dir; \
	  file=$(call eco_bad_field,$$patch,file); key=$(call eco_bad_field,$$patch,expect); \
	  run=$(call eco_bad_field,$$patch,run); driver=$(call eco_bad_field,$$patch,driver); \
	  cp -r $(ECO_TREE) $$dir/tree; \
	  if [ -z "$$file" ] || [ -z "$$run" ] || ! patch -s -p1 -d $$dir/tree < $$patch > $$dir/patch.log 2>&1 \
	     || cmp -s $(ECO_TREE)/$$file $$dir/tree/$$file; then \
	    echo "$$name: the patch does not apply, changes nothing in its file or lacks a field"; failed="$$failed $$name"; continue; fi; \
	  at=$$(awk -v key="$$key" 'index($$0, key) {armed = 1} armed && /assert/ {print NR; exit}' $$dir/tree/$$file); \
	  if [ -z "$$key" ] || [ -z "$$at" ]; then echo "$$name: no assertion under the comment '$$key'"; failed="$$failed $$name"; continue; fi; \
	  where=$$(basename $$file):$$at; \
	  echo "== $$name: $$file changed, $$run must stop at $$where$${driver:+ with $$driver}"; \
	  files="$(patsubst $(ECO_TREE)/%,tree/%,$(ECO_BENCH_FILES)) $${driver:+$(CURDIR)/$$driver}"; \
	  $(call eco_bad_build,$$dir,$$files) || { echo "$$name: build failed"; failed="$$failed $$name"; continue; }; \
	  $(call eco_bad_run,$$dir,$$run); \
	  if grep -q "$$where: Assertion failed" $$dir/run.log; then \
	    echo "$$name: stopped by $$(grep -m1 'Assertion failed' $$dir/run.log | sed 's/^.*%Error: //')"; \
	  else echo "$$name: the assertion at $$where did not fire"; failed="$$failed $$name"; fi; \
	  if [ -n "$$driver" ] && ! grep -q '^DRIVER .* requested' $$dir/run.log; then \
	    echo "$$name: the driver did not act"; failed="$$failed $$name"; fi; \
	  echo "$$run $$driver" >> $(ECO_BAD_DIR)/good_runs; \
	done; \
	sort -u $(ECO_BAD_DIR)/good_runs 2>/dev/null > $(ECO_BAD_DIR)/good_runs.sorted; \
	while read run driver; do \
	  dir=$(abspath $(ECO_BAD_DIR))/good_$$(echo $$run | tr / _)$${driver:+_$$(basename $$driver .sv)}; \
	  mkdir -p $$dir/obj && ln -sfn $(abspath $(ECO_TREE)) $$dir/tree; \
	  if [ -z "$$driver" ]; then ln -sfn $(abspath $(ECO_BENCH_BIN)) $$dir/obj/Vtorp_cluster_tb; \
	  else \
	    files="$(patsubst $(ECO_TREE)/%,tree/%,$(ECO_BENCH_FILES)) $(CURDIR)/$$driver"; \
	    $(call eco_bad_build,$$dir,$$files) || { echo "good tree, $$run: build failed"; failed="$$failed good:$$run"; continue; }; \
	  fi; \
	  $(call eco_bad_run,$$dir,$$run); \
	  if $(call eco_passed,$$dir/run.log) && ! grep -q 'Assertion failed' $$dir/run.log \
	     && { [ -z "$$driver" ] || grep -q '^DRIVER .* acknowledged' $$dir/run.log; }; then \
	    echo "good tree, $$run$${driver:+ with $$driver}: BENCH PASS, no assertion failed"; \
	    grep -h '^DRIVER ' $$dir/run.log | sed 's/^/    /'; \
	  else echo "good tree, $$run$${driver:+ with $$driver}: failed"; grep -m3 'BENCH FAIL\|Assertion failed' $$dir/run.log; failed="$$failed good:$$run"; fi; \
	done < $(ECO_BAD_DIR)/good_runs.sorted; \
	if [ -n "$$failed" ]; then echo "eco-asserts-bad: failing:$$failed"; exit 1; fi; \
	echo "eco-asserts-bad: every bad copy was stopped by its assertion, and the good tree passed"
