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

# The parts run side by side, each with its own pinned share of the 15
# cores and its own log, and every part runs whatever the others give. The
# summary comes from their exit codes, which pass through files because
# make -n runs the lines of the recursive make. A pending metal-only change
# (eco/change.mk) adds its configuration's checks on its patched sources.
ECO_CI_CHECKS   := lock,design,bench,faults
CI_PARTS        := signoff flow_ci $(if $(ECO_CONFIG),eco)
CI_SIGNOFF_JOBS := 6
CI_ECO_JOBS     := 6
CI_FLOW_THREADS := 3

# A part's make is named through CI_MAKE, so that make -n prints the part
# instead of running it.
CI_MAKE = $(MAKE) --no-print-directory

.PHONY: ci ci_parts ci_signoff ci_eco ci_flow_ci

ci:
	@rm -rf $(CI_RESULTS) && mkdir -p $(CI_RESULTS)
	$(MAKE) --no-print-directory -j 3 ci_parts
	@for part in $(CI_PARTS); do \
	  echo "==== ci part $$part: $$(cat $(CI_RESULTS)/$$part.time 2>/dev/null || echo 'no time') ===="; \
	  if [ "$$(cat $(CI_RESULTS)/$$part.exit 2>/dev/null)" = 0 ]; then grep -E '^(SIGNOFF|PASS)' $(CI_RESULTS)/$$part.log | tail -n 5; \
	  else tail -n 60 $(CI_RESULTS)/$$part.log 2>/dev/null; fi; \
	done
	@passed=0; failed=0; \
	  for part in $(CI_PARTS); do \
	    code=$$(cat $(CI_RESULTS)/$$part.exit 2>/dev/null || echo missing); \
	    if [ "$$code" = 0 ]; then echo "ci: $$part passed"; passed=$$((passed + 1)); \
	    else echo "ci: $$part failed (exit $$code)"; failed=$$((failed + 1)); fi; \
	  done; \
	  echo "$$passed passed, $$failed failed"; \
	  [ "$$failed" = 0 ]

ci_parts: ci_signoff ci_flow_ci $(if $(ECO_CONFIG),ci_eco)

# part name, commands
ci_part = start=$$(date +%s); { $(2); } > $(CI_RESULTS)/$(1).log 2>&1; status=$$?; \
  echo $$status > $(CI_RESULTS)/$(1).exit; echo "$$(( $$(date +%s) - start )) s" > $(CI_RESULTS)/$(1).time; \
  echo "ci: $(1) ended with exit $$status after $$(cat $(CI_RESULTS)/$(1).time)"

ci_signoff:
	@$(call ci_part,signoff,signoff run signoff/buhl_la.toml --only $(CI_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff_ci)

ci_eco:
	@$(call ci_part,eco,$(CI_MAKE) eco_source && \
	  signoff run $(ECO_CONFIG) --only $(ECO_CI_CHECKS) -j $(CI_ECO_JOBS) --out $(BUILD)/signoff_ci_eco)

ci_flow_ci:
	@$(call ci_part,flow_ci,$(CI_MAKE) flow_ci FLOW_THREADS=$(CI_FLOW_THREADS))
