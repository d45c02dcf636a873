# =============================================================================
# grt.tcl : global routing, then repair on routed estimates
# =============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
require_legal_macros

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------
# Signals and clocks stay on M2 to M7, under the M8/M9 supply mesh. A quarter
# of every layer is kept back for the detailed router's vias and pin access.
set signal_layers M2-M7
set clock_layers  M4-M7
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

global_route -verbose -congestion_report_file $build_dir/grt_congestion.rpt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Changed nets are routed again when the incremental session closes.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_limits -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
set macro_hold_margin 26
read_constraints flow/hold_margin.sdc
repair_timing -hold -hold_margin 6
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_repair.rpt

check_placement -verbose
require_legal_macros
require_connected_supplies

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/grt_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $build_dir/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/grt_limits.rpt
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
require_constrained $build_dir/grt_check_setup.rpt

# -----------------------------------------------------------------------------
# DEF and database
# -----------------------------------------------------------------------------
write_def $build_dir/grt.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build_dir/grt.v
write_db $build_dir/grt.odb
