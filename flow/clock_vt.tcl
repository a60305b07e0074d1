set ::clock_tree_built 1
set multi_corner 1
# the ECO stage's database, or the routing stage's where a run leaves the ECO stage out
set source_stage 6_eco
if {[info exists ::env(CLOCK_VT_SOURCE)]} {
  set source_stage $::env(CLOCK_VT_SOURCE)
}
set input_db $::env(LEVEL_DIR)/$source_stage.odb

set spef_file $::env(LEVEL_DIR)/$source_stage.spef
source [file join [file dirname [info script]] load_extracted.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]
set block [ord::get_db_block]
step_done load

# The routed clock spreads the top's registers over about 118 ps at SS where the tree stage's
# placement estimate saw 34 ps (T11): the trunk and branch nets route around the slices on M5
# and M6 at up to twice their estimated length. Each leaf's own buffers (the leaf and the delay
# buffers that feed it alone) change Vt here, slower where the leaf is early and faster where it
# is late, since a Vt swap keeps every footprint, pin and wire, and so the extracted parasitics.
set window 8.0
set scene [lindex $corners 0]
set fast_scene [lindex $corners end]

proc flavor_master {master flavor} {
  if {![regexp {^(.+_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem current]} {
    return ""
  }
  if {$current eq $flavor} {
    return ""
  }
  set other [[ord::get_db] findMaster $stem$flavor]
  return [expr {$other eq "NULL" ? "" : $other}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the leaf and every buffer above it whose output feeds nothing else
proc own_buffers {leaf} {
  set buffers [list $leaf]
  set inst $leaf
  while {1} {
    set input_net [[$inst findITerm A] getNet]
    if {$input_net eq "NULL" || [llength [$input_net getITerms]] != 2 || [llength [$input_net getBTerms]]} {
      break
    }
    set driver [net_driver $input_net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    lappend buffers $inst
  }
  return $buffers
}

proc leaf_arrivals {leaf scene} {
  set arrivals {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend arrivals [arrival_at [pin_name $iterm] $scene]
    }
  }
  return $arrivals
}

proc worst_clock_slew {leaf} {
  set worst 0.0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [pin_name $iterm]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# register leaves of clk: buffers that drive register clock pins, the slices' branch left out
set leaves {}
set registers {}
dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lappend registers [sta::time_sta_ui [dict get $times $scene]]
  set driver [net_driver [$iterm getNet]]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict set leaves [$driver getInst] 1
  }
}
set target [mean $registers]
set before_spread [list [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
puts [format "clock vt: %d registers at %.1f to %.1f ps, mean %.1f ps at %s, %d leaves" \
  [llength $registers] {*}$before_spread $target $scene [dict size $leaves]]

proc setup_hold {} {
  global scene fast_scene
  return [list [corner_slack "" max] [corner_tns "" max] [corner_slack $scene min] [corner_slack $fast_scene min]]
}
lassign [setup_hold] setup tns hold_slow hold_fast
set before_slacks [list $setup $tns $hold_slow $hold_fast]

proc accept_swap {slew_pins slew_before} {
  global setup tns hold_slow hold_fast
  lassign [setup_hold] new_setup new_tns new_hold_slow new_hold_fast
  set slew 0.0
  foreach pin $slew_pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$slew <= max($slew_before, 60.0)
      && $new_setup >= min($setup, 0.0) - 0.05 && $new_tns >= $tns - 0.5
      && $new_hold_slow >= min($hold_slow, 0.0) - 0.05 && $new_hold_fast >= min($hold_fast, 0.0) - 0.05} {
    lassign [list $new_setup $new_tns $new_hold_slow $new_hold_fast] setup tns hold_slow hold_fast
    return 1
  }
  return 0
}

# registers below each buffer of the tree, through buffers and clock gates
proc registers_below {inst} {
  global below
  if {[dict exists $below $inst]} {
    return [dict get $below $inst]
  }
  set found {}
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set net [[$inst findITerm $output] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        lappend found {*}[registers_below $load]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $::register_arrival [pin_name $iterm]]} {
        lappend found [pin_name $iterm]
      }
    }
  }
  dict set below $inst $found
  return $found
}

proc refresh_arrivals {} {
  global scene
  set ::register_arrival {}
  dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set ::register_arrival "[$inst getName]/[get_property $pin lib_pin_name]" [sta::time_sta_ui [dict get $times $scene]]
  }
}

