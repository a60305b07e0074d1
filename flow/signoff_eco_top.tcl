# The top's sign-off ECO: a last, small repair on the clock Vt stage's routed and extracted
# database that routes again only the nets it changes. Run R1 (release 1.0) ended with four
# faults that the full ECO stage cannot see, since it repairs on the routing stage's wires and
# then routes every signal wire anew:
#  - slew over the slices' 320 ps input limit on four pins: u_slice3/ctl_index[1] and [2] and
#    u_slice2/ctl_index[2] hang on one TIEHI cell that synthesis shares across the four slices
#    (170 um of wire), and u_slice3/strm_wdata[58] on a BUFx2 130 um away;
#  - one clock leaf, clknet_leaf_75_clk_regs, whose registers lie within 22 by 7 um of its
#    buffer but whose route runs 30 um down to y = 12 um on M3 and M5 and back (85.5 ps of slew
#    at TT against 60 ps);
#  - flat timing across both levels counts the input ports' budgets from the register at the
#    mean arrival of both levels' registers, 11.6 ps earlier than the top alone (hold -8.0 ps
#    flat at s_axis_tdata[39], +3.7 ps at the top).
#    The guard is that difference, measured here (T15 read 15.9 ps, against the fixed 12 ps that
#    this stage then gave); the port skew stage after it checks the same reading on the routed
#    wires.
# R1's flat timing also read the slices' edges up to 13 ps worse than their views did, which a
# 15 ps setup guard at those edges covered here until the views carried the derates and the clock
# pin's slew; on C3's database the derated views read every slice's edge within 2 ps of flat
# timing (setup at SS, hold at FF), so the guard is gone.
# The stage gives each slice pin on a tie net a tie cell of its own beside the pin, routes again
# every clock net whose wire is far longer than its pins' span, repairs slew and capacitance
# with a margin, repairs setup, and hold at the ports with a margin that covers the flat reading,
# and routes only what changed.
set ::clock_tree_built 1
set multi_corner 1
set source_stage 6_clock_vt
# the clock Vt stage swaps masters only, so its source's extraction still holds
set spef_source 6_eco
if {[info exists ::env(CLOCK_VT_SOURCE)]} {
  set spef_source $::env(CLOCK_VT_SOURCE)
}
set input_db $::env(LEVEL_DIR)/$source_stage.odb
set spef_file $::env(LEVEL_DIR)/$spef_source.spef
source [file join [file dirname [info script]] load_extracted.tcl]
source [file join [file dirname [info script]] top_repair.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]

set block [ord::get_db_block]
set top_layer $top_routing_layer($level)
set_dont_use $dont_use_cells
step_done load

# guard bands and margins of this stage, in ps
set repair_margin_percent 5
# the slices' views give every input pin this max_transition (abstract_lib.tcl)
set slice_pin_slew_limit 320
# a clock leaf is routed again when its wire reaches further than this beyond its pins, in um,
# and the slew at one of its registers is over this, in ps
set clock_detour_allowance 10.0
set clock_leaf_slew 60.0
# such a leaf's registers further than the reach from its buffer (um) move to a leaf whose buffer
# lies within the search distance of them (um), and whose registers' mean arrival at SS is
# within the window of the arrival at their own leaf buffer's output (ps)
set clock_leaf_reach 8.0
set clock_leaf_search 15.0
set clock_leaf_arrival_window 15.0

set before_slacks [eco_slacks]
set before_electrical [electrical_count]
set before_clock_slew [worst_clock_slew]
eco_timing_report $out/6_signoff_eco_input_timing.rpt
step_done input_timing

remove_fillers
set signatures_before [net_signatures $block]
set cells_before [llength [$block getInsts]]
set masters_before [instance_masters $block]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
global_route -start_incremental

