# =============================================================================
# slvt.tcl : share of SLVT cells in a netlist
# =============================================================================

source scripts/checks/views.tcl
read_netlist $::env(CHECK_NETLIST)

set limit $::env(SLVT_LIMIT)

# -----------------------------------------------------------------------------
# Cells by threshold flavour
# -----------------------------------------------------------------------------
set flavours {L 0 R 0 SL 0 other 0}
set cells [logic_cells]
foreach inst $cells {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    dict incr flavours other
  }
}

set total [llength $cells]
if {$total == 0} {
  puts "FAIL slvt: no standard cells in $::env(CHECK_NETLIST)"
  exit 1
}

puts [format "%-8s %8s %8s" flavour cells "share %"]
foreach {flavour name} {L LVT R RVT SL SLVT other other} {
  puts [format "%-8s %8d %8.2f" $name [dict get $flavours $flavour] [expr {100.0 * [dict get $flavours $flavour] / $total}]]
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set share [expr {100.0 * [dict get $flavours SL] / $total}]
set figure [format "%.2f%% SLVT, %d of %d cells without fill and taps (%s)" $share [dict get $flavours SL] $total $::env(CHECK_NETLIST)]
if {[dict get $flavours other] > 0} {
  puts "FAIL slvt: [dict get $flavours other] cells of no known flavour, $figure"
  exit 1
}
if {$share > $limit} {
  puts "FAIL slvt: $figure, above $limit%"
  exit 1
}
puts "PASS slvt: $figure, at most $limit%"
