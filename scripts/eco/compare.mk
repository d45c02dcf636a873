# =============================================================================
# compare.mk : base-layer digest and layout comparison of an ECO
# =============================================================================

DIGEST_DIR    := runs/base_digest
DIGEST_WORK   := $(BUILD)/base_digest
DIGEST_BUILD  ?= $(FLOW_BUILD)
DIGEST_ALLOW  ?=
ECO_BUILD     ?= $(BUILD)/eco
ECO_LAYERS    := M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LAYER_FILES   := --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --layers $(PLATFORM_DIR)/KLayout/asap7.lyt
TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: base_digest check_base_digest check_base_digest_fails layout_diff layout_diff_fails

# The layouts are read as they stand and never rebuilt from here, so a
# missing DEF or GDS fails the script instead of starting the flow.
base_digest_run = $(PYTHON_EXE) scripts/eco/base_digest.py $(1) $(LAYER_FILES) --versions $(DIGEST_WORK)/versions.txt
layout_diff_run = $(PYTHON_EXE) scripts/eco/layout_diff.py $(LAYER_FILES) --tech-lef $(TECH_LEF) $(1)

# -----------------------------------------------------------------------------
# Tool versions
# -----------------------------------------------------------------------------
$(DIGEST_WORK)/versions.txt: FORCE
	@mkdir -p $(@D)
	@printf 'puts "layout [ord::openroad_version]"\n' > $(DIGEST_WORK)/version.tcl
	@$(call check_layout,$(DIGEST_WORK)/version.tcl,$(DIGEST_WORK)/version.log,) || { tail -5 $(DIGEST_WORK)/version.log; exit 1; }
	@{ grep '^layout ' $(DIGEST_WORK)/version.log && echo "stream $$(klayout -v)" \
	   && $(PYTHON_EXE) -c 'import klayout.db; print("digest klayout.db", klayout.db.__version__)'; } > $@.new
	@test "$$(wc -l < $@.new)" = 3 || { echo "versions: a tool gave no version"; cat $@.new; exit 1; }
	@mv -f $@.new $@

# -----------------------------------------------------------------------------
# Digest of the base layers
# -----------------------------------------------------------------------------
base_digest: $(DIGEST_WORK)/versions.txt
	$(call base_digest_run,write --def $(FLOW_BUILD)/final.def --gds $(FLOW_BUILD)/final.gds --out $(DIGEST_DIR))

