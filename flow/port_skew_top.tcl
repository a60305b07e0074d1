# The clock trim after the sign-off ECO: Vt swaps, which change no footprint, pin or wire. First
# the cells on the output ports' worst setup paths (a guard for flat timing's reading of the
# output budgets, below), then leaf buffers: slower for hold misses that the sign-off ECO's new
# clock wires leave, then for the port registers furthest from the registers' mean arrival at
# SS. The specification bounds the skew of the port registers against the mean at 5% of the
# clock period (45.45 ps); R1 met it by 0.16 ps (45.29 ps), and run T14's sign-off ECO read
# 45.91 ps (u_skid/skid_data[18] at 475.7 ps against a mean of 521.6 ps). Each swap stays only
# where its measure improves, no corner's worst setup or hold slack falls below the lesser of its
# old value and zero, and the clock slew at the leaf holds; setup paths that a leaf swap breaks
# may be mended by Vt swaps to SLVT along them. Then the input ports' hold as flat timing reads
# it (below), then any setup miss left, mended by SLVT swaps along its paths and, where a slice
# launches it, by faster clock buffers above that slice; last, the clock cells above the latest
# registers become faster while the register clock spread lies over its target.
set ::clock_tree_built 1
set multi_corner 1
set input_db $::env(LEVEL_DIR)/6_signoff_eco.odb
set spef_file $::env(LEVEL_DIR)/6_signoff_eco.spef
source [file join [file dirname [info script]] load_extracted.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set block [ord::get_db_block]
set scene [lindex $corners 0]
step_done load

# the bound and the room kept below it, in ps
if {![info exists ::clk_period]} {
  error "no clk_period from the constraints"
}
set port_skew_bound [expr {0.05 * $::clk_period}]
set port_skew_room 2.0

# every register clock pin of clk with its arrival at SS; the port registers among them capture
# from an input port or launch into an output port
proc register_arrivals {} {
  global scene
  set arrivals {}
  dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [get_full_name $pin] [sta::time_sta_ui [dict get $times $scene]]
    set ::clock_pin_object([get_full_name $pin]) $pin
  }
  return $arrivals
}
proc port_register_clock_pins {arrivals} {
  set pins {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach pin [get_pins -quiet -of_objects [[get_property $path_end endpoint] instance]] {
      if {[dict exists $arrivals [get_full_name $pin]]} {
        dict set pins [get_full_name $pin] 1
      }
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects [$pin instance]] {
      if {[dict exists $arrivals [get_full_name $clock_pin]]} {
        dict set pins [get_full_name $clock_pin] 1
      }
    }
  }
  return [dict keys $pins]
}
proc port_skew {arrivals port_pins} {
  set mean [mean [dict values $arrivals]]
  set worst 0.0
  set worst_pin ""
  foreach pin $port_pins {
    set skew [expr {abs([dict get $arrivals $pin] - $mean)}]
    if {$skew > $worst} {
      set worst $skew
      set worst_pin $pin
    }
  }
  return [list $worst $worst_pin $mean]
}
proc slacks {} {
  global corners
  set values {}
  foreach name $corners {
    lappend values [corner_slack $name max] [corner_slack $name min]
  }
  return $values
}
proc vt_step {master direction} {
  set order {SL L R}
  if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem flavor]} {
    return ""
  }
  set index [expr {[lsearch $order $flavor] + $direction}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set other [[ord::get_db] findMaster $stem[lindex $order $index]]
  return [expr {$other eq "NULL" ? "" : $other}]
}


