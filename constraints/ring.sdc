# =============================================================================
# ring.sdc : register ring, north edge, ring clock
# =============================================================================

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring_arrival -max $budget(ring) $ring_inputs
set_input_delay  {*}$ring_arrival -min 0             $ring_inputs
set_output_delay {*}$ring_arrival -max $budget(ring) $ring_outputs
set_output_delay {*}$ring_arrival -min 0             $ring_outputs
