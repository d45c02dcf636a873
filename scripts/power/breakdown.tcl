# =============================================================================
# breakdown.tcl : power of every cell, full load and clock alone
# =============================================================================

source scripts/checks/views.tcl

set spef    [string map [list % [string toupper $corner]] $::env(CHECK_SPEF)]
set scope   $::env(POWER_SCOPE)
set reports $::env(BREAKDOWN_REPORTS)

# The annotation is taken from the idle check's own script, so that both
# reports read the same activity the same way.
set channel [open scripts/checks/idle_power.tcl]
set command ""
foreach line [split [read $channel] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^\s*proc\s+(read_net_activity|annotate)\s} $command]} {
      eval $command
    }
    set command ""
  }
}
close $channel
if {[info procs annotate] eq "" || [info procs read_net_activity] eq ""} {
  puts "FAIL power_breakdown: no annotation procs in scripts/checks/idle_power.tcl"
  exit 1
}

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
puts "NOTE power_breakdown: $corner corner, mode func, $source"

# Parasitics of another layout leave thousands of drivers without a net
# model. The released layout leaves about 200 (ties and unloaded outputs).
if {$spef ne ""} {
  sta::with_output_to_variable annotation { report_parasitic_annotation }
  regexp {Found (\d+) unannotated} $annotation -> unannotated
  regexp {Found (\d+) partially} $annotation -> partial
  set nets [llength [get_nets *]]
  puts "NOTE power_breakdown: $unannotated drivers without parasitics and $partial partly annotated, of $nets nets"
  if {$unannotated + $partial > 0.02 * $nets} {
    puts "FAIL power_breakdown: the parasitics $spef do not fit $::env(CHECK_NETLIST)"
    exit 1
  }
}

set connected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr connected
    }
  }
}

proc check_annotation {window seconds pins missing unknown} {
  global connected
  set coverage [expr {100.0 * $pins / $connected}]
  puts [format "NOTE power_breakdown: %s %.1f ns, %d of %d pins annotated (%.1f%%), %d nets of the file not in the design, %d nets partly unknown" \
    $window [expr {$seconds * 1e9}] $pins $connected $coverage $missing $unknown]
  if {$missing > 0} {
    puts "FAIL power_breakdown: $missing nets of the $window activity are not in the design, so it comes from another netlist"
    exit 1
  }
  if {$coverage < 95.0} {
    puts "FAIL power_breakdown: activity reaches only [format %.1f $coverage]% of the pins in the $window"
    exit 1
  }
}

set cells [get_cells *]

# -----------------------------------------------------------------------------
# Full load
# -----------------------------------------------------------------------------
check_annotation "full window" {*}[annotate $::env(POWER_FULL) $scope]
report_power -format json -digits 8 > $reports/full_groups.json
report_power -instances $cells -format json -digits 8 > $reports/full_cells.json

# -----------------------------------------------------------------------------
# Clock nets alone
# -----------------------------------------------------------------------------
# Every data net is held at its level from the full-load window (density 0,
# same duty), and the clock nets keep their toggles. A flop's internal power
# is then what its clock pin takes.
set channel [open $::env(BREAKDOWN_CLOCK_NETS)]
set clock_nets [dict create]
foreach net [split [string trim [read $channel]] \n] {
  dict set clock_nets $net 1
}
close $channel

lassign [read_net_activity $::env(POWER_FULL) $scope] seconds activity
set held 0
set kept 0
dict for {name times} $activity {
  set net [get_nets -quiet $name]
  if {$net eq ""} continue
  set net_pins [get_pins -quiet -of_objects $net]
  if {![llength $net_pins]} continue
  if {[dict exists $clock_nets $name]} {
    incr kept
    continue
  }
  set duty [expr {min(1.0, double([dict get $times T1]) / ([dict get $times T0] + [dict get $times T1] + [dict get $times TX]))}]
  set_power_activity -pins $net_pins -density 0 -duty $duty
  incr held
}
puts "NOTE power_breakdown: clock alone, $kept clock nets keep their activity, $held data nets held still"
if {$kept != [dict size $clock_nets]} {
  puts "FAIL power_breakdown: [expr {[dict size $clock_nets] - $kept}] clock nets of the layout have no activity"
  exit 1
}
report_power -instances $cells -format json -digits 8 > $reports/clock_cells.json

# -----------------------------------------------------------------------------
# Idle
# -----------------------------------------------------------------------------
check_annotation "idle window" {*}[annotate $::env(POWER_IDLE) $scope]
report_power -format json -digits 8 > $reports/idle_groups.json
puts "NOTE power_breakdown: reports in $reports"
