# =============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeregfile_64x64 fakeram7_64x21} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
source flow/scan.tcl

set settings {}
foreach file $::env(CHECK_SETTINGS) {
  set channel [open $file]
  set settings [dict merge $settings [read $channel]]
  close $channel
}

# routing layers of the locked limits
set channel [open signoff/buhl_la.limits.toml]
set limits [read $channel]
close $channel
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set passed 0
set failed 0

proc report {name faults detail} {
  if {[llength $faults]} {
    puts "FAIL $name: [join [lrange $faults 0 9] {; }][expr {[llength $faults] > 10 ? " and [expr {[llength $faults] - 10}] more" : ""}]"
    incr ::failed
  } else {
    puts "PASS $name: $detail"
    incr ::passed
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# The net that feeds this one through the buffers and inverter pairs of
# repair; an odd number of inverters gives NULL.
proc buffered_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
      break
    }
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  expr {$inverted ? "NULL" : $net}
}

proc layer_level {name} {
  [$::tech findLayer $name] getRoutingLevel
}

set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# -----------------------------------------------------------------------------
# Utilization and outline
# -----------------------------------------------------------------------------
# The outline is the one fixed at RTL freeze (specification, section
# Floorplan): a die of 171.450 x 137.160 um, 1.25:1 within 0.1%, with the
# core 2.16 um inside it. The starting utilization is 46%; placement repair
# may add a few points on top.
set faults {}
set die [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set die_aspect [expr {$die_width / $die_height}]
if {abs($die_width - 171.450) > 0.0005 || abs($die_height - 137.160) > 0.0005} {
  lappend faults [format "die %.3f x %.3f um is not 171.450 x 137.160 um" $die_width $die_height]
}
if {abs($die_aspect / 1.25 - 1) > 0.001} {
  lappend faults [format "die aspect %.4f:1 is not 1.25:1 within 0.1%%" $die_aspect]
}
foreach side {xMin yMin} {
  if {abs([um [$core $side]] - [um [$die $side]] - 2.16) > 0.0005} {
    lappend faults "core edge $side is not 2.16 um inside the die"
  }
}
report outline $faults [format "die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um" \
  $die_width $die_height $die_aspect [um [$core dx]] [um [$core dy]]]

set faults {}
set area 0.0
foreach inst [$block getInsts] {
  set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
if {$utilization < 0.44 || $utilization > 0.52} {
  lappend faults [format "placed utilization %.1f%% is not near 46%%" [expr {100 * $utilization}]]
}
report utilization $faults [format "%.1f%% placed" [expr {100 * $utilization}]]

# -----------------------------------------------------------------------------
# Macro keep-outs
# -----------------------------------------------------------------------------
set halo_x [expr {round([dict get $settings macro_halo_x] * $dbu)}]
set halo_y [expr {round([dict get $settings macro_halo_y] * $dbu)}]
set faults {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    set cbox [$cell getBBox]
    if {[$cbox xMin] < $x1 && $x0 < [$cbox xMax] && [$cbox yMin] < $y1 && $y0 < [$cbox yMax]} {
      lappend faults "[$cell getName] in the keep-out of [$macro getName]"
    }
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
      lappend faults "row [$row getName] runs into the keep-out of [$macro getName]"
    }
  }
}
report keep-outs $faults [format "%d macros clear by %.2f um across and %.2f um along" \
  [llength $macros] [um $halo_x] [um $halo_y]]

# -----------------------------------------------------------------------------
# Macro orientation and banks
# -----------------------------------------------------------------------------
set faults {}
set columns {0 {} 1 {}}
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  if {$orient ni {R0 MY}} {
    lappend faults "$name is $orient"
    continue
  }
  if {[regexp {g_macro\\?\[([0-5])} $name -> index]} {
    set bank [expr {$index / 3}]
    set wanted [expr {$bank == 0 ? "MY" : "R0"}]
    if {$orient ne $wanted} {
      lappend faults "$name of bank $bank is $orient, not $wanted"
    }
    dict lappend columns $bank $macro
  } elseif {$orient ne "R0"} {
    lappend faults "$name is $orient, not R0 with its pins west"
  }
}
report "macro orientation" $faults "every macro R0 or MY, bank 0 mirrored, bank 1 unmirrored"

