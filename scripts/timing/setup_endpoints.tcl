# =============================================================================
# setup_endpoints.tcl : setup slack of every endpoint at SS, with its path
# =============================================================================

# The design is timed as the stage timed it: the mode's constraints (OCV
# derates and uncertainty in), scan flops and clock gates in the netlist,
# ideal clocks at placement and propagated ones after the tree.
source flow/setup.tcl
set stage $::env(READ_STAGE)
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_constraints $sdc_file
set_routing_layers -signal M2-M7 -clock M4-M7

switch $stage {
  place {
    estimate_parasitics -placement
  }
  cts {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  grt {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  final {
    set_propagated_clock [all_clocks]
    read_spef $::env(FLOW_SPEF)
  }
  default {
    error "unknown stage $stage, expected place, cts, grt or final"
  }
}

# Endpoints up to this slack are written (ps, the SDC's unit, which the search takes).
set slack_limit $::env(READ_SLACK_PS)
set out [open $::env(READ_OUT) w]
puts $out [join {slack_ps endpoint end_master startpoint start_master cells cell_ps wire_ps worst_wire_ps worst_fanout longest_um path} \t]

proc pin_instance {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [$pin instance]
}

proc master_of {pin} {
  set instance [pin_instance $pin]
  if {$instance eq ""} {
    return port
  }
  return [get_property $instance ref_name]
}

# Location of a pin's cell (or of the port) in um.
proc pin_place {pin} {
  set block [ord::get_db_block]
  if {[$pin is_top_level_port]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
    return [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  }
  set inst [$block findInst [get_full_name [$pin instance]]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

set ends [sta::find_timing_paths -path_delay max -scenes ss -group_path_count 100000000 -endpoint_path_count 1 -slack_max $slack_limit]
set count 0
foreach end $ends {
  set points [get_property $end points]
  set end_pin [$end pin]
  set start_pin [[lindex $points 0] pin]
  set cell_ps 0.0
  set wire_ps 0.0
  set worst_wire 0.0
  set worst_fanout 0
  set longest 0.0
  set cells {}
  for {set index 1} {$index < [llength $points]} {incr index} {
    set before [lindex $points $index-1]
    set point [lindex $points $index]
    set step [expr {([$point arrival] - [$before arrival]) * 1e12}]
    set from_inst [pin_instance [$before pin]]
    set to_inst [pin_instance [$point pin]]
    if {$from_inst ne "" && $to_inst ne "" && $from_inst eq $to_inst} {
      set cell_ps [expr {$cell_ps + $step}]
      lappend cells [get_property $to_inst ref_name]
    } else {
      # a net from a driver (or an input port) to a load
      set wire_ps [expr {$wire_ps + $step}]
      if {$step > $worst_wire} {
        set worst_wire $step
      }
      set net [get_nets -quiet -of_objects [$before pin]]
      if {[llength $net]} {
        set fanout [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
        if {$fanout > $worst_fanout} {
          set worst_fanout $fanout
        }
      }
      lassign [pin_place [$before pin]] x0 y0
      lassign [pin_place [$point pin]] x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$length > $longest} {
        set longest $length
      }
    }
  }
  puts $out [join [list [format %.1f [expr {[$end slack] * 1e12}]] [get_full_name $end_pin] [master_of $end_pin] \
    [get_full_name $start_pin] [master_of $start_pin] [llength $cells] [format %.1f $cell_ps] [format %.1f $wire_ps] \
    [format %.1f $worst_wire] $worst_fanout [format %.1f $longest] [join $cells ,]] \t]
  incr count
}
close $out
puts "setup_endpoints: $count endpoints up to $slack_limit ps at $stage"

# The worst paths in full, with wire and fanout on each net.
report_checks -corner ss -path_delay max -group_path_count $::env(READ_PATHS) -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $::env(READ_REPORT)
