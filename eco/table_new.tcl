# =============================================================================
# table_new.tcl : record bit 121 on rating spares, metal only
# =============================================================================

# The flag and the record's bit take two spare flops of the rating clusters
# behind the rating spare gate, whose enable becomes the rating or the table
# branch enable. The queue keeps its own flops of bit 121, whose D pins move:
#   flag' = ~rst & (table_enable | flag & ~(hand-off & ~hand_error))
#   bit'  = hand-off ? flag & ~hand_error : bit
#   held_data[121] D = bit
#   dec_tdata[121] D = held select & held_data[121] | bit & record select
# Given the base's synthesized netlist (FLOW_NETLIST) instead of its final
# database, the same change is made with new cells, the flag on the core
# clock and the bit on the rating branch clock as the patched RTL has them.
# That netlist is the ECO's synthesized netlist, which sign-off's
# equivalence compares with the patched layout.

source flow/setup.tcl
set netlist_only [expr {![info exists ::env(FLOW_DB)]}]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------
set inst_by_name {}
foreach inst [$block getInsts] {
  dict set inst_by_name [string map {\\ {}} [$inst getName]] $inst
}

proc register {name} {
  set matches [lmap key [dict keys $::inst_by_name] {
    expr {[string first "${name}\$" $key] == 0
          && [regexp {DFF|SDFH} [[[dict get $::inst_by_name $key] getMaster] getName]] ? $key : [continue]}
  }]
  if {[llength $matches] != 1} {
    error "register $name matches [llength $matches] cells"
  }
  dict get $::inst_by_name [lindex $matches 0]
}

proc cell {name} {
  if {![dict exists $::inst_by_name $name]} {
    error "no cell $name"
  }
  dict get $::inst_by_name $name
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is open"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc driver_cell {net} {
  [driver_of $net] getInst
}