# shared buffers whose registers all arrive early (or all late) change Vt first, nearest the
# root first, each kept only if setup, hold and the clock slew below it do not worsen
refresh_arrivals
set below {}
set shared {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set count [llength [registers_below [$driver getInst]]]
  if {$count > 1} {
    lappend shared [list [$driver getInst] $count]
  }
}
set shared_swaps 0
foreach entry [lsort -integer -decreasing -index 1 $shared] {
  set inst [lindex $entry 0]
  set offsets [lmap pin [registers_below $inst] {expr {[dict get $::register_arrival $pin] - $target}}]
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  if {$high < -$window / 2} {
    set flavor R
  } elseif {$low > $window / 2} {
    set flavor SL
  } else {
    continue
  }
  set other [flavor_master [$inst getMaster] $flavor]
  if {$other eq ""} {
    continue
  }
  set slew_pins [lmap pin [registers_below $inst] {get_pins $pin}]
  set slew_before 0.0
  foreach pin $slew_pins {
    set slew_before [expr {max($slew_before, [get_property $pin slew_max])}]
  }
  set original [$inst getMaster]
  set sample [lindex [registers_below $inst] 0]
  $inst swapMaster $other
  if {[accept_swap $slew_pins $slew_before]} {
    incr shared_swaps
    set shift [expr {[arrival_at $sample $scene] - [dict get $::register_arrival $sample]}]
    foreach pin [registers_below $inst] {
      dict set ::register_arrival $pin [expr {[dict get $::register_arrival $pin] + $shift}]
    }
  } else {
    $inst swapMaster $original
  }
}
puts "clock vt: $shared_swaps shared buffers swapped"
step_done vt_shared

# leaves furthest from the mean first; a leaf's swaps stay only if setup and hold do not worsen
set offsets {}
foreach leaf [dict keys $leaves] {
  set arrivals [leaf_arrivals $leaf $scene]
  if {[llength $arrivals]} {
    lappend offsets [list $leaf [expr {[mean $arrivals] - $target}]]
  }
}
set swapped 0
set kept_leaves 0
foreach entry [lsort -real -decreasing -index 1 [lmap entry $offsets {list [lindex $entry 0] [expr {abs([lindex $entry 1])}] [lindex $entry 1]}]] {
  lassign $entry leaf size offset
  if {$size < $window} {
    break
  }
  set flavor [expr {$offset < 0 ? "R" : "SL"}]
  set slew_before [worst_clock_slew $leaf]
  set changes {}
  foreach buffer [own_buffers $leaf] {
    set other [flavor_master [$buffer getMaster] $flavor]
    if {$other eq ""} {
      continue
    }
    lappend changes [list $buffer [$buffer getMaster]]
    $buffer swapMaster $other
    set moved [expr {[mean [leaf_arrivals $leaf $scene]] - $target}]
    if {abs($moved) < $window || ($offset < 0) != ($moved < 0)} {
      break
    }
  }
  if {![llength $changes]} {
    continue
  }
  set moved [expr {[mean [leaf_arrivals $leaf $scene]] - $target}]
  lassign [setup_hold] new_setup new_tns new_hold_slow new_hold_fast
  if {abs($moved) < $size && [worst_clock_slew $leaf] <= max($slew_before, 60.0)
      && $new_setup >= min($setup, 0.0) - 0.05 && $new_tns >= $tns - 0.5
      && $new_hold_slow >= min($hold_slow, 0.0) - 0.05 && $new_hold_fast >= min($hold_fast, 0.0) - 0.05} {
    lassign [list $new_setup $new_tns $new_hold_slow $new_hold_fast] setup tns hold_slow hold_fast
    incr swapped [llength $changes]
    incr kept_leaves
  } else {
    foreach change [lreverse $changes] {
      [lindex $change 0] swapMaster [lindex $change 1]
    }
  }
}
step_done vt_trim

set registers {}
dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  lappend registers [sta::time_sta_ui [dict get $times $scene]]
}
set after_spread [list [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
set after_slacks [list $setup $tns $hold_slow $hold_fast]
puts [format "clock vt: %d buffers on %d leaves swapped; registers %.1f to %.1f ps" $swapped $kept_leaves {*}$after_spread]

write_db $out/6_clock_vt.odb
step_done write

set summary [open $out/6_clock_vt_summary.txt w]
foreach {stage slacks spread} [list before $before_slacks $before_spread after $after_slacks $after_spread] {
  lassign $slacks setup_wns setup_tns slow_hold fast_hold
  puts $summary [format "%s_setup_wns_ps %.1f" $stage $setup_wns]
  puts $summary [format "%s_setup_tns_ps %.1f" $stage $setup_tns]
  puts $summary [format "%s_%s_hold_wns_ps %.1f" $stage $scene $slow_hold]
  puts $summary [format "%s_%s_hold_wns_ps %.1f" $stage $fast_scene $fast_hold]
  puts $summary [format "%s_register_arrival_ps %.1f %.1f" $stage {*}$spread]
}
puts $summary "shared_buffers_swapped $shared_swaps"
puts $summary "buffers_swapped $swapped"
puts $summary "leaves_trimmed $kept_leaves"
foreach {name seconds} $step_times {
  puts $summary "runtime_${name}_s $seconds"
}
close $summary
