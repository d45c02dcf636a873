# =============================================================================
# clocks_shift.sdc : core and ring clocks in scan shift
# =============================================================================

#                 name      port      period ps
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# setup 3% of each period, hold 8 ps
set_clock_uncertainty -setup 300 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8   [get_clocks {clk ring_clk}]
