# =============================================================================
# checks.mk : own checks of the targets that sign-off leaves out
# =============================================================================

BUILD         ?= build
CHECKS_DIR    := $(BUILD)/checks
CHECK_THREADS := 4

# -----------------------------------------------------------------------------
# Design under check
# -----------------------------------------------------------------------------
# The final layout by default. CHECK_STAGE=place checks the placed design,
# with parasitics estimated from placement.
CHECK_STAGE     ?= final
CHECK_FLOW      ?= $(BUILD)/flow
CHECK_FLOORPLAN ?= $(CHECK_FLOW)/floorplan.odb
CHECK_DB        ?= $(CHECK_FLOW)/$(CHECK_STAGE).odb
CHECK_DEF       ?= $(CHECK_FLOW)/$(CHECK_STAGE).def
CHECK_NETLIST   ?= $(CHECK_FLOW)/$(CHECK_STAGE).v
# Parasitics of the final layout: sign-off's extraction after a whole run,
# one file per corner with % for the corner's name (SS, TT, FF), else the
# flow's own
SIGNOFF_SPEF    := $(BUILD)/signoff/buhl_la/parasitics/%.spef
CHECK_SPEF      ?= $(if $(filter final,$(CHECK_STAGE)),$(if $(wildcard $(subst %,TT,$(SIGNOFF_SPEF))),$(SIGNOFF_SPEF),$(wildcard $(CHECK_FLOW)/final.spef)))

