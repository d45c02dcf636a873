# =============================================================================
# macros.tcl : SRAM placement by master and instance path
# =============================================================================

# -----------------------------------------------------------------------------
# Plan and margins
# -----------------------------------------------------------------------------
# x positions of the plan are for a 159 um core and scale with the real one
set plan_width     159.0
set scale          [expr {$core_width / $plan_width}]
set core_x0        $core_margin
set core_y0        $core_margin
set core_x1        [expr {$core_margin + $core_width}]

#   setting          um
set macro_halo_x     1.50
set macro_halo_y     1.08
set hold_room        2.16
set bank_channel     15.12
set stack_gap        4.32

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    error "no instance of $master_name"
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap {value step} {
  expr {$step * floor($value / $step + 0.5)}
}

# The pin-side strip past each halo is a soft blockage: the placer keeps logic
# out of it, and the hold buffers that the 50 ps macro hold time needs are
# legalized into it later.
proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list [snap $x 0.054] [snap $y 0.270]] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set room [expr {round(($::macro_halo_x + $::hold_room) * $dbu)}]
  set halo [expr {round($::macro_halo_x * $dbu)}]
  # the signal pins sit on the west edge of the unmirrored master
  if {$orientation eq "R0"} {
    set strip [list [expr {[$box xMin] - $room}] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]]
  } else {
    set strip [list [expr {[$box xMax] + $halo}] [$box yMin] [expr {[$box xMax] + $room}] [$box yMax]]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$strip]
  $blockage setSoft
}

# -----------------------------------------------------------------------------
# SINR banks
# -----------------------------------------------------------------------------
# Two columns of three facing across the channel that holds the plane read
# flops: bank 0 mirrored with its pins east, bank 1 unmirrored with its pins
# west, both centred on the core's height. The channel is sized for the read
# flops at about the core's density beside the halos and hold room of both
# pin edges. Bank 0 keeps the plan's place, so the lanes east of bank 1 get
# what the channel gives up. Bank 0's pin edge stays where the plan's 21.06 um
# channel put it: a shift of half a micron moved the worst lane-to-tree path
# by 13 ps.
set bank0_east [expr {$core_x0 + 75.5 * $scale - 10.53}]
lassign [master_size fakeram7_128x64] ram_width ram_height
set column_height [expr {3 * $ram_height + 2 * $stack_gap}]
set column_y0 [expr {$core_y0 + ($core_height - $column_height) / 2}]

foreach name [macros_of fakeram7_128x64] {
  # macro m of the banks is macro m % 3 of bank m / 3
  if {![regexp {g_macro\\?\[([0-5])} $name -> index]} {
    error "cannot tell the bank of $name"
  }
  set bank [expr {$index / 3}]
  set row  [expr {$index % 3}]
  set y [expr {$column_y0 + (2 - $row) * ($ram_height + $stack_gap)}]
  if {$bank == 0} {
    place_fixed $name [expr {$bank0_east - $ram_width}] $y MY
  } else {
    place_fixed $name [expr {$bank0_east + $bank_channel}] $y R0
  }
}

# -----------------------------------------------------------------------------
# Offsets
# -----------------------------------------------------------------------------
# The 64x21 macro sits by the feedback pins, low on the east edge, pins west
# towards the report pipeline, with room east of it for the report buffer.
set feedback_band {0.10 0.30}
lassign [master_size fakeram7_64x21] offset_width offset_height
set feedback_centre [expr {$core_y0 + $core_height * ([lindex $feedback_band 0] + [lindex $feedback_band 1]) / 2}]
set offset_y0 [expr {$feedback_centre - $offset_height / 2}]
foreach name [macros_of fakeram7_64x21] {
  place_fixed $name [expr {$core_x1 - 6.0 - $offset_width}] $offset_y0 R0
}

# -----------------------------------------------------------------------------
# Partial sums
# -----------------------------------------------------------------------------
# One 64x64 macro per stream count, east of the reduction tree, pins west.
# Centred on the tree, but clear of the offset macro below them.
set regfile_height [lindex [master_size fakeregfile_64x64] 1]
set partial_y0 [expr {max($core_y0 + ($core_height - 2 * $regfile_height - $stack_gap) / 2,
                          $offset_y0 + $offset_height + $stack_gap)}]
set index 0
foreach name [macros_of fakeregfile_64x64] {
  place_fixed $name [expr {$core_x0 + 140.0 * $scale}] [expr {$partial_y0 + $index * ($regfile_height + $stack_gap)}] R0
  incr index
}
