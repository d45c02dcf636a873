# =============================================================================
# buhl_la_func.sdc : functional mode constraints
# =============================================================================

source constraints/clocks_func.sdc

# Scan shift is off in functional operation; the clock gates' test enables
# and the scan flops' select pins then hold still.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc

# -----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

#                 interface   ps
array set budget {channel     360
                  decision    450
                  feedback    400
                  ring        4500
                  scan        445}

source constraints/channel.sdc
source constraints/decision.sdc
source constraints/feedback.sdc
source constraints/ring.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