# setup paths that a swap broke are mended by Vt swaps to SLVT along them, which keep every
# footprint; returns the cells swapped, with their former masters
proc faster_along_failing_paths {} {
  set swapped {}
  for {set round 0} {$round < 4} {incr round} {
    set worst [corner_slack "" max]
    if {$worst >= 0.0} {
      break
    }
    # the cells are gathered first: a swap frees the paths that the timer found
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        dict set candidates [sta::sta_to_db_inst [$pin instance]] 1
      }
    }
    set changed 0
    foreach inst [dict keys $candidates] {
      if {[[$inst getMaster] isSequential] || [string match clk* [$inst getName]] || [dict exists $swapped $inst]} {
        continue
      }
      set master [$inst getMaster]
      if {![regexp {^(.+_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
        continue
      }
      set fast [[ord::get_db] findMaster ${stem}SL]
      if {$fast eq "NULL"} {
        continue
      }
      set hold_before [corner_slack "" min]
      $inst swapMaster $fast
      if {[corner_slack "" min] < min($hold_before, 0.0) - 0.05} {
        $inst swapMaster $master
        continue
      }
      dict set swapped $inst $master
      incr changed
    }
    if {!$changed} {
      break
    }
  }
  return $swapped
}

set path_vt_swaps 0

# the leaf buffer that drives a register clock pin, or nothing
proc leaf_driver {clock_pin} {
  set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if {[llength $driver_pin] != 1} {
    return ""
  }
  set driver [sta::sta_to_db_inst [$driver_pin instance]]
  if {![string match BUF* [[$driver getMaster] getName]] || [[$driver findITerm Y] getNet] eq "NULL"} {
    return ""
  }
  return $driver
}

# the output of a clock buffer or clock gate
proc clock_cell_output {inst} {
  foreach name {Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "no clock output on [$inst getName]"
}

# A leaf swap is kept where the skew measure given improves, the clock slew at the leaf stays
# under 60 ps or what it was, and no corner's worst setup or hold slack ends below the lesser of
# its old value and the floor given (zero unless named), after SLVT swaps along the setup paths
# that the swap broke
proc try_leaf_swap {driver direction measure {floor 0.0}} {
  set other [vt_step [$driver getMaster] $direction]
  if {$other eq ""} {
    return [list 0 0 ""]
  }
  set net [[clock_cell_output $driver] getNet]
  set leaf_pins [lmap load [$net getITerms] {expr {[$load isInputSignal] ? [get_pins [pin_name $load]] : [continue]}}]
  set slew_before [tcl::mathfunc::max 0.0 {*}[lmap p $leaf_pins {get_property $p slew_max}]]
  set before [slacks]
  set measure_before [{*}$measure]
  set original [$driver getMaster]
  $driver swapMaster $other
  set path_swaps {}
  if {[corner_slack "" max] < 0.0} {
    set path_swaps [faster_along_failing_paths]
  }
  set after [slacks]
  set slew_after [tcl::mathfunc::max 0.0 {*}[lmap p $leaf_pins {get_property $p slew_max}]]
  set measure_after [{*}$measure]
  set kept [expr {$measure_after < $measure_before && $slew_after <= max($slew_before, 60.0)}]
  foreach old $before new $after {
    if {$new < min($old, $floor) - 0.05} {
      set kept 0
    }
  }
  if {!$kept} {
    dict for {inst master} $path_swaps {
      $inst swapMaster $master
    }
    $driver swapMaster $original
  }
  return [list $kept [dict size $path_swaps] [format "%s %s to %s, %.2f to %.2f ps, slacks %s" \
    [$driver getName] [$original getName] [$other getName] $measure_before $measure_after [lmap v $after {format %.1f $v}]]]
}

# Output ports' setup with a guard: flat timing counts the output budgets from the register
# nearest the mean arrival of both levels' registers, a slice register, and read m_axis_tvalid
# 14.4 ps worse than the top's sign-off (T14c: -1.2 ps flat, +13.2 ps at the top). The cells on
# the worst output paths, the launching register included, become SLVT one at a time while the
# worst output slack is under the guard; a swap stays where no corner's worst setup or hold
# slack ends below the lesser of its old value and zero. The guard is the gap between the top's
# registers' mean arrival at SS and both levels', and 3 ps: a fixed 16 ps left R2's m_axis_tvalid
# at +4.2 ps at the top and -11.4 ps flat, with a gap of 16.9 ps. Where no cell of the path can
# become SLVT, the launching register's own clock buffers (its leaf buffer and the delay buffers
# that feed only that leaf) become faster, a Vt step at a time, under the same rule.
# the cells that drive a path's pins, clock buffers aside, each with its SLVT twin where it is
# LVT or RVT
proc path_slvt_twins {path_end} {
  set twins {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match clk* [$inst getName]] || ![regexp {^(.+_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
      continue
    }
    set fast [[ord::get_db] findMaster ${stem}SL]
    if {$fast ne "NULL"} {
      lappend twins [list $inst $fast]
    }
  }
  return $twins
}
# a master swap that stays where no corner's worst setup or hold slack ends below the lesser of
# its old value and zero, and the measure given, if any, rises
proc swap_kept {inst master measure} {
  set old_master [$inst getMaster]
  set before [slacks]
  set measure_before [expr {$measure eq "" ? 0.0 : [{*}$measure]}]
  $inst swapMaster $master
  set kept [expr {$measure eq "" || [{*}$measure] > $measure_before}]
  foreach old $before new [slacks] {
    if {$new < min($old, 0.0) - 0.05} {
      set kept 0
    }
  }
  if {!$kept} {
    $inst swapMaster $old_master
  }
  return $kept
}
set output_guard_room 3.0
lassign [register_means $scene] top_register_mean both_register_mean
set output_setup_guard [expr {max(0.0, $top_register_mean - $both_register_mean) + $output_guard_room}]
puts [format "output guard: %.2f ps" $output_setup_guard]
proc worst_output_slack {} {
  return [expr {-[get_property [worst_output_path] slack]}]
}
# the leaf buffer of a register clock pin and the buffers above it whose output drives nothing else
proc own_clock_buffers {clock_pin} {
  set buffers {}
  set driver [leaf_driver $clock_pin]
  while {$driver ne ""} {
    lappend buffers $driver
    set input_net [[$driver findITerm A] getNet]
    if {$input_net eq "NULL" || [llength [$input_net getITerms]] != 2} {
      break
    }
    set driver ""
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]
          && [[$iterm getInst] findITerm A] ne "NULL"} {
        set driver [$iterm getInst]
      }
    }
  }
  return $buffers
}
proc worst_output_path {} {
  return [lindex [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1 -sort_by_slack] 0]
}
set output_before [get_property [worst_output_path] slack]
set output_swaps 0
for {set round 0} {$round < 6} {incr round} {
  set path_end [worst_output_path]
  if {[get_property $path_end slack] >= $output_setup_guard} {
    break
  }
  set changed 0
  foreach twin [path_slvt_twins $path_end] {
    lassign $twin inst fast
    set master [$inst getMaster]
    if {[swap_kept $inst $fast ""]} {
      incr changed
      incr output_swaps
      puts "output guard: [$inst getName] [$master getName] to [$fast getName]"
    }
  }
  if {!$changed} {
    set launch_pin ""
    foreach pin [get_pins -quiet -of_objects [[[[$path_end path] start_path] pin] instance]] {
      if {[get_property $pin is_register_clock]} {
        set launch_pin $pin
      }
    }
    if {$launch_pin ne ""} {
      foreach driver [own_clock_buffers $launch_pin] {
        if {[get_property [worst_output_path] slack] >= $output_setup_guard} {
          break
        }
        while {[get_property [worst_output_path] slack] < $output_setup_guard} {
          lassign [try_leaf_swap $driver -1 worst_output_slack] kept path_count text
          if {$text ne ""} {
            puts "output guard: [expr {$kept ? {kept} : {not kept}}] $text"
          }
          if {!$kept} {
            break
          }
          incr changed
          incr output_swaps
          incr path_vt_swaps $path_count
        }
      }
    }
  }
  if {!$changed} {
    break
  }
}
set output_after [get_property [worst_output_path] slack]
puts [format "output guard: worst output setup %.1f ps to %.1f ps, %d cells made SLVT" $output_before $output_after $output_swaps]
step_done output_guard

