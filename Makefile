# ----------------------------------------------------------------------
# Makefile    Build, check and sign-off targets
# ----------------------------------------------------------------------

SHELL        := /bin/bash
BUILD        ?= build
THREADS      ?= 8

.PHONY: all ci model signoff clean

all: ci

-include tools/tools.mk
-include flow/flow.mk
-include protocol/protocol.mk
-include tests/tests.mk

clean:
	rm -rf $(BUILD)/*
