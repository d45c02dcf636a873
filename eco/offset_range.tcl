# =============================================================================
# offset_range.tcl : offset limits of +-2047 on spare cells, metal only
# =============================================================================

# The base computes the 13-bit offset result of an ACK, NACK or op 2 as
# before and the patch limits it just ahead of the two registers that take
# it, recent_word[0] and port_wdata. For those ops the new result follows
# from the old one's top bits alone:
#   old[12:11] = 01 (above 2047):  2047, so bit 11 is 0 and bits 10..0 are 1
#   old[12:11] = 10 (below -2048): -2048, so bit 11 is 1 and bits 10..0 are 0
# Bit 12 never changes. Other ops keep the old result.

source flow/setup.tcl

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
    expr {[string first "${name}\$" $key] == 0 ? $key : [continue]}
  }]
  if {[llength $matches] != 1} {
    error "register $name matches [llength $matches] cells"
  }
  dict get $::inst_by_name [lindex $matches 0]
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

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# old result at the D pins, the op and the walk
set recent {}
set port {}
for {set bit 0} {$bit <= 12} {incr bit} {
  dict set recent $bit [register "u_offsets.recent_word\[0\]\[$bit\]"]
  dict set port $bit [register "u_offsets.port_wdata\[$bit\]"]
}
set op_n {}
for {set bit 0} {$bit <= 2} {incr bit} {
  dict set op_n $bit [pin_net [register "u_offsets.modify_op\[$bit\]"] QN]
}
proc old_bit {bit} {
  pin_net [dict get $::recent $bit] D
}

# port_wdata takes the same bit, held at zero during the walk, and its D
# driver stays in place: an AND2 of the old bit and the walk's complement
# takes the new bit instead, and a NOR2 or AOI21 of the old bit's
# complement and the walk takes the new bit's complement on those inputs.
set drivers {}
for {set bit 0} {$bit <= 11} {incr bit} {
  dict set drivers $bit [[driver_of [pin_net [dict get $port $bit] D]] getInst]
}

# the walk: the one net that every NOR2 and AOI21 driver reads
set walk ""
dict for {bit driver} $drivers {
  if {![regexp {^(NOR2|AOI21)x} [[$driver getMaster] getName]]} continue
  set nets [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
  set walk [expr {$walk eq "" ? $nets : [lmap net $walk { expr {$net in $nets ? $net : [continue]} }]}]
}
if {[llength $walk] > 1} {
  error "the port_wdata drivers share [llength $walk] nets, not the walk alone"
}

set port_inputs {}
dict for {bit driver} $drivers {
  set cell [[$driver getMaster] getName]
  set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[string match AND2* $cell]} {
    set moved [lmap iterm $inputs { expr {[$iterm getNet] eq [old_bit $bit] ? $iterm : [continue]} }]
    set sense true
  } elseif {[regexp {^(NOR2|AOI21)x} $cell]} {
    set moved [lmap iterm $inputs { expr {[$iterm getNet] ne $walk ? $iterm : [continue]} }]
    set sense complement
  } else {
    error "port_wdata\[$bit\] is driven by a $cell"
  }
  if {[llength $moved] != [expr {[string match AOI21* $cell] ? 2 : 1}]} {
    error "port_wdata\[$bit\]: its $cell does not read the old bit as expected"
  }
  dict set port_inputs $bit [list $sense $moved]
}
puts "offset_range: port_wdata drivers [join [lmap {bit entry} $port_inputs { format %d:%s $bit [lindex $entry 0] }] { }]"

# -----------------------------------------------------------------------------
# Free spares, nearest first
# -----------------------------------------------------------------------------
# A spare is free while every input sits on its cluster's tie net and its
# output is open. An AO22 stands in for an AO21, its second B input on a
# companion net that is high whenever B is, or joined to B. Joined pins
# crowd the cell's pin access.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ![string match spare_*_tie_lo [[$iterm getNet] getName]]} {
      return 0
    }
  }
  return 1
}

proc pick_spare {function x y} {
  set kinds [dict get {
    ao21 {ao21 ao22} ao22 ao22 aoi21 aoi21 aoi22 aoi22 buf buf inv inv nand2 nand2 nor2 nor2 nand3 nand3 nor3 nor3 oai21 oai21
  } $function]
  set best ""
  set best_distance 1e9
  dict for {name inst} $::inst_by_name {
    if {![regexp {^spare_[a-z]+_[0-9]+_([a-z0-9]+)_[0-9]+$} $name -> kind] || $kind ni $kinds} continue
    if {[dict exists $::used $name] || ![is_free $inst]} continue
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    # an AO21 is preferred to an AO22 within 5 um
    if {$kind ne [lindex $kinds 0]} {
      set distance [expr {$distance + 5.0}]
    }
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare for $function near ($x, $y)"
  }
  dict set ::used [string map {\\ {}} [$best getName]] $function
  return $best
}

# -----------------------------------------------------------------------------
# Patch gates
# -----------------------------------------------------------------------------
# Each gate takes the nearest free spare to the cells that it joins. Inputs
# are given in the spare's pin order, and the output gets a net of its own.
set used {}
set changed {}
set patch_log {}

proc mark_changed {net} {
  dict set ::changed [$net getName] $net
}

