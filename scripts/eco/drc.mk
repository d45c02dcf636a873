# =============================================================================
# drc.mk : sign-off DRC windows over a change and over the die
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
# far corners of the die. The whole-die cover (die_drc_fails) sets the
# DRC_FAULT_ variables and puts a seed left out in place of the undrawn
# tile, since its runs draw every tile.
DRC_WINDOWS_BAD  ?= $(BUILD)/drc_windows_bad
DRC_FAULT_SEEDS  ?= $(ECO_DRC_SEEDS)
DRC_FAULT_NEEDED ?= $(ECO_DRC_NEEDED)
DRC_FAULT_RUNS   ?= $(ECO_DRC_RUNS)
DRC_FAULT_FIRST  ?= $(call eco_drc_run,$(firstword $(ECO_DRC_SEEDS)))
DRC_FAULT_PREFIX ?= $(call eco_drc_run,)
DRC_FAULT_UNDRAWN ?= yes
FIRST_DRC_RUN     = $(DRC_FAULT_FIRST)

drc_windows_fails:
	@test -n "$(DRC_FAULT_SEEDS)" || { echo "drc_windows_fails: no seed is named"; exit 1; }
	@rm -rf $(DRC_WINDOWS_BAD) && mkdir -p $(DRC_WINDOWS_BAD)
	$(DRC_WINDOWS) cover --needed $(DRC_FAULT_NEEDED) $(DRC_FAULT_RUNS) > $(DRC_WINDOWS_BAD)/good.log
	grep -q '^PASS drc windows: ' $(DRC_WINDOWS_BAD)/good.log

	for seed in $(DRC_FAULT_SEEDS); do \
	  $(DRC_WINDOWS) drawn $(DRC_FAULT_PREFIX)$$seed --out $(DRC_WINDOWS_BAD)/drawn_$$seed.txt > /dev/null || exit 1; \
	done
ifeq ($(DRC_FAULT_UNDRAWN),yes)
	cat $(DRC_WINDOWS_BAD)/drawn_*.txt | awk '/^# grid / { columns = $$7; rows = $$8 } !/^#/ { drawn[$$1 " " $$2] } \
	  END { for (column = 0; column < columns; column++) for (row = 0; row < rows; row++) \
	    if (!((column " " row) in drawn)) { print column, row; exit } }' > $(DRC_WINDOWS_BAD)/undrawn.txt
	test -s $(DRC_WINDOWS_BAD)/undrawn.txt
	cat $(DRC_FAULT_NEEDED) $(DRC_WINDOWS_BAD)/undrawn.txt > $(DRC_WINDOWS_BAD)/needed_undrawn.txt
	! $(DRC_WINDOWS) cover --needed $(DRC_WINDOWS_BAD)/needed_undrawn.txt $(DRC_FAULT_RUNS) > $(DRC_WINDOWS_BAD)/undrawn.log
	cat $(DRC_WINDOWS_BAD)/undrawn.log
	grep -q '^FAIL drc windows: 1 problem$$' $(DRC_WINDOWS_BAD)/undrawn.log
	grep -qx "  tile $$(tr ' ' , < $(DRC_WINDOWS_BAD)/undrawn.txt) was drawn by no run" $(DRC_WINDOWS_BAD)/undrawn.log
endif

	mkdir -p $(DRC_WINDOWS_BAD)/failed
	ln -s $(abspath $(FIRST_DRC_RUN))/drc $(DRC_WINDOWS_BAD)/failed/drc
	$(PYTHON_EXE) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["checks"]["drc"]["status"] = "fail"; \
	  json.dump(report, open(sys.argv[2], "w"))' $(FIRST_DRC_RUN)/report.json $(DRC_WINDOWS_BAD)/failed/report.json
	! $(DRC_WINDOWS) cover --needed $(DRC_FAULT_NEEDED) $(DRC_FAULT_RUNS) --run failed $(DRC_WINDOWS_BAD)/failed \
	  > $(DRC_WINDOWS_BAD)/failed.log
	cat $(DRC_WINDOWS_BAD)/failed.log
	grep -q '^FAIL drc windows: 1 problem$$' $(DRC_WINDOWS_BAD)/failed.log
	grep -qF "  seed failed: drc status is 'fail' in" $(DRC_WINDOWS_BAD)/failed.log

	mkdir -p $(DRC_WINDOWS_BAD)/short/drc
	cp $(FIRST_DRC_RUN)/report.json $(DRC_WINDOWS_BAD)/short/
	ln -s $(abspath $(FIRST_DRC_RUN))/drc/window*.gds $(DRC_WINDOWS_BAD)/short/drc/
	rm $(DRC_WINDOWS_BAD)/short/drc/window0.gds
	! $(DRC_WINDOWS) cover --needed $(DRC_FAULT_NEEDED) $(DRC_FAULT_RUNS) --run short $(DRC_WINDOWS_BAD)/short \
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
	! $(DRC_WINDOWS) cover --needed $(DRC_FAULT_NEEDED) $(DRC_FAULT_RUNS) --run stray $(DRC_WINDOWS_BAD)/stray \
	  > $(DRC_WINDOWS_BAD)/stray.log
	cat $(DRC_WINDOWS_BAD)/stray.log
	grep -q '^FAIL drc windows: 1 problem$$' $(DRC_WINDOWS_BAD)/stray.log
	grep -q '^  seed stray: .*/window0.gds: wires span .* and fit 0 tiles (none)$$' $(DRC_WINDOWS_BAD)/stray.log

