# =============================================================================
# checks.tcl : stops for gaps in constraints, macros and supplies
# =============================================================================

# Every endpoint timed, every input and output with a delay, no loop. Input
# ports that drive nothing (fb_data[31:21]) are listed as unconstrained
# endpoints once their delays count from a reference pin. With no path
# behind them they are passed over.
proc require_constrained {report} {
  check_setup -verbose > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set block [ord::get_db_block]
  set listed {}
  foreach line $lines {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      dict set listed $heading {}
    } elseif {[string trim $line] ne "" && [info exists heading]} {
      dict lappend listed $heading [string trim $line]
    }
  }
  set gaps {}
  dict for {heading names} $listed {
    if {![llength $names]} {
      lappend gaps $heading
    }
    foreach name $names {
      set port [$block findBTerm $name]
      if {[string match "*unconstrained endpoint*" $heading] && $port ne "NULL" &&
          [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} continue
      lappend gaps "$heading: $name"
    }
  }
  if {[llength $gaps]} {
    error "constraints leave [llength $gaps] gaps, such as [lindex $gaps 0], listed in $report"
  }
}

# Every macro placed and fixed, inside the core, unturned and clear of the others.
proc require_legal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is turned ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other [lrange $macros [lsearch -exact $macros $inst]+1 end] {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement:\n  [join $faults "\n  "]"
  }
  return [llength $macros]
}

# Every supply pin of every instance on a supply net, and both grids whole.
proc require_connected_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Every query in the constraints must find something. The queries are wrapped
# while the file is read, because the timer only warns and drops the line.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::unchecked_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY [join $args] matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message options]
  foreach query $queries {
    rename ::$query ""
    rename ::unchecked_$query ::$query
  }
  if {$failed} {
    return -options $options $message
  }
}

# No marker of the router's own rule check on the routed design.
proc require_clean_routing {report} {
  drt::check_drc -output_file $report
  set markers 0
  if {[file exists $report]} {
    set channel [open $report]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
  if {$markers} {
    error "$markers routing violations, listed in $report"
  }
}
