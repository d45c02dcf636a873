# =============================================================================
# clock_skew.tcl : core clock skew at the registers, slow corner
# =============================================================================

# The skew of the core clock is the spread of the late arrivals at the clock
# pins of its flops at SS, with the parasitics of the layout. Macros and
# clock gates are no registers here.
set skew_limit 80.0

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set macro_names  {fakeram7_128x64 fakeregfile_64x64 fakeram7_64x21}

# -----------------------------------------------------------------------------
# Views, layout and parasitics
# -----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform_dir/lef/$macro.lef
}
set releases {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122}
foreach flavour {LVT SLVT RVT} {
  dict for {group release} $releases {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_$release.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}
read_def $::env(SKEW_DEF)

set ::clock_tree_built 1
read_sdc constraints/buhl_la_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Arrivals at the registers
# -----------------------------------------------------------------------------
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      error "no arrival at [get_full_name $pin]"
    }
    lappend arrivals [list [get_full_name $pin] $arrival]
  }
  if {![llength $arrivals]} {
    error "$clock reaches no register"
  }
  lsort -real -index 1 $arrivals
}

set failed 0
foreach clock {clk ring_clk} {
  set arrivals [register_arrivals $clock]
  lassign [lindex $arrivals 0] early_pin early
  lassign [lindex $arrivals end] late_pin late
  set spread [expr {$late - $early}]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
  puts [format "%s: %d registers, arrival %.1f to %.1f ps (mean %.1f), spread %.1f ps" \
    $clock [llength $arrivals] $early $late $mean $spread]
  puts "  earliest $early_pin"
  puts "  latest   $late_pin"
  if {$clock eq "clk"} {
    if {$spread > $skew_limit} {
      puts [format "FAIL core clock skew: %.1f ps over the limit of %.0f ps" $spread $skew_limit]
      set failed 1
    } else {
      puts [format "PASS core clock skew: %.1f ps within %.0f ps" $spread $skew_limit]
    }
  }
}

if {$failed} {
  exit 1
}
