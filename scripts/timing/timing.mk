# =============================================================================
# timing.mk : setup endpoints by unit and cause at a stage
# =============================================================================

READ_DIR    := $(BUILD)/read
READ_STAGE  ?= place
READ_SLACK  ?= 150
READ_PATHS  ?= 20
READ_TITLE  ?= Setup at SS, stage $(READ_STAGE)

# The stage's database (and its parasitics after routing) as the flow left it.
read_database = $(FLOW_BUILD)/$(if $(filter final,$(READ_STAGE)),final,$(READ_STAGE)).odb

.PHONY: setup_endpoints setup_endpoints_fails
setup_endpoints:
	@mkdir -p $(READ_DIR)
	@test -s $(read_database) || { echo "FAIL setup_endpoints: no database $(read_database)"; exit 1; }
	$(call layout,scripts/timing/setup_endpoints.tcl,$(READ_DIR)/$(READ_STAGE).log,FLOW_BUILD=$(FLOW_BUILD) \
	  FLOW_DB=$(read_database) FLOW_SPEF=$(FLOW_BUILD)/final.spef READ_STAGE=$(READ_STAGE) READ_SLACK_PS=$(READ_SLACK) \
	  READ_OUT=$(READ_DIR)/$(READ_STAGE)_ends.tsv READ_PATHS=$(READ_PATHS) READ_REPORT=$(READ_DIR)/$(READ_STAGE)_worst.rpt)
	@grep '^setup_endpoints:' $(READ_DIR)/$(READ_STAGE).log
	python3 scripts/timing/read_endpoints.py $(READ_DIR)/$(READ_STAGE)_ends.tsv "$(READ_TITLE)" > $(READ_DIR)/$(READ_STAGE)_ends.rst
	@echo "setup_endpoints: $(READ_DIR)/$(READ_STAGE)_ends.rst"

# A table with one slack made unreadable must fail.
setup_endpoints_fails:
	@mkdir -p $(READ_DIR)/bad
	awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $$1 = "n/a" } { print }' $(READ_DIR)/$(READ_STAGE)_ends.tsv > $(READ_DIR)/bad/ends.tsv
	! python3 scripts/timing/read_endpoints.py $(READ_DIR)/bad/ends.tsv bad > $(READ_DIR)/bad/ends.rst
