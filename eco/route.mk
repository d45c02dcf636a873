# =============================================================================
# route.mk : metal ECO wiring routed with every other net held
# =============================================================================

ECO_ROUTE_DIR ?= $(BUILD)/eco_route
OUT_DEF       ?= $(ECO_ROUTE_DIR)/spliced.def
OUT_GDS       ?= $(basename $(OUT_DEF)).gds
ECO_ROUTE_ENV  = ECO_BUILD=$(ECO_ROUTE_DIR) ECO_CHANGED_NETS=$(CHANGED_NETS)

.PHONY: eco_route eco_route_gds

eco_route: $(OUT_DEF)
eco_route_gds: $(OUT_GDS)

# -----------------------------------------------------------------------------
# Scratch route, splice and read-back
# -----------------------------------------------------------------------------
# PATCH_DEF holds the changed connections, and CHANGED_NETS lists the changed
# nets one a line, named as in the DEF. Their wiring is routed anew, and any
# that PATCH_DEF has on them is dropped. The read-back checks the spliced DEF
# whole, with every net regular again.
$(OUT_DEF): $(PATCH_DEF) $(CHANGED_NETS) eco/route_patch.tcl eco/splice_def.py
	@test -n "$(PATCH_DEF)" && test -n "$(CHANGED_NETS)" \
	  || { echo "eco_route: give PATCH_DEF=FILE and CHANGED_NETS=FILE"; exit 1; }
	@mkdir -p $(ECO_ROUTE_DIR) $(@D)
	$(call layout,eco/route_patch.tcl,$(ECO_ROUTE_DIR)/route.log,$(ECO_ROUTE_ENV) ECO_PATCH_DEF=$(PATCH_DEF))
	python3 eco/splice_def.py splice $(PATCH_DEF) $(ECO_ROUTE_DIR)/route.def $(CHANGED_NETS) $@
	python3 eco/splice_def.py check $(PATCH_DEF) $@ $(CHANGED_NETS)
	$(call layout,eco/route_patch.tcl,$(ECO_ROUTE_DIR)/check.log,$(ECO_ROUTE_ENV) ECO_PATCH_DEF=$@ ECO_CHECK_ONLY=1)
	@grep -h "^route_patch:" $(ECO_ROUTE_DIR)/route.log $(ECO_ROUTE_DIR)/check.log

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
$(OUT_GDS): $(OUT_DEF) flow/stream.py
	klayout -zz -r flow/stream.py -rd def_file=$< -rd gds_file=$@ > $(ECO_ROUTE_DIR)/stream.log 2>&1 \
	  || { tail -20 $(ECO_ROUTE_DIR)/stream.log; exit 1; }
