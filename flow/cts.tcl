set input_db $::env(LEVEL_DIR)/4_scan.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells

# clock wires on M5 rather than the platform's average of all layers
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
estimate_parasitics -placement

# SRAM clock pins stay off the tree until it is built, so that the tree builder gives them
# no macro tree of their own
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# each SRAM gets a buffer of its own beside its clock pin, fed from the net above the nearest
# leaf of the ungated register tree, so that it sees one leaf's delay; the tree builder names
# that tree clk_regs and puts the clock gates on a macro tree of their own
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_regs [$inst getName]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  error "no leaf buffer of the register tree found"
}
set sram_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  set nearest {}
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "%s/clk from %s through %s" [[$pin getInst] getName] [[[$nearest findITerm A] getNet] getName] [$buffer getName]]
  incr index
}
global_connect
detailed_placement

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# only the slow libraries are loaded, so a hold margin stands in for the fast corner
set cells_before_repair [llength [$block getInsts]]
repair_timing -setup
repair_timing -hold -hold_margin 20
set repair_cells [expr {[llength [$block getInsts]] - $cells_before_repair}]
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out/5_cts.odb

# summary at the slow corner, propagated clocks
set summary [open $out/5_cts_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# register and SRAM arrivals, midway between early and late
set register_latencies {}
set sram_latencies {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set latency [sta::time_sta_ui [lindex [dict values $corners] 0]]
  if {[string match fakeram* [[[$pin instance] cell] name]]} {
    lappend sram_latencies $latency
  } else {
    lappend register_latencies $latency
  }
}
set mean [expr {[tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies]}]
puts $summary [format "clock_latency_mean_ps %.1f" $mean]
puts $summary [format "clock_latency_min_ps %.1f" [tcl::mathfunc::min {*}$register_latencies]]
puts $summary [format "clock_latency_max_ps %.1f" [tcl::mathfunc::max {*}$register_latencies]]
puts $summary [format "clock_spread_ps %.1f" [expr {[tcl::mathfunc::max {*}$register_latencies] - [tcl::mathfunc::min {*}$register_latencies]}]]
puts $summary [format "sram_latency_ps %s" [join [lmap latency $sram_latencies {format %.1f $latency}] ,]]

# cells added by the tree and by repair
set clock_buffers 0
set dummy_loads 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_* $name]} {
    incr clock_buffers
  } elseif {[string match clkload* $name]} {
    incr dummy_loads
  } elseif {[string match hold* $name]} {
    incr hold_buffers
  }
}
puts $summary "clock_buffers $clock_buffers"
puts $summary "clock_dummy_loads $dummy_loads"
puts $summary "hold_buffers $hold_buffers"
puts $summary "repair_cells_added $repair_cells"

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $summary "cells [llength [$block getInsts]]"
puts $summary [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
close $summary

set report_file $out/5_cts_timing.rpt
report_clock_skew -setup -digits 1 > $report_file
report_clock_skew -hold -digits 1 >> $report_file
report_clock_latency -digits 1 >> $report_file
report_clock_min_period >> $report_file
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

report_design_area
