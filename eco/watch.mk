# =============================================================================
# watch.mk : commit copy rules on every bench run, patched RTL
# =============================================================================

COPY_WATCH_DIR    := $(BUILD)/copy_watch
COPY_WATCH_FAULTS := copy_without_boundary finish_before_handoff

.PHONY: copy_watch copy_watch_fails

# -----------------------------------------------------------------------------
# Build on a copy of the patched sources
# -----------------------------------------------------------------------------
# Every make eco_source rewrites $(ECO_SRC), so each build takes its own copy
# of it at once, and a fault is patched into that copy only. The file lists
# come from the copy's design.json, with its paths moved to the copy.

# $(1) key path into design.json, $(2) design.json
design_list = python3 -c 'import json, sys; print("\n".join(str(item) for item in json.load(open(sys.argv[1]))$(1)))' $(2)

# $(1) folder, $(2) fault patch or nothing
define copy_watch_build
	@rm -rf $(1) && mkdir -p $(1) && cp -r $(ECO_SRC) $(1)/src
	$(if $(2),@patch -s -p4 --no-backup-if-mismatch -d $(1)/src < $(2))
	@{ $(call design_list,["files"],$(1)/src/design.json); ls $(1)/src/models/*.v; echo $(BENCH_CELLS); \
	   $(call design_list,["bench"]["files"],$(1)/src/design.json); echo eco/copy_watch_tb.sv; } \
	  | sed 's|^$(ECO_SRC)/|$(1)/src/|' > $(1)/files.f
	@echo "copy_watch: building $(1)/watch"
	@$(BENCH_VERILATOR) --top-module copy_watch_tb --Mdir $(1)/obj -o ../watch -f $(1)/files.f \
	  > $(1)/build.log 2>&1 || { grep -m 5 '%Error' $(1)/build.log; exit 1; }
endef

# -----------------------------------------------------------------------------
# Every bench run of the copy
# -----------------------------------------------------------------------------
# Each plusargs entry runs with the core clock period appended, as in make
# bench. A run passes when both verdicts are there and pass.
# $(1) folder, $(2) shell test on bench, watch and log that fails a run
define copy_watch_runs
	@$(call design_list,["bench"]["plusargs"],$(1)/src/design.json) > $(1)/runs.txt
	@period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1)/src/design.json); \
	test -s $(1)/runs.txt && test -n "$$period" || { echo "copy_watch: no bench run or clock in $(1)/src/design.json"; exit 1; }; \
	failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(1)/run.$$name.log; \
	  $(1)/watch $$args +period_ns=$$period < /dev/null > $$log 2>&1; \
	  bench=$$(grep -m 1 -E '^BENCH (PASS|FAIL)' $$log); \
	  watch=$$(grep -m 1 -E '^WATCH (PASS|FAIL)' $$log); \
	  copies=$$(grep -m 1 '^COPIES' $$log); \
	  cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  printf '%-44s %-11s %-11s %6s s  %s\n' "$$name" "$${bench:-no BENCH}" "$${watch:-no WATCH}" "$$cpu" "$${copies:-no COPIES line}"; \
	  grep -m 1 -E '^ERROR [0-9.]+ ns: ' $$log | sed 's/^/  /'; \
	  if $(2); then failed=1; fi; \
	done < $(1)/runs.txt; \
	exit $$failed
endef

# -----------------------------------------------------------------------------
# copy_watch: the patched RTL must pass the bench and the watch in every run
# -----------------------------------------------------------------------------
copy_watch: eco_source
	$(call copy_watch_build,$(COPY_WATCH_DIR)/patched,)
	$(call copy_watch_runs,$(COPY_WATCH_DIR)/patched,[ "$$bench" != "BENCH PASS" ] || [ "$$watch" != "WATCH PASS" ])

# -----------------------------------------------------------------------------
# copy_watch_fails: each fault must break one of the rules in some run
# -----------------------------------------------------------------------------
# A bench failure alone does not count, since the watch may then have seen no
# copy, and neither does a run that fails the watch on the patched RTL too.
# Only an ERROR line of a rule, in a run that the patched RTL passes, catches
# a fault.
define copy_watch_fault
	$(call copy_watch_build,$(COPY_WATCH_DIR)/$(1),eco/watch_faults/$(1).patch)
	@echo "fault $(1):"
	$(call copy_watch_runs,$(COPY_WATCH_DIR)/$(1),false)
	@for log in $(COPY_WATCH_DIR)/$(1)/run.*.log; do \
	  name=$${log#$(COPY_WATCH_DIR)/$(1)/run.}; \
	  name=$${name%.log}; \
	  error=$$(grep -m 1 -E '^ERROR [0-9.]+ ns: [a-z-]+ rule:' $$log); \
	  if [ -n "$$error" ] && grep -q '^WATCH FAIL' $$log && grep -q '^WATCH PASS' $(COPY_WATCH_DIR)/patched/run.$$name.log; then \
	    echo "  $$name: $$error"; \
	    echo "    $$(grep -m 1 '^violations' $$log)"; \
	  fi; \
	done > $(COPY_WATCH_DIR)/$(1)/caught.txt; \
	cat $(COPY_WATCH_DIR)/$(1)/caught.txt; \
	if [ -s $(COPY_WATCH_DIR)/$(1)/caught.txt ]; then \
	  echo "fault $(1) caught in $$(grep -c '^  [^ ]' $(COPY_WATCH_DIR)/$(1)/caught.txt) runs"; \
	else \
	  echo "fault $(1) passed the watch"; \
	fi | tee $(COPY_WATCH_DIR)/$(1)/verdict

endef

# Both faults run before the verdict, so that one report covers them.
copy_watch_fails: eco_source
	$(call copy_watch_build,$(COPY_WATCH_DIR)/patched,)
	@echo "patched RTL:"
	$(call copy_watch_runs,$(COPY_WATCH_DIR)/patched,false)
	$(foreach fault,$(COPY_WATCH_FAULTS),$(call copy_watch_fault,$(fault)))
	@for fault in $(COPY_WATCH_FAULTS); do \
	  grep -q "^fault $$fault caught" $(COPY_WATCH_DIR)/$$fault/verdict || exit 1; \
	done
