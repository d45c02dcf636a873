# =============================================================================
# scan.sdc : scan enable, chain inputs and outputs, south edge
# =============================================================================

# Chain 7 holds the ring clock's flops and chains 0 to 6 the core clock's, so
# each chain's ports are timed against the clock of its flops.
foreach index {0 1 2 3 4 5 6 7} {
  set chain_arrival [expr {$index == 7 ? $ring_arrival : $core_arrival}]
  set chain_input  [get_ports "scan_in\[$index\]"]
  set chain_output [get_ports "scan_out\[$index\]"]
  set_input_delay  {*}$chain_arrival -max $budget(scan) $chain_input
  set_input_delay  {*}$chain_arrival -min 0             $chain_input
  set_output_delay {*}$chain_arrival -max $budget(scan) $chain_output
  set_output_delay {*}$chain_arrival -min 0             $chain_output
}

# scan_en reaches the flops and clock gates of both domains.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_arrival -max $budget(scan) $scan_enable
set_input_delay {*}$core_arrival -min 0             $scan_enable
set_input_delay {*}$ring_arrival -max $budget(scan) -add_delay $scan_enable
set_input_delay {*}$ring_arrival -min 0             -add_delay $scan_enable
