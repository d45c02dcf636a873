# =============================================================================
# power.mk : full-load power breakdown of the block
# =============================================================================

BREAKDOWN_DIR    ?= $(POWER_DIR)/breakdown
BREAKDOWN_REPORT ?= $(POWER_DIR)/breakdown
BREAKDOWN_FULL   ?= $(POWER_DIR)/full.saif
BREAKDOWN_CLOCKS := $(call design_field,' '.join(clock['port'] for clock in json.load(open('design.json'))['clocks']))
BREAKDOWN_INPUTS  = $(addprefix $(POWER_DIR)/,windows.txt full.saif idle.saif)

.PHONY: power_breakdown power_breakdown_fails breakdown_activity

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------
# The idle check's windows and activity are taken as they stand and made
# through its rules only when one is missing. Its key would also redo them
# after any change of the netlist's checksum, so the breakdown checks the
# activity against the netlist itself instead.
breakdown_activity:
	+@for file in $(BREAKDOWN_INPUTS); do \
	  test -s $$file || { $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(BREAKDOWN_INPUTS); exit $$?; }; \
	done

# -----------------------------------------------------------------------------
# Breakdown
# -----------------------------------------------------------------------------
# Cell classes and clock trees come from the DEF, the power of each cell
# from the timer at the typical corner, and the loads of each gated group
# from a second run of the full-load window with a monitor beside the window
# harness.
breakdown_power = env CHECK_NETLIST=$(CHECK_NETLIST) CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=tt \
  POWER_SCOPE=$(POWER_SCOPE) POWER_FULL=$(BREAKDOWN_FULL) POWER_IDLE=$(POWER_DIR)/idle.saif \
  BREAKDOWN_REPORTS=$(BREAKDOWN_DIR) BREAKDOWN_CLOCK_NETS=$(BREAKDOWN_DIR)/clock_nets.txt \
  openroad -threads $(CHECK_THREADS) -no_splash -exit scripts/power/breakdown.tcl > $(BREAKDOWN_DIR)/power.log 2>&1

breakdown_loads = $(call check_simulate,power_loads,1,$(POWER_FILES) scripts/checks/power_window.sv \
  $(BREAKDOWN_DIR)/load_monitor.sv $(POWER_ARGS) +window_from_ns=$$from +window_to_ns=$$to) > $(BREAKDOWN_DIR)/loads.log 2>&1

power_breakdown: breakdown_activity $(CHECK_CELLS)
	@$(call require_parasitics,power_breakdown)
	@test -s $(CHECK_DEF) || { echo "FAIL power_breakdown: no layout $(CHECK_DEF)"; exit 1; }
	@rm -rf $(BREAKDOWN_DIR) $(BREAKDOWN_REPORT).txt $(BREAKDOWN_REPORT).json
	@mkdir -p $(BREAKDOWN_DIR)
	@start=$$(date +%s); \
	  python3 scripts/power/clock_structure.py --def $(CHECK_DEF) --clocks $(BREAKDOWN_CLOCKS) \
	    --activity $(BREAKDOWN_FULL) --scope $(POWER_SCOPE) --output $(BREAKDOWN_DIR) || exit 1; \
	  from=$$(sed -n 's/^full_from_ns //p' $(POWER_DIR)/windows.txt); to=$$(sed -n 's/^full_to_ns //p' $(POWER_DIR)/windows.txt); \
	  $(breakdown_loads) || { tail -5 $(BREAKDOWN_DIR)/loads.log; exit 1; }; \
	  grep -q '^LOADS cycles' $(BREAKDOWN_DIR)/loads.log || { echo "FAIL power_breakdown: the load run did not finish"; exit 1; }; \
	  $(breakdown_power) || { grep -E '^(FAIL|Error)' $(BREAKDOWN_DIR)/power.log || tail -5 $(BREAKDOWN_DIR)/power.log; exit 1; }; \
	  grep '^NOTE' $(BREAKDOWN_DIR)/power.log; \
	  python3 scripts/power/breakdown.py --work $(BREAKDOWN_DIR) --windows $(POWER_DIR)/windows.txt \
	    --period $(POWER_PERIOD) --stage $(CHECK_STAGE) --netlist $(CHECK_NETLIST) \
	    --text $(BREAKDOWN_REPORT).txt --json $(BREAKDOWN_REPORT).json || exit 1; \
	  echo "power_breakdown: $(BREAKDOWN_REPORT).txt in $$(( $$(date +%s) - start )) s"

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# A copy of the full-load activity in which every net takes the counts of
# the net listed after it, as activity of another layout with the same net
# names would, and then no activity file at all.
BREAKDOWN_BAD := $(CHECKS_DIR)/bad/breakdown

power_breakdown_fails: breakdown_activity
	@mkdir -p $(BREAKDOWN_BAD)
	awk 'BEGIN { count = 0 } /^\([^ ]+ \(T0 / { names[count] = $$1; counts[count++] = substr($$0, length($$1) + 2); next } \
	  count { for (i = 0; i < count; i++) print names[i], counts[(i + 1) % count]; count = 0 } { print }' \
	  $(POWER_DIR)/full.saif > $(BREAKDOWN_BAD)/shifted.saif
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory power_breakdown BREAKDOWN_FULL=$(BREAKDOWN_BAD)/shifted.saif \
	  BREAKDOWN_DIR=$(BREAKDOWN_BAD)/shifted BREAKDOWN_REPORT=$(BREAKDOWN_BAD)/shifted > $(BREAKDOWN_BAD)/shifted.log 2>&1
	grep '^FAIL power_breakdown: the activity .* comes from another netlist' $(BREAKDOWN_BAD)/shifted.log
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory power_breakdown BREAKDOWN_FULL=$(BREAKDOWN_BAD)/none.saif \
	  BREAKDOWN_DIR=$(BREAKDOWN_BAD)/none BREAKDOWN_REPORT=$(BREAKDOWN_BAD)/none > $(BREAKDOWN_BAD)/none.log 2>&1
	grep '^FAIL power_breakdown: cannot read the activity' $(BREAKDOWN_BAD)/none.log
