# =============================================================================
# flow.mk : synthesis to GDS of buhl_la, checks and sign-off
# =============================================================================

FLOW_BUILD    ?= $(BUILD)/flow
FLOW_THREADS  := 8
SYNTH_THREADS := 4
RTL_LISTED    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES     ?= $(if $(strip $(RTL_LISTED)),$(RTL_LISTED),rtl/buhl_la_pkg.sv $(filter-out rtl/buhl_la_pkg.sv,$(sort $(wildcard rtl/*.sv))))
SDC_FILES     := $(wildcard constraints/*.sdc)
SDC_HELPER    := /opt/signoff/sdc.tcl
LAYOUT_COMMON := flow/setup.tcl flow/checks.tcl flow/hold_margin.sdc tools/layout_hooks.tcl $(SDC_FILES) $(SDC_HELPER) $(FLOW_SDC)
SIGNOFF_CONFIG ?= signoff/buhl_la.toml

.PHONY: activity synth floorplan place cts grt route eco gds picture scan_shift scan_shift_fails clock_skew clock_skew_fails signoff equivalence early check_floorplan check_floorplan_fails check_outline_fails check_chains_fails flow_ci FORCE
.DELETE_ON_ERROR:

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
# A stage depends on a stamp beside its outputs instead of the dates of its
# sources, which every new checkout renews. The stamp holds the stage's
# command line, FLOW_HOME and the checksums of the scripts, constraints, RTL
# and upstream stamp that it reads, and is replaced only when that text
# changes. A change thus reaches every later stage through the chain of
# stamps, and a failed stage runs again because its stamp stays newer than
# whatever it left.
#
# The key is written while make expands the recipe, so make -n and make -q
# refresh it too. The folder is made first because $(file) writes before any
# recipe line runs.
define newline


endef

# $(1) files read, $(2) settings
refresh_stamp = $(strip $(shell mkdir -p $(@D)) $(file >$@.new,$(2)) \
  $(shell md5sum $(1) >> $@.new && { cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@; } || { rm -f $@.new; false; }) \
  $(if $(filter 0,$(.SHELLSTATUS)),,$(error $@: an input of the key cannot be read)))

# $(1) command line of the stage
stage_settings = FLOW_HOME $(FLOW_HOME)$(newline)command $(1)

# Port activity of the workload on the RTL, which synthesis prices power by
ACTIVITY_VCD     = $(FLOW_BUILD)/activity/ports.vcd
ACTIVITY_RUN    := $(shell python3 -c 'import json; print(next(run for run in json.load(open("design.json"))["bench"]["plusargs"] if "test=workload" in run))')
ACTIVITY_FILES   = $(RTL_FILES) $(wildcard models/*.v) $(BENCH_FILES) flow/port_activity.sv
activity_command = $(call port_activity,$(ACTIVITY_VCD),$(BENCH_CELLS),$(ACTIVITY_FILES) $(ACTIVITY_RUN) +period_ns=$(BENCH_PERIOD))

activity: $(ACTIVITY_VCD)
$(ACTIVITY_VCD): $(FLOW_BUILD)/activity/activity.stamp
	@mkdir -p $(@D)
	$(activity_command)

$(FLOW_BUILD)/activity/activity.stamp: FORCE
	+@$(call refresh_stamp,$(ACTIVITY_FILES) $(BENCH_CELLS),$(call stage_settings,$(activity_command)))

# Synthesis
synth_command = $(call synthesize,$(FLOW_BUILD)/synth,$(RTL_FILES),$(ACTIVITY_VCD))

synth: $(FLOW_BUILD)/synth/synth.v
$(FLOW_BUILD)/synth/synth.v: $(ACTIVITY_VCD) $(FLOW_BUILD)/synth/synth.stamp
	@mkdir -p $(@D)
	$(synth_command)

$(FLOW_BUILD)/synth/synth.stamp: $(FLOW_BUILD)/activity/activity.stamp FORCE
	+@$(call refresh_stamp,$(RTL_FILES) $(SDC_FILES) $(SDC_HELPER) tools/synth.tcl $<,$(call stage_settings,$(synth_command)))

# Floorplan
floorplan_command = $(call layout,flow/floorplan.tcl,$(FLOW_BUILD)/floorplan.log,FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_BUILD)/synth/synth.v)

floorplan: $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth/synth.v $(FLOW_BUILD)/floorplan.stamp
	@rm -f $@ $(FLOW_BUILD)/floorplan.settings
	$(floorplan_command)

$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth/synth.stamp FORCE
	+@$(call refresh_stamp,$(LAYOUT_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl views/release_1_3/buhl_la.lef flow/pdn.tcl flow/scan.tcl $<,$(call stage_settings,$(floorplan_command)))

# Placement
place_command = $(call layout,flow/place.tcl,$(FLOW_BUILD)/place.log,FLOW_BUILD=$(FLOW_BUILD) FLOW_DB=$(FLOW_BUILD)/floorplan.odb)

place: $(FLOW_BUILD)/place.odb
$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/place.stamp
	@rm -f $@ $(FLOW_BUILD)/place.def $(FLOW_BUILD)/place.v $(FLOW_BUILD)/place.settings
	$(place_command)

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/floorplan.stamp FORCE
	+@$(call refresh_stamp,$(LAYOUT_COMMON) flow/place.tcl flow/chains.tcl flow/scan.tcl flow/spares.tcl $<,$(call stage_settings,$(place_command)))

# Clock trees
cts_command = $(call layout,flow/cts.tcl,$(FLOW_BUILD)/cts.log,FLOW_BUILD=$(FLOW_BUILD) FLOW_DB=$(FLOW_BUILD)/place.odb)

cts: $(FLOW_BUILD)/cts.odb
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/cts.stamp
	@rm -f $@ $(FLOW_BUILD)/cts.def $(FLOW_BUILD)/cts.v
	$(cts_command)

$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/place.stamp FORCE
	+@$(call refresh_stamp,$(LAYOUT_COMMON) flow/cts.tcl $<,$(call stage_settings,$(cts_command)))

# Global routing
grt_command = $(call layout,flow/grt.tcl,$(FLOW_BUILD)/grt.log,FLOW_BUILD=$(FLOW_BUILD) FLOW_DB=$(FLOW_BUILD)/cts.odb)

grt: $(FLOW_BUILD)/grt.odb
$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/grt.stamp
	@rm -f $@ $(FLOW_BUILD)/grt.def $(FLOW_BUILD)/grt.v
	$(grt_command)

$(FLOW_BUILD)/grt.stamp: $(FLOW_BUILD)/cts.stamp FORCE
	+@$(call refresh_stamp,$(LAYOUT_COMMON) flow/grt.tcl $<,$(call stage_settings,$(grt_command)))

# Detailed routing
route_command = $(call layout,flow/route.tcl,$(FLOW_BUILD)/route.log,FLOW_BUILD=$(FLOW_BUILD) FLOW_DB=$(FLOW_BUILD)/grt.odb)

route: $(FLOW_BUILD)/route.odb
$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/grt.odb $(FLOW_BUILD)/route.stamp
	@rm -f $@ $(FLOW_BUILD)/route.def $(FLOW_BUILD)/route.spef
	$(route_command)

$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/grt.stamp FORCE
	+@$(call refresh_stamp,$(LAYOUT_COMMON) flow/route.tcl $<,$(call stage_settings,$(route_command)))

# ECO, which writes the final DEF, netlist, SPEF and database
eco_command = $(call layout,flow/eco.tcl,$(FLOW_BUILD)/eco.log,FLOW_BUILD=$(FLOW_BUILD) FLOW_DB=$(FLOW_BUILD)/route.odb FLOW_SPEF=$(FLOW_BUILD)/route.spef)

eco: $(FLOW_BUILD)/final.odb
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/eco.stamp
	@rm -f $@ $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef
	$(eco_command)

$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/route.stamp FORCE
	+@$(call refresh_stamp,$(LAYOUT_COMMON) flow/eco.tcl $<,$(call stage_settings,$(eco_command)))

# GDS
gds_command = klayout -zz -r flow/stream.py -rd def_file=$(FLOW_BUILD)/final.def -rd gds_file=$(FLOW_BUILD)/final.gds \
  > $(FLOW_BUILD)/stream.log 2>&1 || { tail -20 $(FLOW_BUILD)/stream.log; exit 1; }

gds: $(FLOW_BUILD)/final.gds
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/gds.stamp
	$(gds_command)

$(FLOW_BUILD)/gds.stamp: $(FLOW_BUILD)/eco.stamp FORCE
	+@$(call refresh_stamp,flow/stream.py $<,$(call stage_settings,$(gds_command)))

# Picture
picture_command = $(PYTHON_EXE) scripts/layout_picture.py $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.png 900

picture: $(FLOW_BUILD)/final.png
$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/picture.stamp
	$(picture_command)

$(FLOW_BUILD)/picture.stamp: $(FLOW_BUILD)/eco.stamp FORCE
	+@$(call refresh_stamp,scripts/layout_picture.py scripts/power/cell_units.py $<,$(call stage_settings,$(picture_command)))

# -----------------------------------------------------------------------------
# Scan shift on the final netlist
# -----------------------------------------------------------------------------
SHIFT_DIR    := $(FLOW_BUILD)/shift
scan_lengths := $$(awk '$$1 == "chain" { printf "+length%d=%d ", $$2, $$4 }' $(FLOW_BUILD)/scan_chains.txt)

$(SHIFT_DIR)/cells.v: scripts/scan_cells.py
	@mkdir -p $(@D)
	python3 scripts/scan_cells.py $@

scan_shift: $(FLOW_BUILD)/final.odb $(SHIFT_DIR)/cells.v scripts/scan_shift_tb.sv
	$(call scan_shift,$(FLOW_BUILD)/final.v,$(SHIFT_DIR)/cells.v,$(scan_lengths),$(SHIFT_DIR)/shift.log) \
	  || { tail -12 $(SHIFT_DIR)/shift.log; exit 1; }
	@grep -E '^(PASS|FAIL) chain|passed' $(SHIFT_DIR)/shift.log

# A copy of the netlist in which the middle flop of chain 3 has lost its scan
# input must fail on chain 3 and on no other chain.
scan_shift_fails: $(FLOW_BUILD)/final.odb $(SHIFT_DIR)/cells.v scripts/scan_shift_tb.sv
	cut=$$(awk '$$1 == "chain" && $$2 == 3 { for (n = 0; n < $$4 / 2; n++) getline; print $$1; exit }' \
	  $(FLOW_BUILD)/scan_chains.txt | tr -d '\\') \
	awk 'BEGIN { target = "\\" ENVIRON["cut"] " " } index($$0, target) { inside = 1 } \
	  inside { sub(/\.SI\([^)]*\)/, ".SI()") } inside && /;/ { inside = 0 } { print }' \
	  $(FLOW_BUILD)/final.v > $(SHIFT_DIR)/cut.v
	! cmp -s $(FLOW_BUILD)/final.v $(SHIFT_DIR)/cut.v
	! $(call scan_shift,$(SHIFT_DIR)/cut.v,$(SHIFT_DIR)/cells.v,$(scan_lengths),$(SHIFT_DIR)/cut.log)
	grep -E '^(PASS|FAIL) chain' $(SHIFT_DIR)/cut.log
	test "$$(grep -c '^FAIL chain' $(SHIFT_DIR)/cut.log)" = 1 && grep -q '^FAIL chain 3:' $(SHIFT_DIR)/cut.log

# -----------------------------------------------------------------------------
# Core clock skew on the final layout
# -----------------------------------------------------------------------------
clock_skew: $(FLOW_BUILD)/final.odb scripts/clock_skew.tcl
	$(call layout,scripts/clock_skew.tcl,$(FLOW_BUILD)/clock_skew.log,SKEW_DEF=$(FLOW_BUILD)/final.def SKEW_SPEF=$(FLOW_BUILD)/final.spef)
	@grep -E '^(PASS|FAIL)|registers' $(FLOW_BUILD)/clock_skew.log

# A copy of the final DEF in which one leaf buffer of the core tree is a
# delay cell must fail.
clock_skew_fails: $(FLOW_BUILD)/final.odb scripts/clock_skew.tcl
	@mkdir -p $(FLOW_BUILD)/check_bad
	sed -E '0,/^( +- clkbuf_leaf_[0-9]+_clk )[A-Za-z0-9_]+ /s//\1HB4xp67_ASAP7_75t_R /' \
	  $(FLOW_BUILD)/final.def > $(FLOW_BUILD)/check_bad/slow_leaf.def
	! cmp -s $(FLOW_BUILD)/final.def $(FLOW_BUILD)/check_bad/slow_leaf.def
	! $(call layout_run,scripts/clock_skew.tcl,$(FLOW_BUILD)/check_bad/clock_skew.log,SKEW_DEF=$(FLOW_BUILD)/check_bad/slow_leaf.def SKEW_SPEF=$(FLOW_BUILD)/final.spef)
	grep '^FAIL core clock skew' $(FLOW_BUILD)/check_bad/clock_skew.log

# -----------------------------------------------------------------------------
# Checks of the placed design
# -----------------------------------------------------------------------------
equivalence_command = $(call equivalence,$(realpath $(FLOW_BUILD))/equivalence,$(FLOW_BUILD)/place.v,$(FLOW_BUILD)/synth/hints,$(RTL_FILES))

equivalence: $(FLOW_BUILD)/equivalence/passed
$(FLOW_BUILD)/equivalence/passed: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/equivalence.stamp
	$(equivalence_command)
	touch $@

$(FLOW_BUILD)/equivalence.stamp: $(FLOW_BUILD)/place.stamp FORCE
	+@$(call refresh_stamp,$(EQUIVALENCE_JOB) $<,$(call stage_settings,$(equivalence_command)))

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

# It must reject a copy whose die is 0.54 um wider, off the frozen outline
# and off 1.25:1.
check_outline_fails: $(FLOW_BUILD)/place.odb
	@mkdir -p $(FLOW_BUILD)/check_bad
	awk '/^DIEAREA/ { $$7 += 540 } { print }' $(FLOW_BUILD)/place.def > $(FLOW_BUILD)/check_bad/wide.def
	! cmp -s $(FLOW_BUILD)/place.def $(FLOW_BUILD)/check_bad/wide.def
	! $(call layout_run,scripts/check_floorplan.tcl,$(FLOW_BUILD)/check_bad/check_outline.log,CHECK_DEF=$(FLOW_BUILD)/check_bad/wide.def CHECK_SETTINGS="$(FLOW_BUILD)/floorplan.settings $(FLOW_BUILD)/place.settings")
	grep '^FAIL outline' $(FLOW_BUILD)/check_bad/check_outline.log

# The check must also reject a copy in which the head of chain 3 has lost
# its link to scan_in[3].
check_chains_fails: $(FLOW_BUILD)/place.odb
	@mkdir -p $(FLOW_BUILD)/check_bad
	head=$$(awk '$$1 == "chain" && $$2 == 3 { getline; print $$1; exit }' $(FLOW_BUILD)/scan_chains.txt); \
	awk -v pin="( $$head SI )" '{ at = index($$0, pin); if (at) $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin)); print }' \
	  $(FLOW_BUILD)/place.def > $(FLOW_BUILD)/check_bad/cut.def
	! cmp -s $(FLOW_BUILD)/place.def $(FLOW_BUILD)/check_bad/cut.def
	! $(call layout_run,scripts/check_floorplan.tcl,$(FLOW_BUILD)/check_bad/check_chains.log,CHECK_DEF=$(FLOW_BUILD)/check_bad/cut.def CHECK_SETTINGS="$(FLOW_BUILD)/floorplan.settings $(FLOW_BUILD)/place.settings")
	grep '^FAIL scan chains' $(FLOW_BUILD)/check_bad/check_chains.log

flow_ci: check_periods check_periods_fails check_pins_fails place equivalence early check_floorplan check_floorplan_fails check_outline_fails check_chains_fails

# -----------------------------------------------------------------------------
# Worst paths of a sign-off run
# -----------------------------------------------------------------------------
SIGNOFF_RUN_DIR ?= $(BUILD)/signoff/buhl_la

WORST_PATHS_COMMIT ?= $(shell git rev-parse --short HEAD)

.PHONY: worst_paths worst_paths_eco
worst_paths:
	python3 scripts/worst_paths.py $(SIGNOFF_RUN_DIR) $(WORST_PATHS_COMMIT) runs/worst_paths.rst

# The change's whole run, with every endpoint of the nets that it rerouted
ECO_RUN_DIR ?= $(BUILD)/signoff/buhl_la_eco

worst_paths_eco:
	python3 scripts/worst_paths.py $(ECO_RUN_DIR) $(WORST_PATHS_COMMIT) runs/worst_paths_eco.rst \
	  --title "Run record: worst paths at sign-off of the metal-only change" \
	  --run "the whole sign-off run of the change's configuration" --target worst_paths_eco \
	  --nets $(ECO_DIR)/changed_nets.txt --def $(ECO_DIR)/final.def

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Every stage is rebuilt as far as it is out of date, and the views are
# written from the final layout, since sign-off compares the committed ones
# with them. The sign-off command then runs whole and the project's own
# checks after it, on the layout that sign-off judged even if a source
# changes meanwhile. Last, sign-off's drc check runs on every window of the
# base's layout and of the change's (die_drc). Any failure fails the
# target, once all have run.
SIGNOFF_CHECKS := check_periods check_floorplan scan_shift clock_skew own_checks clock_watch mutant_proofs enable_proofs check_base_digest

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.png
	@failed=""; \
	$(MAKE) --no-print-directory views || failed="views"; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory -o $(FLOW_BUILD)/place.odb -o $(FLOW_BUILD)/final.odb $$check \
	    || failed="$$failed $$check"; \
	done; \
	if [ -n "$(ECO_CONFIG)" ]; then \
	  $(MAKE) --no-print-directory eco_signoff ECO_SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || failed="$$failed eco_signoff"; \
	  $(MAKE) --no-print-directory eco_checks || failed="$$failed eco_checks"; \
	fi; \
	$(MAKE) --no-print-directory die_drc die_drc_fails || failed="$$failed die_drc"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# A release starts from an empty build of the layout, views and checks,
# records its figures in runs/signoff.csv and ends with sign-off's release
# bars, under which nothing may be pending. With a metal-only change
# pending (eco/change.mk), the base must first equal the digest of its
# release, and the change's configuration passes the same bars.
.PHONY: release
release:
	rm -rf $(FLOW_BUILD) $(VIEWS_DIR) $(CHECKS_DIR) $(ECO_DIR) $(DIE_DRC_DIR) $(BUILD)/signoff $(BUILD)/signoff_release $(BUILD)/signoff_eco_release
	$(MAKE) --no-print-directory gds picture
	$(if $(ECO_CONFIG),$(MAKE) --no-print-directory check_base_digest)
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record
	$(MAKE) --no-print-directory views $(if $(ECO_CONFIG),eco_views)
	signoff run $(SIGNOFF_CONFIG) --release --out $(BUILD)/signoff_release
	$(if $(ECO_CONFIG),signoff run $(ECO_CONFIG) --release --out $(BUILD)/signoff_eco_release)
