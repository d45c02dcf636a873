# =============================================================================
# cts.tcl : clock trees, then setup and hold repair
# =============================================================================

source flow/setup.tcl
read_constraints $sdc_file
require_legal_macros

set signal_layers M2-M7
set clock_layers  M4-M7
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires go mostly on M5, whose resistance is under half of the
# platform's single estimate for every layer.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Branch gates at the root
# -----------------------------------------------------------------------------
# The five branch gates stand beside the clock pin and are held there, so
# that only the short root net and the always-on sinks toggle while the
# branches are stopped. Left free, the tree builder moved them to their
# registers and drove them over 100 to 190 um of root wire that never stops.
set branch_gates {u_gate_front u_gate_search u_gate_rating u_gate_feedback u_gate_table}
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set core_y0 [[$block getCoreArea] yMin]
set row [expr {round(0.270 * $dbu)}]
set slot 0
foreach gate $branch_gates {
  set inst [$block findInst $gate.u_icg]
  if {$inst eq "NULL"} {
    error "no branch clock gate $gate.u_icg"
  }
  set width [[$inst getMaster] getWidth]
  set x [expr {$root_x + ($slot - [llength $branch_gates] / 2) * 2 * $width}]
  $inst setLocation $x [expr {$core_y0 + 2 * $row}]
  $inst setPlacementStatus PLACED
  incr slot
}
detailed_placement
foreach gate $branch_gates {
  [$block findInst $gate.u_icg] setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# Built at the slow corner. The skew bound leaves 30 ps of the 80 ps target
# to routing.
#
# Each macro clock pin stays on its own gate while the tree is built, and the
# tree builder balances the pin, not the gate, with the registers. Taking the
# pins off and putting them back after the tree left every macro clock one
# gate delay (120 ps at SS) behind the registers and doubled the hold buffers.
#
# The largest buffers (BUFx16f, BUFx24) are left out and the slew aim is
# 70 ps at SS, which read about 50 ps at the typical corner that sign-off
# holds to 60 ps, for less tree power (runs/power_recovery.rst). An aim of
# 80 ps read up to 86 ps there.
set tree_skew 50
set tree_slew 70
set tree_buffers {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis {*}[clock_tree_bounds $tree_skew $tree_slew] -buf_list $tree_buffers
report_cts -out_file $build_dir/cts_tree.rpt

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_limits -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10
# The flop margin covers the worst gap between this stage's hold slack and
# sign-off's near the margin (8 ps). The macro pins take 22 ps more for the
# wire estimate into them (runs/hold_margin.rst).
set macro_hold_margin 22
read_constraints flow/hold_margin.sdc
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
require_legal_macros
require_connected_supplies

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/cts_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $build_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts_limits.rpt
report_clock_skew -corner ss
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
require_constrained $build_dir/cts_check_setup.rpt

# -----------------------------------------------------------------------------
# DEF, netlist and database
# -----------------------------------------------------------------------------
write_def $build_dir/cts.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build_dir/cts.v
write_db $build_dir/cts.odb
