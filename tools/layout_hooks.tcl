# =============================================================================
# layout_hooks.tcl : laypnr options that the layout scripts use
# =============================================================================

# Bounds of the clock tree builder, skew and register clock-pin slew in ps.
# laypnr takes them as options of clock_tree_synthesis.
proc clock_tree_bounds {skew slew} {
  list -max_skew $skew -max_slew $slew
}

# Weight of power against area in placement and repair: with 1 or more,
# laypnr also prices the registers' clock pins and lines registers up along
# their clock.
proc power_weight {weight} {
  set_opt_config -area_per_power $weight
}

# Opens, dead ends and rings in the routed metal, as a count.
proc count_wiring_faults {} {
  check_wiring
}