# Hold misses that the sign-off ECO's new clock wires leave (T14b: its moved leaf's three
# registers clocked earlier on their new, short route, -9.0 ps at FF from u_trip/read_x_en[2]):
# the launching register's leaf is made slower, a Vt step at a time
proc worst_hold {} {
  return [expr {-min([corner_slack "" min], 0.0)}]
}
set hold_swaps 0
set hold_before [corner_slack "" min]
for {set round 0} {$round < 10 && [corner_slack "" min] < 0.0} {incr round} {
  set path_end [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  set start [[$path_end path] start_path]
  set launch_pin ""
  foreach pin [get_pins -quiet -of_objects [[$start pin] instance]] {
    if {[get_property $pin is_register_clock]} {
      set launch_pin $pin
    }
  }
  set driver [expr {$launch_pin eq "" ? "" : [leaf_driver $launch_pin]}]
  if {$driver eq ""} {
    puts "hold: no leaf buffer behind the launch of [get_full_name [get_property $path_end endpoint]]"
    break
  }
  lassign [try_leaf_swap $driver 1 worst_hold] kept path_count text
  puts "hold: [expr {$kept ? {kept} : {not kept}}] $text"
  if {!$kept} {
    break
  }
  incr hold_swaps
  incr path_vt_swaps $path_count
}
set hold_after [corner_slack "" min]
step_done hold_trim

set arrivals [register_arrivals]
set port_pins [port_register_clock_pins $arrivals]
lassign [port_skew $arrivals $port_pins] before_skew before_pin mean
puts [format "port skew: %d port registers of %d, %.2f ps at %s, mean %.1f ps" \
  [llength $port_pins] [dict size $arrivals] $before_skew $before_pin $mean]

set limit [expr {$port_skew_bound - $port_skew_room}]
proc current_port_skew {} {
  global port_pins
  return [lindex [port_skew [register_arrivals] $port_pins] 0]
}
set swaps 0
set tried 0
set done_leaves {}
for {set round 0} {$round < 20} {incr round} {
  lassign [port_skew $arrivals $port_pins] skew pin mean
  if {$skew <= $limit} {
    break
  }
  # the leaf buffer that drives the worst port register, made slower if it is early, faster if late
  set driver [leaf_driver $::clock_pin_object($pin)]
  if {$driver eq "" || [dict exists $done_leaves $driver]} {
    puts "port skew: no further leaf to trim at $pin"
    break
  }
  dict set done_leaves $driver 1
  incr tried
  lassign [try_leaf_swap $driver [expr {[dict get $arrivals $pin] < $mean ? 1 : -1}] current_port_skew] kept path_count text
  puts "port skew: [expr {$kept ? {kept} : {not kept}}] $text, $path_count cells on setup paths made SLVT"
  if {$kept} {
    incr swaps
    incr path_vt_swaps $path_count
    set arrivals [register_arrivals]
  }
}
lassign [port_skew $arrivals $port_pins] after_skew after_pin mean
step_done trim

# Hold at the input ports' registers as flat timing reads it. Flat timing counts the input
# budgets from the register at the mean arrival of both levels' registers at SS, earlier than the
# top's own by the shift measured here, and the sign-off ECO's new wires change the hold that it
# repaired: in T15 its routing shortened the wires of s_axis_tdata[96], [95] and [85] (11.6 to
# 9.9 fF on [96]), whose hold at SS fell from 18.4 to 9.8 ps at the top, and flat timing read
# -5.78 ps. On these wires, each top register behind an input port whose hold slack at SS is
# under the shift and a room gets the cells of its hold path slower, a Vt step at a time (SLVT
# to LVT to RVT); a swap stays where the endpoint's hold improves, the endpoint's setup slack
# stays at the port margin or what it was, and no corner's worst setup or hold slack ends below
# the lesser of its old value and zero.
set flat_hold_room 3.0
lassign [register_means $scene] top_register_mean both_register_mean
set flat_hold_shift [expr {max(0.0, $top_register_mean - $both_register_mean)}]
set flat_hold_target [expr {$flat_hold_shift + $flat_hold_room}]
proc input_hold_ends {target} {
  global scene
  set ends {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner $scene \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max $target] {
    set end_pin [get_property $path_end endpoint]
    if {[get_property $end_pin is_port] || [get_property [$end_pin instance] ref_name] eq "vpu_slice"
        || [get_name [get_property $path_end endpoint_clock]] ne "clk"} {
      continue
    }
    lappend ends $path_end
  }
  return $ends
}
proc endpoint_slack {pin delay} {
  global scene
  set path_end [lindex [find_timing_paths -to $pin -path_delay $delay -corner $scene -group_path_count 1] 0]
  return [expr {$path_end eq "" ? 1e30 : [get_property $path_end slack]}]
}
proc input_hold_worst {} {
  global scene
  set path_end [lindex [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner $scene -group_path_count 1] 0]
  return [get_property $path_end slack]
}
set flat_hold_before [input_hold_worst]
set flat_hold_swaps 0
set flat_hold_short 0
# the endpoints and their paths' cells are gathered first: a swap frees the paths that the timer found
set flat_hold_ends {}
foreach path_end [input_hold_ends $flat_hold_target] {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![[$inst getMaster] isSequential] && ![string match clk* [$inst getName]]} {
        lappend cells $inst
      }
    }
  }
  lappend flat_hold_ends [list [get_property $path_end endpoint] [get_property $path_end slack] $cells]
}
foreach entry $flat_hold_ends {
  lassign $entry end_pin start_slack cells
  set setup_floor [expr {min([endpoint_slack $end_pin max], $port_setup_margin)}]
  for {set step 0} {$step < 2 && [endpoint_slack $end_pin min] < $flat_hold_target} {incr step} {
    foreach inst $cells {
      if {[endpoint_slack $end_pin min] >= $flat_hold_target} {
        break
      }
      set master [$inst getMaster]
      set slower [vt_step $master 1]
      if {$slower eq ""} {
        continue
      }
      set end_hold_before [endpoint_slack $end_pin min]
      set before [slacks]
      $inst swapMaster $slower
      set kept [expr {[endpoint_slack $end_pin min] > $end_hold_before && [endpoint_slack $end_pin max] >= $setup_floor}]
      foreach old $before new [slacks] {
        if {$new < min($old, 0.0) - 0.05} {
          set kept 0
        }
      }
      if {$kept} {
        incr flat_hold_swaps
      } else {
        $inst swapMaster $master
      }
    }
  }
  set final_hold [endpoint_slack $end_pin min]
  puts [format "flat hold: %s %.2f to %.2f ps at %s, target %.2f ps" [get_full_name $end_pin] \
    $start_slack $final_hold $scene $flat_hold_target]
  if {$final_hold < $flat_hold_target} {
    incr flat_hold_short
  }
}
set flat_hold_after [input_hold_worst]
puts [format "flat hold: shift %.2f ps, worst input hold at %s %.2f ps to %.2f ps, %d cells made slower, %d registers short of %.2f ps" \
  $flat_hold_shift $scene $flat_hold_before $flat_hold_after $flat_hold_swaps $flat_hold_short $flat_hold_target]
