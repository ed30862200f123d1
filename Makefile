# ----------------------------------------------------------------------
# Makefile    Build, check and sign-off targets
# ----------------------------------------------------------------------

SHELL        := /bin/bash
BUILD        ?= build
THREADS      ?= 8

.PHONY: all ci ci-bench model signoff clean

all: ci

-include tools/tools.mk
-include flow/flow.mk
-include protocol/protocol.mk
-include tests/tests.mk
-include scripts/checks.mk
-include tests/checks.mk
-include tests/directed.mk
-include tests/stats.mk
-include tests/erratum.mk
-include formal/formal.mk
-include flow/views.mk
-include experiments/experiments.mk

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

ci: ci-bench idle-cases stats-cases erratum-cases ci-flow

ci-bench:
	signoff run signoff/torp_tile.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/ci/torp_tile
	signoff run signoff/torp_cluster.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/ci/torp_cluster

# ----------------------------------------------------------------------
# Sign-off of both levels from a clean checkout
# ----------------------------------------------------------------------

# Builds the tile to GDS with its views, signs the tile off while the
# cluster is built, then signs off the cluster while the project's own
# checks run on the same layouts, since the netlist simulations of the
# checks take over an hour. The cluster's levels check reads the tile's
# run. The grid report is written again at the end, once both sign-off
# runs can be compared with it. Every step runs, and the target fails
# when any of them fails.
SIGNOFF_CORES ?= 4

signoff:
	@failed=""; \
	$(MAKE) --no-print-directory flow-torp_tile-views || failed="$$failed tile-layout"; \
	signoff run signoff/torp_tile.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/torp_tile \
	  > $(BUILD)/signoff_torp_tile.log 2>&1 & tile=$$!; \
	$(MAKE) --no-print-directory flow-torp_cluster-final || failed="$$failed cluster-layout"; \
	$(MAKE) --no-print-directory checks > $(BUILD)/checks.log 2>&1 & checks=$$!; \
	wait $$tile || failed="$$failed torp_tile"; cat $(BUILD)/signoff_torp_tile.log; \
	signoff run signoff/torp_cluster.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/torp_cluster \
	  || failed="$$failed torp_cluster"; \
	wait $$checks || failed="$$failed checks"; cat $(BUILD)/checks.log; \
	$(MAKE) --no-print-directory grid-doc || failed="$$failed grid-doc"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; echo "signoff finished"

clean:
	rm -rf $(BUILD)/*
