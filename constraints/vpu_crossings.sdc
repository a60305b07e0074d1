# ring commands and core answers cross by handshake: every crossing is bounded by one core
# period, well inside the two destination cycles that its synchronized request takes
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]

# first stages of the two-flop synchronizers, by the domain that clocks them
set core_registers [lmap cell [all_registers -clock clk] {get_full_name $cell}]
set core_first_stages {}
set ring_first_stages {}
foreach cell [get_cells -hierarchical */stage1*] {
  if {[string match *_reset_sync/* [get_full_name $cell]]} {
    continue
  }
  if {[get_full_name $cell] in $core_registers} {
    lappend core_first_stages $cell
  } else {
    lappend ring_first_stages $cell
  }
}

# the core's synchronizers sample ring signals, so those paths take no hold check; reset paths keep theirs
set_false_path -hold -from [get_clocks ring_clk] -to $core_first_stages
# the ring's synchronizers sample core signals, so those paths take no hold check
set_false_path -hold -from [get_clocks clk] -to $ring_first_stages

# the command fields are held by the ring side from its request until the acknowledge
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells */u_cmd_cdc/core_*]

# the answer's status and read data are held by the core from its acknowledge until the request falls
set_false_path -hold -from [get_cells {*/u_core_regs/cmd_status* */u_core_regs/cmd_read_data*}] -to [get_clocks ring_clk]
