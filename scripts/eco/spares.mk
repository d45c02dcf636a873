# =============================================================================
# spares.mk : spare-cell record of the base and spares used by an ECO
# =============================================================================

SPARE_REPORT := python3 scripts/eco/spare_report.py
SPARE_WORK   := $(BUILD)/spare_report
ECO_DIR      ?= $(BUILD)/eco
BASE_BUILD   ?= $(FLOW_BUILD)

.PHONY: spare_report eco_spare_report spare_report_fails

# The DEFs are read as they stand and never rebuilt from here, so a missing
# DEF fails the script instead of starting the flow.
spare_report:
	$(SPARE_REPORT) base --def $(FLOW_BUILD)/final.def --out runs/spare_cells.rst

eco_spare_report:
	$(SPARE_REPORT) eco --def $(ECO_DIR)/final.def --base-def $(BASE_BUILD)/final.def \
	  --out $(ECO_DIR)/spares_used.rst

# -----------------------------------------------------------------------------
# Planted fault
# -----------------------------------------------------------------------------
# The first logic-spare input on the first tie net moves to the first other
# net of the DEF. Base mode must refuse that one pin and write no record.
spare_report_fails:
	@mkdir -p $(SPARE_WORK)
	@rm -f $(SPARE_WORK)/moved_input.rst
	grep -m1 -E '^ +- spare_[a-z]+_[0-9]+_tie_lo ' $(FLOW_BUILD)/final.def \
	  | grep -oE '\( spare_[a-z]+_[0-9]+_[a-z0-9]+_[0-9]+ [A-Z0-9]+ \)' | head -1 > $(SPARE_WORK)/moved_pin.txt
	test -s $(SPARE_WORK)/moved_pin.txt
	awk -v pin="$$(cat $(SPARE_WORK)/moved_pin.txt)" -v net_file=$(SPARE_WORK)/moved_net.txt \
	  '/^NETS / { inside = 1 } /^END NETS/ { inside = 0 } \
	   inside && !removed && /^ +- spare_[a-z]+_[0-9]+_tie_lo / && (at = index($$0, pin " ")) { \
	     $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin) + 1); removed = 1 } \
	   inside && !added && /^ +- / && $$2 !~ /^spare_/ { \
	     $$0 = "    - " $$2 " " pin substr($$0, index($$0, $$2) + length($$2)); added = 1; print $$2 > net_file } \
	   { print } END { exit !(removed && added) }' $(FLOW_BUILD)/final.def > $(SPARE_WORK)/moved_input.def
	! $(SPARE_REPORT) base --def $(SPARE_WORK)/moved_input.def --out $(SPARE_WORK)/moved_input.rst \
	  > $(SPARE_WORK)/moved_input.log
	cat $(SPARE_WORK)/moved_input.log
	grep -q '^FAIL spare cells not free in the base: 1 found$$' $(SPARE_WORK)/moved_input.log
	instance_pin=$$(awk '{ print $$2 "/" $$3 }' $(SPARE_WORK)/moved_pin.txt); \
	  grep -qF "  $$instance_pin is on $$(cat $(SPARE_WORK)/moved_net.txt), not " $(SPARE_WORK)/moved_input.log
	test ! -e $(SPARE_WORK)/moved_input.rst
