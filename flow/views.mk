# =============================================================================
# views.mk : hand-off views of the block
# =============================================================================

VIEWS_DIR    ?= $(BUILD)/views
VIEWS_WORK   := $(VIEWS_DIR)/work
VIEWS_CHECKS := $(VIEWS_WORK)/checks
VIEW_CORNERS := ss ff
VIEW_MODES   := func shift
VIEW_LIMITS  := signoff/buhl_la.limits.toml
FINAL_FILES  := final.odb final.def final.v final.spef final.gds

.PHONY: views views_layout views_gds views_spef views_abstract views_sdc views_liberty \
        views_integration views_power views_power_report check_lef_pins check_lef_pins_fails check_lef_route

# $(1) script, $(2) log, $(3) environment words
view_layout = $(call check_layout,$(1),$(2),FLOW_BUILD=$(FLOW_BUILD) VIEWS_DIR=$(VIEWS_DIR) $(3)) \
              || { tail -20 $(2); exit 1; }

# -----------------------------------------------------------------------------
# All views
# -----------------------------------------------------------------------------
# The views take the final layout as it stands and never rebuild it, so that
# a hand-off cannot reroute the block. make gds builds the layout.
views: views_gds views_spef views_abstract check_lef_pins check_pins views_sdc views_liberty views_integration views_power
	@echo "views of $(FLOW_BUILD) in $(VIEWS_DIR):"
	@cd $(VIEWS_DIR) && for file in buhl_la.* buhl_la_* power.txt integration.txt; do \
	  printf '  %-20s %12d bytes\n' $$file $$(stat -c %s $$file); \
	done

views_layout:
	@for file in $(addprefix $(FLOW_BUILD)/,$(FINAL_FILES)); do \
	  test -s $$file || { echo "FAIL views: no $$file"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_WORK)

# -----------------------------------------------------------------------------
# GDS and parasitics
# -----------------------------------------------------------------------------
views_gds: views_layout
	cp $(FLOW_BUILD)/final.gds $(VIEWS_DIR)/buhl_la.gds

# Both corners take the final extraction, because ASAP7 has one set of
# extraction rules.
views_spef: views_layout
	for corner in $(VIEW_CORNERS); do cp $(FLOW_BUILD)/final.spef $(VIEWS_DIR)/buhl_la_$$corner.spef; done

# -----------------------------------------------------------------------------
# Abstract, netlist and constraints
# -----------------------------------------------------------------------------
views_abstract: views_layout
	@$(call view_layout,flow/views/abstract.tcl,$(VIEWS_WORK)/abstract.log)
	@grep -E 'signal pins|pin windows|^netlist' $(VIEWS_WORK)/abstract.log

# Signal pins of the abstract reachable from outside the die
LEF_TECH        := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
LEF_RELEASE_1_0 := 8a8b849
LEF_CHECKS      := $(VIEWS_WORK)/lef_checks

check_lef_pins: views_abstract
	python3 scripts/checks/lef_pins.py --tech $(LEF_TECH) $(VIEWS_DIR)/buhl_la.lef

# Release 1.0 obstructed M1 to M7 over its pins, which the check must reject.
check_lef_pins_fails:
	@mkdir -p $(LEF_CHECKS)
	git show $(LEF_RELEASE_1_0):views/buhl_la.lef > $(LEF_CHECKS)/release_1_0.lef
	! python3 scripts/checks/lef_pins.py --tech $(LEF_TECH) $(LEF_CHECKS)/release_1_0.lef > $(LEF_CHECKS)/release_1_0.log
	grep '^FAIL lef_pins: .*overlap an obstruction' $(LEF_CHECKS)/release_1_0.log

# Release 2.0 drops in for 1.3: the same size, and every pin (supply straps
# on M8 and M9 included) of the same name, layer, place and size.
PINS_REFERENCE := views/release_1_3/buhl_la.lef

check_pins: views_abstract
	python3 scripts/checks/pin_compare.py $(PINS_REFERENCE) $(VIEWS_DIR)/buhl_la.lef

# A copy of the reference with one pin moved by a site, and one with a strap
# moved by a track, must both fail.
check_pins_fails:
	@mkdir -p $(LEF_CHECKS)
	awk '/^  PIN / { pin = $$2 } !done && pin !~ /^V(DD|SS)$$/ && /^ +RECT / { $$2 += 0.054; $$4 += 0.054; done = 1 } { print }' \
	  $(PINS_REFERENCE) > $(LEF_CHECKS)/moved_pin.lef
	! cmp -s $(PINS_REFERENCE) $(LEF_CHECKS)/moved_pin.lef
	! python3 scripts/checks/pin_compare.py $(PINS_REFERENCE) $(LEF_CHECKS)/moved_pin.lef
	awk '/^  PIN / { pin = $$2 } !done && pin == "VDD" && /^ +RECT / { $$3 += 0.576; $$5 += 0.576; done = 1 } { print }' \
	  $(PINS_REFERENCE) > $(LEF_CHECKS)/moved_strap.lef
	! cmp -s $(PINS_REFERENCE) $(LEF_CHECKS)/moved_strap.lef
	! python3 scripts/checks/pin_compare.py $(PINS_REFERENCE) $(LEF_CHECKS)/moved_strap.lef

