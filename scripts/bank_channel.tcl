# =============================================================================
# bank_channel.tcl : cells and paths of the SINR bank channel
# =============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
# extracted parasitics of a routed stage, else those of global routing
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -global_routing
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

# -----------------------------------------------------------------------------
# Channel between the two columns
# -----------------------------------------------------------------------------
set west_edge {}
set east_edge {}
set low {}
set high {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    lappend west_edge [$box xMax]
  } else {
    lappend east_edge [$box xMin]
  }
  lappend low [$box yMin]
  lappend high [$box yMax]
}
set x0 [tcl::mathfunc::max {*}$west_edge]
set x1 [tcl::mathfunc::min {*}$east_edge]
set y0 [tcl::mathfunc::min {*}$low]
set y1 [tcl::mathfunc::max {*}$high]
puts [format "channel: x %.2f to %.2f um (%.2f um wide), y %.2f to %.2f um" \
  [um $x0] [um $x1] [um [expr {$x1 - $x0}]] [um $y0] [um $y1]]

# -----------------------------------------------------------------------------
# Cells by group, inside the channel and by third of its height
# -----------------------------------------------------------------------------
# The read registers are the plane read flops of the banks, the crossbar its
# output registers and their select logic, the calibration fan-out the
# broadcast register of the lanes' calibration term and its repeaters.
set groups {
  read_registers {u_search\.u_banks\.}
  crossbar       {u_search\.u_crossbar\.}
  calibration    {cal_shifted}
  lanes          {u_search\.g_lane}
}
proc value_of {values key} {
  expr {[dict exists $values $key] ? [dict get $values $key] : 0}
}

proc group_of {name} {
  foreach {group pattern} $::groups {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return other
}

set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "*TAPCELL*" [$master getName]] ||
      [string match "*FILLER*" [$master getName]]} continue
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  set group [group_of [$inst getName]]
  dict incr counts "$group total"
  dict incr counts "all total"
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
  set third [expr {min(2, int(3.0 * ($y - $y0) / ($y1 - $y0)))}]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  foreach name [list $group all] {
    dict incr counts "$name inside"
    dict incr counts "$name third$third"
  }
  dict set counts "area third$third" [expr {[value_of $counts "area third$third"] + $area}]
}
puts [format "%-15s %7s %7s %7s %7s %7s" group total inside lower middle upper]
foreach group [concat [dict keys $groups] other all] {
  set row [list $group]
  foreach key {total inside third0 third1 third2} {
    lappend row [value_of $counts "$group $key"]
  }
  puts [format "%-15s %7s %7s %7s %7s %7s" {*}$row]

}
set third_area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]] / 3}]
set row [list "density %" "" ""]
foreach third {0 1 2} {
  lappend row [format "%.1f" [expr {100 * [value_of $counts "area third$third"] / $third_area}]]
}
puts [format "%-15s %7s %7s %7s %7s %7s" {*}$row]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match "*FILLER*" [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
puts [format "density of the core outside the macros: %.1f%%" \
  [expr {100 * $cell_area / ([um [$core dx]] * [um [$core dy]] - $macro_area)}]]

# -----------------------------------------------------------------------------
# Worst setup paths from the macros through the crossbar to the lanes
# -----------------------------------------------------------------------------
# The length of a path is the sum of the Manhattan distances between the
# pins along its data part. Pin locations come in metres.
proc path_length {path} {
  set length 0
  set last {}
  set start_inst [file dirname [get_full_name [$path startpoint]]]
  # pins come from the endpoint back to the clock source
  foreach pin [[$path path] pins] {
    set location [sta::pin_location $pin]
    if {[llength $location] != 2} continue
    lassign $location x y
    if {[llength $last]} {
      set length [expr {$length + 1e6 * (abs($x - [lindex $last 0]) + abs($y - [lindex $last 1]))}]
    }
    set last [list $x $y]
    if {[file dirname [get_full_name $pin]] eq $start_inst} break
  }
  return $length
}

proc report_paths {title from to} {
  puts "\n$title"
  puts [format "%-9s %-9s %-60s %s" "slack ps" "length um" endpoint startpoint]
  foreach path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -corner ss] {
    puts [format "%9.1f %9.1f %-60s %s" [expr {1e12 * [$path slack]}] [path_length $path] \
      [get_full_name [$path endpoint]] [get_full_name [$path startpoint]]]
  }
}

set macros [get_cells *u_banks*u_macro]
set read_registers [get_cells -filter is_sequential {u_search.u_banks.*}]
set crossbar [get_cells {*u_crossbar.lane_sinr*}]
set lanes [get_cells {*g_lane*}]
report_paths "macro clk-to-q to the bank registers (SS)" $macros $read_registers
report_paths "bank registers to the crossbar registers (SS)" $read_registers $crossbar
report_paths "crossbar registers to the lanes (SS)" $crossbar $lanes