set faults {}
set west [dict get $columns 0]
set east [dict get $columns 1]
if {[llength $west] != 3 || [llength $east] != 3} {
  lappend faults "banks hold [llength $west] and [llength $east] macros, not 3 and 3"
} else {
  set west_edge [tcl::mathfunc::max {*}[lmap macro $west { [$macro getBBox] xMax }]]
  set east_edge [tcl::mathfunc::min {*}[lmap macro $east { [$macro getBBox] xMin }]]
  foreach column [list $west $east] {
    if {[llength [lsort -unique [lmap macro $column { [$macro getBBox] xMin }]]] != 1} {
      lappend faults "a bank is not one column"
    }
  }
  set channel [um [expr {$east_edge - $west_edge}]]
  if {abs($channel - [dict get $settings bank_channel]) > 0.5 || $channel < 14.0 || $channel > 17.0} {
    lappend faults [format "channel between the banks is %.2f um" $channel]
  }
}
report "bank columns" $faults [format "two facing columns of three, channel %.2f um" [expr {[llength $faults] ? 0 : $channel}]]

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set sides {chan_* west dec_* east fb_* east ring_* north scan_* south clk south rst_n south}
set faults {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
                          [expr {[$die yMax] - $y}] north [expr {$y - [$die yMin]}] south]
      set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
      if {$side ne $wanted} {
        lappend faults "$name on the $side edge, not $wanted"
      } elseif {$name in {clk rst_n} && abs($x - $middle) > 0.05 * [$die dx]} {
        lappend faults "$name is [format %.1f [um [expr {$x - $middle}]]] um off the south centre"
      }
      if {[layer_level [[$box getTechLayer] getName]] > [layer_level $top_layer]} {
        lappend faults "$name on [[$box getTechLayer] getName]"
      }
    }
  }
  incr count
}
report "pin sides" $faults "$count signal pins on their edges, clk and rst_n at the south centre"

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
# Synchronizer stages stay plain, so that no chain ends on one.
# Spare flops and their clock gates hold SE on a tie-low cell and stay off
# the chains.
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set scan_enable [$block findNet scan_en]
set faults {}
set scan_flops {}
set spare_flops 0
set spare_gates 0
set plain 0
set gates 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  set name [$cell getName]
  if {[string match spare_* $name] && [regexp {^(SDF|ICG)} $master]} {
    if {![tied_low [$cell findITerm SE]]} {
      lappend faults "spare $name has its SE off a tie-low cell"
    }
    if {[string match SDF* $master]} {
      incr spare_flops
    } else {
      incr spare_gates
    }
  } elseif {[string match SDF* $master]} {
    lappend scan_flops $cell
    if {[buffered_source [[$cell findITerm SE] getNet]] ne $scan_enable} {
      lappend faults "$name has SE off scan_en"
    }
  } elseif {[string match DFF* $master]} {
    set synchronizer 0
    foreach pattern $scan_exempt_patterns {
      if {[string match $pattern $name]} {
        set synchronizer 1
      }
    }
    if {$synchronizer} {
      incr plain
    } else {
      lappend faults "$name is a plain $master"
    }
  } elseif {[string match ICG* $master]} {
    incr gates
    if {[buffered_source [[$cell findITerm SE] getNet]] ne $scan_enable} {
      lappend faults "clock gate $name has its test enable off scan_en"
    }
  }
}
if {![llength $scan_flops]} {
  lappend faults "no scan flop"
}
report "scan flops" $faults "[llength $scan_flops] scan flops, $plain synchronizer flops left plain, $gates clock gates on scan_en, $spare_flops spare flops and $spare_gates spare clock gates with SE tied low"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Each chain runs from scan_in[i] to scan_out[i] over flops of one clock
# domain, and every scan flop lies on exactly one chain. The links may hold
# repair buffers and inverters.
set chain_count 8
set faults {}

