# =============================================================================
# clocks_func.sdc : core and ring clocks in functional mode
# =============================================================================

#                 name      port      period ps
create_clock -name clk      -period 889   [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# setup 3% of each period, hold 8 ps
set_clock_uncertainty -setup 26.67 [get_clocks clk]
set_clock_uncertainty -setup 300   [get_clocks ring_clk]
set_clock_uncertainty -hold  8     [get_clocks {clk ring_clk}]