# one tie cell for each slice pin on a tie net, placed beside the pin outside the slice
set ties_added 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach driver [$inst getITerms] {
    set net [$driver getNet]
    if {![$driver isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set slice [$load getInst]
      if {![$slice isBlock]} {
        continue
      }
      set pin_name [[$load getMTerm] getName]
      set name [string map {[ _ ] _} "tie_[$slice getName]_$pin_name"]
      set tie [odb::dbInst_create $block [$inst getMaster] $name]
      set tie_net [odb::dbNet_create $block "${name}_net"]
      lassign [$load getAvgXY] found x y
      set box [$slice getBBox]
      set step [expr {[$block micronsToDbu 1.0]}]
      if {$y <= [$box yMin] + $step} {
        set y [expr {[$box yMin] - 2 * $step}]
      } elseif {$y >= [$box yMax] - $step} {
        set y [expr {[$box yMax] + $step}]
      } elseif {$x <= [$box xMin] + $step} {
        set x [expr {[$box xMin] - 2 * $step}]
      } else {
        set x [expr {[$box xMax] + $step}]
      }
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      $load disconnect
      $load connect $tie_net
      [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
      incr ties_added
    }
  }
}
puts "tie cells added beside slice pins: $ties_added"
step_done ties

# clock leaves whose routes detour: the wire reaches further than the allowance beyond the box
# around its pins on some side, and the slew at a register is over the sign-off's clock slew
# limit (60 ps at TT) at the slowest loaded corner
set clock_nets_rerouted {}
set allowance [$block micronsToDbu $clock_detour_allowance]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  set extent [wire_extent [$net getWire]]
  if {[llength $xs] < 2 || ![llength $extent]} {
    continue
  }
  # only leaves, whose every load is a register's clock pin or a dummy load: the trunks and branches route
  # around the slices on purpose, and their arrivals set the whole tree's balance
  set leaf 1
  set sink_slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      # the tree builder's dummy loads, whose outputs drive nothing, count as sinks
      if {[string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      set pin [sta_pin $iterm]
      if {$pin eq "" || ![get_property $pin is_register_clock]} {
        set leaf 0
        break
      }
      set sink_slew [expr {max($sink_slew, [get_property $pin slew_max])}]
    }
  }
  if {!$leaf || $sink_slew <= $clock_leaf_slew} {
    continue
  }
  lassign $extent wire_x0 wire_y0 wire_x1 wire_y1
  set overhang [tcl::mathfunc::max [expr {[tcl::mathfunc::min {*}$xs] - $wire_x0}] [expr {[tcl::mathfunc::min {*}$ys] - $wire_y0}] \
                  [expr {$wire_x1 - [tcl::mathfunc::max {*}$xs]}] [expr {$wire_y1 - [tcl::mathfunc::max {*}$ys]}]]
  if {$overhang > $allowance} {
    lappend clock_nets_rerouted [$net getName]
    puts [format "clock leaf %s: its wire reaches %.1f um beyond its pins, %.1f ps of slew" [$net getName] [$block dbuToMicrons $overhang] $sink_slew]
  }
}

