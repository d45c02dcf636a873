# =============================================================================
# reset_edge.tcl : reset synchronizers asserted on a clock edge
# =============================================================================

# The second stage of each reset synchronizer loses its preset: its SETN
# moves from the reset pin's net to the tie-high net of its own RESETN, so
# the synchronized reset rises on the first clock edge after the pin falls.
# Sourced by the patch script, with its queries and pin moves.
foreach sync {u_core_reset u_ring_reset} {
  set stage1 [register $sync.stage1]
  set stage2 [register $sync.stage2]
  set tie [pin_net $stage2 RESETN]
  set pin_net [pin_net $stage2 SETN]

  if {[master_kind [driver_cell $tie]] ne "TIEHI"} {
    error "$sync.stage2 RESETN is driven by a [master_kind [driver_cell $tie]], expected a tie-high cell"
  }
  if {$pin_net ne [pin_net $stage1 SETN]} {
    error "the two stages of $sync take their presets from different nets"
  }
  if {$pin_net eq $tie} {
    error "$sync.stage2 has no preset to remove"
  }

  move_pin [$stage2 findITerm SETN] $tie
  puts "reset_edge: [$stage2 getName] SETN from [$pin_net getName] to [$tie getName]"
}
