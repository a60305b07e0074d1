# electrical environment, set before any budget
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports m_axis_*]

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# reset and BIST on the core clock, half its period outside
set control_budget [expr {0.5 * $clk_period}]
set_input_delay {*}$clk_reference -max $control_budget [get_ports {rst_n mbist_start}]
set_input_delay {*}$clk_reference -min 0 [get_ports {rst_n mbist_start}]
set_output_delay {*}$clk_reference -max $control_budget [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$clk_reference -min 0 [get_ports {mbist_done mbist_fail}]