# DIGEST_BUILD=$(ECO_BUILD) DIGEST_ALLOW="$(ECO_LAYERS)" holds an ECO's
# layout to the digest outside its own metal.
check_base_digest: $(DIGEST_WORK)/versions.txt
	$(call base_digest_run,compare --def $(DIGEST_BUILD)/final.def --gds $(DIGEST_BUILD)/final.gds \
	  --digest $(DIGEST_DIR) --allow-layers "$(DIGEST_ALLOW)" --out $(DIGEST_WORK)/fresh)

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
# One placed cell moves right by one site, the first that is neither fill
# nor a tap cell, and its name goes to the file in $(2).
# $(1) DEF in, $(2) moved cell name out
move_one_cell = awk -v moved_name=$(2) \
  '/^ROW / && !site { site = $$12 } \
   /^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
   inside && !moved && $$3 !~ /^(FILLER|TAPCELL)/ && / PLACED \( / { \
     for (field = 1; field < NF; field++) if ($$field == "(") { $$(field + 1) += site; break } \
     $$0 = "    " $$0; moved = 1; print $$2 > moved_name } \
   { print }' $(1)

# One box on the top cell of a GDS. $(1) in, $(2) out, $(3) layer, $(4) datatype
add_gds_box = $(PYTHON_EXE) -c 'import sys, klayout.db as db; \
  layout = db.Layout(); layout.read(sys.argv[1]); \
  layout.top_cell().shapes(layout.layer(int(sys.argv[3]), int(sys.argv[4]))).insert(db.Box(40000, 40000, 44000, 40096)); \
  layout.write(sys.argv[2])' $(1) $(2) $(3) $(4)

# The digest must see a cell moved by one site, and a box added on M3 with
# nothing else, through a GDS that KLayout has written anew.
check_base_digest_fails: check_base_digest
	@mkdir -p $(DIGEST_WORK)/bad
	$(call move_one_cell,$(DIGEST_BUILD)/final.def,$(DIGEST_WORK)/bad/moved_cell.txt) > $(DIGEST_WORK)/bad/moved.def
	! cmp -s $(DIGEST_BUILD)/final.def $(DIGEST_WORK)/bad/moved.def
	! $(call base_digest_run,compare --def $(DIGEST_WORK)/bad/moved.def --gds $(DIGEST_BUILD)/final.gds \
	  --digest $(DIGEST_DIR) --allow-layers "$(DIGEST_ALLOW)") > $(DIGEST_WORK)/bad/moved.log
	cat $(DIGEST_WORK)/bad/moved.log
	grep -q '^FAIL base digest: ' $(DIGEST_WORK)/bad/moved.log
	test "$$(grep -c '^  was ' $(DIGEST_WORK)/bad/moved.log)" = 1
	grep -qF "  was      $$(cat $(DIGEST_WORK)/bad/moved_cell.txt)	" $(DIGEST_WORK)/bad/moved.log
	! grep -q '^differs: .* layer group' $(DIGEST_WORK)/bad/moved.log
	$(call add_gds_box,$(DIGEST_BUILD)/final.gds,$(DIGEST_WORK)/bad/box_m3.gds,30,0)
	! $(call base_digest_run,compare --def $(DIGEST_BUILD)/final.def --gds $(DIGEST_WORK)/bad/box_m3.gds \
	  --digest $(DIGEST_DIR) --allow-layers "$(DIGEST_ALLOW)") > $(DIGEST_WORK)/bad/box_m3.log
	cat $(DIGEST_WORK)/bad/box_m3.log
	grep -q '^differs: 1 layer group' $(DIGEST_WORK)/bad/box_m3.log
	grep -q '^  layer  *30/0 (M3) ' $(DIGEST_WORK)/bad/box_m3.log
	test "$$(grep -c '^differs: ' $(DIGEST_WORK)/bad/box_m3.log)" = 1

# -----------------------------------------------------------------------------
# ECO layout against its base
# -----------------------------------------------------------------------------
layout_diff:
	$(call layout_diff_run,--base-def $(FLOW_BUILD)/final.def --base-gds $(FLOW_BUILD)/final.gds \
	  --eco-def $(ECO_BUILD)/final.def --eco-gds $(ECO_BUILD)/final.gds \
	  --report $(ECO_BUILD)/layout_diff.rpt --metal-only --allow-layers "$(ECO_LAYERS)")

# A copy of the base loses the wiring of three nets (the 11th to 13th), the
# 21st net hands its first pin to the 22nd, and one cell moves by a site. The
# GDS gets one box on M3. The report must list exactly these, and the cell
# must fail the metal-only check.
DIFF_WORK := $(BUILD)/layout_diff_bad

layout_diff_fails:
	@mkdir -p $(DIFF_WORK)
	$(call move_one_cell,$(FLOW_BUILD)/final.def,$(DIFF_WORK)/moved_cell.txt) \
	| awk -v expected=$(DIFF_WORK)/nets.txt \
	  '/^NETS / { inside = 1 } /^END NETS/ { inside = 0 } \
	   inside && /^    - / { count++; strip = count >= 11 && count <= 13; if (strip) print $$2 > expected } \
	   inside && strip && /^ +(\+ ROUTED|NEW) / { if (/;[ \t]*$$/) print "      ;"; next } \
	   inside && /^    - / && count == 21 && match($$0, /\( [^ ]+ [^ ]+ \) /) { \
	     pin = substr($$0, RSTART, RLENGTH); $$0 = substr($$0, 1, RSTART - 1) substr($$0, RSTART + RLENGTH); print $$2 > expected } \
	   inside && /^    - / && count == 22 { at = index($$0, " ( "); $$0 = substr($$0, 1, at) pin substr($$0, at + 1); print $$2 > expected } \
	   { print }' > $(DIFF_WORK)/eco.def
	test "$$(wc -l < $(DIFF_WORK)/nets.txt)" = 5
	$(call add_gds_box,$(FLOW_BUILD)/final.gds,$(DIFF_WORK)/eco.gds,30,0)
	! $(call layout_diff_run,--base-def $(FLOW_BUILD)/final.def --base-gds $(FLOW_BUILD)/final.gds \
	  --eco-def $(DIFF_WORK)/eco.def --eco-gds $(DIFF_WORK)/eco.gds \
	  --report $(DIFF_WORK)/layout_diff.rpt --metal-only --allow-layers "$(ECO_LAYERS)") > $(DIFF_WORK)/layout_diff.log
	cat $(DIFF_WORK)/layout_diff.log
	grep -q '^SUMMARY nets_changed=5 nets_rewired=3 nets_reconnected=2 cells_changed=1 pins_changed=0 special_nets_changed=0 layers_changed=M3$$' \
	  $(DIFF_WORK)/layout_diff.log
	grep -q '^FAIL layout diff: 1 cells changed' $(DIFF_WORK)/layout_diff.log
	awk 'FILENAME == ARGV[1] { wanted[$$1]; next } /^Nets with changed wiring/ { part = 1 } /^Nets with changed connections/ { part = 2 } \
	     /^Cells with/ { part = 0 } part && ($$1 in wanted) { found[part]++ } \
	     END { exit !(found[1] == 3 && found[2] == 2) }' $(DIFF_WORK)/nets.txt $(DIFF_WORK)/layout_diff.rpt
	grep -qF "$$(cat $(DIFF_WORK)/moved_cell.txt) " $(DIFF_WORK)/layout_diff.rpt
