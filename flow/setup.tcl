# =============================================================================
# setup.tcl : libraries, views, netlist, constraints and RC
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set build_dir    $::env(FLOW_BUILD)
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
# Timing views: setup at SS, hold at FF
# -----------------------------------------------------------------------------
define_corners ss ff

set releases {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122}
foreach {corner process} {ss SS ff FF} {
  foreach flavour {LVT SLVT RVT} {
    dict for {group release} $releases {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  }
  # typical-only views, derated in the constraints
  foreach macro $macro_names {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
if {[info exists ::env(FLOW_DB)]} {
  read_db $::env(FLOW_DB)
} elseif {[info exists ::env(FLOW_DEF)]} {
  read_def $::env(FLOW_DEF)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design buhl_la
}

set sdc_file constraints/buhl_la_func.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
}

source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQx4_* DHLx* DLLx* ICGx*DC_*}

source flow/checks.tcl
source tools/layout_hooks.tcl

# Placement and repair price power as well as area and period.
power_weight 1

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------
# Repair skips the nets of ports under case analysis, but sign-off holds the
# scan_en tree to its slew and load limits in both modes, so the case
# analysis is lifted while the limits are repaired.
proc repair_limits {args} {
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
}