step_done flat_hold

# Pins over their slew limit on the routed wires: R2's sign-off ECO left
# u_seq/u_program/place9015/A at 335.1 ps at SS against 320 ps, behind the AO21x2
# u_control/_1349_ over a 33.9 fF wire. Each driver of such a pin becomes faster, a Vt step at
# a time, while its net's worst load slew falls and stays over the limit; a swap stays under the
# same rule as those above. A miss that this cannot mend is counted in the summary.
set slice_pin_slew_limit 320
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  return [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]
}
proc net_load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set worst [expr {max($worst, [get_property [get_pins [pin_name $load]] slew_max])}]
      }
    }
  }
  return $worst
}
set slew_before [slew_violations]
set slew_swaps 0
foreach driver [slew_drivers $slice_pin_slew_limit 1.0] {
  while {[net_load_slew $driver] > $slice_pin_slew_limit} {
    set master [$driver getMaster]
    set faster [vt_step $master -1]
    if {$faster eq ""} {
      break
    }
    set load_slew [net_load_slew $driver]
    set before [slacks]
    $driver swapMaster $faster
    set kept [expr {[net_load_slew $driver] < $load_slew}]
    foreach old $before new [slacks] {
      if {$new < min($old, 0.0) - 0.05} {
        set kept 0
      }
    }
    puts [format "slew: %s %s to %s, worst load slew %.1f to %.1f ps, %s" [$driver getName] [$master getName] \
      [$faster getName] $load_slew [net_load_slew $driver] [expr {$kept ? "kept" : "not kept"}]]
    if {!$kept} {
      $driver swapMaster $master
      break
    }
    incr slew_swaps
  }
}
set slew_after [slew_violations]
puts "slew: $slew_before pins over their limit before, $slew_after after, $slew_swaps drivers made faster"
step_done slew_mend