proc master_kind {inst} {
  regsub {x[0-9p]+[a-z]*_ASAP7.*} [[$inst getMaster] getName] {}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Registers reached from a net through at most $depth gates
proc cone_registers {net depth} {
  set driver [driver_cell $net]
  set kind [master_kind $driver]
  if {[string match *DFF* $kind] || [string match SDFH* $kind]} {
    return [list [string map {\\ {}} [$driver getName]]]
  }
  if {$depth == 0} {
    return {}
  }
  set found {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[cone_registers [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  lsort -unique $found
}

proc require_cone {what net depth patterns} {
  set found [cone_registers $net $depth]
  foreach pattern $patterns {
    if {![llength [lsearch -all -glob $found $pattern]]} {
      error "$what ([$net getName]) does not reach $pattern within $depth gates: $found"
    }
  }
}

# The gate that drives a clock net, through the clock buffers
proc clock_gate_of {net} {
  for {set step 0} {$step < 12} {incr step} {
    set driver [driver_cell $net]
    if {[string match ICG* [master_kind $driver]]} {
      return $driver
    }
    if {![regexp {^(BUF|CKBUF|INV)} [master_kind $driver]]} {
      error "clock net [$net getName] is driven by a [master_kind $driver]"
    }
    set net [pin_net $driver A]
  }
  error "no clock gate above [$net getName]"
}

# -----------------------------------------------------------------------------
# Base nets that the change joins
# -----------------------------------------------------------------------------
set rating_gate [cell u_gate_rating.u_icg]
set table_gate  [cell u_gate_table.u_icg]

# branch enables, each with the reset
set rating_enable [pin_net $rating_gate ENA]
set table_enable  [pin_net $table_gate ENA]
require_cone "rating branch enable" $rating_enable 6 {u_core_reset.stage2* u_search.u_search.hand_valid* u_search.u_rating.state* u_search.u_queue.held_valid* u_search.u_queue.valid_reg*}
require_cone "table branch enable" $table_enable 8 {u_core_reset.stage2* u_commit_core.ack* u_search.u_search.search_boundary*}

# the synchronized core reset, as the spare gates take it
if {!$netlist_only} {
  set spare_gate [cell spare_rating_clock_gate]
  set reset [pin_net $spare_gate ENA]
  require_cone "spare gate reset" $reset 8 {u_core_reset.stage2*}
}

# hand-off: the enable of the rating's capture gate
set capture_gate [clock_gate_of [pin_net [register u_search.u_rating.user\[0\]] CLK]]
set hand_off [pin_net $capture_gate ENA]
require_cone "hand-off" $hand_off 4 {u_search.u_search.hand_valid* u_search.u_rating.state*}
if {[master_kind [driver_cell $hand_off]] ne "INV"} {
  error "hand-off is driven by a [master_kind [driver_cell $hand_off]], expected the inverter of ~hand_valid | ~idle"
}

set hand_error [register u_search.u_search.hand_error]
set hand_error_n [pin_net $hand_error QN]

# queue bit 121 and the selects of bit 120
set held_121 [register u_search.u_queue.held_data\[121\]]
set dec_121  [register u_search.u_queue.dec_tdata\[121\]]
set held_121_n [pin_net $held_121 QN]

set select_gate [driver_cell [pin_net [register u_search.u_queue.dec_tdata\[120\]] D]]
if {[master_kind $select_gate] ne "AO22"} {
  error "dec_tdata\[120\] D is driven by a [master_kind $select_gate]"
}
set held_120 [register u_search.u_queue.held_data\[120\]]
set held_select ""
set record_select ""
foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
  set net [pin_net $select_gate $first]
  set source [driver_cell $net]
  if {[master_kind $source] eq "INV" && [pin_net $source A] eq [pin_net $held_120 QN]} {
    set held_select [pin_net $select_gate $second]
  }
  if {[master_kind $source] eq "INV" && [pin_net $source A] eq [pin_net [register u_search.u_rating.total1\[24\]] QN]} {
    set record_select [pin_net $select_gate $second]
  }
}
if {$held_select eq "" || $record_select eq ""} {
  error "the selects of dec_tdata\[120\] were not found on [$select_gate getName]"
}
puts "table_new: hand-off [$hand_off getName], rating enable [$rating_enable getName],\
 table enable [$table_enable getName], held select [$held_select getName], record select [$record_select getName]"

# -----------------------------------------------------------------------------
# Free spares of the rating clusters, nearest first
# -----------------------------------------------------------------------------
# A spare is free while every input but the clock sits on its cluster's tie
# net and its output is open.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"
        && ![string match spare_*_tie_lo [[$iterm getNet] getName]]} {
      return 0
    }
  }
  return 1
}

set used {}

# A NOR3 with its third input left on the tie net serves as a NOR2, 5 um
# dearer, so that a gate stays in its flop's cluster.
proc pick_spare {kind x y} {
  set best ""
  set best_distance 1e9
  set kinds [expr {$kind eq "nor2" ? {nor2 nor3} : [list $kind]}]
  dict for {name inst} $::inst_by_name {
    if {![regexp {^spare_rating_[0-9]+_([a-z0-9]+?)(_[0-9]+)?$} $name -> spare_kind] || $spare_kind ni $kinds} continue
    if {[dict exists $::used $name] || ![is_free $inst]} continue
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y) + ($spare_kind eq $kind ? 0.0 : 5.0)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free $kind spare of the rating clusters near ($x, $y)"
  }
  dict set ::used [$best getName] $kind
  return $best
}

