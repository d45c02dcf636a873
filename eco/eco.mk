# =============================================================================
# eco.mk : metal-only ECO on the base's final layout
# =============================================================================

# An ECO is its source patches (eco/*.patch), its patch script, which
# reconnects spares on the base's final database, the scripts that the
# patch script sources (ECO_SOURCED), and its sign-off configuration, which
# eco/change.mk names. A trial change takes other values on the command
# line.
-include eco/change.mk

ECO_DIR      ?= $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  ?= $(sort $(wildcard eco/*.patch))
ECO_SCRIPT   ?=
ECO_SOURCED  ?=
ECO_CONFIG   ?=

.PHONY: eco_source

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# The sources are copied and patched afresh each time; the later stages
# key on their content, not their dates. design.json's paths are rewritten
# to the copy.
eco_source:
	@rm -rf $(ECO_DIR)/src.new && mkdir -p $(ECO_DIR)/src.new
	@cp -r rtl tb models design.json $(ECO_DIR)/src.new/
	@test -n "$(ECO_PATCHES)" || { echo "eco_source: no patch in eco/"; exit 1; }
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_DIR)/src.new < $$patch || exit 1; \
	done
	@python3 eco/design_json.py $(ECO_DIR)/src.new/design.json $(ECO_SRC)
	@rm -rf $(ECO_SRC) && mv $(ECO_DIR)/src.new $(ECO_SRC)
	@echo "eco_source: $(ECO_SRC) from $(ECO_PATCHES)"

# -----------------------------------------------------------------------------
# Synthesized netlist of the patched RTL
# -----------------------------------------------------------------------------
# The netlist that sign-off's equivalence compares the patched layout with:
# the base's synthesized netlist with the change's logic in new cells, made
# by the patch script itself. A whole synthesis of the patched RTL
# restructures unrelated logic, which the equivalence then has to prove
# anew (it left a SINR multiplier undecided).
ECO_RTL_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["bench"]["files"]))')
eco_synth_command = $(call layout,$(ECO_SCRIPT),$(ECO_DIR)/synth/patch.log,FLOW_BUILD=$(ECO_DIR)/synth ECO_BUILD=$(ECO_DIR)/synth \
                      FLOW_NETLIST=$(BASE_BUILD)/synth/synth.v ECO_SYNTH_OUT=$(ECO_DIR)/synth/synth.v)

.PHONY: eco_synth
eco_synth: $(ECO_DIR)/synth/synth.v
$(ECO_DIR)/synth/synth.v: $(ECO_DIR)/synth/synth.stamp
	@test -n "$(ECO_SCRIPT)" || { echo "eco_synth: no ECO script is named"; exit 1; }
	@mkdir -p $(@D) && rm -f $@
	$(eco_synth_command)
	@grep -E '^(table_new|reset_edge):' $(ECO_DIR)/synth/patch.log

# The base's files enter the keys by content only, so that an ECO never
# starts a stage of the base.
$(ECO_DIR)/synth/synth.stamp: FORCE
	+@$(call refresh_stamp,$(LAYOUT_COMMON) $(ECO_SCRIPT) $(ECO_SOURCED) $(BASE_BUILD)/synth/synth.v,$(call stage_settings,$(eco_synth_command)))

# -----------------------------------------------------------------------------
# Patch on the base's final database
# -----------------------------------------------------------------------------
# Spares are reconnected and the changed nets lose their wiring. No cell is
# added, moved or resized.
BASE_BUILD ?= $(FLOW_BUILD)
eco_patch_command = $(call layout,$(ECO_SCRIPT),$(ECO_DIR)/patch.log,FLOW_BUILD=$(ECO_DIR) ECO_BUILD=$(ECO_DIR) FLOW_DB=$(BASE_BUILD)/final.odb \
                      BASE_CHAINS=$(BASE_BUILD)/scan_chains.txt)

.PHONY: eco_patch
eco_patch: $(ECO_DIR)/patched.def
$(ECO_DIR)/patched.def: $(ECO_DIR)/patch.stamp
	@test -n "$(ECO_SCRIPT)" || { echo "eco_patch: no ECO script is named"; exit 1; }
	@rm -f $@ $(ECO_DIR)/patched.odb $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/scan_chains.txt
	$(eco_patch_command)
	@test -s $(ECO_DIR)/scan_chains.txt || { echo "eco_patch: the patch wrote no scan chain list"; exit 1; }

$(ECO_DIR)/patch.stamp: FORCE
	+@$(call refresh_stamp,$(LAYOUT_COMMON) $(ECO_SCRIPT) $(ECO_SOURCED) $(BASE_BUILD)/final.odb $(BASE_BUILD)/scan_chains.txt,$(call stage_settings,$(eco_patch_command)))

# -----------------------------------------------------------------------------
# Routing with every other net held
# -----------------------------------------------------------------------------
.PHONY: eco_layout eco_gds
eco_layout: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.def: $(ECO_DIR)/patched.def eco/route_patch.tcl eco/splice_def.py
	$(MAKE) --no-print-directory eco_route PATCH_DEF=$< CHANGED_NETS=$(ECO_DIR)/changed_nets.txt \
	  OUT_DEF=$(ECO_DIR)/route/spliced.def ECO_ROUTE_DIR=$(ECO_DIR)/route
	cp $(ECO_DIR)/route/spliced.def $@

# -----------------------------------------------------------------------------
# Database, netlist, parasitics and GDS
# -----------------------------------------------------------------------------
eco_final_command = $(call layout,eco/final.tcl,$(ECO_DIR)/final.log,FLOW_BUILD=$(ECO_DIR) FLOW_DEF=$(ECO_DIR)/final.def)

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.def $(ECO_DIR)/final.stamp
	@rm -f $@ $(ECO_DIR)/final.v $(ECO_DIR)/final.spef
	$(eco_final_command)
	@grep '^eco final' $(ECO_DIR)/final.log

$(ECO_DIR)/final.stamp: FORCE
	+@$(call refresh_stamp,$(LAYOUT_COMMON) eco/final.tcl,$(call stage_settings,$(eco_final_command)))

eco_gds: $(ECO_DIR)/final.gds
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd def_file=$(ECO_DIR)/final.def -rd gds_file=$@ \
	  > $(ECO_DIR)/stream.log 2>&1 || { tail -20 $(ECO_DIR)/stream.log; exit 1; }

# -----------------------------------------------------------------------------
# Views, layout comparison and sign-off
# -----------------------------------------------------------------------------
ECO_VIEWS := $(ECO_DIR)/views
ECO_SIGNOFF_FLAGS ?=

.PHONY: eco_views eco_lef_unchanged eco_lef_unchanged_fails eco_build eco_signoff

# A metal-only revision keeps the abstract of its base. The ECO's database
# is read from its DEF, which lists the supply pins first, so its abstract
# is written back in the base's order once every statement is found equal.
eco_views: $(ECO_DIR)/final.gds eco_source
	$(MAKE) --no-print-directory views FLOW_BUILD=$(abspath $(ECO_DIR)) VIEWS_DIR=$(ECO_VIEWS) CHECK_BENCH="$(ECO_BENCH_FILES)"
	python3 scripts/eco/lef_compare.py $(VIEWS_DIR)/buhl_la.lef $(ECO_VIEWS)/buhl_la.lef --reorder

eco_lef_unchanged:
	python3 scripts/eco/lef_compare.py $(VIEWS_DIR)/buhl_la.lef $(ECO_VIEWS)/buhl_la.lef
	cmp $(VIEWS_DIR)/buhl_la.lef $(ECO_VIEWS)/buhl_la.lef

# A copy of the abstract with one pin shape moved must fail.
eco_lef_unchanged_fails:
	@mkdir -p $(ECO_DIR)/check_bad
	awk '!done && /^ +RECT / { $$2 = $$2 + 0.054; done = 1 } { print }' $(ECO_VIEWS)/buhl_la.lef > $(ECO_DIR)/check_bad/moved_pin.lef
	! cmp -s $(ECO_VIEWS)/buhl_la.lef $(ECO_DIR)/check_bad/moved_pin.lef
	! python3 scripts/eco/lef_compare.py $(VIEWS_DIR)/buhl_la.lef $(ECO_DIR)/check_bad/moved_pin.lef

eco_build: eco_synth eco_views
	$(MAKE) --no-print-directory layout_diff ECO_BUILD=$(ECO_DIR)
	$(MAKE) --no-print-directory check_base_digest DIGEST_BUILD=$(ECO_DIR) DIGEST_ALLOW="$(ECO_LAYERS)"

eco_signoff: eco_build
	@test -n "$(ECO_CONFIG)" || { echo "eco_signoff: no ECO configuration is named"; exit 1; }
	signoff run $(ECO_CONFIG) $(ECO_SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(basename $(notdir $(ECO_CONFIG)))

# -----------------------------------------------------------------------------
# Own checks on the ECO's layout
# -----------------------------------------------------------------------------
# The same checks as the base's, on the ECO's netlist, DEF and parasitics
# (sign-off's extraction once the ECO's sign-off has run), with the patched
# RTL for the reset simulation.
ECO_SPEF = $(if $(wildcard $(BUILD)/signoff/$(basename $(notdir $(ECO_CONFIG)))/parasitics/TT.spef),$(BUILD)/signoff/$(basename $(notdir $(ECO_CONFIG)))/parasitics/%.spef,$(ECO_DIR)/final.spef)

# The scan shift runs on the chain list that the patch wrote, since a
# restitched spare flop lengthens its chain by one and turns its polarity.
.PHONY: eco_checks eco_own_checks eco_chains_fails
eco_own_checks: $(ECO_DIR)/final.gds
	@test -s $(ECO_DIR)/scan_chains.txt || { echo "eco_own_checks: no scan chain list of the ECO"; exit 1; }
	$(MAKE) --no-print-directory -o $(abspath $(ECO_DIR))/place.odb -o $(abspath $(ECO_DIR))/final.odb scan_shift clock_skew \
	  FLOW_BUILD=$(abspath $(ECO_DIR))
	$(MAKE) --no-print-directory own_checks CHECK_FLOW=$(ECO_DIR) CHECK_FLOORPLAN=$(BASE_BUILD)/floorplan.odb \
	  CHECKS_DIR=$(ECO_DIR)/checks CHECK_SPEF='$(ECO_SPEF)' CHECK_RTL="$(ECO_RTL_FILES)" CHECK_BENCH="$(ECO_BENCH_FILES)"

# The base's chain lengths on the ECO's netlist must fail on exactly the
# chains that the patch restitched, and pass on the others.
eco_chains_fails: $(ECO_DIR)/final.gds $(SHIFT_DIR)/cells.v
	@mkdir -p $(ECO_DIR)/check_bad
	! $(call scan_shift,$(ECO_DIR)/final.v,$(SHIFT_DIR)/cells.v,$$(awk '$$1 == "chain" { printf "+length%d=%d ", $$2, $$4 }' \
	  $(BASE_BUILD)/scan_chains.txt),$(ECO_DIR)/check_bad/base_chains.log)
	grep -E '^(PASS|FAIL) chain' $(ECO_DIR)/check_bad/base_chains.log
	changed=$$(awk '$$1 == "chain" { print $$2, $$4 }' $(BASE_BUILD)/scan_chains.txt $(ECO_DIR)/scan_chains.txt \
	  | sort | uniq -u | cut -d' ' -f1 | sort -u | tr '\n' ' '); \
	  failed=$$(sed -n 's/^FAIL chain \([0-9]*\):.*/\1/p' $(ECO_DIR)/check_bad/base_chains.log | sort -u | tr '\n' ' '); \
	  echo "restitched: $$changed failed: $$failed"; test -n "$$changed" && test "$$changed" = "$$failed"

eco_checks: eco_lef_unchanged eco_spare_report eco_own_checks eco_chains_fails copy_watch

include eco/watch.mk
