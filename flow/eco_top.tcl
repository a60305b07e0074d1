set ::clock_tree_built 1
set multi_corner 1
set input_db $::env(LEVEL_DIR)/6_route.odb

set spef_file $::env(LEVEL_DIR)/6_route.spef
source [file join [file dirname [info script]] load_extracted.tcl]
source [file join [file dirname [info script]] top_repair.tcl]

set block [ord::get_db_block]
set top_layer $top_routing_layer($level)
set_dont_use $dont_use_cells
step_done load
foreach name [array names ::clock_arrival::chosen] {
  puts "port reference of $name"
}
proc eco_slacks {} {
  global corners
  set slacks {}
  foreach scene $corners {
    lappend slacks $scene [corner_slack $scene max] [corner_tns $scene max] [corner_slack $scene min] [corner_tns $scene min]
  }
  return $slacks
}
# violations of each electrical limit, counted from the report (the tool's own counters crash
# on a fanout check here)
proc electrical_count {} {
  set counts {}
  foreach kind {slew capacitance fanout} {
    sta::redirect_string_begin
    report_check_types -max_$kind -violators
    set text [sta::redirect_string_end]
    lappend counts [regexp -all -line {\(VIOLATED\)$} $text]
  }
  return $counts
}
set before_slacks [eco_slacks]
set before_electrical [electrical_count]
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out/6_eco_input_timing.rpt
report_checks -path_delay min -corner ss -group_path_count 5 -digits 1 >> $out/6_eco_input_timing.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 >> $out/6_eco_input_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/6_eco_input_timing.rpt
step_done input_timing

# each net's pins and the places of their cells, to find the nets that the repair touches
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

remove_fillers
set signatures_before [net_signatures $block]
set cells_before_repair [llength [$block getInsts]]
set masters_before_repair [instance_masters $block]
set_routing_layers -signal M2-$top_layer -clock M5-$top_layer
global_route -start_incremental
source [file join [file dirname [info script]] eco_clock.tcl]
step_done clock_sinks

# slew, capacitance and fanout, then setup by sizing, Vt and buffering, then hold at both
# corners with the ports' own pass, all on the extracted wires of the untouched nets
repair_design_with_scan_enable
step_done repair_design
repair_timing -setup -setup_margin $eco_setup_margin
step_done repair_setup

# repair_timing stalled at -23.0 ps on T11's wires: weak drivers of long nets over the slices,
# where its buffering finds no estimate for a new wire (RSZ-0075). The drivers with the longest
# stages on the failing paths are sized up, within their Vt or to SLVT; a change stays only
# where the worst or total setup slack gains, since a larger input loads the stage before it
# (sizing without that test took T11's estimate from -23.0 to -30.9 ps)
proc drive_families {} {
  global dont_use_cells
  set families [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(.+)x(p?)(\d+)(f?)_ASAP7_75t_(\w+)$} $name -> base fraction drive fast flavor]} {
        continue
      }
      set usable 1
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
          set usable 0
        }
      }
      set strength [expr {$fraction eq "p" ? double("0.$drive") : double($drive)}]
      dict lappend families ${base}_$flavor [list $strength $name $usable]
    }
  }
  return [dict map {family members} $families {lsort -real -index 0 $members}]
}
proc setup_slack_pair {} {
  return [list [corner_slack "" max] [corner_tns "" max]]
}
proc stronger_masters {families master_name} {
  if {![regexp {^(.+)x(p?)(\d+)(f?)_ASAP7_75t_(\w+)$} $master_name -> base fraction drive fast flavor]} {
    return {}
  }
  set strength [expr {$fraction eq "p" ? double("0.$drive") : double($drive)}]
  set options {}
  foreach family [list ${base}_$flavor ${base}_SL] {
    if {![dict exists $families $family]} {
      continue
    }
    foreach member [dict get $families $family] {
      lassign $member member_strength name usable
      if {$usable && $name ne $master_name && ($member_strength > $strength
          || ($member_strength == $strength && $family ne "${base}_$flavor"))} {
        lappend options $name
        break
      }
    }
  }
  return $options
}
proc size_up_on_setup_paths {families stage_threshold} {
  set stages [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0] {
    set points [get_property $path_end points]
    for {set i 1} {$i < [llength $points] - 1} {incr i} {
      set pin [get_property [lindex $points $i] pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set stage [expr {[get_property [lindex $points [expr {$i + 1}]] arrival]
                       - [get_property [lindex $points [expr {$i - 1}]] arrival]}]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$stage > $stage_threshold && (![dict exists $stages $inst] || [dict get $stages $inst] < $stage)} {
        dict set stages $inst $stage
      }
    }
  }
  set order [lsort -real -decreasing -stride 2 -index 1 $stages]
  lassign [setup_slack_pair] worst total
  set kept 0
  set tried 0
  foreach {inst stage} $order {
    set original [$inst getMaster]
    set best ""
    foreach name [stronger_masters $families [$original getName]] {
      $inst swapMaster [[ord::get_db] findMaster $name]
      incr tried
      lassign [setup_slack_pair] new_worst new_total
      if {$new_worst > $worst + 0.05 || ($new_worst >= $worst - 0.01 && $new_total > $total + 0.1)} {
        set best $name
        set worst $new_worst
        set total $new_total
      }
      $inst swapMaster $original
    }
    if {$best ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $best]
      incr kept
    }
  }
  lassign [setup_slack_pair] worst total
  puts [format "setup sizing: %d drivers over %.0f ps, %d sizes tried, %d kept, setup %.1f ps (total %.1f)" \
    [expr {[llength $order] / 2}] $stage_threshold $tried $kept $worst $total]
  return $kept
}
set families [drive_families]
for {set round 0} {$round < 3} {incr round} {
  if {![size_up_on_setup_paths $families 25] } {
    break
  }
}
step_done setup_sizing
repair_hold_in_two_passes $hold_margin $port_hold_margin $port_setup_margin
step_done repair_hold

