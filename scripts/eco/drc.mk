# =============================================================================
# drc.mk : sampled DRC windows over the ECO's rerouted nets
# =============================================================================

DRC_WINDOWS      := $(PYTHON_EXE) scripts/eco/drc_windows.py
ECO_DIR          ?= $(BUILD)/eco
ECO_DRC_SEEDS    ?=
ECO_DRC_CORES    ?= 2
ECO_DRC_PARALLEL ?= 2
ECO_DRC_NEEDED   := $(ECO_DIR)/drc_needed.txt
ECO_DRC_COVER    := $(ECO_DIR)/drc_cover.txt
ECO_DRC_PROBES   ?= $(shell seq 1 40)

eco_drc_run  = $(BUILD)/signoff_eco_drc_$(1)
ECO_DRC_RUNS = $(foreach seed,$(ECO_DRC_SEEDS),--run $(seed) $(call eco_drc_run,$(seed)))

.PHONY: eco_drc_needed eco_drc_probe eco_drc_seeds eco_drc_cover drc_windows_fails

# -----------------------------------------------------------------------------
# Tiles under the rerouted nets
# -----------------------------------------------------------------------------
# The DEF is read as it stands and never rebuilt from here, so a missing DEF
# fails the script instead of starting the flow.
eco_drc_needed:
	$(DRC_WINDOWS) needed --def $(ECO_DIR)/final.def --nets $(ECO_DIR)/changed_nets.txt --out $(ECO_DRC_NEEDED)

# -----------------------------------------------------------------------------
# Seed probe
# -----------------------------------------------------------------------------
# Each probe stops its run once the windows are written, before the deck.
# Seeds are tried in order until their windows hold every needed tile.
eco_drc_probe: eco_drc_needed
	@test -n "$(ECO_CONFIG)" || { echo "eco_drc_probe: no ECO configuration is named"; exit 1; }
	$(DRC_WINDOWS) probe --config $(ECO_CONFIG) --needed $(ECO_DRC_NEEDED) --seeds $(ECO_DRC_PROBES) \
	  --work $(BUILD)/eco_drc_probe --cores $(ECO_DRC_CORES) --parallel $(ECO_DRC_PARALLEL)

# -----------------------------------------------------------------------------
# DRC runs of the chosen seeds
# -----------------------------------------------------------------------------
# Every run goes to the end, and the cover check reads all of them, before
# a failed run fails the target.
eco_drc_seeds: eco_drc_needed
	@test -n "$(ECO_DRC_SEEDS)" || { echo "eco_drc_seeds: ECO_DRC_SEEDS names no seed"; exit 1; }
	@test -n "$(ECO_CONFIG)" || { echo "eco_drc_seeds: no ECO configuration is named"; exit 1; }
	runs=0; printf '%s\n' $(ECO_DRC_SEEDS) | xargs -P $(ECO_DRC_PARALLEL) -I {} sh -c \
	  'signoff run $(ECO_CONFIG) --only drc -j $(ECO_DRC_CORES) --seed {} --out $(call eco_drc_run,{}) \
	     > $(call eco_drc_run,{}).log 2>&1; status=$$?; echo "seed {}: $$(tail -n 1 $(call eco_drc_run,{}).log)"; exit $$status' \
	  || runs=$$?; \
	$(DRC_WINDOWS) cover --needed $(ECO_DRC_NEEDED) $(ECO_DRC_RUNS) --out $(ECO_DRC_COVER) \
	  && { [ $$runs = 0 ] || { echo "eco_drc_seeds: a sign-off run failed"; exit 1; }; }

eco_drc_cover:
	$(DRC_WINDOWS) cover --needed $(ECO_DRC_NEEDED) $(ECO_DRC_RUNS) --out $(ECO_DRC_COVER)

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
# The seeds' own runs pass first. Then each fault must fail the cover check
# with its own line: a needed tile that no run drew, a run whose drc check
# failed, a run that lost a window file, and a window whose wires reach two
# far corners of the die.
DRC_WINDOWS_BAD := $(BUILD)/drc_windows_bad
FIRST_DRC_RUN    = $(call eco_drc_run,$(firstword $(ECO_DRC_SEEDS)))

