# =============================================================================
# abstract.tcl : LEF abstract and logical netlist of the block
# =============================================================================

source scripts/checks/views.tcl

set build_dir $::env(FLOW_BUILD)
set views_dir $::env(VIEWS_DIR)

read_layout $build_dir/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# -----------------------------------------------------------------------------
# Pins on the die edge
# -----------------------------------------------------------------------------
# Every signal pin must touch the die edge, and the supplies must reach the
# parent on M8 and M9. Each signal pin gets a window in the obstruction of
# its layer that reaches the minimum spacing of the layer past the pin on
# both sides and beyond its inner end, so that the parent can reach it from
# outside the die.
set edges {}
set windows {}
set faults {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set shapes {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [[$box getTechLayer] getName] $box
    }
  }
  if {[$port getSigType] in {POWER GROUND}} {
    foreach layer {M8 M9} {
      if {$layer ni [dict keys $shapes]} {
        lappend faults "$name has no pin on $layer"
      }
    }
    continue
  }
  if {[dict size $shapes] != 1} {
    lappend faults "$name has [dict size $shapes] pin shapes"
    continue
  }
  dict for {layer box} $shapes {
    set edge ""
    if {[$box xMin] <= [$die xMin]} { set edge west }
    if {[$box xMax] >= [$die xMax]} { set edge east }
    if {[$box yMin] <= [$die yMin]} { set edge south }
    if {[$box yMax] >= [$die yMax]} { set edge north }
    if {$edge eq ""} {
      lappend faults "$name on $layer lies off the die edge"
      continue
    }
    dict incr edges "$edge $layer"

    set spacing [[$tech findLayer $layer] getSpacing]
    set left   [expr {[$box xMin] - $spacing}]
    set bottom [expr {[$box yMin] - $spacing}]
    set right  [expr {[$box xMax] + $spacing}]
    set top    [expr {[$box yMax] + $spacing}]
    switch $edge {
      west  { set left   [$die xMin] }
      east  { set right  [$die xMax] }
      south { set bottom [$die yMin] }
      north { set top    [$die yMax] }
    }
    dict lappend windows $layer [list $edge $left $bottom $right $top]
  }
}
if {[llength $faults]} {
  error "pins unfit for an abstract: [join [lrange $faults 0 9] {, }]"
}
foreach key [lsort [dict keys $edges]] {
  puts [format "%-12s %4d signal pins" $key [dict get $edges $key]]
}

# -----------------------------------------------------------------------------
# Obstruction of a pin layer
# -----------------------------------------------------------------------------
# Rectangles that cover the die less the pin windows. Each edge with windows
# keeps a strip as deep as its deepest window, cut into pieces between the
# windows, and the strips of the west and east edges run the full height.
# Windows that overlap along an edge are joined.
proc obstruction_rects {die windows} {
  set left   [$die xMin]
  set bottom [$die yMin]
  set right  [$die xMax]
  set top    [$die yMax]
  foreach edge {west east south north} {
    set depth($edge) 0
    set spans($edge) {}
  }

  # spans along each edge
  foreach window $windows {
    lassign $window edge x0 y0 x1 y1
    switch $edge {
      west  { set span [list $y0 $y1 [expr {$x1 - $left}]] }
      east  { set span [list $y0 $y1 [expr {$right - $x0}]] }
      south { set span [list $x0 $x1 [expr {$y1 - $bottom}]] }
      north { set span [list $x0 $x1 [expr {$top - $y0}]] }
    }
    lappend spans($edge) $span
    set depth($edge) [expr {max($depth($edge), [lindex $span 2])}]
  }
  set inner [list [expr {$left + $depth(west)}] [expr {$bottom + $depth(south)}] \
                  [expr {$right - $depth(east)}] [expr {$top - $depth(north)}]]
  lassign $inner inner_left inner_bottom inner_right inner_top
  set rects [list $inner]

  # strips cut at the windows
  foreach edge {west east south north} {
    if {$depth($edge) == 0} continue
    if {$edge in {west east}} {
      set from $bottom
      set to   $top
    } else {
      set from $inner_left
      set to   $inner_right
    }
    set along {}
    foreach span [lsort -integer -index 0 $spans($edge)] {
      lassign $span start end reach
      if {$start < $from || $end > $to} {
        error "pin window \[$start $end\] on the $edge edge runs into a corner strip"
      }
      if {[llength $along] && $start <= [lindex $along end 1]} {
        lset along end 1 [expr {max([lindex $along end 1], $end)}]
        lset along end 2 [expr {max([lindex $along end 2], $reach)}]
      } else {
        lappend along [list $start $end $reach]
      }
    }
    set pieces {}
    set position $from
    foreach span [concat $along [list [list $to $to $depth($edge)]]] {
      lassign $span start end reach
      lappend pieces [list $position $start 0]
      lappend pieces [list $start $end $reach]
      set position $end
    }
    foreach piece $pieces {
      lassign $piece start end reach
      if {$start >= $end || $reach >= $depth($edge)} continue
      switch $edge {
        west  { lappend rects [list [expr {$left + $reach}] $start $inner_left $end] }
        east  { lappend rects [list $inner_right $start [expr {$right - $reach}] $end] }
        south { lappend rects [list $start [expr {$bottom + $reach}] $end $inner_bottom] }
        north { lappend rects [list $start $inner_top $end [expr {$top - $reach}]] }
      }
    }
  }
  return $rects
}