# Setup into the slices with a guard: flat timing reads a slice's input edge through the slice's
# own netlist, up to 2.2 ps worse than the top reads it through the slice's view (C3; T15:
# u_slice3/strm_wdata[32] +1.82 ps at the top and +0.1 ps flat). The cells on the worst path into
# a slice pin become SLVT one at a time while its setup slack at SS is under the guard; a swap
# stays under the same rule as those above.
set slice_edge_guard 3.0
set slice_input_pins [get_pins -of_objects [get_cells -filter "ref_name == vpu_slice"] -filter "direction == input"]
proc worst_slice_input_slack {} {
  global slice_input_pins scene
  set path_end [lindex [find_timing_paths -to $slice_input_pins -path_delay max -corner $scene -group_path_count 1] 0]
  return [expr {$path_end eq "" ? 1e30 : [get_property $path_end slack]}]
}
set slice_edge_before [worst_slice_input_slack]
set slice_edge_swaps 0
for {set round 0} {$round < 20 && [worst_slice_input_slack] < $slice_edge_guard} {incr round} {
  set path_end [lindex [find_timing_paths -to $slice_input_pins -path_delay max -corner $scene -group_path_count 1] 0]
  set changed 0
  foreach twin [path_slvt_twins $path_end] {
    lassign $twin inst fast
    set master [$inst getMaster]
    if {[swap_kept $inst $fast worst_slice_input_slack]} {
      incr changed
      incr slice_edge_swaps
      puts "slice edge: [$inst getName] [$master getName] to [$fast getName]"
      break
    }
  }
  if {!$changed} {
    break
  }
}
set slice_edge_after [worst_slice_input_slack]
puts [format "slice edge: worst setup into the slices %.1f ps to %.1f ps, %d cells made SLVT" \
  $slice_edge_before $slice_edge_after $slice_edge_swaps]