drc_windows_fails:
	@test -n "$(ECO_DRC_SEEDS)" || { echo "drc_windows_fails: ECO_DRC_SEEDS names no seed"; exit 1; }
	@rm -rf $(DRC_WINDOWS_BAD) && mkdir -p $(DRC_WINDOWS_BAD)
	$(DRC_WINDOWS) cover --needed $(ECO_DRC_NEEDED) $(ECO_DRC_RUNS) > $(DRC_WINDOWS_BAD)/good.log
	grep -q '^PASS drc windows: ' $(DRC_WINDOWS_BAD)/good.log

	for seed in $(ECO_DRC_SEEDS); do \
	  $(DRC_WINDOWS) drawn $(call eco_drc_run,$$seed) --out $(DRC_WINDOWS_BAD)/drawn_$$seed.txt > /dev/null || exit 1; \
	done
	cat $(DRC_WINDOWS_BAD)/drawn_*.txt | awk '/^# grid / { columns = $$7; rows = $$8 } !/^#/ { drawn[$$1 " " $$2] } \
	  END { for (column = 0; column < columns; column++) for (row = 0; row < rows; row++) \
	    if (!((column " " row) in drawn)) { print column, row; exit } }' > $(DRC_WINDOWS_BAD)/undrawn.txt
	test -s $(DRC_WINDOWS_BAD)/undrawn.txt
	cat $(ECO_DRC_NEEDED) $(DRC_WINDOWS_BAD)/undrawn.txt > $(DRC_WINDOWS_BAD)/needed_undrawn.txt
	! $(DRC_WINDOWS) cover --needed $(DRC_WINDOWS_BAD)/needed_undrawn.txt $(ECO_DRC_RUNS) > $(DRC_WINDOWS_BAD)/undrawn.log
	cat $(DRC_WINDOWS_BAD)/undrawn.log
	grep -q '^FAIL drc windows: 1 problem$$' $(DRC_WINDOWS_BAD)/undrawn.log
	grep -qx "  tile $$(tr ' ' , < $(DRC_WINDOWS_BAD)/undrawn.txt) was drawn by no run" $(DRC_WINDOWS_BAD)/undrawn.log

	mkdir -p $(DRC_WINDOWS_BAD)/failed
	ln -s $(abspath $(FIRST_DRC_RUN))/drc $(DRC_WINDOWS_BAD)/failed/drc
	$(PYTHON_EXE) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["checks"]["drc"]["status"] = "fail"; \
	  json.dump(report, open(sys.argv[2], "w"))' $(FIRST_DRC_RUN)/report.json $(DRC_WINDOWS_BAD)/failed/report.json
	! $(DRC_WINDOWS) cover --needed $(ECO_DRC_NEEDED) $(ECO_DRC_RUNS) --run failed $(DRC_WINDOWS_BAD)/failed \
	  > $(DRC_WINDOWS_BAD)/failed.log
	cat $(DRC_WINDOWS_BAD)/failed.log
	grep -q '^FAIL drc windows: 1 problem$$' $(DRC_WINDOWS_BAD)/failed.log
	grep -qF "  seed failed: drc status is 'fail' in" $(DRC_WINDOWS_BAD)/failed.log

	mkdir -p $(DRC_WINDOWS_BAD)/short/drc
	cp $(FIRST_DRC_RUN)/report.json $(DRC_WINDOWS_BAD)/short/
	ln -s $(abspath $(FIRST_DRC_RUN))/drc/window*.gds $(DRC_WINDOWS_BAD)/short/drc/
	rm $(DRC_WINDOWS_BAD)/short/drc/window0.gds
	! $(DRC_WINDOWS) cover --needed $(ECO_DRC_NEEDED) $(ECO_DRC_RUNS) --run short $(DRC_WINDOWS_BAD)/short \
	  > $(DRC_WINDOWS_BAD)/short.log
	cat $(DRC_WINDOWS_BAD)/short.log
	grep -q '^FAIL drc windows: 1 problem$$' $(DRC_WINDOWS_BAD)/short.log
	grep -q '^  seed short: the report counts [0-9]* of [0-9]* windows, the folder holds ' $(DRC_WINDOWS_BAD)/short.log

	mkdir -p $(DRC_WINDOWS_BAD)/stray/drc
	cp $(FIRST_DRC_RUN)/report.json $(DRC_WINDOWS_BAD)/stray/
	ln -s $(abspath $(FIRST_DRC_RUN))/drc/window*.gds $(DRC_WINDOWS_BAD)/stray/drc/
	rm $(DRC_WINDOWS_BAD)/stray/drc/window0.gds
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  shapes = layout.top_cell().shapes(layout.layer(30, 0)); \
	  [shapes.insert(db.DBox(x, y, x + 0.072, y + 2.0).to_itype(layout.dbu)) for x, y in ((5.0, 5.0), (165.0, 130.0))]; \
	  layout.write(sys.argv[2])' $(FIRST_DRC_RUN)/drc/window0.gds $(DRC_WINDOWS_BAD)/stray/drc/window0.gds
	! $(DRC_WINDOWS) cover --needed $(ECO_DRC_NEEDED) $(ECO_DRC_RUNS) --run stray $(DRC_WINDOWS_BAD)/stray \
	  > $(DRC_WINDOWS_BAD)/stray.log
	cat $(DRC_WINDOWS_BAD)/stray.log
	grep -q '^FAIL drc windows: 1 problem$$' $(DRC_WINDOWS_BAD)/stray.log
	grep -q '^  seed stray: .*/window0.gds: wires span .* and fit 0 tiles (none)$$' $(DRC_WINDOWS_BAD)/stray.log
