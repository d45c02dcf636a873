# =============================================================================
# environment.sdc : port drivers, loads and on-chip variation
# =============================================================================

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so their arcs take twice the derate.
foreach macro {fakeram7_128x64 fakeregfile_64x64 fakeram7_64x21} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}
