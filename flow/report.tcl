set input_db $::env(LEVEL_DIR)/4_place.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $out/4_place_timing.rpt
estimate_parasitics -placement

# summary at the slow corner, ideal clocks
set wns [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
set summary [open $out/4_place_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui $wns]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui $tns]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui $hold]]

# cells, flavours and utilization; taps, endcaps and fill count apart from the logic
set cells 0
set physical 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr physical
    continue
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  incr cells
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $summary "cells $cells"
puts $summary "physical_cells $physical"
puts $summary [format "slvt_share %.3f" [expr {double($slvt) / $cells}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
close $summary

# worst paths with their depth and wire length
set stream [open $out/4_place_paths.txt w]
puts $stream [format "%-8s %-6s %-8s %s" slack_ps depth wire_um "startpoint -> endpoint"]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set depth 0
  set wire 0.0
  set last {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set output [expr {[get_property $pin direction] eq "output"}]
    if {[get_property $pin is_port]} {
      set last {}
      continue
    }
    if {$output} {
      incr depth
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {$found && !$output && [llength $last]} {
      set wire [expr {$wire + (abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])) / double($dbu)}]
    }
    set last [expr {$found ? [list $x $y] : {}}]
  }
  puts $stream [format "%-8.1f %-6d %-8.1f %s -> %s" \
    [get_property $path_end slack] [expr {$depth - 1}] $wire \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $stream

report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_clock_min_period >> $report_file

# picture without the supply straps
save_image -width $picture_width($level) -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/4_place.png