# Each such leaf's registers far from its buffer move to the nearest leaf whose registers the
# clock reaches at nearly the same time. Routed again alone, such a leaf took the same detour
# (run T14: its old global route stays, and the region between its pin groups, in the strip
# beside u_trip, has no horizontal track left for it), so the registers go to a buffer on their
# own side; moving a register off and onto a net also marks both nets as changed, so that the
# incremental global route routes them anew. The time that a register is to keep is the arrival
# at its leaf buffer's output, not at its clock pin: the detour's wire delay is the fault mended
# here, and counted in, it puts every other leaf outside the window.
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc leaf_arrival {net scene} {
  return [mean [lmap iterm [leaf_sinks $net] {arrival_at [pin_name $iterm] $scene}]]
}
set leaf_drivers {}
set leaf_driver_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set sinks [leaf_sinks $net]
  if {![llength $sinks] || [lsearch -exact -not [lmap iterm $sinks {[[$iterm getInst] getMaster] isSequential}] 1] >= 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaf_drivers $net [pin_place $iterm]
      dict set leaf_driver_pins $net [pin_name $iterm]
    }
  }
}
set moved_sinks 0
set reach [$block micronsToDbu $clock_leaf_reach]
set search [$block micronsToDbu $clock_leaf_search]
foreach name $clock_nets_rerouted {
  set net [$block findNet $name]
  lassign [dict get $leaf_drivers $net] driver_x driver_y
  set arrival [arrival_at [dict get $leaf_driver_pins $net] [lindex $corners 0]]
  foreach sink [leaf_sinks $net] {
    lassign [pin_place $sink] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
      continue
    }
    set pin_arrival [arrival_at [pin_name $sink] [lindex $corners 0]]
    set best ""
    set best_gap $clock_leaf_arrival_window
    set seen {}
    dict for {other place} $leaf_drivers {
      lassign $place other_x other_y
      if {$other eq $net || abs($x - $other_x) + abs($y - $other_y) > $search} {
        continue
      }
      set other_arrival [leaf_arrival $other [lindex $corners 0]]
      set gap [expr {abs($other_arrival - $arrival)}]
      lappend seen [format "%s %.1f ps" [$other getName] $gap]
      if {$gap < $best_gap} {
        set best $other
        set best_gap $gap
        set best_arrival $other_arrival
      }
    }
    if {$best eq ""} {
      puts [format "clock leaf %s: no leaf within reach of %s at its buffer's arrival (%.1f ps; %.1f ps at the pin); within reach: %s" \
        $name [pin_name $sink] $arrival $pin_arrival [join $seen ", "]]
      continue
    }
    $sink disconnect
    $sink connect $best
    lappend clock_nets_rerouted [$best getName]
    incr moved_sinks
    puts [format "clock leaf %s: %s moved to %s, whose registers the clock reaches %.1f ps from its buffer's output (%.1f ps from the pin)" \
      $name [pin_name $sink] [$best getName] $best_gap [expr {abs($best_arrival - $pin_arrival)}]]
  }
}
step_done clock_detours

# slew and capacitance with a margin, so that the new wires keep within the limits
repair_design_with_scan_enable -slew_margin $repair_margin_percent -cap_margin $repair_margin_percent
step_done repair_design

repair_timing -setup -setup_margin $eco_setup_margin
step_done repair_setup

# hold at the registers behind the input ports whose hold slack at SS is within the flat
# reading's shift and the port margin: a hold guard of the shift on their clock pins, then the
# levels' two passes at the flow's own margins. Flat timing counts the input budgets from the
# register at the mean arrival of both levels' registers, the top's sign-off from the top's
# own (R1: 11.6 ps earlier at SS, T15: 15.9 ps), so the shift is measured here.
lassign [register_means [lindex $corners 0]] top_register_mean both_register_mean
set flat_port_hold_shift [expr {max(0.0, $top_register_mean - $both_register_mean)}]
set clock_hold_uncertainty [clk_uncertainty hold]
set port_hold_pins {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner [lindex $corners 0] \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$flat_port_hold_shift + $port_hold_margin}]] {
  set end_pin [get_property $path_end endpoint]
  if {[get_property $end_pin is_port] || [get_property [$end_pin instance] ref_name] eq "vpu_slice"
      || [get_name [get_property $path_end endpoint_clock]] ne "clk"} {
    continue
  }
  foreach clock_pin [get_pins -of_objects [$end_pin instance]] {
    if {[get_property $clock_pin is_register_clock]} {
      dict set port_hold_pins [get_full_name $clock_pin] $clock_pin
    }
  }
}
set port_hold_pins [dict values $port_hold_pins]
puts "hold guard of [format %.1f $flat_port_hold_shift] ps on [llength $port_hold_pins] registers behind the input ports"
if {[llength $port_hold_pins]} {
  set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $flat_port_hold_shift}] $port_hold_pins
}
repair_hold_in_two_passes 0 $port_hold_margin $port_setup_margin
if {[llength $port_hold_pins]} {
  set_clock_uncertainty -hold $clock_hold_uncertainty $port_hold_pins
}
step_done repair_hold

