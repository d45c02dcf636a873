# =============================================================================
# bench.mk : testbench build and runs in Verilator
# =============================================================================

BENCH_DIR    := $(BUILD)/bench
BENCH_FILES  := tb/buhl_la_model.sv tb/buhl_la_env.sv tb/buhl_la_tb.sv
LANES_FILES  := tb/buhl_la_model.sv tb/buhl_la_env.sv tb/buhl_la_lanes_tb.sv
BENCH_PERIOD := 0.889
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