step_done slice_edge

# T15's sign-off ECO routed again and left -1.7 ps at SS on the ring command's crossing into
# u_cmd_cdc (cmd_table through a BUFx2 with 32 loads, under its 909 ps max delay), which no stage
# after it repairs: any setup miss left here is mended by SLVT swaps along its paths
set setup_before_mend [corner_slack "" max]
set mended [dict size [faster_along_failing_paths]]
set path_vt_swaps [expr {$path_vt_swaps + $mended}]
puts [format "setup mend: worst setup %.1f ps to %.1f ps, %d cells made SLVT" \
  $setup_before_mend [corner_slack "" max] $mended]
step_done setup_mend

# Setup misses left on paths that a slice launches, with every cell of the path SLVT (the
# reduction outputs into u_reduce's tree registers, which cross the slice row after the slice
# view's clock-to-output), are mended at their launch: the slice's clock buffers, the one below
# its clock pin first and then its pair's, become faster, a Vt step at a time, under
# try_leaf_swap's rule. The slices' registers lie after the top's mean arrival, so these swaps
# draw them toward the rest; the capturing registers' clock is left where it is.
set launch_guard 3.0
proc worst_setup_miss {} {
  return [expr {-[corner_slack "" max]}]
}
proc slice_clock_buffers {slice} {
  set buffers {}
  set driver [leaf_driver [get_pins $slice/clk]]
  if {$driver ne ""} {
    lappend buffers $driver
    set input_net [[$driver findITerm A] getNet]
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
  }
  return $buffers
}
set launch_before [corner_slack "" max]
set launch_swaps 0
set launch_tried {}
for {set round 0} {$round < 4 && [corner_slack "" max] < $launch_guard} {incr round} {
  # the launching slices first: a swap invalidates the timer's path ends
  set slices {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
      -slack_max $launch_guard] {
    set start [[[$path_end path] start_path] pin]
    set cell [get_cells -quiet -of_objects $start]
    if {[llength $cell] && [get_property $cell ref_name] eq "vpu_slice"} {
      dict set slices [get_full_name $cell] 1
    }
  }
  set changed 0
  foreach slice [dict keys $slices] {
    foreach driver [slice_clock_buffers $slice] {
      if {[dict exists $launch_tried $driver]} {
        continue
      }
      dict set launch_tried $driver 1
      while {[corner_slack "" max] < $launch_guard} {
        lassign [try_leaf_swap $driver -1 worst_setup_miss] kept path_swaps text
        if {$text eq ""} {
          break
        }
        puts "launch clock: $text, [expr {$kept ? {kept} : {undone}}]"
        if {!$kept} {
          break
        }
        incr launch_swaps
        incr path_vt_swaps $path_swaps
        set changed 1
      }
    }
  }
  if {!$changed} {
    break
  }
}
puts [format "launch clocks: worst setup %.1f ps to %.1f ps, %d slice clock buffers made faster" \
  $launch_before [corner_slack "" max] $launch_swaps]
step_done launch_clocks

