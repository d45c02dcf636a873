# =============================================================================
# channel.sdc : channel stream, west edge, core clock
# =============================================================================

set channel_inputs  [get_ports {chan_tvalid chan_tdata[*] chan_tlast}]
set channel_outputs [get_ports chan_tready]

set_input_delay  {*}$core_arrival -max $budget(channel) $channel_inputs
set_input_delay  {*}$core_arrival -min 0                $channel_inputs
set_output_delay {*}$core_arrival -max $budget(channel) $channel_outputs
set_output_delay {*}$core_arrival -min 0                $channel_outputs