# sources, testbench and workload as design.json gives them
design_field  = $(shell python3 -c "import json; print($(1))" 2>/dev/null)
CHECK_RTL     := $(call design_field,' '.join(json.load(open('design.json'))['files']))
CHECK_BENCH   := $(call design_field,' '.join(json.load(open('design.json'))['bench']['files']))
CHECK_MODELS  := $(wildcard models/*.v)
CHECK_CELLS   := $(CHECKS_DIR)/cells.v
# the workload's run without its period, which POWER_PERIOD gives, so that
# the other speed grade can be run too (POWER_PERIOD=0.889)
POWER_RUN     := $(call design_field,__import__('re').sub(r' *[+]period_ns=[^ ]*','',next(run for run in json.load(open('design.json'))['bench']['plusargs'] if 'test=workload' in run)))
POWER_PERIOD  := $(call design_field,json.load(open('design.json'))['clocks'][0]['period_ns'])

# -----------------------------------------------------------------------------
# Limits of the specification
# -----------------------------------------------------------------------------
# The outline is sized for 46% from the synthesized cells and macros. Taps
# are added afterwards (about half a point) and the core is rounded to whole
# rows and sites (under a tenth of a point), so a point either side holds a
# correct floorplan and still catches a sizing error of 2% in area.
UTILIZATION_RANGE := 45 47
SLVT_LIMIT        := 35
GATED_LIMIT       := 90
POWER_LIMIT       := 15
# sign-off's limit on register clock pins at the typical corner (ASAP7)
CLOCK_PIN_LIMIT   := 60

OWN_CHECKS := check_reset_x check_utilization check_slvt vt_units check_gated check_idle_power check_clock_slew

.PHONY: own_checks own_checks_fails $(OWN_CHECKS) $(addsuffix _fails,$(OWN_CHECKS)) FORCE

# Prints a log's verdict lines; fails unless the log holds a PASS of $(2).
# $(1) log, $(2) check name
show_verdict = grep -h -E '^(NOTE|REPORT|PASS|FAIL) ' $(1); grep -q '^PASS $(2)' $(1)

# The final design needs extracted parasitics; an estimate is only for
# earlier stages.
require_parasitics = test -n "$(CHECK_SPEF)" -o "$(CHECK_STAGE)" != final || \
  { echo "FAIL $(1): no extracted parasitics of the final layout (set CHECK_SPEF or run sign-off)"; exit 1; }

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
$(CHECK_CELLS): scripts/checks/cell_models.py
	@mkdir -p $(@D)
	python3 $< --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --output $@

# -----------------------------------------------------------------------------
# Control outputs after reset
# -----------------------------------------------------------------------------
# From x, then from drawn start states, on the RTL and on RESET_X_NETLIST
# when one is given.
RESET_X_SEEDS   := 1 2 3
RESET_X_NETLIST ?=
RESET_X_FILES    = $(CHECK_MODELS) $(call check_cell_library,$(CHECK_CELLS)) scripts/checks/reset_x_tb.sv

# $(1) name, $(2) design sources, $(3) folder
define reset_x_runs
	@mkdir -p $(3)
	@$(call check_simulate,reset_x_tb,1,$(2) $(RESET_X_FILES)) > $(3)/$(1).x.log 2>&1; \
	  echo "exit $$?" >> $(3)/$(1).x.log
	@for seed in $(RESET_X_SEEDS); do \
	  $(call check_simulate_random,reset_x_tb,$$seed,$(2) $(RESET_X_FILES)) > $(3)/$(1).random$$seed.log 2>&1; \
	  echo "exit $$?" >> $(3)/$(1).random$$seed.log; \
	done
	@python3 scripts/checks/reset_x_verdict.py $(1) $(3)/$(1).x.log $(addprefix $(3)/$(1).random,$(addsuffix .log,$(RESET_X_SEEDS)))
endef

check_reset_x: $(CHECK_CELLS)
	$(call reset_x_runs,rtl,$(CHECK_RTL),$(CHECKS_DIR)/reset_x)
	$(if $(RESET_X_NETLIST),$(call reset_x_runs,netlist,$(RESET_X_NETLIST),$(CHECKS_DIR)/reset_x))

# The record queue's valid flag loses its reset in a copy of the RTL, so
# dec_tvalid is unknown from x and follows the start state otherwise.
check_reset_x_fails: $(CHECK_CELLS)
	@mkdir -p $(CHECKS_DIR)/bad
	sed "s/valid_reg  <= 1'b0;/valid_reg  <= valid_reg;/" rtl/buhl_la_record_queue.sv \
	  > $(CHECKS_DIR)/bad/buhl_la_record_queue.sv
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check_reset_x RESET_X_NETLIST= \
	  CHECK_RTL="$(subst rtl/buhl_la_record_queue.sv,$(CHECKS_DIR)/bad/buhl_la_record_queue.sv,$(CHECK_RTL))" \
	  CHECKS_DIR=$(CHECKS_DIR)/bad > $(CHECKS_DIR)/bad/reset_x.log 2>&1
	grep -q '^FAIL reset_x rtl: .*found unknown outputs' $(CHECKS_DIR)/bad/reset_x.log
	@grep -m 1 '^    ERROR' $(CHECKS_DIR)/bad/reset_x.log; grep '^FAIL' $(CHECKS_DIR)/bad/reset_x.log

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
# The floorplan is judged. The placed or final layout is reported beside it.
check_utilization:
	@mkdir -p $(CHECKS_DIR)/utilization
	@$(call check_layout,scripts/checks/utilization.tcl,$(CHECKS_DIR)/utilization/floorplan.log,CHECK_LAYOUT=$(CHECK_FLOORPLAN) UTILIZATION_RANGE="$(UTILIZATION_RANGE)"); \
	  $(call check_layout,scripts/checks/utilization.tcl,$(CHECKS_DIR)/utilization/layout.log,CHECK_LAYOUT=$(CHECK_DB) UTILIZATION_RANGE=); \
	  grep -h -E '^(REPORT|FAIL) ' $(CHECKS_DIR)/utilization/layout.log; \
	  grep -q '^REPORT utilization' $(CHECKS_DIR)/utilization/layout.log && \
	  $(call show_verdict,$(CHECKS_DIR)/utilization/floorplan.log,utilization)

# The rows above the middle of the core are cut from a copy of the DEF, so
# the core is about half its height.
check_utilization_fails:
	@mkdir -p $(CHECKS_DIR)/bad
	awk '$$1 == "DIEAREA" { middle = $$8 / 2 } $$1 == "ROW" && $$5 > middle { next } { print }' \
	  $(CHECK_DEF) > $(CHECKS_DIR)/bad/half_core.def
	! $(call check_layout,scripts/checks/utilization.tcl,$(CHECKS_DIR)/bad/utilization.log,CHECK_LAYOUT=$(CHECKS_DIR)/bad/half_core.def UTILIZATION_RANGE="$(UTILIZATION_RANGE)")
	grep '^FAIL utilization: .*outside' $(CHECKS_DIR)/bad/utilization.log

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------
check_slvt:
	@mkdir -p $(CHECKS_DIR)/slvt
	@$(call check_layout,scripts/checks/slvt.tcl,$(CHECKS_DIR)/slvt/slvt.log,CHECK_NETLIST=$(CHECK_NETLIST) SLVT_LIMIT=$(SLVT_LIMIT)); \
	  $(call show_verdict,$(CHECKS_DIR)/slvt/slvt.log,slvt)

# Every cell of a copy of the netlist is made SLVT.
check_slvt_fails:
	@mkdir -p $(CHECKS_DIR)/bad
	sed -E 's/^( [A-Za-z0-9]+)_ASAP7_75t_(R|L) /\1_ASAP7_75t_SL /' $(CHECK_NETLIST) > $(CHECKS_DIR)/bad/all_slvt.v
	! $(call check_layout,scripts/checks/slvt.tcl,$(CHECKS_DIR)/bad/slvt.log,CHECK_NETLIST=$(CHECKS_DIR)/bad/all_slvt.v SLVT_LIMIT=$(SLVT_LIMIT))
	grep '^FAIL slvt: .*above' $(CHECKS_DIR)/bad/slvt.log

# -----------------------------------------------------------------------------
# Flops behind clock gates
# -----------------------------------------------------------------------------
check_gated:
	@mkdir -p $(CHECKS_DIR)/gated
	@$(call check_layout,scripts/checks/gated.tcl,$(CHECKS_DIR)/gated/gated.log,CHECK_NETLIST=$(CHECK_NETLIST) GATED_LIMIT=$(GATED_LIMIT)); \
	  $(call show_verdict,$(CHECKS_DIR)/gated/gated.log,gated)

# Every clock gate of a copy of the netlist becomes a buffer from its clock
# input to its output, so no flop is gated.
check_gated_fails:
	@mkdir -p $(CHECKS_DIR)/bad
	sed -E -e '/^ ICGx[0-9]+_ASAP7_75t_[A-Z]+ /,/\);$$/ {' \
	  -e 's/^ ICGx[0-9]+(_ASAP7_75t_[A-Z]+ .*)\(\.ENA\([^()]*\),$$/ BUFx2\1(/' -e '/^ +\.(SE|ENA)\(/d' \
	  -e 's/\.GCLK\(/.Y(/' -e 's/\.CLK\(/.A(/' -e '}' $(CHECK_NETLIST) > $(CHECKS_DIR)/bad/ungated.v
	! $(call check_layout,scripts/checks/gated.tcl,$(CHECKS_DIR)/bad/gated.log,CHECK_NETLIST=$(CHECKS_DIR)/bad/ungated.v GATED_LIMIT=$(GATED_LIMIT))
	grep '^FAIL gated: .*below' $(CHECKS_DIR)/bad/gated.log

# -----------------------------------------------------------------------------
# Idle against full-load power
# -----------------------------------------------------------------------------
# The workload runs on the netlist once to print its windows, then once for
# each window with the simulator recording activity from its start. The
# timer then takes the typical corner in functional mode.
POWER_DIR    := $(CHECKS_DIR)/power/$(CHECK_STAGE)
POWER_SCOPE  := power_window/bench/dut
POWER_FILES   = $(CHECK_NETLIST) $(CHECK_MODELS) $(call check_cell_library,$(CHECK_CELLS)) $(CHECK_BENCH)
POWER_ARGS    = $(POWER_RUN) +period_ns=$(POWER_PERIOD)

# $(1) window, $(2) from ns, $(3) to ns
define power_window
	$(call check_simulate,power_window,1,$(POWER_FILES) scripts/checks/power_window.sv $(POWER_ARGS) \
	  +window_from_ns=$(2) +window_to_ns=$(3) \
	  $(call check_activity,$(POWER_DIR)/$(1).saif.part,$(subst /,.,$(POWER_SCOPE)),$$(awk "BEGIN { printf \"%.0f\", $(2) * 1000 }"))) \
	  > $(POWER_DIR)/$(1).log 2>&1
endef

# The activity is kept while its key stays the same: the netlist by path and
# checksum, the cell models, testbench and window harness by checksum, and
# the simulator's command lines. The key is refreshed as the flow's stamps are.
power_workload = $(call check_simulate,buhl_la_tb,1,$(POWER_FILES) $(POWER_ARGS))
power_settings = FLOW_HOME $(FLOW_HOME)$(newline)workload $(power_workload)$(newline)window $(strip $(call power_window,WINDOW,FROM,TO))

.PHONY: power_netlist
power_netlist:
	+@test -s $(CHECK_NETLIST) || { echo "FAIL idle_power: no netlist $(CHECK_NETLIST)"; exit 1; }

$(POWER_DIR)/activity.stamp: power_netlist $(CHECK_CELLS) FORCE
	+@$(call refresh_stamp,$(CHECK_NETLIST) $(CHECK_CELLS) $(CHECK_BENCH) $(CHECK_MODELS) scripts/checks/power_window.sv,$(power_settings))

$(POWER_DIR)/windows.txt: $(POWER_DIR)/activity.stamp
	@$(call require_parasitics,idle_power)
	@mkdir -p $(@D)
	@rm -f $@ $@.part
	@echo "workload on $(CHECK_NETLIST): $(POWER_ARGS)"
	@$(power_workload) > $(POWER_DIR)/workload.log 2>&1 || \
	  { tail -5 $(POWER_DIR)/workload.log; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_DIR)/workload.log || { echo "FAIL idle_power: the workload fails on $(CHECK_NETLIST)"; exit 1; }
	@for figure in full_from_ns full_to_ns idle_from_ns idle_to_ns; do \
	  value=$$(sed -n "s/^FIGURE $$figure \([0-9.]*\)$$/\1/p" $(POWER_DIR)/workload.log); \
	  [ -n "$$value" ] || { echo "FAIL idle_power: the workload prints no $$figure"; exit 1; }; \
	  echo "$$figure $$value" >> $@.part; \
	done; mv $@.part $@
	@cat $@

$(POWER_DIR)/%.saif: $(POWER_DIR)/windows.txt
	@rm -f $@ $@.part
	@window=$*; from=$$(sed -n "s/^$${window}_from_ns //p" $<); to=$$(sed -n "s/^$${window}_to_ns //p" $<); \
	  $(call power_window,$*,$$from,$$to) || { tail -5 $(POWER_DIR)/$*.log; exit 1; }; \
	  grep -q "^POWER WINDOW" $(POWER_DIR)/$*.log || { echo "FAIL idle_power: the $* window did not finish"; exit 1; }
	@mv $@.part $@

# $(1) log, $(2) idle activity, $(3) report folder
run_power = env CHECK_NETLIST=$(CHECK_NETLIST) CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=tt \
  POWER_SCOPE=$(POWER_SCOPE) POWER_LIMIT=$(POWER_LIMIT) POWER_REPORTS=$(3) \
  POWER_FULL=$(POWER_DIR)/full.saif POWER_IDLE=$(2) \
  openroad -threads $(CHECK_THREADS) -no_splash -exit scripts/checks/idle_power.tcl > $(1) 2>&1

check_idle_power: $(POWER_DIR)/full.saif $(POWER_DIR)/idle.saif
	@$(call require_parasitics,idle_power)
	@rm -f $(POWER_DIR)/power.rpt
	@$(call run_power,$(POWER_DIR)/power.log,$(POWER_DIR)/idle.saif,$(POWER_DIR)); \
	  grep -h '^NOTE' $(POWER_DIR)/power.log; cat $(POWER_DIR)/power.rpt 2>/dev/null; \
	  grep -h -E '^(PASS|FAIL) ' $(POWER_DIR)/power.log; grep -q '^PASS idle_power' $(POWER_DIR)/power.log

# The full-load activity is given as the idle window's.
check_idle_power_fails: $(POWER_DIR)/full.saif
	@mkdir -p $(CHECKS_DIR)/bad
	! $(call run_power,$(CHECKS_DIR)/bad/power.log,$(POWER_DIR)/full.saif,$(CHECKS_DIR)/bad)
	grep '^FAIL idle_power: .*above' $(CHECKS_DIR)/bad/power.log

# -----------------------------------------------------------------------------
# Clock tree slew
# -----------------------------------------------------------------------------
# Propagated clocks by default. CLOCK_SLEW_CLOCKS=ideal leaves an unbuilt
# tree ideal.
CLOCK_SLEW_MODES   := func shift
CLOCK_SLEW_CORNERS := ss tt ff
CLOCK_SLEW_CLOCKS  ?= propagated

# $(1) log, $(2) mode, $(3) corner, $(4) constraints
run_clock_slew = $(call check_layout,scripts/checks/clock_slew.tcl,$(1),CHECK_LAYOUT=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) \
  CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(4) CLOCK_SLEW_CLOCKS=$(CLOCK_SLEW_CLOCKS) CLOCK_PIN_LIMIT=$(CLOCK_PIN_LIMIT))

check_clock_slew:
	@$(call require_parasitics,clock_slew)
	@mkdir -p $(CHECKS_DIR)/clock_slew
	@failed=0; \
	for mode in $(CLOCK_SLEW_MODES); do \
	  for corner in $(CLOCK_SLEW_CORNERS); do \
	    log=$(CHECKS_DIR)/clock_slew/$$mode.$$corner.log; \
	    $(call run_clock_slew,$$log,$$mode,$$corner,constraints/buhl_la_$$mode.sdc); \
	    grep -h -E '^(NOTE|REPORT|PASS|FAIL) ' $$log | grep -v "^NOTE.*no clock-path" ; \
	    grep -q -E "^(PASS|REPORT) clock_slew $$mode/$$corner" $$log || failed=1; \
	  done; \
	done; \
	grep -h "^NOTE.*no clock-path" $(CHECKS_DIR)/clock_slew/*.log | head -1; \
	[ $$failed = 0 ] && echo "PASS clock_slew: every mode and corner" || { echo "FAIL clock_slew"; exit 1; }

# Constraints that add a 5 ps clock-path limit to the functional ones
check_clock_slew_fails:
	@mkdir -p $(CHECKS_DIR)/bad
	printf 'source constraints/buhl_la_func.sdc\nset_max_transition 5 -clock_path [all_clocks]\n' > $(CHECKS_DIR)/bad/clock_limit.sdc
	! $(call run_clock_slew,$(CHECKS_DIR)/bad/clock_slew.log,func,tt,$(CHECKS_DIR)/bad/clock_limit.sdc)
	grep "^FAIL clock_slew func/tt: .*clock-path limits" $(CHECKS_DIR)/bad/clock_slew.log

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------
# Every check runs, whatever the others give, and the summary lists them.
own_checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check RESET_X_NETLIST=$(CHECK_NETLIST) \
	    || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

own_checks_fails:
	@failed=""; \
	for check in $(addsuffix _fails,$(OWN_CHECKS)); do \
	  echo "== $$check"; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "bad inputs not rejected:$$failed"; exit 1; fi; \
	echo "every check rejected its bad input"

# -----------------------------------------------------------------------------
# Threshold flavours and leakage by unit
# -----------------------------------------------------------------------------
VT_UNITS := python3 scripts/checks/vt_units.py --limit $(SLVT_LIMIT)

.PHONY: vt_units vt_units_fails

vt_units:
	@mkdir -p $(CHECKS_DIR)/vt_units
	@$(VT_UNITS) --def $(CHECK_DEF) --out $(CHECKS_DIR)/vt_units/vt_units.rst

# Every cell of a copy of the DEF is made SLVT. Each master has an SLVT twin
# in the kit, so only the share may fail.
vt_units_fails:
	@mkdir -p $(CHECKS_DIR)/bad
	sed -E '/^COMPONENTS /,/^END COMPONENTS/ s/^( +- \S+ [A-Za-z0-9]+)_ASAP7_75t_(R|L) /\1_ASAP7_75t_SL /' \
	  $(CHECK_DEF) > $(CHECKS_DIR)/bad/all_slvt.def
	! $(VT_UNITS) --def $(CHECKS_DIR)/bad/all_slvt.def --out $(CHECKS_DIR)/bad/vt_units.rst > $(CHECKS_DIR)/bad/vt_units.log
	grep '^FAIL vt_units: .*above' $(CHECKS_DIR)/bad/vt_units.log