# The register clock spread over both levels, against the specification's 50 ps at SS: the
# routed wires put some clock gates' leaves well after the rest, and the clock Vt stage trims
# only the buffers that feed one leaf alone, not those that the leaves of one gate share nor the
# gate. So while the spread lies over the target, with the slices' registers taken from their
# view: where the top's latest register lies after the slices' latest, the clock cells above it
# whose registers all lie within late_window of it become faster, a Vt step at a time and
# nearest the register first; else, where the top's earliest register lies before the slices'
# earliest, its own clock buffers become slower. Each swap is under try_leaf_swap's rule with
# the launch step's guard as the floor: its measure must fall, the clock slew hold, and no
# corner's worst setup or hold slack end below the lesser of its old value and 3 ps, so that the
# spread is not bought with the setup that the steps above won. Trimming the top's latest
# registers below the slices' gains nothing and costs setup into them.
set spread_target 50.0
set late_window 15.0
set late_try_limit 60
# the clock input of a buffer or clock gate, or nothing
proc clock_cell_input {inst} {
  if {[catch {clock_input $inst} iterm]} {
    return ""
  }
  return $iterm
}
proc is_clock_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match ICG* $master]}]
}
# the register clock pins below a clock cell
proc subtree_registers {inst} {
  set pins {}
  set net [[clock_cell_output $inst] getNet]
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_clock_cell $load] && [[$iterm getMTerm] getName] in {A CLK}} {
      lappend pins {*}[subtree_registers $load]
    } else {
      lappend pins [pin_name $iterm]
    }
  }
  return $pins
}
# the clock cells above a register clock pin, nearest first, up to the first one that also feeds
# a register earlier than the floor given
proc late_clock_cells {pin_name arrivals floor} {
  set cells {}
  set driver [leaf_driver $::clock_pin_object($pin_name)]
  while {$driver ne "" && [is_clock_cell $driver]} {
    foreach register [subtree_registers $driver] {
      if {[dict exists $arrivals $register] && [dict get $arrivals $register] < $floor} {
        return $cells
      }
    }
    lappend cells $driver
    set input [clock_cell_input $driver]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      break
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  return $cells
}
# the slices' registers as their view gives them: the earliest and latest clock pin arrival plus
# the view's shortest and longest clock tree path
proc view_clock_tree_path {kind} {
  global scene
  set stream [open $::env(SLICE_DIR)/vpu_slice_[string tolower $scene].lib r]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "the slice's view gives no time unit"
  }
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)}]
  if {![regexp $pattern $text -> value]} {
    error "no ${kind}_clock_tree_path arc in the slice's view"
  }
  return [expr {$unit eq "ns" ? 1000.0 * $value : double($value)}]
}
set slice_shortest_path [view_clock_tree_path min]
set slice_longest_path [view_clock_tree_path max]
proc slice_register_range {} {
  global scene slice_shortest_path slice_longest_path
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "vpu_slice"} {
      lappend pins [arrival_at "[$inst getName]/clk" $scene]
    }
  }
  return [list [expr {[tcl::mathfunc::min {*}$pins] + $slice_shortest_path}] \
    [expr {[tcl::mathfunc::max {*}$pins] + $slice_longest_path}]]
}
proc top_register_range {} {
  set values [dict values [register_arrivals]]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
proc register_spread {} {
  lassign [top_register_range] top_earliest top_latest
  lassign [slice_register_range] slice_earliest slice_latest
  return [expr {max($top_latest, $slice_latest) - min($top_earliest, $slice_earliest)}]
}
proc latest_register {} {
  return [lindex [top_register_range] 1]
}
set late_before [top_register_range]
set spread_before [register_spread]
set late_swaps 0
set early_swaps 0
set late_tries 0
set late_tried {}
proc earliest_top_pin {arrivals} {
  set earliest_pin ""
  set earliest 1e30
  dict for {pin arrival} $arrivals {
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $pin
    }
  }
  return $earliest_pin
}
proc latest_top_pin {arrivals} {
  set latest_pin ""
  set latest -1e30
  dict for {pin arrival} $arrivals {
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
  }
  return $latest_pin
}
# one swap among the cells given, the first kept, or nothing
proc spread_swap {cells direction measure label} {
  global late_tried late_tries path_vt_swaps
  foreach cell $cells {
    if {[dict exists $late_tried $cell]} {
      continue
    }
    dict set late_tried $cell 1
    incr late_tries
    lassign [try_leaf_swap $cell $direction $measure $::launch_guard] kept path_swaps text
    if {$text eq ""} {
      continue
    }
    puts "$label clock: $text, [expr {$kept ? {kept} : {undone}}]"
    if {$kept} {
      # a cell kept may take a further Vt step
      dict unset late_tried $cell
      incr path_vt_swaps $path_swaps
      return $cell
    }
  }
  return ""
}
while {$late_tries < $late_try_limit && [register_spread] > $spread_target} {
  set arrivals [register_arrivals]
  lassign [top_register_range] top_earliest top_latest
  lassign [slice_register_range] slice_earliest slice_latest
  set changed 0
  if {$top_latest > $slice_latest} {
    set pin [latest_top_pin $arrivals]
    if {[spread_swap [late_clock_cells $pin $arrivals [expr {$top_latest - $late_window}]] -1 latest_register late] ne ""} {
      incr late_swaps
      set changed 1
    }
  }
  if {!$changed && $top_earliest < $slice_earliest} {
    set pin [earliest_top_pin $arrivals]
    if {[spread_swap [own_clock_buffers $::clock_pin_object($pin)] 1 register_spread early] ne ""} {
      incr early_swaps
      set changed 1
    }
  }
  if {!$changed} {
    puts "spread: no further clock cell to trim at the top's latest or earliest register"
    break
  }
}
set late_after [top_register_range]
set spread_after [register_spread]
puts [format "spread: top's registers %.1f to %.1f ps, then %.1f to %.1f ps; over both levels %.1f ps, then %.1f ps; %d cells made faster, %d slower" \
  {*}$late_before {*}$late_after $spread_before $spread_after $late_swaps $early_swaps]
