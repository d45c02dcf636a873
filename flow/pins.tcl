# =============================================================================
# pins.tcl : ports at the places of the released abstract
# =============================================================================

# Release 2.0 drops in for 1.3, so every signal port takes the layer, place
# and size that 1.3's abstract gives it. Those places came from place_pins
# under constraints by interface and edge: channel west, decision and
# feedback east, ring north, clock, reset and scan south.
set pin_reference views/release_1_3/buhl_la.lef

# name -> {layer x0 y0 x1 y1} of the first shape of every pin
proc reference_pins {path} {
  set pins {}
  set name ""
  set layer ""
  set lef [open $path]
  while {[gets $lef line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set name [lindex $words 1]
        set layer ""
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$name ne "" && ![dict exists $pins $name]} {
          dict set pins $name [list $layer {*}[lrange $words 1 4]]
        }
      }
      END {
        if {[lindex $words 1] eq $name} {
          set name ""
        }
      }
    }
  }
  close $lef
  return $pins
}

set reference [reference_pins $pin_reference]
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $reference $name]} {
    error "pins: port $name has no place in $pin_reference"
  }
  lassign [dict get $reference $name] layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  incr placed
}

# Every port must stand exactly where the reference has it.
set moved {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  lassign [dict get $reference $name] layer x0 y0 x1 y1
  set box [$bterm getBBox]
  set want [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $want} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "pins: [llength $moved] ports off their reference place, first [lrange $moved 0 4]"
}
puts "pins: $placed ports at the places of $pin_reference"
