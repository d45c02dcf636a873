# =============================================================================
# hold.mk : hold slack of the flow's stages against sign-off
# =============================================================================

HOLD_WORK    ?= $(BUILD)/hold_work
HOLD_SIGNOFF ?= $(SIGNOFF_RUN_DIR)
HOLD_STAGES  := cts grt final
HOLD_MODES   := func shift
HOLD_SLACKS  := $(foreach mode,$(HOLD_MODES),$(foreach stage,$(HOLD_STAGES),$(HOLD_WORK)/$(mode)_$(stage).tsv))

.PHONY: hold_correlation

# -----------------------------------------------------------------------------
# Slack of each endpoint at each stage and mode
# -----------------------------------------------------------------------------
# $(1) mode, $(2) stage
hold_environment = FLOW_BUILD=$(FLOW_BUILD) FLOW_DB=$(FLOW_BUILD)/$(2).odb FLOW_SDC=constraints/buhl_la_$(1).sdc \
                   FLOW_SPEF=$(FLOW_BUILD)/final.spef HOLD_STAGE=$(2) HOLD_OUT=$(HOLD_WORK)/$(1)_$(2).tsv

# The databases are read as they stand and never rebuilt from here, so each
# run starts afresh and stops where a stage has not been built.
define hold_slack_rule
$(HOLD_WORK)/$(1)_$(2).tsv: FORCE
	@mkdir -p $$(@D)
	@test -f $(FLOW_BUILD)/$(2).odb || { echo "no $(FLOW_BUILD)/$(2).odb: build the layout first"; exit 1; }
	$$(call check_layout,scripts/hold_correlation.tcl,$(HOLD_WORK)/$(1)_$(2).log,$$(call hold_environment,$(1),$(2))) \
	  || { rm -f $$@; tail -20 $(HOLD_WORK)/$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HOLD_MODES),$(foreach stage,$(HOLD_STAGES),$(eval $(call hold_slack_rule,$(mode),$(stage)))))

# -----------------------------------------------------------------------------
# Tables against sign-off
# -----------------------------------------------------------------------------
hold_correlation: $(HOLD_SLACKS) scripts/hold_correlation.py
	python3 scripts/hold_correlation.py $(HOLD_WORK) $(HOLD_SIGNOFF) $(HOLD_WORK)/hold_correlation.txt
