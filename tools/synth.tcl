# =============================================================================
# synth.tcl : gatesyn synthesis of buhl_la at SS
# =============================================================================

# output folder, threads, port activity of the workload, sources
lassign $argv out_dir threads activity
set sources [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# LVT comes first, so it sets the units (ps, fF) and is the main flavour.
set releases {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122}
foreach flavour {LVT SLVT RVT} {
  dict for {group release} $releases {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_$release.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeregfile_64x64 fakeram7_64x21} {
  read_liberty $lib_dir/$macro.lib
}

# Every flop must have a scan twin (SDFH, SDFL), so the Q-output flops and
# latches are barred; the scan flops themselves come in after the floorplan.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICGx*DC_*}
set_thread_count $threads

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
read_rtl -top buhl_la {*}$sources

# Registers keep their names and count, so the sign-off RTL check and the
# equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Up to 48 bits of one enable share a gate, and the tree buffers behind it,
# so that fewer gates switch with the clock.
set_clock_gating -cells ICGx2_ASAP7_75t_L -max_bits 48

read_sdc -read_dir /opt/signoff constraints/buhl_la_func.sdc

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
# Power is priced at ten times area, on the activity of the workload's run.
read_activity -scope port_activity/bench/dut $activity
synthesize -power 10 -stages $out_dir/stages
write_hints $out_dir/hints

report_results
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_checks -path_count 10 > $out_dir/synth_timing.rpt
write_netlist $out_dir/synth.v