step_done late_clocks
write_db $out/6_port_skew.odb
step_done write

set summary [open $out/6_port_skew_summary.txt w]
puts $summary [format "output_setup_before_ps %.1f" $output_before]
puts $summary [format "output_setup_after_ps %.1f" $output_after]
puts $summary "output_guard_cells_made_slvt $output_swaps"
puts $summary [format "hold_before_ps %.1f" $hold_before]
puts $summary [format "hold_after_ps %.1f" $hold_after]
puts $summary "hold_leaf_swaps $hold_swaps"
puts $summary "port_registers [llength $port_pins]"
puts $summary [format "port_skew_before_ps %.2f" $before_skew]
puts $summary "port_skew_before_pin $before_pin"
puts $summary [format "port_skew_after_ps %.2f" $after_skew]
puts $summary "port_skew_after_pin $after_pin"
puts $summary [format "register_mean_ss_ps %.2f" $mean]
puts $summary [format "register_mean_both_levels_ss_ps %.2f" $both_register_mean]
puts $summary [format "flat_hold_shift_ps %.2f" $flat_hold_shift]
puts $summary [format "flat_hold_target_ps %.2f" $flat_hold_target]
puts $summary [format "flat_hold_before_ps %.2f" $flat_hold_before]
puts $summary [format "flat_hold_after_ps %.2f" $flat_hold_after]
puts $summary "flat_hold_cells_made_slower $flat_hold_swaps"
puts $summary [format "output_setup_guard_ps %.2f" $output_setup_guard]
puts $summary "slew_violations_before $slew_before"
puts $summary "slew_violations_after $slew_after"
puts $summary "slew_drivers_made_faster $slew_swaps"
puts $summary [format "slice_edge_setup_before_ps %.2f" $slice_edge_before]
puts $summary [format "slice_edge_setup_after_ps %.2f" $slice_edge_after]
puts $summary "slice_edge_cells_made_slvt $slice_edge_swaps"
puts $summary "flat_hold_registers_short $flat_hold_short"
puts $summary "leaf_swaps_tried $tried"
puts $summary "leaf_swaps_kept $swaps"
puts $summary "path_cells_made_slvt $path_vt_swaps"
puts $summary "setup_mend_cells_made_slvt $mended"
puts $summary [format "launch_setup_before_ps %.1f" $launch_before]
puts $summary "launch_clock_buffers_made_faster $launch_swaps"
puts $summary [format "top_registers_before_ps %.1f %.1f" {*}$late_before]
puts $summary [format "top_registers_after_ps %.1f %.1f" {*}$late_after]
puts $summary [format "spread_both_levels_view_before_ps %.1f" $spread_before]
puts $summary [format "spread_both_levels_view_after_ps %.1f" $spread_after]
puts $summary "late_clock_cells_made_faster $late_swaps"
puts $summary "early_clock_cells_made_slower $early_swaps"
foreach name $corners {
  puts $summary [format "%s_setup_wns_ps %.1f" $name [corner_slack $name max]]
  puts $summary [format "%s_hold_wns_ps %.1f" $name [corner_slack $name min]]
}
foreach {name seconds} $step_times {
  puts $summary "runtime_${name}_s $seconds"
}
close $summary
if {$after_skew > $port_skew_bound} {
  error [format "port skew %.2f ps over %.2f ps after the trim" $after_skew $port_skew_bound]
}