# the net and the count of inverters behind a net, through buffers and inverters
proc scan_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName] -> kind]} {
      break
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  list $net $inversions
}

# successors by the net that feeds their SI pin
set followers {}
set polarity {}
foreach flop $scan_flops {
  lassign [scan_source [[$flop findITerm SI] getNet]] net inversions
  if {$net eq "NULL"} {
    lappend faults "[$flop getName] has no scan input"
    continue
  }
  dict lappend followers [$net getName] $flop
  dict set polarity [$flop getName] $inversions
}

set on_chain {}
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set port_in [$block findBTerm "scan_in\[$index\]"]
  set port_out [$block findBTerm "scan_out\[$index\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    lappend faults "chain $index has no scan_in or scan_out port"
    continue
  }
  set net [$port_in getNet]
  set flops {}
  set inversions 0
  while {[dict exists $followers [$net getName]]} {
    set next [dict get $followers [$net getName]]
    if {[llength $next] > 1} {
      lappend faults "[$net getName] feeds [llength $next] scan inputs"
    }
    set flop [lindex $next 0]
    if {[dict exists $on_chain [$flop getName]]} {
      lappend faults "[$flop getName] closes a loop on chain $index"
      break
    }
    dict set on_chain [$flop getName] $index
    lappend flops $flop
    incr inversions [expr {[dict get $polarity [$flop getName]] + 1}]
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {![llength $flops]} {
    lappend faults "scan_in\[$index\] reaches no scan flop"
    continue
  }
  lassign [scan_source [$port_out getNet]] tail_net tail_inversions
  if {$net eq "NULL" || $tail_net ne $net} {
    lappend faults "chain $index does not end on scan_out\[$index\] after [llength $flops] flops"
  }
  incr inversions $tail_inversions
  set clocks [lsort -unique [lmap flop $flops { clock_source [$flop findITerm CLK] }]]
  if {[llength $clocks] != 1 || $clocks eq ""} {
    lappend faults "chain $index mixes or loses clock domains ([join $clocks {, }])"
  }
  foreach flop $flops {
    foreach pattern $scan_exempt_patterns {
      if {[string match $pattern [$flop getName]]} {
        lappend faults "synchronizer stage [$flop getName] is on chain $index"
      }
    }
  }
  lappend lengths [format "%d:%s:%d%s" $index [lindex $clocks 0] [llength $flops] [expr {$inversions % 2 ? "i" : ""}]]
}
set unchained [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {$unchained} {
  lappend faults "$unchained scan flops are on no chain"
}
report "scan chains" $faults "$chain_count chains of one domain each, every scan flop on one (index:clock:length, i when inverting: [join $lengths { }])"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set faults {}
foreach key {signal_layers clock_layers} {
  lassign [split [dict get $settings $key] -] low high
  if {[layer_level $high] > [layer_level $top_layer]} {
    lappend faults "$key reach $high above $top_layer"
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          dict set supply_layers [[$wire getTechLayer] getName] 1
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer ni {M8 M9}} {
            lappend faults "supply pin [$bterm getName] on $layer"
          }
        }
      }
    }
  } else {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      lappend faults "signal net [$net getName] is wired already"
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $supply_layers $layer]} {
    lappend faults "no supply mesh on $layer"
  }
}
if {[layer_level $top_supply_layer] < [layer_level M9]} {
  lappend faults "supply layers end at $top_supply_layer"
}
report "routing layers" $faults "signals [dict get $settings signal_layers] (clocks [dict get $settings clock_layers]) up to $top_layer, M8/M9 supply only, supply pins on M8/M9"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
