# =============================================================================
# clock_slew.tcl : clock tree slew at one corner and mode
# =============================================================================

source scripts/checks/views.tcl
read_layout $::env(CHECK_LAYOUT)

set mode    $::env(CHECK_MODE)
set clocks  $::env(CLOCK_SLEW_CLOCKS)
set spef    [string map [list % [string toupper $corner]] $::env(CHECK_SPEF)]
set label   "$mode/$corner"

# Limit that sign-off puts on register clock pins at the typical corner, used
# when the constraints set no clock-path limit
set signoff_limit $::env(CLOCK_PIN_LIMIT)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# set_max_transition is wrapped while the constraints are read, so that each
# -clock_path limit is recorded with the clocks that it names.
set clock_path_limits {}
rename ::set_max_transition ::unrecorded_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value ""
    set objects {}
    foreach word $args {
      if {[string match -* $word]} continue
      if {$value eq ""} {
        set value $word
      } else {
        lappend objects {*}$word
      }
    }
    foreach clock $objects {
      set name [get_name $clock]
      if {![dict exists $::clock_path_limits $name] || $value < [dict get $::clock_path_limits $name]} {
        dict set ::clock_path_limits $name $value
      }
    }
  }
  uplevel 1 [list ::unrecorded_set_max_transition {*}$args]
}
set failed [catch {read_sdc $::env(CHECK_SDC)} message]
rename ::set_max_transition ""
rename ::unrecorded_set_max_transition ::set_max_transition
if {$failed} {
  puts "FAIL clock_slew $label: the constraints could not be read: $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Parasitics and clocks
# -----------------------------------------------------------------------------
if {$spef ne ""} {
  require_input $spef
  read_spef $spef
  set source "extracted parasitics ($spef)"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set source "parasitics estimated from placement, so the figures are estimates"
}

if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  set source "$source; ideal clocks, so slews on the tree are the ideal transition"
}
puts "NOTE clock_slew $label: $source"

# -----------------------------------------------------------------------------
# Pins of the clock tree
# -----------------------------------------------------------------------------
# Every pin that a clock reaches: buffers, inverters, gates, muxes and the
# clock pins of flops and macros. A clock pin is an input on a cell that is
# neither buffer nor inverter.
set tree {}
set sinks {}
set buffers 0
foreach pin [get_pins -hierarchical *] {
  set pin_clocks [get_property $pin clocks]
  if {![llength $pin_clocks]} continue
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set names [lmap clock $pin_clocks {get_name $clock}]
  set entry [list $slew [get_full_name $pin] $names]
  lappend tree $entry
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set repeater [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
  if {[get_property $pin direction] eq "input" && !$repeater} {
    lappend sinks $entry
  }
  if {[get_property $pin direction] eq "output" && $repeater} {
    incr buffers
  }
}
if {![llength $tree] || ![llength $sinks]} {
  puts "FAIL clock_slew $label: no clock tree pin found"
  exit 1
}
if {$buffers == 0} {
  puts "NOTE clock_slew $label: no buffer or inverter on the clock nets, so the tree is not built yet"
}
set tree [lsort -real -decreasing -index 0 $tree]
set sinks [lsort -real -decreasing -index 0 $sinks]

puts [format "%-10s %8s %10s  %s" "$label" pins "worst ps" pin]
puts [format "%-10s %8d %10.1f  %s" tree [llength $tree] {*}[lrange [lindex $tree 0] 0 1]]
puts [format "%-10s %8d %10.1f  %s" "clock pins" [llength $sinks] {*}[lrange [lindex $sinks 0] 0 1]]

# -----------------------------------------------------------------------------
# Limits and verdict
# -----------------------------------------------------------------------------
# With a clock-path limit in the constraints every tree pin is held to it at
# every corner. Without one, register clock pins are held to the sign-off
# limit at the typical corner and the other corners are only reported.
set over {}
if {[dict size $clock_path_limits]} {
  set judged $tree
  set rule "the constraints' clock-path limits ([join [lmap {clock value} $clock_path_limits {format "%s %s ps" $clock $value}] {, }]) on every tree pin"
  foreach entry $tree {
    lassign $entry slew name names
    foreach clock $names {
      if {[dict exists $clock_path_limits $clock] && $slew > [dict get $clock_path_limits $clock]} {
        lappend over $entry
        break
      }
    }
  }
} else {
  puts "NOTE clock_slew $label: the constraints set no clock-path slew limit (set_max_transition -clock_path), so the sign-off limit of $signoff_limit ps on clock pins at the typical corner applies"
  set rule "$signoff_limit ps on clock pins at tt"
  if {$corner ne "tt"} {
    puts [format "REPORT clock_slew %s: worst %.1f ps on the tree, %.1f ps on a clock pin, not judged at this corner" \
      $label [lindex $tree 0 0] [lindex $sinks 0 0]]
    exit 0
  }
  foreach entry $sinks {
    if {[lindex $entry 0] > $signoff_limit} {
      lappend over $entry
    }
  }
}

foreach entry [lrange $over 0 19] {
  puts [format "  over: %8.1f ps  %s (%s)" {*}$entry]
}
set figure [format "worst %.1f ps on the tree, %.1f ps on a clock pin" [lindex $tree 0 0] [lindex $sinks 0 0]]
if {[llength $over]} {
  puts "FAIL clock_slew $label: [llength $over] pins over $rule, $figure"
  exit 1
}
puts "PASS clock_slew $label: $figure, within $rule"
