# =============================================================================
# decision.sdc : decision record, east edge, core clock
# =============================================================================

set decision_inputs  [get_ports dec_tready]
set decision_outputs [get_ports {dec_tvalid dec_tdata[*]}]

set_input_delay  {*}$core_arrival -max $budget(decision) $decision_inputs
set_input_delay  {*}$core_arrival -min 0                 $decision_inputs
set_output_delay {*}$core_arrival -max $budget(decision) $decision_outputs
set_output_delay {*}$core_arrival -min 0                 $decision_outputs
