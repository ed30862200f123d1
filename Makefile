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

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

SIGNOFF_CI_CHECKS ?= lock,design,bench

ci: ci-bench ci-flow

ci-bench:
	signoff run signoff/torp_tile.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/ci/torp_tile
	signoff run signoff/torp_cluster.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/ci/torp_cluster

clean:
	rm -rf $(BUILD)/*