# the setup and hold passes left 85 slew and 2 capacitance misses on T10's wires, on long
# nets over the slices where repair_design finds no place for a buffer (RSZ-0075); their
# drivers are sized up within their family, which keeps each net's extracted wire
repair_design_with_scan_enable
proc violating_drivers {} {
  set drivers {}
  foreach kind {slew capacitance} {
    sta::redirect_string_begin
    report_check_types -max_$kind -violators
    set text [sta::redirect_string_end]
    foreach {match pin_name} [regexp -all -line -inline {^(\S+)\s.*\(VIOLATED\)$} $text] {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [sta::sta_to_db_inst [$driver instance]] 1
      }
    }
  }
  return [dict keys $drivers]
}
set sized_up 0
for {set round 0} {$round < 6} {incr round} {
  set changed 0
  foreach inst [violating_drivers] {
    if {![regexp {^(.+)x(p?)(\d+)(f?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base fraction drive fast flavor]} {
      continue
    }
    set current [lsearch -inline -index 1 [dict get $families ${base}_$flavor] [[$inst getMaster] getName]]
    foreach member [dict get $families ${base}_$flavor] {
      lassign $member strength master usable
      if {$usable && $strength > [lindex $current 0]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr changed
        break
      }
    }
  }
  incr sized_up $changed
  if {!$changed} {
    break
  }
}
puts "drivers sized up for slew and capacitance: $sized_up"
step_done repair_design_after_hold
set repair_cells [expr {[llength [$block getInsts]] - $cells_before_repair}]

legalize_changed_cells $block $masters_before_repair
check_placement

# wires of every net whose pins changed or whose cells moved are routed again
set signatures_after [net_signatures $block]
set rerouted 0
dict for {name pins} $signatures_after {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "nets to route again: $rerouted"
global_route -end_incremental -congestion_report_file $out/6_eco_congestion.rpt
global_connect
step_done global_route

# By default every signal wire is destroyed and the router starts from the global routes, as the
# routing stage's router did on the same cells: T11's router, keeping the wires of the untouched
# nets, stopped twice in its third iteration with DRT-1231 at the scan input of a flop whose net,
# cell and neighbours the ECO had left as they were. T13 routed so in 55 minutes, and the
# repair's +3.1 ps fell back to -24.3 ps on the new wires. ECO_KEEP_WIRES=1 keeps the untouched
# nets' wires instead; a pin whose access point the router cannot join to a kept wire stops it
# with DRT-1231, that net's wires are destroyed and the router runs again, at most three times,
# and if it still stops, or names no pin, every signal wire is destroyed and it runs from the
# global routes. On T13's routes that mode stopped once after 35 minutes, in its second
# iteration, on an untouched flop's D pin (run T13, ECO trial)
proc destroy_all_signal_wires {block} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}
proc unaccessed_pin_nets {block text} {
  set nets {}
  foreach {match pin_name} [regexp -all -inline {DRT-1231\]?\s+Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  return $nets
}
set route_args [list -output_drc $out/6_eco_drc.rpt -verbose 1]
set stage_log $out/logs/6_eco.log
if {[info exists ::env(ECO_LOG)]} {
  set stage_log $::env(ECO_LOG)
}
set route_mode incremental
if {![info exists ::env(ECO_KEEP_WIRES)] || $::env(ECO_KEEP_WIRES) ne "1"} {
  set route_mode full
  puts "wires destroyed before routing from the global routes: [destroy_all_signal_wires $block]"
}
set route_attempts 0
while {1} {
  incr route_attempts
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  puts "detailed route stopped: $message"
  flush stdout
  if {$route_mode eq "full"} {
    error "detailed route failed from the global routes: $message"
  }
  set text $message
  if {[file exists $stage_log]} {
    set stream [open $stage_log r]
    append text "\n" [read $stream]
    close $stream
  }
  set retried 0
  if {$route_attempts <= 3} {
    dict for {name net} [unaccessed_pin_nets $block $text] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr retried
      }
    }
  }
  if {$retried} {
    puts "nets routed again after the stop: $retried"
  } else {
    set route_mode full
    puts "wires destroyed before routing from the global routes: [destroy_all_signal_wires $block]"
  }
}
puts "detailed route: $route_mode, $route_attempts attempts"
set violations [drt::detailed_route_num_drvs]
step_done detailed_route

filler_placement $filler_masters
global_connect
check_placement
write_db $out/6_eco.odb
step_done write

# parasitics of the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_eco.spef
foreach scene $corners {
  read_spef -corner $scene $out/6_eco.spef
}
set after_slacks [eco_slacks]
set after_electrical [electrical_count]
set after_arrivals {}
dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  lappend after_arrivals [sta::time_sta_ui [dict get $times [lindex $corners 0]]]
}
lappend clock_eco_log [format "top registers after routing: %.1f to %.1f ps at %s" \
  [tcl::mathfunc::min {*}$after_arrivals] [tcl::mathfunc::max {*}$after_arrivals] [lindex $corners 0]]
