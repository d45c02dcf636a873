# =============================================================================
# spares.tcl : spare-cell clusters on a grid over every unit
# =============================================================================

# Each cluster is placed at a lattice point of its unit's region and is
# legalized with the rest of the cells. Logic spares keep their inputs on the
# cluster's tie cell and their outputs open. The spare flops of a unit share
# one clock gate, which opens only while its domain's reset is asserted. A
# tie-low enable would leave the flops unclocked to timing, because the
# constant propagates through the gate.
# Control-unit spares are SLVT, because a late change there usually adds
# logic to a register path that already met timing without it.
set spare_flavour  {control SL datapath L}
set spare_gate     ICGx1_ASAP7_75t_R
set spare_flop     SDFHx1_ASAP7_75t_R
set spare_tie      TIELOx1_ASAP7_75t_L
set spare_logic {
  inv   INVx1   2
  buf   BUFx2   1
  nand2 NAND2x1 1
  nor2  NOR2x1  1
  nand3 NAND3x1 1
  nor3  NOR3x1  1
  ao21  AO21x1  3
  ao22  AO22x1  2
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  aoi22 AOI22x1 1
  oai22 OAI22x1 1
  xor2  XOR2x1  1
  xnor2 XNOR2x1 1
}

# -----------------------------------------------------------------------------
# Units, their clocks and lattice pitches
# -----------------------------------------------------------------------------
# Control units, where late changes are most likely, get a dense lattice and
# at least four clusters, enough for a change across one 16-bit field. The
# datapath gets a coarse one for small repairs.
set bin_size    6.0
set min_flops   3
set spare_units {
  offsets  clk      control  {u_offsets. u_gate_feedback.}
  search   clk      control  {u_search. u_gate_search.}
  rating   clk      control  {u_search.u_psum1. u_search.u_psum2. u_search.u_rating. u_search.u_queue. u_gate_rating.}
  ring     ring_clk control  {u_station. u_staged. u_commit_ring. u_ring_reset.}
  table    clk      control  {u_active. u_commit_core. u_gate_table. u_core_reset.}
  front    clk      datapath {u_front. u_gate_front.}
  sinr     clk      datapath {u_front.u_sinr.}
  crossbar clk      datapath {u_search.u_banks. u_search.u_crossbar.}
  lanes    clk      datapath {u_search.g_lane[}
  tree     clk      datapath {u_search.u_tree.}
}
set pitch        {control 14.0 datapath 26.0}
set unit_class   {}
foreach {unit clock class names} $spare_units {
  dict set unit_class $unit $class
}
set min_clusters {control 4 datapath 1}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# longest prefix first, so a sub-unit wins over its parent
set prefixes {}
foreach {unit clock class names} $spare_units {
  foreach prefix $names {
    lappend prefixes [list $prefix $unit]
  }
}
set prefixes [lsort -decreasing -command {apply {{a b} {
  expr {[string length [lindex $a 0]] - [string length [lindex $b 0]]}
}}} $prefixes]

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  foreach entry $::prefixes {
    if {[string first [lindex $entry 0] $name] == 0} {
      return [lindex $entry 1]
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Unit regions from the placed registers
# -----------------------------------------------------------------------------
# A bin belongs to the unit with the most registers in it.
set counts {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {![string match SDF* [$master getName]]} continue
  set unit [unit_of [$inst getName]]
  if {$unit eq ""} continue
  lassign [$inst getLocation] x y
  set key [list [expr {int(($x / double($dbu) - $core_x0) / $bin_size)}] \
                [expr {int(($y / double($dbu) - $core_y0) / $bin_size)}]]
  dict set counts $key $unit [expr {[dict exists $counts $key $unit] ? [dict get $counts $key $unit] + 1 : 1}]
}
set owner {}
dict for {key tally} $counts {
  set best ""
  set most 0
  dict for {unit count} $tally {
    if {$count > $most} {
      set best $unit
      set most $count
    }
  }
  if {$most >= $min_flops} {
    dict set owner $key [list $best $most]
  }
}

# -----------------------------------------------------------------------------
# Keep-outs: macro halos and the bank channel
# -----------------------------------------------------------------------------
# The channel between the two bank columns holds the plane read flops and
# their hold buffers, so no cluster is placed there.
set halo 4.0
set keepouts {}
set bank_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend bank_boxes [list $x0 $y0 $x1 $y1]
  }
}
set bank_x [lsort -real [lmap box $bank_boxes { lindex $box 0 }]]
set west_edge [tcl::mathfunc::max {*}[lmap box $bank_boxes { expr {[lindex $box 0] <= [lindex $bank_x 2] ? [lindex $box 2] : -1e9} }]]
set east_edge [tcl::mathfunc::min {*}[lmap box $bank_boxes { expr {[lindex $box 0] > [lindex $bank_x 2] ? [lindex $box 0] : 1e9} }]]
set bank_y0 [tcl::mathfunc::min {*}[lmap box $bank_boxes { lindex $box 1 }]]
set bank_y1 [tcl::mathfunc::max {*}[lmap box $bank_boxes { lindex $box 3 }]]
lappend keepouts [list $west_edge $bank_y0 $east_edge $bank_y1]

# The crossbar's registers sit at both mouths of the channel, and each mouth
# gets a cluster of its own just clear of the macro halos.
set channel_x [expr {($west_edge + $east_edge) / 2}]
set mouths [list [list $channel_x [expr {$bank_y0 - $halo - 3.0}]] [list $channel_x [expr {$bank_y1 + $halo + 3.0}]]]

proc kept_out {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  expr {$x < $::core_x0 + 3.0 || $x > $::core_x1 - 3.0 || $y < $::core_y0 + 3.0 || $y > $::core_y1 - 3.0}
}

proc owner_at {x y} {
  set key [list [expr {int(($x - $::core_x0) / $::bin_size)}] [expr {int(($y - $::core_y0) / $::bin_size)}]]
  if {[dict exists $::owner $key]} {
    return [lindex [dict get $::owner $key] 0]
  }
  return ""
}

# -----------------------------------------------------------------------------
# Cluster sites
# -----------------------------------------------------------------------------
set sites {}
foreach {unit clock class names} $spare_units {
  set step [dict get $pitch $class]
  set unit_sites [expr {$unit eq "crossbar" ? [lmap site $mouths { expr {[kept_out {*}$site] ? [continue] : $site} }] : {}}]
  for {set y [expr {$core_y0 + $step / 2}]} {$y < $core_y1} {set y [expr {$y + $step}]} {
    for {set x [expr {$core_x0 + $step / 2}]} {$x < $core_x1} {set x [expr {$x + $step}]} {
      if {$unit ne "crossbar" && [owner_at $x $y] eq $unit && ![kept_out $x $y]} {
        lappend unit_sites [list $x $y]
      }
    }
  }

  # Small units take the centres of their fullest bins, farthest from the
  # sites that they already have.
  set bins {}
  dict for {key entry} $owner {
    lassign $entry bin_unit count
    if {$bin_unit ne $unit} continue
    set x [expr {$core_x0 + ([lindex $key 0] + 0.5) * $bin_size}]
    set y [expr {$core_y0 + ([lindex $key 1] + 0.5) * $bin_size}]
    if {![kept_out $x $y]} {
      lappend bins [list $x $y $count]
    }
  }
  while {[llength $unit_sites] < [dict get $min_clusters $class] && [llength $bins] > [llength $unit_sites]} {
    set best {}
    set best_gap -1
    foreach bin $bins {
      lassign $bin x y count
      set gap 1e9
      foreach site [concat $sites $unit_sites] {
        set gap [expr {min($gap, hypot($x - [lindex $site 0], $y - [lindex $site 1]))}]
      }
      set gap [expr {min($gap, 2 * $step)}]
      if {$gap > $best_gap} {
        set best [list $x $y]
        set best_gap $gap
      }
    }
    lappend unit_sites $best
  }
  if {[llength $unit_sites] == 0} {
    error "no spare cluster site in unit $unit"
  }
  foreach site $unit_sites {
    lappend sites [list {*}$site $unit $clock]
  }
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
proc spare_inst {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
      $iterm connect $net
    }
  }
}