# =============================================================================
# Every window of the die
# =============================================================================
# Sign-off's drc check runs the deck on 51 of the die's 252 windows, and its
# draw favours windows that hold more wiring, so a tile with almost none
# (over the SRAM macros, in the die's corners) comes up in about one run in
# 175. DIE_DRC_SEEDS were chosen from 763 probes of release 2.1's
# layout so that their windows hold all 252 tiles of this outline's grid
# (runs/drc_every_window.rst). The list was chosen for that grid, but the
# draw also depends on the wiring, so it is known to hold only for the
# layouts that it has run on. The cover check therefore reads the windows
# of every run again, and fails on a tile left undrawn and on a run whose
# die has another window count than DIE_DRC_TILES.
DIE_DRC_TILES    := 252
DIE_DRC_SEEDS    ?= 3 22 25 27 37 39 42 80 81 87 90 101 110 123 130 140 146 155 184 186 \
                    199 302 357 381 408 424 461 496 637 3049
DIE_DRC_CORES    ?= 2
DIE_DRC_PARALLEL ?= 7
DIE_DRC_DIR      ?= $(BUILD)/die_drc
DIE_DRC_KEEP     ?= no
DIE_DRC_LAYOUTS  := base $(if $(ECO_CONFIG),eco)
DIE_DRC_PROBES   ?= $(shell seq 1 1500)
DIE_DRC_PROBE_PARALLEL ?= 13

die_drc_config_base := $(SIGNOFF_CONFIG)
die_drc_config_eco   = $(ECO_CONFIG)
die_drc_def_base     = $(FLOW_BUILD)/final.def
die_drc_def_eco      = $(ECO_DIR)/final.def

# Named apart from MAKE, so that make -n prints the runs instead of starting them
DIE_DRC_MAKE = $(MAKE) --no-print-directory

# layout, seed
die_drc_run  = $(DIE_DRC_DIR)/$(1)_$(2)
die_drc_runs = $(foreach seed,$(DIE_DRC_SEEDS),--run $(seed) $(call die_drc_run,$(1),$(seed)))

.PHONY: die_drc die_drc_every die_drc_probe die_drc_check die_drc_fails

# -----------------------------------------------------------------------------
# Tile lists and seed probe
# -----------------------------------------------------------------------------
die_drc_every:
	@mkdir -p $(DIE_DRC_DIR)
	@for layout in $(DIE_DRC_LAYOUTS); do \
	  def=$$( [ $$layout = eco ] && echo $(die_drc_def_eco) || echo $(die_drc_def_base) ); \
	  $(DRC_WINDOWS) every --def $$def --out $(DIE_DRC_DIR)/every_$$layout.txt || exit 1; \
	done

# Probes of one layout (DIE_DRC_LAYOUT) are kept in its folder, so that a
# longer list of probes goes on from the last.
DIE_DRC_LAYOUT ?= $(lastword $(DIE_DRC_LAYOUTS))

die_drc_probe: die_drc_every
	$(DRC_WINDOWS) probe --config $(die_drc_config_$(DIE_DRC_LAYOUT)) --needed $(DIE_DRC_DIR)/every_$(DIE_DRC_LAYOUT).txt \
	  --seeds $(DIE_DRC_PROBES) --work $(DIE_DRC_DIR)/probe_$(DIE_DRC_LAYOUT) --cores 1 --parallel $(DIE_DRC_PROBE_PARALLEL)

