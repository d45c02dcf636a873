# =============================================================================
# other_bin.mk : own power of the final layout at another core clock
# =============================================================================

# The layout is built for design.json's clock. For the integrators of the
# other speed grade its power and idle reports run again at OTHER_PERIOD,
# in a scratch copy of the project whose design.json, and so whose
# constraints, workload and bench runs, take that period. Everything else
# of the copy links to the project, and the layout and sign-off's
# extraction are read where they stand.
OTHER_PERIOD ?= 0.889
OTHER_DIR    := $(BUILD)/bin_$(subst .,_,$(OTHER_PERIOD))
OTHER_SPEF   := $(abspath $(BUILD))/signoff/buhl_la/parasitics/%.spef

.PHONY: other_bin
other_bin:
	@test -s $(subst %,TT,$(OTHER_SPEF)) || { echo "FAIL other_bin: no extraction of sign-off in $(dir $(OTHER_SPEF))"; exit 1; }
	@test -s $(FLOW_BUILD)/final.def || { echo "FAIL other_bin: no layout in $(FLOW_BUILD)"; exit 1; }
	rm -rf $(OTHER_DIR) && mkdir -p $(OTHER_DIR)
	for entry in $(filter-out build constraints design.json,$(wildcard *)); do ln -s $(ROOT)/$$entry $(OTHER_DIR)/$$entry; done
	cp -r constraints design.json $(OTHER_DIR)/
	python3 -c 'import json, sys; path = sys.argv[1]; period = float(sys.argv[2]); design = json.load(open(path)); \
	  old = design["clocks"][0]["period_ns"]; design["clocks"][0]["period_ns"] = design["clocks"][0]["target_ns"] = period; \
	  design["bench"]["plusargs"] = [run.replace(f"+period_ns={old:g}", f"+period_ns={period:g}") for run in design["bench"]["plusargs"]]; \
	  json.dump(design, open(path, "w"), indent=2)' $(OTHER_DIR)/design.json $(OTHER_PERIOD)
	cd $(OTHER_DIR) && python3 scripts/clock_period.py write && python3 scripts/clock_period.py check
	$(MAKE) -C $(OTHER_DIR) --no-print-directory check_idle_power power_breakdown \
	  CHECK_FLOW=$(abspath $(FLOW_BUILD)) CHECK_SPEF='$(OTHER_SPEF)'
	@echo "other_bin: reports at $(OTHER_PERIOD) ns in $(OTHER_DIR)/build/checks/power/final"