# One instance routed at a small top level, one net to each edge. Another
# abstract can be routed with ROUTE_LEF, and the router needs few threads.
ROUTE_LEF ?= $(VIEWS_DIR)/buhl_la.lef

check_lef_route: FLOW_THREADS = $(CHECK_THREADS)
check_lef_route:
	@rm -rf $(LEF_CHECKS)/route && mkdir -p $(LEF_CHECKS)/route
	@$(call layout,flow/views/top_route.tcl,$(LEF_CHECKS)/route/route.log,ROUTE_LEF=$(ROUTE_LEF) ROUTE_DIR=$(LEF_CHECKS)/route)
	@grep -E '^(PASS|FAIL) lef_route' $(LEF_CHECKS)/route/route.log

views_sdc: views_layout
	@for mode in $(VIEW_MODES); do \
	  $(call view_layout,flow/views/sdc.tcl,$(VIEWS_WORK)/sdc_$$mode.log,FLOW_DB=$(FLOW_BUILD)/final.odb \
	    FLOW_SDC=constraints/buhl_la_$$mode.sdc VIEW_MODE=$$mode); \
	  grep "^$$mode:" $(VIEWS_WORK)/sdc_$$mode.log; \
	done

# -----------------------------------------------------------------------------
# Timing models and integration figures
# -----------------------------------------------------------------------------
# One corner a session, because with both loaded the fast model takes the
# slow clock-to-output and hides hold misses at the parent.
views_liberty: views_layout
	@for corner in $(VIEW_CORNERS); do \
	  $(call view_layout,flow/views/liberty.tcl,$(VIEWS_WORK)/liberty_$$corner.log,CHECK_CORNER=$$corner); \
	  grep -E "^(model|$$corner:)" $(VIEWS_WORK)/liberty_$$corner.log; \
	done

views_integration: views_liberty
	python3 flow/views/integration.py --corners $(VIEW_CORNERS) --models $(VIEWS_DIR) --figures $(VIEWS_WORK) \
	  --limits $(VIEW_LIMITS) --output $(VIEWS_DIR)/integration.txt

# -----------------------------------------------------------------------------
# Idle and full-load power
# -----------------------------------------------------------------------------
# The own idle check's activity serves when the views come from the layout
# that the checks judge, and the check's rules keep it while its key holds.
# Another layout gets activity of its own in a folder of the views, so that
# the check's activity is left as it is.
VIEWS_ACTIVITY  = $(if $(filter $(abspath $(CHECK_FLOW)),$(abspath $(FLOW_BUILD))),$(CHECKS_DIR),$(VIEWS_CHECKS))
view_check_make = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory CHECKS_DIR=$(VIEWS_ACTIVITY) \
                  CHECK_FLOW=$(FLOW_BUILD) CHECK_STAGE=final CHECK_SPEF=$(FLOW_BUILD)/final.spef

views_power: views_layout
	@$(view_check_make) $(addprefix $(VIEWS_ACTIVITY)/power/final/,full.saif idle.saif)
	@$(view_check_make) views_power_report

# Runs inside views_power, which names the layout and the activity. The
# verdicts of the two checks are reported, and only a missing figure fails.
views_power_report:
	@mkdir -p $(VIEWS_WORK)/power
	@rm -f $(VIEWS_WORK)/power/power.rpt
	@$(call run_power,$(VIEWS_WORK)/power/power.log,$(POWER_DIR)/idle.saif,$(VIEWS_WORK)/power); \
	  test -s $(VIEWS_WORK)/power/power.rpt || { tail -20 $(VIEWS_WORK)/power/power.log; exit 1; }
	@$(call check_layout,scripts/checks/gated.tcl,$(VIEWS_WORK)/power/gated.log,CHECK_NETLIST=$(CHECK_NETLIST) GATED_LIMIT=$(GATED_LIMIT)); \
	  grep -q -E '^(PASS|FAIL) gated: [0-9.]+%' $(VIEWS_WORK)/power/gated.log || { tail -20 $(VIEWS_WORK)/power/gated.log; exit 1; }
	python3 flow/views/power.py --reports $(VIEWS_WORK)/power --windows $(POWER_DIR)/windows.txt \
	  --gated $(VIEWS_WORK)/power/gated.log --netlist $(CHECK_NETLIST) --limits $(VIEW_LIMITS) \
	  --power-limit $(POWER_LIMIT) --gated-limit $(GATED_LIMIT) --output $(VIEWS_DIR)/power.txt