set clock_nets {}
set reset_nets {}
foreach {clock synchronizer} {clk u_core_reset ring_clk u_ring_reset} {
  dict set clock_nets $clock [[$block findBTerm $clock] getNet]
  set stage [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] "${synchronizer}.stage2*"] 0]
  if {$stage eq ""} {
    error "no last stage of $synchronizer"
  }
  # QN is the released reset, low while the reset is asserted
  dict set reset_nets $clock [[[$block findInst $stage] findITerm QN] getNet]
}

set cluster_of_unit {}
set spare_flops {}
set tie_nets {}
set logic_spares {}
foreach site $sites {
  lassign $site x y unit clock
  set flavour [dict get $spare_flavour [dict get $unit_class $unit]]
  dict incr cluster_of_unit $unit
  set prefix [format "spare_%s_%d" $unit [dict get $cluster_of_unit $unit]]

  set tie [spare_inst $spare_tie ${prefix}_tie $x $y]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm L] connect $tie_net
  lappend tie_nets $tie_net
  lappend logic_spares $tie

  foreach {kind cell count} $spare_logic {
    for {set index 0} {$index < $count} {incr index} {
      set inst [spare_inst ${cell}_ASAP7_75t_$flavour ${prefix}_${kind}_$index $x $y]
      tie_inputs $inst $tie_net
      lappend logic_spares $inst
    }
  }

  set flop [spare_inst $spare_flop ${prefix}_flop $x $y]
  tie_inputs $flop $tie_net
  dict lappend spare_flops $unit [list $flop $x $y $clock $tie_net]
}

# one clock gate a unit, at the middle of its flops, test enable tied low
dict for {unit flops} $spare_flops {
  set xs [lmap entry $flops { lindex $entry 1 }]
  set ys [lmap entry $flops { lindex $entry 2 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [lindex $flops 0] first_flop first_x first_y clock tie_net
  set gate [spare_inst $spare_gate spare_${unit}_clock_gate $x $y]
  [$gate findITerm CLK] connect [dict get $clock_nets $clock]
  [$gate findITerm SE] connect $tie_net
  set enable [spare_inst INVx1_ASAP7_75t_L spare_${unit}_enable $x $y]
  [$enable findITerm A] connect [dict get $reset_nets $clock]
  set enable_net [odb::dbNet_create $block spare_${unit}_gate_enable]
  [$enable findITerm Y] connect $enable_net
  [$gate findITerm ENA] connect $enable_net
  set gated [odb::dbNet_create $block spare_${unit}_gclk]
  [$gate findITerm GCLK] connect $gated
  foreach entry $flops {
    [[lindex $entry 0] findITerm CLK] connect $gated
  }
}

global_connect

# Repair leaves the logic spares and their ties alone. The flops and gates
# stay free, since the clock tree builder must reconnect their clock pins.
foreach inst $logic_spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

set cells [expr {[llength $logic_spares] + [tcl::mathop::+ {*}[lmap {unit flops} $spare_flops { llength $flops }]] + 2 * [dict size $spare_flops]}]
puts [format "spares: %d clusters, %d cells" [llength $sites] $cells]
dict for {unit count} $cluster_of_unit {
  puts [format "spares: %-9s %2d clusters" $unit $count]
}
