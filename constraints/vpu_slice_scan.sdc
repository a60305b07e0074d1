set scan_budget [expr {0.5 * $clk_period}]

set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$clk_reference -max $scan_budget $scan_inputs
set_input_delay {*}$clk_reference -min 0 $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$clk_reference -max $scan_budget $scan_outputs
set_output_delay {*}$clk_reference -min 0 $scan_outputs
