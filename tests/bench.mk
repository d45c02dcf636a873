# =============================================================================
# bench.mk : testbench build and runs in Verilator
# =============================================================================

BENCH_DIR    := $(BUILD)/bench
BENCH_FILES  := tb/buhl_la_model.sv tb/buhl_la_env.sv tb/buhl_la_tb.sv
LANES_FILES  := tb/buhl_la_model.sv tb/buhl_la_env.sv tb/buhl_la_lanes_tb.sv
# the core clock's period, from design.json's clocks
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
$(if $(BENCH_PERIOD),,$(error bench.mk: design.json gives no core clock period))
BENCH_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# design files in the order that design.json gives, macro models after them
DESIGN_LISTED := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DESIGN_FILES  := $(if $(strip $(DESIGN_LISTED)),$(DESIGN_LISTED),rtl/buhl_la_pkg.sv $(filter-out rtl/buhl_la_pkg.sv,$(wildcard rtl/*.sv))) \
                 $(filter-out $(DESIGN_LISTED),$(wildcard models/*.v))

# same options and C++ optimisation as the sign-off runs, so run times compare
BENCH_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps \
                   --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                   -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# -----------------------------------------------------------------------------
# bench: every plusargs entry of design.json, with the core clock period
# -----------------------------------------------------------------------------

.PHONY: bench bench-build lanes

$(BENCH_DIR)/runs.txt: design.json
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' > $@

bench-build: $(BENCH_DIR)/obj/bench

$(BENCH_DIR)/obj/bench: $(DESIGN_FILES) $(BENCH_FILES) design.json
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --top-module buhl_la_tb --Mdir $(BENCH_DIR)/obj -o bench \
	  $(DESIGN_FILES) $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || \
	  { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_DIR)/obj/bench $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  $< $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/run.$$name.log 2>&1; \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^$$' $(BENCH_DIR)/run.$$name.log | tail -n 1); \
	  cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(BENCH_DIR)/run.$$name.log); \
	  printf '%-34s %-11s %6s s\n' "$$name" "$$verdict" "$$cpu"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed

# -----------------------------------------------------------------------------
# lanes: a short workload at the other legal lane counts
# -----------------------------------------------------------------------------

LANES_COUNTS := 4 8

lanes: $(foreach count,$(LANES_COUNTS),$(BENCH_DIR)/lanes$(count)/bench)
	@failed=0; \
	for count in $(LANES_COUNTS); do \
	  $(BENCH_DIR)/lanes$$count/bench +test=workload +users=5 +lanes=$$count +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/lanes$$count/run.log 2>&1; \
	  grep -e 'cycles per user' -e '^ERROR' $(BENCH_DIR)/lanes$$count/run.log; \
	  grep -q '^BENCH PASS' $(BENCH_DIR)/lanes$$count/run.log || failed=1; \
	done; \
	exit $$failed

$(BENCH_DIR)/lanes%/bench: $(DESIGN_FILES) $(LANES_FILES) design.json
	@mkdir -p $(BENCH_DIR)/lanes$*
	$(BENCH_VERILATOR) --top-module buhl_la_lanes_tb -GLANES=$* --Mdir $(BENCH_DIR)/lanes$*/obj -o ../bench \
	  $(DESIGN_FILES) $(BENCH_CELLS) $(LANES_FILES) > $(BENCH_DIR)/lanes$*/build.log 2>&1 || \
	  { grep -m 5 '%Error' $(BENCH_DIR)/lanes$*/build.log; exit 1; }

# -----------------------------------------------------------------------------
# Mutants that the bench cannot see at the ports
# -----------------------------------------------------------------------------
# $(1) folder that receives a copy of rtl/, $(2) patch
define patched_rtl
	rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/rtl
	patch -s -p1 -d $(1) < $(2)
endef

# -----------------------------------------------------------------------------
# clock_watch: gated clocks and SINR read registers in the workload run
# -----------------------------------------------------------------------------
# The power-only mutants change no port, so a wrapper of the bench looks inside
# the RTL. Each mutant in WATCH_MUTANTS passes the bench and must fail here.
WATCH_DIR     := $(BUILD)/clock_watch
WATCH_FILES   := $(BENCH_FILES) tests/mutants/clock_watch_tb.sv
WATCH_RUN     := $(shell python3 -c 'import json; print(next(run for run in json.load(open("design.json"))["bench"]["plusargs"] if "test=workload" in run))')
WATCH_MUTANTS := sinr_read_register sinr_macro_gate search_branch_gate front_branch_gate \
                 search_cal_load search_lane_load search_tree_load search_table_enable

.PHONY: clock_watch clock_watch_fails

# $(1) folder, $(2) design files
define watch_build
	@mkdir -p $(1)
	$(BENCH_VERILATOR) --top-module clock_watch_tb --Mdir $(1)/obj -o ../watch \
	  $(2) $(BENCH_CELLS) $(WATCH_FILES) > $(1)/build.log 2>&1 || \
	  { grep -m 5 '%Error' $(1)/build.log; exit 1; }
endef

# $(1) folder
watch_run = $(1)/watch $(WATCH_RUN) +period_ns=$(BENCH_PERIOD) > $(1)/run.log 2>&1

$(WATCH_DIR)/watch: $(DESIGN_FILES) $(WATCH_FILES) design.json
	$(call watch_build,$(WATCH_DIR),$(DESIGN_FILES))

clock_watch: $(WATCH_DIR)/watch
	@$(call watch_run,$(WATCH_DIR)); \
	  grep -e '^ERROR' -e '^idle window' -e '^CLOCKS' -e '^BENCH' $(WATCH_DIR)/run.log; \
	  grep -q '^BENCH PASS' $(WATCH_DIR)/run.log && grep -q '^CLOCKS PASS' $(WATCH_DIR)/run.log

define watch_mutant
$(WATCH_DIR)/$(1)/watch: tests/mutants/$(1).patch $(DESIGN_FILES) $(WATCH_FILES) design.json
	$$(call patched_rtl,$(WATCH_DIR)/$(1),tests/mutants/$(1).patch)
	$$(call watch_build,$(WATCH_DIR)/$(1),$$(patsubst rtl/%,$(WATCH_DIR)/$(1)/rtl/%,$$(DESIGN_FILES)))
endef

$(foreach mutant,$(WATCH_MUTANTS),$(eval $(call watch_mutant,$(mutant))))

clock_watch_fails: $(foreach mutant,$(WATCH_MUTANTS),$(WATCH_DIR)/$(mutant)/watch)
	@failed=0; \
	for mutant in $(WATCH_MUTANTS); do \
	  $(call watch_run,$(WATCH_DIR)/$$mutant); \
	  bench=$$(grep -m 1 -e '^BENCH' $(WATCH_DIR)/$$mutant/run.log); \
	  watch=$$(grep -m 1 -e '^CLOCKS' $(WATCH_DIR)/$$mutant/run.log); \
	  printf '%-20s %-11s %s: %s\n' "$$mutant" "$$bench" "$$watch" "$$(grep -m 1 '^ERROR' $(WATCH_DIR)/$$mutant/run.log)"; \
	  [ "$$bench" = "BENCH PASS" ] && case "$$watch" in "CLOCKS FAIL"*) ;; *) failed=1 ;; esac || failed=1; \
	done; \
	exit $$failed

# -----------------------------------------------------------------------------
# mutant_proofs: a survivor proved to change no output
# -----------------------------------------------------------------------------
# Each entry names a patch in tests/mutants/ and the module that it changes.
# The module and its mutant are proved alike at every output, from a start of
# zeros, by property directed reachability on a miter. The equivalence checker
# of the flow leaves such a mutant undecided, because no relation between the
# two sets of registers holds in every state, so the open prover stands in.
# Only a proof passes, so a time limit or a crash fails. PROOF_UNEQUAL must end
# in a counterexample.
PROOF_DIR     := $(BUILD)/mutant_proofs
PROOF_SECONDS := 300
PROOF_EQUAL   := rating_read_index:buhl_la_rating
PROOF_UNEQUAL := rating_read_start:buhl_la_rating

.PHONY: mutant_proofs mutant_proofs_fails

# $(1) patch, $(2) module
define mutant_proof
	$(call patched_rtl,$(PROOF_DIR)/$(1),tests/mutants/$(1).patch)
	@$(call module_reference,$(PROOF_DIR)/$(1)/design.v,$(2),rtl/buhl_la_pkg.sv rtl/$(2).sv)
	@$(call module_reference,$(PROOF_DIR)/$(1)/mutant.v,$(2),$(PROOF_DIR)/$(1)/rtl/buhl_la_pkg.sv $(PROOF_DIR)/$(1)/rtl/$(2).sv)
	cd $(PROOF_DIR)/$(1) && yosys -q -l miter.log -s $(ROOT)/tests/mutants/miter.ys > miter.out 2>&1 \
	  || { tail -5 miter.out; exit 1; }
	cd $(PROOF_DIR)/$(1) && { timeout $(PROOF_SECONDS) yosys-abc \
	  -c 'read_aiger miter.aig; strash; scorr; pdr -T $(PROOF_SECONDS); print_status' > proof.log 2>&1; \
	  echo "exit $$?" >> proof.log; }
	@printf '%-20s %s\n' $(1) "$$(grep -h -m 1 -e '^Property' -e 'was asserted' $(PROOF_DIR)/$(1)/proof.log || echo 'no verdict')"
endef

proof_name   = $(word 1,$(subst :, ,$(1)))
proof_module = $(word 2,$(subst :, ,$(1)))

mutant_proofs:
	$(foreach entry,$(PROOF_EQUAL),$(call mutant_proof,$(call proof_name,$(entry)),$(call proof_module,$(entry))))
	@for entry in $(PROOF_EQUAL); do \
	  grep -q '^Property proved' $(PROOF_DIR)/$${entry%%:*}/proof.log && \
	    grep -q '^exit 0' $(PROOF_DIR)/$${entry%%:*}/proof.log || exit 1; \
	done

mutant_proofs_fails:
	$(foreach entry,$(PROOF_UNEQUAL),$(call mutant_proof,$(call proof_name,$(entry)),$(call proof_module,$(entry))))
	@for entry in $(PROOF_UNEQUAL); do \
	  grep -q 'was asserted in frame' $(PROOF_DIR)/$${entry%%:*}/proof.log || exit 1; \
	done

# -----------------------------------------------------------------------------
# enable_proofs: an enable proved to change no output of the search core
# -----------------------------------------------------------------------------
# The search control, crossbar, lanes and tree (tests/proofs/search_core.sv)
# are proved alike at every output, from a start of zeros, with and without
# a patch that loads a register in every cycle. Signal correspondence over
# two frames pairs the registers of the two copies, since the calibration
# copy equals its source one cycle after any launch, and what is left is a
# check without registers. The enables of the lane and tree stages and of
# the table leave registers holding, which no such pairing covers, so the
# bench and the interface rules carry them. ENABLE_UNEQUAL must end in a
# counterexample.
ENABLE_PROOF_DIR   := $(BUILD)/enable_proofs
ENABLE_PROOF_FILES := $(addprefix rtl/,buhl_la_pkg.sv buhl_la_search.sv buhl_la_search_read.sv buhl_la_search_table.sv \
                        buhl_la_crossbar.sv buhl_la_lane.sv buhl_la_tree.sv)
ENABLE_EQUAL       := search_cal_load
ENABLE_UNEQUAL     := search_cal_never

.PHONY: enable_proofs enable_proofs_fails

# $(1) patch, $(2) prover commands after the pairing
define enable_proof
	$(call patched_rtl,$(ENABLE_PROOF_DIR)/$(1),tests/mutants/$(1).patch)
	@$(call module_reference,$(ENABLE_PROOF_DIR)/$(1)/design.v,buhl_la_search_core,$(ENABLE_PROOF_FILES) tests/proofs/search_core.sv)
	@$(call module_reference,$(ENABLE_PROOF_DIR)/$(1)/mutant.v,buhl_la_search_core,$(patsubst rtl/%,$(ENABLE_PROOF_DIR)/$(1)/rtl/%,$(ENABLE_PROOF_FILES)) tests/proofs/search_core.sv)
	cd $(ENABLE_PROOF_DIR)/$(1) && yosys -q -l miter.log -s $(ROOT)/tests/mutants/miter.ys > miter.out 2>&1 \
	  || { tail -5 miter.out; exit 1; }
	cd $(ENABLE_PROOF_DIR)/$(1) && { timeout $(PROOF_SECONDS) yosys-abc \
	  -c 'read_aiger miter.aig; strash; scorr -F 2; $(2); print_status' > proof.log 2>&1; \
	  echo "exit $$?" >> proof.log; }
	@printf '%-20s %s\n' $(1) "$$(grep -h -m 1 -e '^UNSATISFIABLE' -e 'was asserted' -e '^Status' $(ENABLE_PROOF_DIR)/$(1)/proof.log || echo 'no verdict')"
endef

enable_proofs:
	$(foreach patch,$(ENABLE_EQUAL),$(call enable_proof,$(patch),dprove -T $(PROOF_SECONDS)))
	@for patch in $(ENABLE_EQUAL); do \
	  grep -q '^Status = 1 ' $(ENABLE_PROOF_DIR)/$$patch/proof.log && \
	    grep -q '^exit 0' $(ENABLE_PROOF_DIR)/$$patch/proof.log || exit 1; \
	done

enable_proofs_fails:
	$(foreach patch,$(ENABLE_UNEQUAL),$(call enable_proof,$(patch),bmc3 -F 60 -T $(PROOF_SECONDS)))
	@for patch in $(ENABLE_UNEQUAL); do \
	  grep -q 'was asserted in frame' $(ENABLE_PROOF_DIR)/$$patch/proof.log || exit 1; \
	done
