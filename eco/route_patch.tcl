# =============================================================================
# route_patch.tcl : routing of a metal ECO's changed nets
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    $::env(ECO_BUILD)
set check_only   [expr {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY)}]

# -----------------------------------------------------------------------------
# Physical views and the patched layout
# -----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeregfile_64x64 fakeram7_64x21} {
  read_lef $platform_dir/lef/$macro.lef
}

source tools/layout_hooks.tcl

read_def $::env(ECO_PATCH_DEF)
set block [ord::get_db_block]

set channel [open $::env(ECO_CHANGED_NETS)]
set changed_names {}
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match "#*" $name]} {
    lappend changed_names $name
  }
}
close $channel

set changed_nets {}
foreach name $changed_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in $::env(ECO_PATCH_DEF)"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "changed net $name is a special or supply net"
  }
  lappend changed_nets $net
}
if {![llength $changed_nets]} {
  error "no changed nets listed in $::env(ECO_CHANGED_NETS)"
}

# Fingerprint of the special wires
proc special_wire_sum {block} {
  set boxes 0
  set sum 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr boxes
        set sum [expr {($sum * 31 + [$box xMin] + 3 * [$box yMin] + 5 * [$box xMax] + 7 * [$box yMax]) % 2147483647}]
      }
    }
  }
  return "$boxes/$sum"
}

if {!$check_only} {

  # ---------------------------------------------------------------------------
  # Held nets as special wiring
  # ---------------------------------------------------------------------------
  # Every net that the ECO does not change becomes special, with each of its
  # segments, patches and vias as a special box of exactly the same shape.
  # The router may move the regular wires of other nets to make way, but it
  # neither rips up nor moves special wiring. Supply nets stay as they are.
  foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  set changed_ids {}
  foreach net $changed_nets {
    dict set changed_ids [$net getId] 1
  }
  set instance_count [llength [$block getInsts]]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set held_nets 0
  set held_boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_ids [$net getId]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          if {[$shape getTechVia] ne "NULL"} {
            odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
          } else {
            odb::dbSBox_create $swire [$shape getVia] $x $y NONE
          }
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_boxes
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held_nets
  }
  puts "route_patch: $held_nets nets held with $held_boxes special boxes, [llength $changed_nets] nets to route"
  set held_sum [special_wire_sum $block]

  # ---------------------------------------------------------------------------
  # Routing of the changed nets
  # ---------------------------------------------------------------------------
  # Same layers as the base routing. M1 serves only to reach the pins, and M8
  # and M9 stay with the supply mesh.
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build_dir/route_drc.rpt -verbose 1

  # The router can stall on a marker between two new nets at crowded spare
  # pins. Those nets lose their wiring and are routed again, up to three
  # times.
  for {set round 1} {$round <= 3} {incr round} {
    drt::check_drc -output_file $build_dir/route_round.rpt
    set channel [open $build_dir/route_round.rpt]
    set text [read $channel]
    close $channel
    set stalled {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [dict exists $changed_ids [$net getId]]} {
        dict set stalled $name $net
      }
    }
    if {![dict size $stalled]} break
    puts "route_patch: round $round reroutes [join [dict keys $stalled] {, }]"
    dict for {name net} $stalled {
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
      -output_drc $build_dir/route_drc.rpt -verbose 1
  }

  # ---------------------------------------------------------------------------
  # Antennas
  # ---------------------------------------------------------------------------
  # Only metal may change, so violations are mended with jumpers alone.
  set antenna_violations [check_antennas]
  if {$antenna_violations} {
    puts "route_patch: $antenna_violations antenna violations, mended with jumpers"
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
      -output_drc $build_dir/route_drc.rpt -verbose 1
  }

  if {[special_wire_sum $block] ne $held_sum} {
    error "the router changed held wiring"
  }

  # A cell added by the router (an antenna diode, say) cannot go into a
  # metal-only ECO.
  if {[llength [$block getInsts]] != $instance_count} {
    error "routing added [expr {[llength [$block getInsts]] - $instance_count}] cells"
  }
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

set unrouted {}
foreach net $changed_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] changed nets without wiring, such as [lindex $unrouted 0]"
}

# The scratch session checks the antennas of regular nets, which are the
# changed nets alone. Read back, the spliced layout is checked whole.
set report_name [expr {$check_only ? "spliced" : "route"}]
set antenna_violations [check_antennas -report_file $build_dir/${report_name}_antennas.rpt]

drt::check_drc -output_file $build_dir/${report_name}_drc_check.rpt
set channel [open $build_dir/${report_name}_drc_check.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel

if {[info commands count_wiring_faults] eq ""} {
  error "no check of opens: the layout hooks lack count_wiring_faults"
}
set wiring_faults [count_wiring_faults]

puts "route_patch: $report_name, $antenna_violations antenna violations, $markers routing violations, $wiring_faults wiring faults"
if {$antenna_violations || $markers || $wiring_faults} {
  error "$antenna_violations antenna violations, $markers routing violations and $wiring_faults wiring faults (reports ${report_name}_*.rpt in $build_dir)"
}

if {!$check_only} {
  write_def $build_dir/route.def
}
