# =============================================================================
# eco.tcl : last repairs on the routed database
# =============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
require_legal_macros

set signal_layers M2-M7
set clock_layers  M4-M7
set_routing_layers -signal $signal_layers -clock $clock_layers

proc report_misses {stage} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  unset_case_analysis [get_ports scan_en]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $stage $setup $hold $slews $caps]
}

# -----------------------------------------------------------------------------
# Timing of the routed design
# -----------------------------------------------------------------------------
# The parasitics come from the routing stage's extraction. Extracting here
# would drop the router's patches from the database.
read_spef $::env(FLOW_SPEF)
report_misses "routed"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Fillers make way, the repairs run on extracted wires, and only the nets
# that the repairs touched are routed again.
remove_fillers
global_route -start_incremental
repair_limits -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 2
# On extracted wires the gap to sign-off is under 2 ps at flops and 5 ps at
# macro pins. The flops keep 4 ps more for the parent's flat timing, which
# reads hold inside a block a few picoseconds worse.
set macro_hold_margin 2
read_constraints flow/hold_margin.sdc
repair_timing -hold -hold_margin 6
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build_dir/eco_drc.rpt -verbose 1

set antenna_violations [check_antennas -report_file $build_dir/eco_antennas.rpt]
if {$antenna_violations} {
  error "$antenna_violations antenna violations left"
}

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
require_legal_macros
require_connected_supplies
require_clean_routing $build_dir/eco_drc_check.rpt

# -----------------------------------------------------------------------------
# DEF, netlist and database
# -----------------------------------------------------------------------------
# Written ahead of the extraction, which drops the router's patches.
write_def $build_dir/final.def
set physical_only {}
foreach flavour {L R SL} {
  lappend physical_only TAPCELL_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical_only $build_dir/final.v
write_db $build_dir/final.odb

# -----------------------------------------------------------------------------
# Parasitics and reports
# -----------------------------------------------------------------------------
set extraction_rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_misses "after the repair"
report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/final_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $build_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_limits.rpt
report_design_area
report_tns -max
require_constrained $build_dir/final_check_setup.rpt
