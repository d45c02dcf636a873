# =============================================================================
# top_route.tcl : block abstract routed at a small top level
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set route_dir    $::env(ROUTE_DIR)

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(ROUTE_LEF)

# -----------------------------------------------------------------------------
# Top netlist
# -----------------------------------------------------------------------------
# One top port a side, each joined to a block pin on the same side. The
# west, east and north pins sit among neighbours 0.096 um apart.
set links {
  west  chan_tvalid   input
  east  dec_tvalid    output
  north ring_in_valid input
  south rst_n         input
}

set channel [open $route_dir/top.v w]
puts $channel "module buhl_la_top ([join [lmap {side pin direction} $links {set pin}] {, }]);"
foreach {side pin direction} $links {
  puts $channel "  $direction $pin;"
}
puts $channel "  buhl_la u_block ([join [lmap {side pin direction} $links {string cat .$pin ( $pin )}] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $route_dir/top.v
link_design buhl_la_top

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The margin is a whole number of periods of every track pattern of the
# platform (4.32 um), so that the block's pins stay on the top's tracks.
set margin 30.24
set block [ord::get_db_block]
set master [[$block findInst u_block] getMaster]
set dbu [$block getDbUnitsPerMicron]
set block_width  [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]
set die_width    [expr {$block_width + 2 * $margin}]
set die_height   [expr {$block_height + 2 * $margin}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
place_inst -name u_block -location [list $margin $margin] -status FIRM

# -----------------------------------------------------------------------------
# Top ports
# -----------------------------------------------------------------------------
# Each port lies 12 um (250 tracks) along its edge from the block pin, so
# that every route must jog in the margin.
set offset 12.0
foreach {side pin direction} $links {
  set mterm [$master findMTerm $pin]
  set box [$mterm getBBox]
  set x [expr {$margin + double([$box xMin] + [$box xMax]) / (2 * $dbu)}]
  set y [expr {$margin + double([$box yMin] + [$box yMax]) / (2 * $dbu)}]
  switch $side {
    west  { set layer M4 ; set location [list 0           [expr {$y + $offset}]] }
    east  { set layer M4 ; set location [list $die_width  [expr {$y - $offset}]] }
    north { set layer M5 ; set location [list [expr {$x + $offset}] $die_height] }
    south { set layer M5 ; set location [list [expr {$x - $offset}] 0] }
  }
  place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $route_dir/drc.rpt
write_def $route_dir/top.def

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
# Metal of one net as groups of boxes {layer x0 y0 x1 y1}: the top port, the
# block pin, then each wire segment and each via. The block is placed R0.
# A net is open unless its wire joins the block pin to the top port.
proc net_groups {net} {
  set groups {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend groups $boxes
    }
  }
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getOrigin] x y
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                         [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    }
    lappend groups $boxes
  }

  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $groups
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set boxes {}
        foreach box [[$shape getTechVia] getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                           [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
        lappend groups $boxes
      } else {
        set box [$shape getBox]
        lappend groups [list [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  return $groups
}

# Groups reached from the first one through boxes that touch on one layer
proc reached {groups} {
  set reached {0}
  set front {0}
  while {[llength $front]} {
    set next {}
    foreach from $front {
      foreach a [lindex $groups $from] {
        lassign $a layer ax0 ay0 ax1 ay1
        for {set to 0} {$to < [llength $groups]} {incr to} {
          if {$to in $reached} continue
          foreach b [lindex $groups $to] {
            lassign $b other bx0 by0 bx1 by1
            if {$other eq $layer && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
              lappend reached $to
              lappend next $to
              break
            }
          }
        }
      }
    }
    set front $next
  }
  return $reached
}

set violations [detailed_route_num_drvs]
set open {}
set length 0
foreach {side pin direction} $links {
  set net [$block findNet $pin]
  set groups [net_groups $net]
  if {1 ni [reached $groups]} {
    lappend open $pin
  }
  foreach group [lrange $groups 2 end] {
    if {[llength $group] == 1} {
      lassign [lindex $group 0] layer x0 y0 x1 y1
      set length [expr {$length + abs(($x1 - $x0) - ($y1 - $y0))}]
    }
  }
}
set length [format %.1f [expr {double($length) / $dbu}]]

set nets [expr {[llength $links] / 3}]
if {$violations == 0 && [llength $open] == 0} {
  puts "PASS lef_route: $nets nets from the top ports to the block pins, 0 violations, $length um of wire"
} else {
  puts "FAIL lef_route: $violations violations, [llength $open] of $nets nets open ([join $open {, }])"
  exit 1
}
