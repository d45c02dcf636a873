# =============================================================================
# layout_hooks.tcl : laypnr options that the layout scripts use
# =============================================================================

# Bounds of the clock tree builder, skew and register clock-pin slew in ps.
# laypnr takes them as options of clock_tree_synthesis.
proc clock_tree_bounds {skew slew} {
  list -max_skew $skew -max_slew $slew
}
