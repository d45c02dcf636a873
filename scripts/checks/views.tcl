# =============================================================================
# views.tcl : kit views and design loading for the checks
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set macro_names  {fakeram7_128x64 fakeregfile_64x64 fakeram7_64x21}

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform_dir/lef/$macro.lef
}

# -----------------------------------------------------------------------------
# Timing views of one corner
# -----------------------------------------------------------------------------
set corner tt
if {[info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) ne ""} {
  set corner $::env(CHECK_CORNER)
}
set process [dict get {ss SS tt TT ff FF} $corner]

set releases {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122}
foreach flavour {LVT SLVT RVT} {
  dict for {group release} $releases {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
}

# The macros have a typical view only, which serves every corner.
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# A missing or empty input stops the check, so that it can never pass on
# nothing.
proc require_input {path} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    puts "FAIL input: '$path' is missing or empty"
    exit 1
  }
}

proc read_layout {path} {
  require_input $path
  if {[string match *.def $path]} {
    read_def $path
  } else {
    read_db $path
  }
}

proc read_netlist {path} {
  require_input $path
  read_verilog $path
  link_design buhl_la
}

# Standard cells without fill, decap and taps
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      lappend cells $inst
    }
  }
  return $cells
}
