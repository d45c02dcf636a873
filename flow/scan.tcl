# =============================================================================
# scan.tcl : plain flops to scan flops, by odb
# =============================================================================

# Synchronizer stages stay plain flops, since no chain may end on or pass
# through a synchronizer's first stage.
set scan_exempt_patterns {*_sync.stage* u_core_reset.stage* u_ring_reset.stage*}

# DFFHQNxN_ASAP7_75t_V becomes SDFHxN_ASAP7_75t_V and the falling-edge DFFLQN
# becomes SDFL. Both keep D, CLK and QN and add SE and SI.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return SDF$edge$drive$suffix
  }
  return ""
}

proc scan_candidates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] eq ""} continue
    set exempt 0
    foreach pattern $::scan_exempt_patterns {
      if {[string match $pattern [$inst getName]]} {
        set exempt 1
      }
    }
    if {!$exempt} {
      lappend found $inst
    }
  }
  return $found
}

proc scan_area_increase {} {
  set db [ord::get_db]
  set increase 0
  foreach inst [scan_candidates] {
    set master [$inst getMaster]
    set twin [$db findMaster [scan_twin [$master getName]]]
    incr increase [expr {[$twin getArea] - [$master getArea]}]
  }
  return $increase
}

# A new instance of the twin takes the old one's name and nets. SI takes the
# flop's own QN until the chains are stitched, which loads QN as the chain
# will.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  foreach inst [scan_candidates] {
    set name [$inst getName]
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {[dict get $nets QN] ne "NULL"} {
      [$scan_flop findITerm SI] connect [dict get $nets QN]
    } else {
      [$scan_flop findITerm SI] connect $scan_enable
    }
    incr count
  }
  return $count
}

# Clock gates that synthesis inferred have their test enable tied off; every
# gate must open for shift. Tie cells left without a load go.
proc tie_gate_test_enables {scan_enable} {
  set count 0
  set old_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL"} {
      dict set old_nets [$net getName] $net
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr count
  }
  foreach net [dict values $old_nets] {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $net
    }
  }
  return $count
}

# The clock port behind a pin, through clock gates, buffers and inverters.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}
