# the stream-in neighbor abuts and the demodulator sits farther; in shift every port gets half the period
if {$mode eq "func"} {
  set stream_in_budget 360
  set stream_out_budget 410
} else {
  set stream_in_budget [expr {0.5 * $clk_period}]
  set stream_out_budget [expr {0.5 * $clk_period}]
}

set_input_delay {*}$clk_reference -max $stream_in_budget [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$clk_reference -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$clk_reference -max $stream_in_budget [get_ports s_axis_tready]
set_output_delay {*}$clk_reference -min 0 [get_ports s_axis_tready]

set_output_delay {*}$clk_reference -max $stream_out_budget [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$clk_reference -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$clk_reference -max $stream_out_budget [get_ports m_axis_tready]
set_input_delay {*}$clk_reference -min 0 [get_ports m_axis_tready]
