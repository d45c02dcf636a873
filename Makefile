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
include scripts/timing/timing.mk
include scripts/power/other_bin.mk

# -----------------------------------------------------------------------------
# Clock periods
# -----------------------------------------------------------------------------
# design.json's clocks give every period: the SDC reads them from the
# generated constraints/periods.sdc, the bench, activity and power runs and
# the worst-path record from design.json itself.
.PHONY: periods check_periods check_periods_fails
periods:
	python3 scripts/clock_period.py write

check_periods:
	python3 scripts/clock_period.py check

# The check must reject a periods file one ps off and a bench run at
# another core period.
check_periods_fails:
	@rm -rf $(BUILD)/check_periods_bad && mkdir -p $(BUILD)/check_periods_bad
	sed 's/^set clk_period_ps \([0-9]*\)/set clk_period_ps 1\1/' constraints/periods.sdc > $(BUILD)/check_periods_bad/periods.sdc
	! cmp -s constraints/periods.sdc $(BUILD)/check_periods_bad/periods.sdc
	! python3 scripts/clock_period.py check --sdc $(BUILD)/check_periods_bad/periods.sdc
	python3 -c 'import json; d = json.load(open("design.json")); d["bench"]["plusargs"][0] += " +period_ns=0.5"; json.dump(d, open("$(BUILD)/check_periods_bad/design.json", "w"))'
	! python3 scripts/clock_period.py check --design $(BUILD)/check_periods_bad/design.json

# -----------------------------------------------------------------------------
# Landing checks
# -----------------------------------------------------------------------------
CI_CHECKS  := lock,design,bench,mutants,coverage,faults
CI_RESULTS := $(BUILD)/ci

# Every part runs whatever the others give, and the summary comes from their
# exit codes. The codes pass through files because make -n runs the line of
# the recursive make, which must not start the sign-off checks too. A
# pending metal-only change (eco/change.mk) adds its configuration's checks
# on its patched sources.
ECO_CI_CHECKS := lock,design,bench,faults
CI_PARTS      := signoff flow_ci $(if $(ECO_CONFIG),eco)

.PHONY: ci
ci:
	@rm -rf $(CI_RESULTS) && mkdir -p $(CI_RESULTS)
	signoff run signoff/buhl_la.toml --only $(CI_CHECKS) --out $(BUILD)/signoff_ci; echo $$? > $(CI_RESULTS)/signoff.exit
	$(if $(ECO_CONFIG),{ $(MAKE) --no-print-directory eco_source && \
	  signoff run $(ECO_CONFIG) --only $(ECO_CI_CHECKS) --out $(BUILD)/signoff_ci_eco; }; echo $$? > $(CI_RESULTS)/eco.exit)
	$(MAKE) --no-print-directory flow_ci; status=$$?; mkdir -p $(CI_RESULTS) && echo $$status > $(CI_RESULTS)/flow_ci.exit
	@passed=0; failed=0; \
	  for part in $(CI_PARTS); do \
	    code=$$(cat $(CI_RESULTS)/$$part.exit 2>/dev/null || echo missing); \
	    if [ "$$code" = 0 ]; then echo "ci: $$part passed"; passed=$$((passed + 1)); \
	    else echo "ci: $$part failed (exit $$code)"; failed=$$((failed + 1)); fi; \
	  done; \
	  echo "$$passed passed, $$failed failed"; \
	  [ "$$failed" = 0 ]
