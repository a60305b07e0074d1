set ::clock_tree_built 1
set input_db $::env(LEVEL_DIR)/5_cts.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set top_layer $top_routing_layer($level)
set_propagated_clock [all_clocks]

# step runtimes, in seconds since the previous mark
set step_times {}
set step_start [clock seconds]
proc step_done {name} {
  global step_times step_start
  set now [clock seconds]
  lappend step_times $name [expr {$now - $step_start}]
  puts "step $name [expr {$now - $step_start}] s"
  set step_start $now
}
step_done load

# global route
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
tee -variable global_log [list global_route -congestion_report_file $out/6_route_congestion.rpt -allow_congestion -verbose]
step_done global_route

# the router is told to finish despite overflow so that the table can be read; stop here if any
if {![regexp -line {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $global_log -> overflow_h overflow_v overflow]} {
  error "no congestion table in the global router's report"
}
regexp {Total wirelength:\s*([0-9.]+)\s*um} $global_log -> global_wirelength
if {$overflow > 0} {
  error "global route overflows: $overflow ($overflow_h horizontal, $overflow_v vertical)"
}

estimate_parasitics -global_routing
set global_setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set global_setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set global_hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
step_done global_timing

# antennas, where the technology has rules; asap7's has none
set antenna_rules 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    set antenna_rules 1
  }
}
if {$antenna_rules} {
  repair_antennas -iterations 5
  global_connect
  detailed_placement
} else {
  puts "no antenna rules in the technology, repair_antennas skipped"
}

# detailed route
tee -variable detailed_log [list detailed_route \
  -output_drc $out/6_route_drc.rpt -save_guide_updates -verbose 1]
set violations [drt::detailed_route_num_drvs]
set detailed_wirelength {}
foreach {match length} [regexp -all -inline {Total wire length = ([0-9.]+) um} $detailed_log] {
  set detailed_wirelength $length
}
step_done detailed_route

# filler after routing; the decaps' metal1 can break spacing to the wires, so only the plain fillers go in
# the filler beside a cell must share its threshold implant, so each flavour brings its own
set filler_masters {}
foreach flavor {L R SL} {
  lappend filler_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_masters
global_connect
check_placement
step_done filler

# written ahead of extraction, which drops the router's patches
write_db $out/6_route.odb
step_done write

# parasitics from the platform's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_route.spef
read_spef $out/6_route.spef
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
step_done extract_timing

set report_file $out/6_route_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_clock_skew -setup -digits 1 >> $report_file
report_clock_skew -hold -digits 1 >> $report_file

# picture without the supply straps
save_image -width $picture_width($level) -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/6_route.png
step_done picture

# summary at the slow corner, propagated clocks
set summary [open $out/6_route_summary.txt w]
puts $summary "global_overflow $overflow"
puts $summary "global_overflow_horizontal $overflow_h"
puts $summary "global_overflow_vertical $overflow_v"
puts $summary "global_wirelength_um $global_wirelength"
puts $summary [format "global_setup_wns_ps %.1f" $global_setup_wns]
puts $summary [format "global_setup_tns_ps %.1f" $global_setup_tns]
puts $summary [format "global_hold_wns_ps %.1f" $global_hold_wns]
puts $summary "antenna_rules $antenna_rules"
puts $summary "detailed_wirelength_um $detailed_wirelength"
puts $summary "detailed_violations $violations"
puts $summary "parasitics extracted"
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
foreach {name seconds} $step_times {
  puts $summary "runtime_${name}_s $seconds"
}
close $summary