proc middle {cells} {
  set xs {}
  set ys {}
  foreach inst $cells {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# -----------------------------------------------------------------------------
# Pin moves
# -----------------------------------------------------------------------------
set changed {}
set patch_log {}

proc mark_changed {net} {
  dict set ::changed [$net getName] $net
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set inst_lock [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set net_lock [$old isDoNotTouch]
    $old setDoNotTouch 0
    mark_changed $old
    $iterm disconnect
    $old setDoNotTouch $net_lock
  }
  $iterm connect $net
  mark_changed $net
  $inst setDoNotTouch $inst_lock
}

# A logic spare takes its inputs in pin order and drives a new net. A
# netlist takes a new cell instead.
proc place_gate {kind output inputs near} {
  if {$::netlist_only} {
    set master [dict get {
      inv INVx1 buf BUFx2 nor2 NOR2x1 nand3 NAND3x1 aoi21 AOI21x1 oai21 OAI21x1 ao21 AO21x1 ao22 AO22x1
    } $kind]_ASAP7_75t_R
    set spare [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${output}_cell]
  } else {
    set spare [pick_spare $kind {*}[middle $near]]
  }
  set pins [dict get {
    inv {A} buf {A} nand2 {A B} nor2 {A B} nand3 {A B C} aoi21 {A1 A2 B} oai21 {A1 A2 B} ao21 {A1 A2 B}
    ao22 {A1 A2 B1 B2}
  } $kind]
  foreach pin $pins net $inputs {
    move_pin [$spare findITerm $pin] $net
  }
  set net [odb::dbNet_create $::block $output]
  move_pin [$spare findITerm Y] $net
  lappend ::patch_log [format "%-24s %-22s %-28s (%.1f, %.1f)" $output [[$spare getMaster] getName] [$spare getName] {*}[centre $spare]]
  return $net
}

# A spare flop takes its D and gives its QN a new net. A netlist takes a
# new flop of the register's name on its branch clock instead.
proc place_flop {output near register clock} {
  if {$::netlist_only} {
    set spare [odb::dbInst_create $::block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] $register]
    move_pin [$spare findITerm CLK] $clock
  } else {
    set spare [pick_spare flop {*}[middle $near]]
  }
  set net [odb::dbNet_create $::block $output]
  move_pin [$spare findITerm QN] $net
  lappend ::patch_log [format "%-24s %-22s %-28s (%.1f, %.1f)" $output [[$spare getMaster] getName] [$spare getName] {*}[centre $spare]]
  return $spare
}

# -----------------------------------------------------------------------------
# Spare gate enable
# -----------------------------------------------------------------------------
# The rating and table branch enables both hold the reset, so their OR is
# the reset, a copy or any rating cycle, which covers every cycle in which
# the flag or the bit can change. Only this gate's ENA leaves the reset net.
if {$netlist_only} {
  set reset [place_gate inv eco_table_new_reset [list [pin_net [register u_core_reset.stage2] QN]] {}]
} else {
  puts "table_new: reset [$reset getName]"
  set gate_enable [place_gate ao21 eco_table_new_gate_enable [list $rating_enable $rating_enable $table_enable] [list $spare_gate]]
}

# -----------------------------------------------------------------------------
# Flag
# -----------------------------------------------------------------------------
set flag_near [list [driver_cell $hand_off] $hand_error [driver_cell $table_enable]]
set flag [place_flop eco_table_new_flag_n $flag_near u_search.table_new_flag [$block findNet clk]]
set flag_n [pin_net $flag QN]
set keep [place_gate aoi21 eco_table_new_keep [list $hand_off $hand_error_n $flag_n] [list $flag]]
set load_n [place_gate nor2 eco_table_new_load_n [list $table_enable $keep] [list $flag]]
set flag_d [place_gate nor2 eco_table_new_flag_d [list $reset $load_n] [list $flag]]
set flag_true [place_gate inv eco_table_new_flag [list $flag_n] [list $flag]]

# -----------------------------------------------------------------------------
# Record bit
# -----------------------------------------------------------------------------
set bit_near [list [driver_cell $hand_off] $hand_error $flag $held_121 $dec_121]
set bit [place_flop eco_table_new_bit_n $bit_near u_search.u_rating.table_new [pin_net $rating_gate GCLK]]
set bit_n [pin_net $bit QN]
set take_n [place_gate nand3 eco_table_new_take_n [list $hand_off $hand_error_n $flag_true] [list $bit]]
set bit_d [place_gate oai21 eco_table_new_bit_d [list $hand_off $bit_n $take_n] [list $bit]]

# -----------------------------------------------------------------------------
# Queue entries
# -----------------------------------------------------------------------------
set queue_near [list $held_121 $dec_121]
set bit_true [place_gate inv eco_table_new_bit [list $bit_n] $queue_near]
set held_true [place_gate inv eco_table_new_held [list $held_121_n] $queue_near]
set dec_d [place_gate ao22 eco_table_new_dec_d [list $held_select $held_true $bit_true $record_select] [list $dec_121]]

# -----------------------------------------------------------------------------
# D pins and the spare gate move last
# -----------------------------------------------------------------------------
move_pin [$flag findITerm D] $flag_d
move_pin [$bit findITerm D] $bit_d
move_pin [$held_121 findITerm D] $bit_true
move_pin [$dec_121 findITerm D] $dec_d

source eco/reset_edge.tcl

if {$netlist_only} {
  write_verilog $::env(ECO_SYNTH_OUT)
  puts "table_new: [llength $patch_log] cells added to the synthesized netlist"
  exit
}
move_pin [$spare_gate findITerm ENA] $gate_enable

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Each spare flop goes after the nearest flop of a core-domain chain: its SI
# takes the net that fed the successor's SI, and the successor takes its QN
# through a spare buffer. The spare gate's branch clocks the spare later
# than its neighbours, and the direct link held only 1.7 ps at FF.
set channel [open $::env(BASE_CHAINS)]
set chains {}
set order {}
set chain ""
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> chain domain length]} {
    lappend order $chain
    dict set chains $chain domain $domain
    dict set chains $chain flops {}
  } elseif {[string trim $line] ne ""} {
    dict with chains $chain { lappend flops [string trim $line] }
  }
}
close $channel

