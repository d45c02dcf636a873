# =============================================================================
# idle_power.tcl : idle against full-load standard-cell power
# =============================================================================

package require json

source scripts/checks/views.tcl

set spef    [string map [list % [string toupper $corner]] $::env(CHECK_SPEF)]
set scope   $::env(POWER_SCOPE)
set limit   $::env(POWER_LIMIT)
set reports $::env(POWER_REPORTS)

# -----------------------------------------------------------------------------
# Design, constraints and parasitics
# -----------------------------------------------------------------------------
if {$spef ne ""} {
  read_netlist $::env(CHECK_NETLIST)
  read_sdc constraints/buhl_la_func.sdc
  require_input $spef
  read_spef $spef
  set source "extracted parasitics ($spef)"
} else {
  read_layout $::env(CHECK_DEF)
  read_sdc constraints/buhl_la_func.sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set source "parasitics estimated from placement ($::env(CHECK_DEF)), so the figures are estimates"
}
puts "NOTE idle_power: $corner corner, mode func, $source"

# -----------------------------------------------------------------------------
# Activity of one window
# -----------------------------------------------------------------------------
# The simulator writes toggle counts by net, and the timer reads activity by
# pin, so each net's count is given to every pin on it. Nets of the macro
# models, nested deeper in the file, are left out.
proc read_net_activity {file scope} {
  require_input $file
  set channel [open $file]
  set stack {}
  set duration 0
  set unit 0.0
  set activity {}
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    set plain [regsub -all {\\.} $line x]
    set balance [expr {[regexp -all {\(} $plain] - [regexp -all {\)} $plain]}]
    if {$balance > 0} {
      regexp {^\((\S+)\s*(\S*)} $line -> keyword name
      lappend stack [list $keyword [string map {\\ {}} $name]]
      continue
    }
    if {$balance < 0} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} continue
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> multiplier units]} {
      set unit [expr {$multiplier * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $units]}]
      continue
    }
    if {[lindex $stack end 0] ne "NET"} continue
    set path {}
    foreach level $stack {
      if {[lindex $level 0] eq "INSTANCE"} {
        lappend path [lindex $level 1]
      }
    }
    if {[join $path /] ne $scope} continue
    if {![regexp {^\((\S+)\s} $line -> name]} continue
    set times {T0 0 T1 0 TX 0 TC 0}
    foreach {- state value} [regexp -all -inline {\((T0|T1|TX|TC)\s+(\d+)\)} $line] {
      dict set times $state $value
    }
    dict set activity [string map {\\ {}} $name] $times
  }
  close $channel
  if {$duration <= 0 || $unit <= 0.0 || ![dict size $activity]} {
    puts "FAIL idle_power: $file holds no duration, time unit or net of $scope"
    exit 1
  }
  return [list [expr {$duration * $unit}] $activity]
}

proc annotate {file scope} {
  lassign [read_net_activity $file $scope] seconds activity
  set unit [sta::time_ui_sta 1.0]
  set pins 0
  set missing 0
  set unknown 0
  dict for {name times} $activity {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      incr missing
      continue
    }
    set net_pins [get_pins -quiet -of_objects $net]
    if {![llength $net_pins]} continue
    set density [expr {[dict get $times TC] / $seconds * $unit}]
    set duty [expr {min(1.0, double([dict get $times T1]) / ([dict get $times T0] + [dict get $times T1] + [dict get $times TX]))}]
    set_power_activity -pins $net_pins -density $density -duty $duty
    incr pins [llength $net_pins]
    if {[dict get $times TX] > 0} {
      incr unknown
    }
  }
  return [list $seconds $pins $missing $unknown]
}

# -----------------------------------------------------------------------------
# Pins that can carry activity
# -----------------------------------------------------------------------------
set connected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr connected
    }
  }
}

# -----------------------------------------------------------------------------
# Power of each window
# -----------------------------------------------------------------------------
# Standard-cell power is the total less the macros and pads.
set groups {Sequential Combinational Clock Macro}
set results {}
foreach window {full idle} {
  set file $::env(POWER_[string toupper $window])
  lassign [annotate $file $scope] seconds pins missing unknown
  set coverage [expr {100.0 * $pins / $connected}]
  puts [format "NOTE idle_power: %s window %.1f ns, %d of %d pins annotated (%.1f%%), %d nets of the file not in the design, %d nets partly unknown" \
    $window [expr {$seconds * 1e9}] $pins $connected $coverage $missing $unknown]
  if {$missing > 0} {
    puts "FAIL idle_power: $missing nets of the $window activity are not in the design, so it comes from another netlist"
    exit 1
  }
  if {$coverage < 95.0} {
    puts "FAIL idle_power: activity reaches only [format %.1f $coverage]% of the pins in the $window window"
    exit 1
  }

  set json_file $reports/$window.json
  report_power -format json -digits 6 > $json_file
  set channel [open $json_file]
  set power [json::json2dict [read $channel]]
  close $channel
  set row {}
  foreach group [concat $groups Pad Total] {
    dict set row $group [expr {1e3 * [dict get $power $group total]}]
  }
  dict set row cells [expr {[dict get $row Total] - [dict get $row Macro] - [dict get $row Pad]}]
  dict set results $window $row
}

# -----------------------------------------------------------------------------
# Report and verdict
# -----------------------------------------------------------------------------
set table [open $reports/power.rpt w]
foreach channel [list stdout $table] {
  puts $channel [format "%-8s %12s %14s %10s %10s %12s" window sequential combinational clock macro "cells mW"]
  foreach window {full idle} {
    set row [dict get $results $window]
    puts $channel [format "%-8s %12.4f %14.4f %10.4f %10.4f %12.4f" $window \
      [dict get $row Sequential] [dict get $row Combinational] [dict get $row Clock] [dict get $row Macro] [dict get $row cells]]
  }
}
close $table

set full [dict get $results full cells]
set idle [dict get $results idle cells]
if {$full <= 0.0} {
  puts "FAIL idle_power: no standard-cell power at full load"
  exit 1
}
set ratio [expr {100.0 * $idle / $full}]
set estimate [expr {$spef eq "" ? " (estimate)" : ""}]
set figure [format "idle %.3f mW is %.1f%% of full load %.3f mW%s" $idle $ratio $full $estimate]
if {$ratio > $limit} {
  puts "FAIL idle_power: $figure, above $limit%"
  exit 1
}
puts "PASS idle_power: $figure, at most $limit%"
