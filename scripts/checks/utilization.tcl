# =============================================================================
# utilization.tcl : cells, taps and macros over the core area
# =============================================================================

source scripts/checks/views.tcl
read_layout $::env(CHECK_LAYOUT)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Areas
# -----------------------------------------------------------------------------
# Fill and decap cells are left out, so that the figure of a filled layout
# compares with the floorplan's.
set area {cells 0.0 taps 0.0 macros 0.0}
set counts {cells 0 taps 0 macros 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind taps
  } else {
    set kind cells
  }
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts $kind
}

set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0.0 || [dict get $counts cells] == 0} {
  puts "FAIL utilization: no core or no cells in $::env(CHECK_LAYOUT)"
  exit 1
}
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {100.0 * $used / $core_area}]

# -----------------------------------------------------------------------------
# Report and verdict
# -----------------------------------------------------------------------------
puts [format "%-8s %8s %12s %8s" kind count "area um2" "share %"]
foreach kind {cells taps macros} {
  puts [format "%-8s %8d %12.1f %8.2f" $kind [dict get $counts $kind] [dict get $area $kind] \
    [expr {100.0 * [dict get $area $kind] / $core_area}]]
}
puts [format "%-8s %8s %12.1f %8.2f" core "" $core_area 100.0]

set figure [format "%.2f%% of a %.1f um2 core (%s)" $utilization $core_area $::env(CHECK_LAYOUT)]
if {$::env(UTILIZATION_RANGE) eq ""} {
  puts "REPORT utilization: $figure"
  exit 0
}
lassign $::env(UTILIZATION_RANGE) low high
if {$utilization < $low || $utilization > $high} {
  puts "FAIL utilization: $figure, outside $low to $high%"
  exit 1
}
puts "PASS utilization: $figure, within $low to $high%"
