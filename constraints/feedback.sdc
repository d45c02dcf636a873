# =============================================================================
# feedback.sdc : ACK/NACK feedback port, east edge, core clock
# =============================================================================

set feedback_inputs  [get_ports {fb_valid fb_data[*]}]
set feedback_outputs [get_ports fb_ready]

set_input_delay  {*}$core_arrival -max $budget(feedback) $feedback_inputs
set_input_delay  {*}$core_arrival -min 0                 $feedback_inputs
set_output_delay {*}$core_arrival -max $budget(feedback) $feedback_outputs
set_output_delay {*}$core_arrival -min 0                 $feedback_outputs
