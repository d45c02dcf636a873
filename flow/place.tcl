# =============================================================================
# place.tcl : global placement, scan chains, repair, legalization
# =============================================================================

source flow/setup.tcl
read_constraints $sdc_file
require_constrained $build_dir/place_check_setup.rpt
require_legal_macros
require_connected_supplies

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
set signal_layers M2-M7
set clock_layers  M4-M7
set_routing_layers -signal $signal_layers -clock $clock_layers

# Cells fill about 45% of the rows that the macros leave free. A target of 60%
# lets related logic cluster without closing the channel between the banks.
global_placement -timing_driven -density 0.60

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
source flow/chains.tcl

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Placed once the units have settled, off the scan chains, and legalized
# with the repairs below.
source flow/spares.tcl

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Every port that switches meets a buffer, not logic. scan_en is held by the
# case analysis of both modes and keeps its tree of repair buffers.
buffer_ports

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_limits -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
require_legal_macros
require_connected_supplies

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/place_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $build_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_limits.rpt
report_design_area

set flavours {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr flavours $flavour
  }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "threshold flavours: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of %d cells" \
  [expr {100.0 * [dict get $flavours L] / $total}] [expr {100.0 * [dict get $flavours R] / $total}] \
  [expr {100.0 * [dict get $flavours SL] / $total}] $total]
report_worst_slack -max
report_tns -max
report_worst_slack -min
require_constrained $build_dir/place_check_setup.rpt

# -----------------------------------------------------------------------------
# Settings record, DEF, netlist and database
# -----------------------------------------------------------------------------
# The database comes last, so a run that stops leaves no stage behind that
# looks finished.
set record [open $build_dir/place.settings w]
puts $record [list signal_layers $signal_layers clock_layers $clock_layers]
close $record

write_def $build_dir/place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build_dir/place.v
write_db $build_dir/place.odb
