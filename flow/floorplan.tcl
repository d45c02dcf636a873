# =============================================================================
# floorplan.tcl : outline, macros, pins, taps, power grid and scan flops
# =============================================================================

source flow/setup.tcl
source flow/scan.tcl

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The outline was fixed at RTL freeze and does not follow the netlist: the die
# is 1.25 times as wide as it is tall, with whole sites and rows in the core
# and a 2.16 um margin on each side (specification, section Floorplan).
#   core 3,095 sites x 0.054 um = 167.130 um, 492 rows x 0.270 um = 132.840 um
#   die  167.130 + 2 x 2.16 = 171.450 um, 132.840 + 2 x 2.16 = 137.160 um
set core_margin  2.16
set row_height   0.270
set site_width   0.054
set core_sites   3095
set core_rows    492
set core_width   [expr {$core_sites * $site_width}]
set core_height  [expr {$core_rows * $row_height}]
set die_width    [expr {$core_width + 2 * $core_margin}]
set die_height   [expr {$core_height + 2 * $core_margin}]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_area [expr {double([scan_area_increase]) / $dbu / $dbu}]
set cell_area [expr {$cell_area + $scan_area}]

puts [format "outline: cells %.1f um2 (scan %.1f), macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um (%.4f:1)" \
  $cell_area $scan_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Macros, pins, taps, power grid
# -----------------------------------------------------------------------------
source flow/macros.tcl
require_legal_macros

source flow/pins.tcl

# The row halo keeps M4 free at the macros' pin edges for escape. Taps sit at
# most 25 um apart, inside the kit's 30 um rule.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source flow/pdn.tcl

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
set scan_enable [$block findNet scan_en]
puts "scan: [swap_scan_flops $scan_enable] flops swapped, [tie_gate_test_enables $scan_enable] gate test enables tied to scan_en"

# -----------------------------------------------------------------------------
# Constraints, checks and database
# -----------------------------------------------------------------------------
# The constraints are read only now, since the swap replaces the instances
# that they name.
read_constraints $sdc_file
require_connected_supplies
require_constrained $build_dir/floorplan_check_setup.rpt

set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "utilization at the floorplan: %.2f%% (%.1f um2 of cells, taps and macros)" [expr {100 * $placed_area / $core_area}] $placed_area]

set record [open $build_dir/floorplan.settings w]
puts $record [list die_width $die_width die_height $die_height \
  macro_halo_x $macro_halo_x macro_halo_y $macro_halo_y bank_channel $bank_channel]
close $record

write_db $build_dir/floorplan.odb
