# =============================================================================
# clocks_func.sdc : core and ring clocks in functional mode
# =============================================================================

# The periods come from design.json's clocks, through periods.sdc.
source constraints/periods.sdc

#                 name      port      period ps
create_clock -name clk      -period $clk_period_ps      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period_ps [get_ports ring_clk]

# setup 26.67 ps on the core clock (the specification's least) and 3% of the
# ring clock's period, hold 8 ps
set_clock_uncertainty -setup 26.67 [get_clocks clk]
set_clock_uncertainty -setup 300   [get_clocks ring_clk]
set_clock_uncertainty -hold  8     [get_clocks {clk ring_clk}]