# -----------------------------------------------------------------------------
# DRC runs of every seed on every layout
# -----------------------------------------------------------------------------
# The runs of both layouts share one pool of DIE_DRC_PARALLEL runs of
# DIE_DRC_CORES threads each. Every run goes to the end before a failed
# one fails the target, and the window files are kept for the checks.
# DIE_DRC_KEEP=yes keeps a finished run whose report names the layout's
# DEF and GDS as they are now by their hashes.
die_drc: die_drc_every
	@test -n "$(DIE_DRC_SEEDS)" || { echo "die_drc: DIE_DRC_SEEDS names no seed"; exit 1; }
	@start=$$(date +%s); runs=0; \
	for layout in $(DIE_DRC_LAYOUTS); do \
	  if [ $$layout = eco ]; then config=$(die_drc_config_eco); def=$(die_drc_def_eco); else config=$(die_drc_config_base); def=$(die_drc_def_base); fi; \
	  for seed in $(DIE_DRC_SEEDS); do echo "$$layout $$config $$seed $$def $${def%.def}.gds"; done; \
	done | xargs -P $(DIE_DRC_PARALLEL) -L 1 sh -c \
	  'out=$(DIE_DRC_DIR)/$$0_$$2; \
	   if [ "$(DIE_DRC_KEEP)" = yes ] && $(DRC_WINDOWS) current $$out --file $$3 --file $$4 > /dev/null; then \
	     echo "$$0 seed $$2: kept, $$(tail -n 1 $$out.log | cut -d " " -f 1-3)"; exit 0; fi; \
	   signoff run $$1 --only drc -j $(DIE_DRC_CORES) --seed $$2 --out $$out > $$out.log 2>&1; \
	   status=$$?; echo "$$0 seed $$2: $$(tail -n 1 $$out.log | cut -d " " -f 1-3)"; exit $$status' || runs=$$?; \
	echo "die_drc: $$(( $$(date +%s) - start )) s for $(words $(DIE_DRC_SEEDS)) seeds on $(DIE_DRC_LAYOUTS)"; \
	$(DIE_DRC_MAKE) die_drc_check && [ $$runs = 0 ] || { echo "die_drc: failed"; exit 1; }

die_drc_check:
	@failed=""; for layout in $(DIE_DRC_LAYOUTS); do \
	  runs=""; for seed in $(DIE_DRC_SEEDS); do runs="$$runs --run $$seed $(DIE_DRC_DIR)/$${layout}_$$seed"; done; \
	  $(DRC_WINDOWS) cover --needed $(DIE_DRC_DIR)/every_$$layout.txt --tiles $(DIE_DRC_TILES) $$runs \
	    --out $(DIE_DRC_DIR)/cover_$$layout.txt > $(DIE_DRC_DIR)/cover_$$layout.log || failed="$$failed cover_$$layout"; \
	  def=$$( [ $$layout = eco ] && echo $(die_drc_def_eco) || echo $(die_drc_def_base) ); \
	  $(DRC_WINDOWS) markers --needed $(DIE_DRC_DIR)/every_$$layout.txt --def $$def $$runs \
	    --out $(DIE_DRC_DIR)/markers_$$layout.txt > $(DIE_DRC_DIR)/markers_$$layout.log || failed="$$failed markers_$$layout"; \
	  echo "$$layout: $$(grep -E '^(PASS|FAIL)' $(DIE_DRC_DIR)/cover_$$layout.log | head -n 1)"; \
	  grep -E '^ ' $(DIE_DRC_DIR)/cover_$$layout.log | head -n 20; \
	  echo "$$layout: $$(grep -E '^(PASS|FAIL)' $(DIE_DRC_DIR)/markers_$$layout.log | head -n 1)"; \
	done; \
	[ -z "$$failed" ] || { echo "die_drc_check: failed:$$failed"; exit 1; }

# -----------------------------------------------------------------------------
# Planted faults of the whole-die cover
# -----------------------------------------------------------------------------
# The planted faults of the change's cover, on the last layout's runs; then
# the cover without a seed that alone drew some tile, a seed list chosen
# for another die, and a run whose deck found a judged marker must each
# fail.
DIE_DRC_BAD        := $(BUILD)/die_drc_bad
DIE_DRC_FAULT_RUNS  = $(call die_drc_runs,$(DIE_DRC_LAYOUT))
DIE_DRC_FAULT_EVERY = $(DIE_DRC_DIR)/every_$(DIE_DRC_LAYOUT).txt

