# =============================================================================
# flow.mk : synthesis to placement of buhl_la, with the placed-design checks
# =============================================================================

FLOW_BUILD    ?= $(BUILD)/flow
FLOW_THREADS  := 8
SYNTH_THREADS := 4
RTL_LISTED    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES     ?= $(if $(strip $(RTL_LISTED)),$(RTL_LISTED),rtl/buhl_la_pkg.sv $(filter-out rtl/buhl_la_pkg.sv,$(sort $(wildcard rtl/*.sv))))
SDC_FILES     := $(wildcard constraints/*.sdc)
LAYOUT_COMMON := flow/setup.tcl flow/checks.tcl $(SDC_FILES)
SIGNOFF_CONFIG ?= signoff/buhl_la.toml

.PHONY: synth floorplan place eqcheck early check_floorplan check_floorplan_fails flow_ci
.DELETE_ON_ERROR:

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
# Each stage writes its database last and restarts only from what changed.
synth: $(FLOW_BUILD)/synth/synth.v
$(FLOW_BUILD)/synth/synth.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	@mkdir -p $(@D)
	$(call synthesize,$(@D),$(RTL_FILES))

floorplan: $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth/synth.v $(LAYOUT_COMMON) \
    flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl
	@rm -f $@ $(FLOW_BUILD)/floorplan.settings
	$(call layout,flow/floorplan.tcl,$(FLOW_BUILD)/floorplan.log,FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$<)

place: $(FLOW_BUILD)/place.odb
$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/floorplan.odb $(LAYOUT_COMMON) flow/place.tcl
	@rm -f $@ $(FLOW_BUILD)/place.def $(FLOW_BUILD)/place.v $(FLOW_BUILD)/place.settings
	$(call layout,flow/place.tcl,$(FLOW_BUILD)/place.log,FLOW_BUILD=$(FLOW_BUILD) FLOW_DB=$<)

# -----------------------------------------------------------------------------
# Checks of the placed design
# -----------------------------------------------------------------------------
eqcheck: $(FLOW_BUILD)/eqcheck/passed
$(FLOW_BUILD)/eqcheck/passed: $(FLOW_BUILD)/place.odb tools/eqcheck.yaml.in
	$(call equivalence,$(realpath $(FLOW_BUILD))/eqcheck,$(FLOW_BUILD)/place.v,$(FLOW_BUILD)/synth/hints,$(RTL_FILES))
	touch $@

early: $(FLOW_BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.def

check_floorplan: $(FLOW_BUILD)/place.odb
	$(call layout,scripts/check_floorplan.tcl,$(FLOW_BUILD)/check_floorplan.log,CHECK_DEF=$(FLOW_BUILD)/place.def CHECK_SETTINGS="$(FLOW_BUILD)/floorplan.settings $(FLOW_BUILD)/place.settings")
	@grep -E '^(PASS|FAIL|N/A)|passed' $(FLOW_BUILD)/check_floorplan.log

# The check must reject a copy of the placed DEF in which one SINR macro is
# turned by 90 degrees.
check_floorplan_fails: $(FLOW_BUILD)/place.odb
	@mkdir -p $(FLOW_BUILD)/check_bad
	sed -E '/g_macro\\\[0\\\]\.u_ram\.u_macro fakeram7_128x64/s/\) (N|FN|S|FS) ;/) W ;/' \
	  $(FLOW_BUILD)/place.def > $(FLOW_BUILD)/check_bad/turned.def
	! $(call layout_run,scripts/check_floorplan.tcl,$(FLOW_BUILD)/check_bad/check_floorplan.log,CHECK_DEF=$(FLOW_BUILD)/check_bad/turned.def CHECK_SETTINGS="$(FLOW_BUILD)/floorplan.settings $(FLOW_BUILD)/place.settings")
	grep -q '^FAIL macro orientation' $(FLOW_BUILD)/check_bad/check_floorplan.log

flow_ci: place eqcheck early check_floorplan check_floorplan_fails
