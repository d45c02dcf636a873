# =============================================================================
# chains.tcl : scan chains stitched by location, by odb
# =============================================================================

# Seven chains hold the core clock's flops and chain 7 the ring clock's, so
# no chain crosses a clock domain. Synchronizer stages stay plain flops and
# are on no chain.
set core_chains  7
set ring_chain   7
set band_height  2.16
set port_buffer  BUFx2_ASAP7_75t_R

source flow/scan.tcl

# Bands of rows, walked alternately east and west, from south to north.
proc serpentine {flops} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int(floor($y / $::band_height))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# Up the west half of a group and down the east half, so both ends of the
# chain lie at the group's south side, nearest the scan ports.
proc chain_order {flops} {
  set sorted [lsort -real -index 1 $flops]
  set middle [expr {[llength $sorted] / 2}]
  set up   [serpentine [lrange $sorted 0 $middle-1]]
  set down [lreverse [serpentine [lrange $sorted $middle end]]]
  concat $up $down
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# -----------------------------------------------------------------------------
# Flops by clock domain
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set domains {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  if {![string match SDFH* $master]} {
    error "[$inst getName] ($master) is not a rising-edge scan flop"
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    error "cannot trace the clock of [$inst getName] to a clock port"
  }
  set box [$inst getBBox]
  dict lappend domains $source [list $inst \
    [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
# The core flops are cut into strips of equal count from west to east.
set core_flops [lsort -real -index 1 [dict get $domains clk]]
set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * [llength $core_flops] / $core_chains}]
  set last  [expr {($index + 1) * [llength $core_flops] / $core_chains - 1}]
  dict set chains $index [list clk [chain_order [lrange $core_flops $first $last]]]
}
dict set chains $ring_chain [list ring_clk [chain_order [dict get $domains ring_clk]]]

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# SDFH has only QN, so every stage inverts: a chain of odd length returns its
# input inverted, which the chain list states.
set listing [open $build_dir/scan_chains.txt w]
dict for {index chain} $chains {
  lassign $chain clock flops
  set head [lindex $flops 0]
  set tail [lindex $flops end]

  # scan_in to the head, whose port gets its buffer with the other ports
  [$head findITerm SI] disconnect
  [$head findITerm SI] connect [[$block findBTerm "scan_in\[$index\]"] getNet]

  # each flop's QN to the next one's SI
  set previous $head
  foreach flop [lrange $flops 1 end] {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect [output_net $previous QN]
    set previous $flop
  }

  # the tail to the buffer of scan_out, or to a new one
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [output_net $tail QN]
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect [output_net $tail QN]
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation [[$tail getBBox] xMin] [[$tail getBBox] yMin]
    $buffer setPlacementStatus PLACED
  }

  set length [llength $flops]
  puts $listing "chain $index $clock $length [expr {$length % 2 ? "inverting" : "non-inverting"}]"
  foreach flop $flops {
    puts $listing "  [$flop getName]"
  }
  puts [format "scan chain %d: %s, %d flops, %s" $index $clock $length \
    [expr {$length % 2 ? "inverting" : "non-inverting"}]]
}
close $listing

# Tie cells left driving nothing
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set nets {}
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
}