proc microns {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  regsub {\.?0+$} [format %.3f [expr {double($value) / $dbu}]] {} text
  return $text
}

# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------
# Signal layers are blocked over the whole die but for the pin windows. M8
# and M9 carry only the supply straps, which are pins, so they get no
# obstruction and the parent grid can join them.
#
# A layer with windows is declared at its minimum width (DESIGNRULEWIDTH).
# Otherwise a router takes the die-sized obstruction for wide metal and keeps
# the wide spacing (0.072 um) from it, which no window leaves beside a pin.
# Within 2 um of the die edge the block holds only pin wires, all of minimum
# width, so the smaller spacing is true there.
set lef $views_dir/buhl_la.lef
file delete $lef
write_abstract_lef -bloat_occupied_layers $lef.part

set blocked {M1 M2 M3 M4 M5 M6 M7}
set channel [open $lef.part]
set lines [split [read $channel] \n]
close $channel
set kept {}
set inside 0
set layer ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer ni $blocked} continue
    if {[dict exists $windows $layer]} {
      set width [microns [[$tech findLayer $layer] getWidth]]
      regsub {\s*;} $line " DESIGNRULEWIDTH $width ;" line
      lappend kept $line
      foreach rect [obstruction_rects $die [dict get $windows $layer]] {
        lappend kept [format "     RECT  %s %s %s %s ;" {*}[lmap value $rect {microns $value}]]
      }
      continue
    }
  } elseif {$inside && ($layer ni $blocked || [dict exists $windows $layer])} {
    continue
  }
  lappend kept $line
}
if {![regexp {^#} [lindex $kept 0]]} {
  error "$lef.part has no writer's header"
}
set channel [open $lef w]
puts $channel "# Generated by make views"
puts -nonewline $channel [join [lrange $kept 1 end] \n]
close $channel
file delete $lef.part

dict for {layer cuts} $windows {
  set sizes [lsort -unique [lmap cut $cuts {
    lassign $cut edge x0 y0 x1 y1
    string cat [microns [expr {$x1 - $x0}]] " x " [microns [expr {$y1 - $y0}]]
  }]]
  puts [format "%-12s %4d pin windows of %s um" $layer [llength $cuts] [join $sizes {, }]]
}

# -----------------------------------------------------------------------------
# Netlist without physical-only cells
# -----------------------------------------------------------------------------
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $views_dir/buhl_la.v
puts "netlist without [join $physical {, }]"
