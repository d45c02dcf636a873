# =============================================================================
# hold_correlation.tcl : hold slack of every endpoint at one stage
# =============================================================================

# The design is timed as the stage itself timed it after its last repair:
# both corners, the mode's constraints and the stage's parasitic model.
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# -----------------------------------------------------------------------------
# Parasitics of the stage
# -----------------------------------------------------------------------------
set stage $::env(HOLD_STAGE)
switch $stage {
  cts {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  grt {
    estimate_parasitics -global_routing
  }
  final {
    read_spef $::env(FLOW_SPEF)
  }
  default {
    error "unknown stage $stage, expected cts, grt or final"
  }
}

set block [ord::get_db_block]
set out [open $::env(HOLD_OUT) w]
puts $out [join [list stage $stage [file tail $sdc_file]] \t]

# -----------------------------------------------------------------------------
# Endpoints at FF
# -----------------------------------------------------------------------------
# One line per endpoint: check, slack, data arrival and capture clock arrival
# in ps, endpoint, its master, startpoint and the cells of the data path
# between them. Each hold buffer on the path
# carries the delay from its input to the next pin, which is what taking it
# out would give back, roughly.
proc instance_name {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  get_full_name [$pin instance]
}

set ends [sta::find_timing_paths -path_delay min -scenes ff -group_path_count 100000000 -endpoint_path_count 1]
foreach end $ends {
  set pin [$end pin]
  set master port
  if {![$pin is_top_level_port]} {
    set master [get_property [$pin instance] ref_name]
  }
  set start [get_property $end startpoint]

  set visits {}
  foreach point [get_property $end points] {
    set name [instance_name [$point pin]]
    if {![llength $visits] || [lindex $visits end 0] ne $name} {
      lappend visits [list $name [$point arrival]]
    }
  }
  set between {}
  for {set index 1} {$index < [llength $visits] - 1} {incr index} {
    lassign [lindex $visits $index] name entry
    if {[string match hold* $name]} {
      set next [lindex $visits $index+1 1]
      set name [format %s:%.1f $name [expr {($next - $entry) * 1e12}]]
    }
    lappend between $name
  }

  set times [lmap time [list [$end slack] [$end data_arrival_time] [$end target_clk_arrival]] {
    format %.2f [expr {$time * 1e12}]
  }]
  puts $out [join [list end [$end check_role] {*}$times [get_full_name $pin] $master \
    [get_full_name $start] [join $between ,]] \t]
}

# -----------------------------------------------------------------------------
# Hold buffers and what they feed
# -----------------------------------------------------------------------------
# The endpoints come from a walk forward over timing arcs, through any later
# hold buffer or logic, so a buffer ahead of a gate counts for every endpoint
# behind that gate.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} continue
  set endpoints {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    set output [get_pins $name/[[$iterm getMTerm] getName]]
    foreach reached [get_fanout -from $output -endpoints_only] {
      if {$reached ne $output} {
        lappend endpoints [get_full_name $reached]
      }
    }
  }
  puts $out [join [list buffer $name [[$inst getMaster] getName] {*}$endpoints] \t]
}

close $out
puts "[llength $ends] endpoints written to $::env(HOLD_OUT)"
