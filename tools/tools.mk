# =============================================================================
# tools.mk : command lines of synthesis, layout, simulation and equivalence
# =============================================================================

LIB_DIR       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS    := $(foreach macro,fakeram7_128x64 fakeregfile_64x64 fakeram7_64x21,$(LIB_DIR)/$(macro).lib)
SS_CELL_LIBS  := $(foreach flavour,LVT SLVT RVT,\
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)

# -----------------------------------------------------------------------------
# Synthesis (gatesyn)
# -----------------------------------------------------------------------------
# $(1) output folder, $(2) sources, $(3) port activity (VCD)
synthesize = gatesyn tools/synth.tcl $(1) $(SYNTH_THREADS) $(3) $(2) > $(1)/synth.log 2>&1 \
             || { tail -20 $(1)/synth.log; exit 1; }

# -----------------------------------------------------------------------------
# Layout (laypnr)
# -----------------------------------------------------------------------------
# $(1) script, $(2) log, $(3) environment words
layout_run = env $(3) laypnr -threads $(FLOW_THREADS) -no_splash -exit $(1) > $(2) 2>&1
layout     = $(layout_run) || { tail -20 $(2); exit 1; }

# -----------------------------------------------------------------------------
# Simulation (Poppy)
# -----------------------------------------------------------------------------
# the workload on the RTL, dumping the ports for synthesis: $(1) VCD, $(2) cell models, $(3) sources and plusargs
port_activity = poppy sim --threads $(SYNTH_THREADS) --top port_activity --seed 1 --timescale 1ns/1ps \
                -v $(2) $(3) +activity_vcd=$(1) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
# four states: $(1) top, $(2) seed, $(3) sources and options
SIMULATE        = poppy sim --top $(1) --seed $(2) $(3)
# the module of $(4) starts from drawn values instead of x
SIMULATE_RANDOM = poppy sim --top $(1) --seed $(2) --two-state=random:$(2) --two-state-module $(4) $(3)
# scan shift on a netlist, zero delay: $(1) netlist, $(2) cell models, $(3) plusargs, $(4) log
scan_shift = poppy sim --top scan_shift_tb --seed 1 -nospecify scripts/scan_shift_tb.sv $(2) \
             $(wildcard models/*.v) $(1) $(3) > $(4) 2>&1

# -----------------------------------------------------------------------------
# Equivalence (eqcheck)
# -----------------------------------------------------------------------------
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder with its inputs one level down. The chains drive
# scan_out, which the RTL ties low, so the port leaves both designs.
EQUIVALENCE_JOB := tools/eqcheck.yaml.in

# $(1) folder, $(2) netlist, $(3) hints folder, $(4) sources
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top buhl_la $(addprefix --lib ,$(SS_CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(4) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	perl -0pe 's/,\s*scan_out\)/)/; s/\boutput \[7:0\] scan_out;/wire [7:0] scan_out;/' $(2) > $(1)/in/net.v
	cp -r $(3) $(1)/in/hints
	sed -e "s|@LIBERTY@|$(foreach lib,$(SS_CELL_LIBS) $(MACRO_LIBS),'$(lib)',)|; s|,\]|]|" \
	  $(EQUIVALENCE_JOB) > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -20 eqcheck.log; exit 1; }
endef
