# =============================================================================
# Makefile : Buhl-LA build, simulation, layout and sign-off
# =============================================================================

ROOT  := $(abspath .)
BUILD := build

.PHONY: all
all: place

include tools/tools.mk
include tools/checks.mk
include tools/proofs.mk
include tests/bench.mk
include flow/flow.mk
include scripts/checks/checks.mk
include flow/views.mk
include scripts/hold.mk
include scripts/power/power.mk
include eco/eco.mk
include eco/route.mk
include scripts/eco/compare.mk
include scripts/eco/spares.mk
include scripts/eco/drc.mk

# -----------------------------------------------------------------------------
# Landing checks
# -----------------------------------------------------------------------------
CI_CHECKS  := lock,design,bench,mutants,coverage
CI_RESULTS := $(BUILD)/ci

# Every part runs whatever the others give, and the summary comes from their
# exit codes. The codes pass through files because make -n runs the line of
# the recursive make, which must not start the sign-off checks too. The ECO's
# configuration runs on its patched sources.
ECO_CI_CHECKS := lock,design,bench

.PHONY: ci
ci:
	@rm -rf $(CI_RESULTS) && mkdir -p $(CI_RESULTS)
	signoff run signoff/buhl_la.toml --only $(CI_CHECKS) --out $(BUILD)/signoff_ci; echo $$? > $(CI_RESULTS)/signoff.exit
	{ $(MAKE) --no-print-directory eco_source && \
	  signoff run $(ECO_CONFIG) --only $(ECO_CI_CHECKS) --out $(BUILD)/signoff_ci_eco; }; echo $$? > $(CI_RESULTS)/eco.exit
	$(MAKE) --no-print-directory flow_ci; status=$$?; mkdir -p $(CI_RESULTS) && echo $$status > $(CI_RESULTS)/flow_ci.exit
	@signoff=$$(cat $(CI_RESULTS)/signoff.exit); eco=$$(cat $(CI_RESULTS)/eco.exit); flow=$$(cat $(CI_RESULTS)/flow_ci.exit); \
	  result() { if [ "$$1" = 0 ]; then echo passed; else echo "failed (exit $$1)"; fi; }; \
	  echo "ci: signoff checks $(CI_CHECKS) $$(result $$signoff); ECO checks $(ECO_CI_CHECKS) $$(result $$eco); flow_ci $$(result $$flow)"; \
	  passed=0; for code in $$signoff $$eco $$flow; do [ "$$code" = 0 ] && passed=$$((passed + 1)); done; \
	  echo "$$passed passed, $$((3 - passed)) failed"; \
	  [ "$$signoff" = 0 ] && [ "$$eco" = 0 ] && [ "$$flow" = 0 ]