proc place_gate {function output inputs near {companion ""}} {
  set xs {}
  set ys {}
  foreach inst $near {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set spare [pick_spare $function $x $y]
  set master [[$spare getMaster] getName]
  set pins [dict get {
    INV {A} BUF {A} NAND2 {A B} NOR2 {A B} NAND3 {A B C} NOR3 {A B C} OAI21 {A1 A2 B} AO21 {A1 A2 B} AOI21 {A1 A2 B}
    AO22 {A1 A2 B1 B2} AOI22 {A1 A2 B1 B2}
  } [lindex [split [regsub {x[0-9p]+_ASAP7.*} $master {}] _] 0]]
  if {[string match AO22* $master] && $function eq "ao21"} {
    lappend inputs [expr {$companion ne "" ? $companion : [lindex $inputs end]}]
  }
  # dont_touch is lifted while the pins move
  $spare setDoNotTouch 0
  foreach pin $pins net $inputs {
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    mark_changed $tie
    $iterm disconnect
    $iterm connect $net
    mark_changed $net
    $tie setDoNotTouch 1
  }
  set net [odb::dbNet_create $::block $output]
  [$spare findITerm Y] connect $net
  mark_changed $net
  $spare setDoNotTouch 1
  lappend ::patch_log [format "%-26s %-20s %-30s (%.1f, %.1f)" $output $master [$spare getName] {*}[centre $spare]]
  return $net
}

proc move_pin {iterm net} {
  mark_changed [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  mark_changed $net
}

set control [list [register "u_offsets.modify_op\[0\]"] [register "u_offsets.modify_op\[1\]"] \
                  [register "u_offsets.modify_op\[2\]"] [dict get $recent 11] [dict get $recent 12]]

# op is NACK, ACK or set offset
set limit_n [place_gate oai21 eco_offset_limit_n \
  [list [dict get $op_n 1] [dict get $op_n 0] [dict get $op_n 2]] $control]
set limit [place_gate inv eco_offset_limit [list $limit_n] $control]
# Bits 10 to 0 go to 1 above 2047 and to 0 below -2048, so each takes
#   new = over | (old & ~under), over = limit & ~old[12] & old[11],
#                                 under = limit & old[12] & ~old[11]
# The old bits 12 and 11 arrive last and come from weak gates, so bit 12
# takes a buffer and bit 11 an inverter for each half of the bits, and both
# decodes are copied for every quarter, which keeps their loads low.
set bit12 [place_gate buf eco_offset_bit12 [list [old_bit 12]] [list [dict get $recent 12]]]
set quarters {{0 1 2} {3 4 5} {6 7 8} {9 10}}
set index 0
foreach quarter $quarters {
  set near [lmap bit $quarter { dict get $recent $bit }]
  if {$index % 2 == 0} {
    set bit11_n [place_gate inv eco_offset_bit11_n_$index [list [old_bit 11]] $near]
  }
  set over [place_gate nor3 eco_offset_over_$index [list $limit_n $bit12 $bit11_n] $near]
  set under_n [place_gate nand3 eco_offset_under_n_$index [list $limit $bit12 $bit11_n] $near]
  set decode_cells [list [[driver_of $over] getInst] [[driver_of $under_n] getInst]]
  foreach bit $quarter {
    dict set decode $bit [list [old_bit $bit] $under_n $over]
    dict set decode_near $bit $decode_cells
  }
  incr index
}

# The bits whose port_wdata AND2 adds a stage take their AO21 first, since a
# stand-in AO22 is slower. Each gate is placed nearest to its register and
# its two decodes together.
set first [lmap bit {0 1 2 3 4 5 6 7 8 9 10} { expr {[lindex [dict get $port_inputs $bit] 0] eq "true" ? $bit : [continue]} }]
set rest [lmap bit {0 1 2 3 4 5 6 7 8 9 10} { expr {$bit in $first ? [continue] : $bit} }]
foreach bit [concat $first $rest] {
  set inputs [dict get $decode $bit]
  set near [concat [list [dict get $recent $bit]] [dict get $decode_near $bit]]
  dict set new_bit $bit [place_gate ao21 eco_offset_bit_$bit $inputs $near $limit]
  if {[lindex [dict get $port_inputs $bit] 0] eq "complement"} {
    set near [concat [list [dict get $port $bit]] [dict get $decode_near $bit]]
    dict set new_bit_n $bit [place_gate aoi21 eco_offset_bit_n_$bit $inputs $near]
  }
}

# Bit 11 is bit 12 whenever the result is limited.
set inputs [list $limit [old_bit 12] $limit_n [old_bit 11]]
dict set new_bit 11 [place_gate ao22 eco_offset_bit_11 $inputs [list [dict get $recent 11]]]
if {[lindex [dict get $port_inputs 11] 0] ne "complement"} {
  error "port_wdata\[11\] has an AND2 driver, which the patch does not cover"
}
dict set new_bit_n 11 [place_gate aoi22 eco_offset_bit_n_11 $inputs [list [dict get $port 11]]]

# The D pins move last, since the gates above read the old nets there.
for {set bit 0} {$bit <= 11} {incr bit} {
  move_pin [[dict get $recent $bit] findITerm D] [dict get $new_bit $bit]
  lassign [dict get $port_inputs $bit] sense iterms
  foreach iterm $iterms {
    move_pin $iterm [dict get [expr {$sense eq "true" ? $new_bit : $new_bit_n}] $bit]
  }
}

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
puts $record [format "%-26s %-20s %-30s %s" net master spare place]
foreach line $patch_log {
  puts $record $line
}
close $record
puts "offset_range: [llength $patch_log] spares used, [dict size $changed] nets to route"

write_def $::env(ECO_BUILD)/patched.def
write_db $::env(ECO_BUILD)/patched.odb
