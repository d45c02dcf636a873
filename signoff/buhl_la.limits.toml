# Buhl-LA: limits of the specification (ASAP7, SS 0.63 V 100 C, hold also at FF)
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 2                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram7_64x21 = 0.6

[timing]
max_delay_ns = 0.889           # longest bound on a crossing or an asynchronous input

# clocks: uncertainty is [hold, setup], setup 3% of each period
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.02667]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port budgets: channel input from the abutting sounding processor, west
[[timing.port]]
name = ["chan_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# decision output to the scheduler across the die, east
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# ACK/NACK feedback, east
[[timing.port]]
name = ["fb_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# register ring, north
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan ports in functional mode carry no data: half the core period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# scan shift at 100 MHz: every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# external drivers and loads
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# throughput: steady-state cycles per user at twelve lanes, 21,500/12 + 600,
# from the workload's FIGURE user_cycles
[[goal]]
figure = "bench_user_cycles"
max = 2392

# outline fixed at RTL freeze: die 171.450 x 137.160 um (1.25:1), 46% at the floorplan
[[goal]]
figure = "die_area_um2"
min = 23510
max = 23520
