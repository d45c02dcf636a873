# =============================================================================
# gated.tcl : share of flops clocked through a clock gate
# =============================================================================

source scripts/checks/views.tcl
read_netlist $::env(CHECK_NETLIST)

set limit $::env(GATED_LIMIT)

# -----------------------------------------------------------------------------
# Source of each clock net
# -----------------------------------------------------------------------------
# A net is gated when its driver is a clock gate, or a buffer or inverter
# whose input net is gated. Results are kept by net, since hundreds of flops
# share one gated clock.
array set gated_net {}

proc net_source {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

proc is_gated {net} {
  global gated_net
  set name [get_full_name $net]
  if {[info exists gated_net($name)]} {
    return $gated_net($name)
  }
  set gated_net($name) 0
  set driver [net_source $net]
  if {$driver ne ""} {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
    if {[get_property $cell is_clock_gate]} {
      set gated_net($name) 1
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      set gated_net($name) [is_gated [get_nets -of_objects $input]]
    }
  }
  return $gated_net($name)
}

# -----------------------------------------------------------------------------
# Flops
# -----------------------------------------------------------------------------
# Clock gates and macros have clock pins too, but are not flops. The macro
# timing views do not mark themselves as macros, so the layout views decide.
array set macro_master {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_master([[$inst getMaster] getName]) 1
  }
}

set flops 0
set gated 0
set ungated {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  set inst [get_cells -of_objects $pin]
  if {[info exists macro_master([get_property $inst ref_name])]} continue
  if {[get_property [get_lib_cells -of_objects $inst] is_clock_gate]} continue
  incr flops
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [is_gated $net]} {
    incr gated
  } else {
    lappend ungated [get_full_name $pin]
  }
}

if {$flops == 0} {
  puts "FAIL gated: no flop found in $::env(CHECK_NETLIST)"
  exit 1
}

set gates [llength [get_cells -hierarchical * -filter "is_clock_gate == 1"]]
puts [format "%-20s %8d" flops $flops]
puts [format "%-20s %8d" "behind a gate" $gated]
puts [format "%-20s %8d" "clocked directly" [llength $ungated]]
puts [format "%-20s %8d" "clock gates" $gates]
foreach pin [lrange [lsort $ungated] 0 19] {
  puts "  ungated: $pin"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set share [expr {100.0 * $gated / $flops}]
set figure [format "%.2f%% of flops behind a clock gate, %d of %d (%s)" $share $gated $flops $::env(CHECK_NETLIST)]
if {$share < $limit} {
  puts "FAIL gated: $figure, below $limit%"
  exit 1
}
puts "PASS gated: $figure, at least $limit%"
