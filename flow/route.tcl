set ::clock_tree_built 1
set multi_corner 1
set input_db $::env(LEVEL_DIR)/5_cts.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set top_layer $top_routing_layer($level)
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

step_done load

# routing settings: the levels' common ones, then a level's own file where it has one
set clock_bottom_layer M2
set layer_adjustments [list M2-$top_layer 0.25]
set detailed_route_args {}
set route_repair_design_args {}
set level_settings [file join [file dirname [info script]] route_$level.tcl]
if {[file exists $level_settings]} {
  source $level_settings
}

# global route
set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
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
set global_slacks {}
foreach scene $corners {
  lappend global_slacks $scene [corner_slack $scene max] [corner_tns $scene max] [corner_slack $scene min]
}
step_done global_timing

# repair on the global routes, then route again the nets that repair and legalization changed
set cells_before_repair [llength [$block getInsts]]
set masters_before_repair [instance_masters $block]
repair_design_with_scan_enable {*}$route_repair_design_args
repair_timing -setup -setup_margin $route_setup_margin
repair_hold_in_two_passes $hold_margin $port_hold_margin $port_setup_margin
set repair_cells [expr {[llength [$block getInsts]] - $cells_before_repair}]
global_route -start_incremental
legalize_changed_cells $block $masters_before_repair
check_placement
global_route -end_incremental -congestion_report_file $out/6_route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
set repaired_slacks {}
foreach scene $corners {
  lappend repaired_slacks $scene [corner_slack $scene max] [corner_tns $scene max] [corner_slack $scene min]
}
step_done global_repair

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
  -output_drc $out/6_route_drc.rpt -save_guide_updates -verbose 1 {*}$detailed_route_args]
set violations [drt::detailed_route_num_drvs]
set detailed_wirelength {}
foreach {match length} [regexp -all -inline {Total wire length = ([0-9.]+) um} $detailed_log] {
  set detailed_wirelength $length
}
step_done detailed_route

# filler after routing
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

# the platform has one set of extraction rules, so both corners read the same parasitics
foreach scene $corners {
  read_spef -corner $scene $out/6_route.spef
}
set extracted_slacks {}
foreach scene $corners {
  lappend extracted_slacks $scene [corner_slack $scene max] [corner_tns $scene max] [corner_slack $scene min] [corner_tns $scene min]
}
step_done extract_timing

set report_file $out/6_route_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_file
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_clock_skew -setup -digits 1 >> $report_file
report_clock_skew -hold -digits 1 >> $report_file

# picture without the supply straps
save_image -width $picture_width($level) -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/6_route.png
step_done picture

# summary at both corners, propagated clocks
set summary [open $out/6_route_summary.txt w]
puts $summary "global_overflow $overflow"
puts $summary "global_overflow_horizontal $overflow_h"
puts $summary "global_overflow_vertical $overflow_v"
puts $summary "global_wirelength_um $global_wirelength"
foreach {stage slacks} [list global $global_slacks repaired $repaired_slacks] {
  foreach {scene setup tns hold} $slacks {
    puts $summary [format "%s_%s_setup_wns_ps %.1f" $stage $scene $setup]
    puts $summary [format "%s_%s_setup_tns_ps %.1f" $stage $scene $tns]
    puts $summary [format "%s_%s_hold_wns_ps %.1f" $stage $scene $hold]
  }
}
puts $summary "repair_cells_added $repair_cells"
puts $summary "antenna_rules $antenna_rules"
puts $summary "detailed_wirelength_um $detailed_wirelength"
puts $summary "detailed_violations $violations"
puts $summary "parasitics extracted"
foreach {scene setup tns hold hold_tns} $extracted_slacks {
  puts $summary [format "%s_setup_wns_ps %.1f" $scene $setup]
  puts $summary [format "%s_setup_tns_ps %.1f" $scene $tns]
  puts $summary [format "%s_hold_wns_ps %.1f" $scene $hold]
  puts $summary [format "%s_hold_tns_ps %.1f" $scene $hold_tns]
}
foreach {name seconds} $step_times {
  puts $summary "runtime_${name}_s $seconds"
}
close $summary