proc restitch {spare} {
  lassign [centre $spare] x y
  set best ""
  set best_distance 1e9
  dict for {chain entry} $::chains {
    if {[dict get $entry domain] ne "clk"} continue
    set flops [dict get $entry flops]
    # the last flop has no successor flop
    foreach name [lrange $flops 0 end-1] position [lrange [lsearch -all $flops *] 0 end-1] {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "chain $chain lists $name, which the layout lacks"
      }
      lassign [centre $inst] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best [list $chain $position $inst]
        set best_distance $distance
      }
    }
  }
  lassign $best chain position before
  set flops [dict get $::chains $chain flops]
  set after [$::block findInst [lindex $flops [expr {$position + 1}]]]
  set scan_in [pin_net $after SI]
  move_pin [$spare findITerm SI] $scan_in
  set link [place_gate buf "[[pin_net $spare QN] getName]_scan" [list [pin_net $spare QN]] [list $after]]
  move_pin [$after findITerm SI] $link
  move_pin [$spare findITerm SE] [pin_net $before SE]
  dict set ::chains $chain flops [linsert $flops [expr {$position + 1}] [$spare getName]]
  lappend ::patch_log [format "%-24s chain %d after %s (%.1f um)" [$spare getName] $chain [$before getName] $best_distance]
  return $before
}

restitch $flag
restitch $bit

# the gate passes the clock in shift
set nearest ""
set nearest_distance 1e9
lassign [centre $spare_gate] gate_x gate_y
foreach inst [$block getInsts] {
  if {![string match SDFH* [master_kind $inst]] || [string match spare_* [$inst getName]]} continue
  lassign [centre $inst] fx fy
  set distance [expr {abs($fx - $gate_x) + abs($fy - $gate_y)}]
  if {$distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}
move_pin [$spare_gate findITerm SE] [pin_net $nearest SE]

set listing [open $::env(ECO_BUILD)/scan_chains.txt w]
foreach chain $order {
  set flops [dict get $chains $chain flops]
  set length [llength $flops]
  puts $listing "chain $chain [dict get $chains $chain domain] $length [expr {$length % 2 ? "inverting" : "non-inverting"}]"
  foreach name $flops {
    puts $listing "  $name"
  }
}
close $listing

# -----------------------------------------------------------------------------
# Changed nets lose their wiring
# -----------------------------------------------------------------------------
set listing [open $::env(ECO_BUILD)/changed_nets.txt w]
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $listing $name
}
close $listing

set record [open $::env(ECO_BUILD)/patch_cells.txt w]
puts $record [format "%-24s %-22s %-28s %s" net master spare place]
foreach line $patch_log {
  puts $record $line
}
close $record
puts "table_new: [dict size $used] spares used, [dict size $changed] nets to route"

write_def $::env(ECO_BUILD)/patched.def
write_db $::env(ECO_BUILD)/patched.odb
write_verilog $::env(ECO_BUILD)/patched.v
