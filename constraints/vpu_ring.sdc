set ring_budget [expr {0.5 * $ring_clk_period}]

set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_sof ring_in_data* ring_out_ready}]
set_input_delay {*}$ring_reference -max $ring_budget $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs

set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_sof ring_out_data*}]
set_output_delay {*}$ring_reference -max $ring_budget $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs
