# =============================================================================
# final.tcl : database, netlist, parasitics and timing of the ECO
# =============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
require_legal_macros
require_connected_supplies
require_clean_routing $build_dir/final_drc_check.rpt

# -----------------------------------------------------------------------------
# Database and netlist
# -----------------------------------------------------------------------------
write_db $build_dir/final.odb
set physical_only {}
foreach flavour {L R SL} {
  lappend physical_only TAPCELL_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# -----------------------------------------------------------------------------
# Parasitics and timing
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/final_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $build_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_limits.rpt
require_constrained $build_dir/final_check_setup.rpt

# setup at SS and hold at FF at every register behind a patch gate
set endpoints [get_fanout -from [get_nets eco_*] -endpoints_only -flat]
set report [open $build_dir/patch_paths.rpt w]
puts $report [format "%-44s %10s %10s" endpoint "setup SS" "hold FF"]
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $endpoints] {
  set setup [get_property [find_timing_paths -to $pin -path_delay max -corner ss] slack]
  set hold [get_property [find_timing_paths -to $pin -path_delay min -corner ff] slack]
  puts $report [format "%-44s %10.1f %10.1f" [get_full_name $pin] $setup $hold]
}
close $report
puts "eco final: worst setup [format %.1f [worst_slack -max]] ps, worst hold [format %.1f [worst_slack -min]] ps"
