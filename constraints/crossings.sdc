# =============================================================================
# crossings.sdc : bounds on paths between the clock domains
# =============================================================================

# One functional core period from launch to capture, whatever the clock
# trees do, in both modes
source constraints/periods.sdc
set crossing_bound $clk_period_ps

# -----------------------------------------------------------------------------
# Commit handshake
# -----------------------------------------------------------------------------
set commit_request_sync [get_pins {u_commit_core.u_request_sync.stage1*/D}]
set commit_ack_sync     [get_pins {u_commit_ring.u_ack_sync.stage1*/D}]

# The commit request enters the core through a two-stage synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $commit_request_sync
# The request has no phase relation to the core clock.
set_false_path -hold -from [get_clocks ring_clk] -to $commit_request_sync

# The acknowledge returns to the ring through a two-stage synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $commit_ack_sync
# The acknowledge has no phase relation to the ring clock.
set_false_path -hold -from [get_clocks clk] -to $commit_ack_sync

# -----------------------------------------------------------------------------
# Staged table into the active table
# -----------------------------------------------------------------------------
set active_table [get_pins -of_objects [get_cells {u_active.tbl_cal* u_active.tbl_thr* u_active.step*}] -filter "name == D"]

# The staged table is held still while the synchronized request is high, and
# the core copies it only then, so the bus needs one core period at most.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $active_table
# The staged table is stable across the copy, so no hold relation exists.
set_false_path -hold -from [get_clocks ring_clk] -to $active_table

# -----------------------------------------------------------------------------
# Core status read back over the ring
# -----------------------------------------------------------------------------
set status_sync [get_pins {u_commit_ring.u_valid_sync.stage1*/D u_commit_ring.u_core_reset_sync.stage1*/D}]

# Table-valid and core-reset flags reach the ring through two-stage synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $status_sync
# The flags have no phase relation to the ring clock.
set_false_path -hold -from [get_clocks clk] -to $status_sync

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# The zero delays only tie each reset port to its domain. The bound below
# covers every path from them.
set_input_delay 0 {*}$core_arrival [get_ports rst_n]
set_input_delay 0 {*}$ring_arrival [get_ports ring_rst_n]

# Each reset is asserted asynchronously and released through the two-stage
# synchronizer of its domain, so only a bound on the wire is needed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The resets come from outside with no phase relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
