# =============================================================================
# route.tcl : detailed routing, antennas and fill
# =============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
require_legal_macros

set signal_layers M2-M7
set clock_layers  M4-M7
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
# Wires run on M2 to M7, and M1 serves only to reach the pins. Router wire on
# M1 widened the cells' own M1 at their V0 cuts (V0.M1.AUX.3), and M8 and M9
# are left to the supply mesh.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build_dir/route_drc.rpt -verbose 1

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
set antenna_violations [check_antennas -report_file $build_dir/route_antennas.rpt]
if {$antenna_violations} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build_dir/route_drc.rpt -verbose 1
  set antenna_violations [check_antennas -report_file $build_dir/route_antennas.rpt]
}
if {$antenna_violations} {
  error "$antenna_violations antenna violations left"
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Every gap in the rows gets a filler, so the wells and rails run unbroken.
# The taps stay where they are.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
require_legal_macros
require_connected_supplies
require_clean_routing $build_dir/route_drc_check.rpt

# -----------------------------------------------------------------------------
# DEF and database
# -----------------------------------------------------------------------------
# Both are written ahead of the extraction, which drops the router's patches.
write_def $build_dir/route.def
write_db $build_dir/route.odb

# -----------------------------------------------------------------------------
# Parasitics for the ECO
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
