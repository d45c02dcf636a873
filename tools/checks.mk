# =============================================================================
# checks.mk : simulator and layout command lines of the own checks
# =============================================================================

# -----------------------------------------------------------------------------
# Simulation (Poppy)
# -----------------------------------------------------------------------------
# Four states from x. The testbench and harnesses rely on a 1 ns time unit,
# and netlist cells run as zero-delay models with their timing checks off.
# $(1) top, $(2) seed, $(3) sources and plusargs
check_simulate        = poppy sim --threads $(CHECK_THREADS) --top $(1) --seed $(2) --timescale 1ns/1ps -nospecify $(3)

# the block starts from drawn values instead of x
check_simulate_random = poppy sim --threads $(CHECK_THREADS) --top $(1) --seed $(2) --timescale 1ns/1ps -nospecify \
                        --two-state=random:$(2) --two-state-module buhl_la $(3)

# $(1) cell model file, read as a library
check_cell_library    = -v $(1)

# Net activity in SAIF from a start time in ticks (ps) to the end of the run
# $(1) file, $(2) instance path, $(3) start
check_activity        = --activity $(1) --activity-scope $(2) --activity-from $(3)

# -----------------------------------------------------------------------------
# Layout and timing (laypnr)
# -----------------------------------------------------------------------------
# $(1) script, $(2) log, $(3) environment words
check_layout = env $(3) laypnr -threads $(CHECK_THREADS) -no_splash -exit $(1) > $(2) 2>&1
