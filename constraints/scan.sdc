# =============================================================================
# scan.sdc : scan enable, chain inputs and outputs, south edge
# =============================================================================

set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports scan_out[*]]

# Chains of both clock domains share these ports in shift, so there each delay
# is given against both clocks.
set add_option {}
foreach scan_clock $scan_clocks {
  set scan_arrival [at_mean_arrival $scan_clock]
  set_input_delay  {*}$scan_arrival -max $budget(scan) {*}$add_option $scan_inputs
  set_input_delay  {*}$scan_arrival -min 0             {*}$add_option $scan_inputs
  set_output_delay {*}$scan_arrival -max $budget(scan) {*}$add_option $scan_outputs
  set_output_delay {*}$scan_arrival -min 0             {*}$add_option $scan_outputs
  set add_option -add_delay
}
