# =============================================================================
# buhl_la_shift.sdc : scan shift mode constraints
# =============================================================================

source constraints/clocks_shift.sdc

# Scan shift: every scan flop takes its scan input and every clock gate is
# held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc

# -----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

#                 interface   ps
array set budget {channel     5000
                  decision    5000
                  feedback    5000
                  ring        5000
                  scan        5000}

source constraints/channel.sdc
source constraints/decision.sdc
source constraints/feedback.sdc
source constraints/ring.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