die_drc_fails:
	@test -n "$(DIE_DRC_SEEDS)" || { echo "die_drc_fails: DIE_DRC_SEEDS names no seed"; exit 1; }
	$(MAKE) --no-print-directory drc_windows_fails DRC_WINDOWS_BAD=$(DIE_DRC_BAD) DRC_FAULT_UNDRAWN=no \
	  DRC_FAULT_SEEDS="$(DIE_DRC_SEEDS)" DRC_FAULT_NEEDED=$(DIE_DRC_FAULT_EVERY) DRC_FAULT_RUNS="$(DIE_DRC_FAULT_RUNS)" \
	  DRC_FAULT_FIRST=$(call die_drc_run,$(DIE_DRC_LAYOUT),$(firstword $(DIE_DRC_SEEDS))) \
	  DRC_FAULT_PREFIX=$(call die_drc_run,$(DIE_DRC_LAYOUT),)

	pick=$$(awk 'FNR == 1 { seed = FILENAME; sub(/.*drawn_/, "", seed); sub(/\.txt$$/, "", seed) } \
	  !/^#/ { drawer[$$1 "," $$2] = seed; count[$$1 "," $$2]++ } \
	  END { for (tile in count) if (count[tile] == 1) sole[drawer[tile]]++; \
	        for (seed in sole) if (best == "" || sole[seed] < sole[best]) best = seed; \
	        if (best != "") print best, sole[best] }' $(DIE_DRC_BAD)/drawn_*.txt); \
	set -- $$pick; seed=$$1; sole=$$2; \
	test -n "$$seed" || { echo "die_drc_fails: no tile is drawn by one seed alone"; exit 1; }; \
	echo "die_drc_fails: seed $$seed left out, which alone drew $$sole tiles"; \
	runs=""; for other in $(DIE_DRC_SEEDS); do [ $$other = $$seed ] || runs="$$runs --run $$other $(call die_drc_run,$(DIE_DRC_LAYOUT),$$other)"; done; \
	! $(DRC_WINDOWS) cover --needed $(DIE_DRC_FAULT_EVERY) --tiles $(DIE_DRC_TILES) $$runs > $(DIE_DRC_BAD)/left_out.log; \
	grep -E '^(FAIL|  )' $(DIE_DRC_BAD)/left_out.log; \
	grep -qE "^FAIL drc windows: $$sole problems?$$" $(DIE_DRC_BAD)/left_out.log; \
	test $$(grep -cE '^  tile [0-9]+,[0-9]+ was drawn by no run$$' $(DIE_DRC_BAD)/left_out.log) = $$sole

	! $(DRC_WINDOWS) cover --needed $(DIE_DRC_FAULT_EVERY) --tiles 250 $(DIE_DRC_FAULT_RUNS) > $(DIE_DRC_BAD)/tiles.log
	grep -q '^FAIL drc windows: $(words $(DIE_DRC_SEEDS)) problems$$' $(DIE_DRC_BAD)/tiles.log
	grep -q "^  seed $(firstword $(DIE_DRC_SEEDS)): the report's die has $(DIE_DRC_TILES) windows, the seed list was chosen for 250$$" $(DIE_DRC_BAD)/tiles.log

	mkdir -p $(DIE_DRC_BAD)/judged/drc
	first=$(call die_drc_run,$(DIE_DRC_LAYOUT),$(firstword $(DIE_DRC_SEEDS))); \
	$(PYTHON_EXE) -c 'import json, sys; report = json.load(open(sys.argv[1])); drc = report["checks"]["drc"]; \
	  drc["status"] = "fail"; drc["items"].append({"name": "rule/M2.S.1", "status": "fail", "text": "1 marker"}); \
	  json.dump(report, open(sys.argv[2], "w"))' $$first/report.json $(DIE_DRC_BAD)/judged/report.json; \
	{ cat $$first/drc/violations.txt; echo "M2.S.1 80.0 60.0 80.1 60.02"; } > $(DIE_DRC_BAD)/judged/drc/violations.txt
	! $(DRC_WINDOWS) markers --needed $(DIE_DRC_FAULT_EVERY) $(DIE_DRC_FAULT_RUNS) --run judged $(DIE_DRC_BAD)/judged \
	  > $(DIE_DRC_BAD)/judged.log
	grep -A3 '^violations: ' $(DIE_DRC_BAD)/judged.log
	grep -q '^violations: 1 in rules M2.S.1$$' $(DIE_DRC_BAD)/judged.log
	grep -q '^  M2.S.1 layer M2 at ' $(DIE_DRC_BAD)/judged.log
