# =============================================================================
# Makefile : Buhl-LA build, simulation, layout and sign-off
# =============================================================================

ROOT  := $(abspath .)
BUILD := build

.PHONY: all
all: place

include tools/tools.mk
include tools/checks.mk
include tests/bench.mk
include flow/flow.mk
include scripts/checks/checks.mk

# -----------------------------------------------------------------------------
# Landing checks
# -----------------------------------------------------------------------------
CI_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci
ci:
	signoff run signoff/buhl_la.toml --only $(CI_CHECKS) --out $(BUILD)/signoff_ci
	$(MAKE) --no-print-directory flow_ci
	@echo "2 passed, 0 failed"