set sized_up [size_up_slew_drivers [drive_families] $slice_pin_slew_limit 1.0]
puts "drivers sized up for slew and capacitance: $sized_up"
step_done size_up
set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]

legalize_changed_cells $block $masters_before
check_placement

# wires of every net whose pins changed or whose cells moved, and of the detouring clock nets
set signatures_after [net_signatures $block]
set rerouted [destroy_changed_wires $block $signatures_before $signatures_after $clock_nets_rerouted]
puts "nets to route again: $rerouted"
global_route -end_incremental -congestion_report_file $out/6_signoff_eco_congestion.rpt
global_connect
step_done global_route

# The router runs in sessions of its own on a checkpoint of this database, so that a stop leaves
# nothing behind: run on R1's database in this session, it stopped ten minutes in with DRT-1231
# at an untouched flop's scan enable, and the run that followed in the same session started from
# the stopped one's half-routed wires and ended after 64 iterations with 1,467 violations that it
# could no longer mend (run T14a). A stopped session's pins name the nets whose wires the next
# session destroys before it routes, at most four sessions (signoff_eco_route.tcl).
write_db $out/6_signoff_eco_unrouted.odb
set repair_record [open $out/6_signoff_eco_repair.txt w]
foreach {stage slacks electrical clock_slew} [list input $before_slacks $before_electrical $before_clock_slew] {
  write_stage_summary $repair_record $stage $slacks $electrical
  puts $repair_record [format "%s_worst_clock_pin_slew_ps %.1f" $stage $clock_slew]
}
puts $repair_record "tie_cells_added $ties_added"
puts $repair_record "clock_nets_rerouted [llength [lsort -unique $clock_nets_rerouted]]"
puts $repair_record "clock_sinks_moved $moved_sinks"
puts $repair_record [format "register_mean_top_ss_ps %.2f" $top_register_mean]
puts $repair_record [format "register_mean_both_levels_ss_ps %.2f" $both_register_mean]
puts $repair_record [format "flat_port_hold_shift_ps %.2f" $flat_port_hold_shift]
puts $repair_record "port_hold_guarded_registers [llength $port_hold_pins]"
puts $repair_record "repair_cells_added $repair_cells"
puts $repair_record "drivers_sized_up $sized_up"
puts $repair_record "nets_routed_again $rerouted"
foreach {name seconds} $step_times {
  puts $repair_record "runtime_${name}_s $seconds"
}
close $repair_record
step_done write_checkpoint

set access_nets_file $out/6_signoff_eco_access_nets.txt
close [open $access_nets_file w]
set route_script [file join [file dirname [info script]] signoff_eco_route.tcl]
for {set session 1} {1} {incr session} {
  set session_log $out/logs/6_signoff_eco_route_$session.log
  set ::env(ACCESS_NETS) $access_nets_file
  set ::env(ROUTE_SESSION) $session
  set failed [catch {exec openroad -exit -no_init $route_script > $session_log 2>@1} message]
  if {!$failed} {
    puts "routing session $session: routed"
    break
  }
  set stream [open $session_log r]
  set text [read $stream]
  close $stream
  set new_nets [dict keys [unaccessed_pin_nets $block $text]]
  set known [split [string trim [read [set stream [open $access_nets_file r]]]] "\n"]
  close $stream
  set added [lmap name $new_nets {expr {$name in $known ? [continue] : $name}}]
  puts "routing session $session stopped: [lindex [split [string trim $message] \n] end]; nets named by DRT-1231: [llength $added] new"
  if {![llength $added] || $session >= 4} {
    error "routing of the sign-off ECO stopped in session $session (log $session_log)"
  }
  set stream [open $access_nets_file a]
  puts $stream [join $added "\n"]
  close $stream
}