step_done extract_timing

set report_file $out/6_eco_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_file
report_checks -path_delay min -corner ss -group_path_count 5 -digits 1 >> $report_file
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

set summary [open $out/6_eco_summary.txt w]
foreach {stage slacks electrical} [list input $before_slacks $before_electrical eco $after_slacks $after_electrical] {
  foreach {scene setup tns hold hold_tns} $slacks {
    puts $summary [format "%s_%s_setup_wns_ps %.1f" $stage $scene $setup]
    puts $summary [format "%s_%s_setup_tns_ps %.1f" $stage $scene $tns]
    puts $summary [format "%s_%s_hold_wns_ps %.1f" $stage $scene $hold]
    puts $summary [format "%s_%s_hold_tns_ps %.1f" $stage $scene $hold_tns]
  }
  lassign $electrical slew capacitance fanout
  puts $summary "${stage}_slew_violations $slew"
  puts $summary "${stage}_capacitance_violations $capacitance"
  puts $summary "${stage}_fanout_violations $fanout"
}
foreach line $clock_eco_log {
  puts $summary "clock_eco $line"
}
puts $summary "repair_cells_added $repair_cells"
puts $summary "nets_routed_again $rerouted"
puts $summary "detailed_violations $violations"
puts $summary "detailed_route_mode $route_mode"
puts $summary "detailed_route_attempts $route_attempts"
foreach {name seconds} $step_times {
  puts $summary "runtime_${name}_s $seconds"
}
close $summary

save_image -width $picture_width($level) -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/6_eco.png
