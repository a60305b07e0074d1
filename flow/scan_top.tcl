set input_db $::env(LEVEL_DIR)/4_place.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_procs.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells

# chains of the top's own flops, by clock; the slices' chains pass straight through on bits 7:0
set chains {8 clk 9 clk 10 clk 11 clk 12 clk 13 ring_clk}

# clock of every register, as the timer sees it through the clock gates
set clock_of [dict create]
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $clock_of [$inst getName]]} {
      error "[$inst getName] is clocked by both clocks"
    }
    dict set clock_of [$inst getName] $clock
  }
}

# scan flops by clock, and the test enables of flops and clock gates
set flops [dict create clk {} ring_clk {}]
set plain_flops {}
set flop_enable_misses {}
set gate_enable_misses {}
set gate_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} {
    if {![dict exists $clock_of [$inst getName]]} {
      error "scan flop [$inst getName] has no clock"
    }
    dict lappend flops [dict get $clock_of [$inst getName]] [$inst getName]
    if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
      lappend flop_enable_misses [$inst getName]
    }
  } elseif {[string match ICG* [$master getName]]} {
    incr gate_count
    if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
      lappend gate_enable_misses [$inst getName]
    }
  } elseif {[$master isSequential] && ![$master isBlock]} {
    lappend plain_flops [$inst getName]
  }
}
set flop_count [expr {[llength [dict get $flops clk]] + [llength [dict get $flops ring_clk]]}]
puts "scan flops: [llength [dict get $flops clk]] on clk, [llength [dict get $flops ring_clk]] on ring_clk, clock gates: $gate_count"
foreach name [concat $flop_enable_misses $gate_enable_misses] {
  puts "warning: $name has SE off scan_en"
}
foreach name $plain_flops {
  puts "warning: sequential cell $name is on no chain"
}

# synchronizers: each first stage is followed in its chain by the flop that its output reaches
# at D, its second stage, so that no chain ends on a first stage and a first stage feeds only
# its own second stage
proc second_stage {first} {
  set front [list [[$first findITerm QN] getNet] 0]
  set found {}
  while {[llength $front]} {
    set front [lassign $front net depth]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $first} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDF* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
      } elseif {$depth < 2 && ![$master isSequential] && ![$master isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "synchronizer stage [$first getName] reaches [llength $found] flops at D"
  }
  return [lindex $found 0]
}

set follower [dict create]
foreach clock {clk ring_clk} {
  foreach name [dict get $flops $clock] {
    if {[string match */stage1* $name]} {
      set second [second_stage [$block findInst $name]]
      if {[dict get $clock_of [$second getName]] ne $clock} {
        error "synchronizer $name and [$second getName] are on different clocks"
      }
      dict set follower $name [$second getName]
    }
  }
}
puts "synchronizer first stages: [dict size $follower]"
set followers [dict values $follower]

# scan outputs off the constants that the RTL ties them to
foreach {index clock} $chains {
  release_scan_output "scan_out\[$index\]"
}

# order: the core flops split by x into groups of equal length, the ring flops in one;
# second stages ride with their first stage
set die [$block getDieArea]
lassign [centre $die] die_x die_y
set orders [dict create]
foreach clock {clk ring_clk} {
  set indexes {}
  foreach {index chain_clock} $chains {
    if {$chain_clock eq $clock} {
      lappend indexes $index
    }
  }
  set members {}
  foreach name [dict get $flops $clock] {
    if {$name in $followers} {
      continue
    }
    set inst [$block findInst $name]
    lappend members [concat $inst [centre [$inst getBBox]] [expr {[dict exists $follower $name] ? 2 : 1}]]
  }
  set members [lsort -integer -index 1 $members]
  set total [tcl::mathop::+ {*}[lmap member $members {lindex $member 3}]]
  set start 0
  set taken 0
  set part 0
  foreach index $indexes {
    incr part
    set share [expr {round(double($total) * $part / [llength $indexes])}]
    set end $start
    while {$end < [llength $members] && $taken < $share} {
      incr taken [lindex $members $end 3]
      incr end
    }
    set group [lrange $members $start [expr {$end - 1}]]
    set start $end
    lassign [centre [[$block findBTerm "scan_in\[$index\]"] getBBox]] port_x port_y
    set order {}
    foreach inst [strip_order [lmap member $group {lrange $member 0 2}] $port_x $port_y $die_y] {
      lappend order $inst
      if {[dict exists $follower [$inst getName]]} {
        lappend order [$block findInst [dict get $follower [$inst getName]]]
      }
    }
    dict set orders $index $order
    puts "chain $index ($clock): [llength $order] flops"
  }
}

# stitch, with a buffer at each scan output
foreach {index clock} $chains {
  stitch_chain $index [dict get $orders $index] $pass_buffer
}

# and a buffer at each scan input: the ports get theirs from buffer_ports in global placement,
# before these chains exist, and T13's sign-off found scan_in[8] wired straight to a flop's SI
lassign $pass_buffer buffer_master buffer_input buffer_output
set core [$block getCoreArea]
lassign [centre [$block getDieArea]] die_x die_y
foreach {index clock} $chains {
  set port [$block findBTerm "scan_in\[$index\]"]
  set port_net [$port getNet]
  set first_si [[lindex [dict get $orders $index] 0] findITerm SI]
  set master [$db findMaster $buffer_master]
  set buffer [odb::dbInst_create $block $master "scan_in${index}_buffer"]
  set buffered [odb::dbNet_create $block "scan_in${index}_buffered"]
  $first_si disconnect
  $first_si connect $buffered
  [$buffer findITerm $buffer_input] connect $port_net
  [$buffer findITerm $buffer_output] connect $buffered
  lassign [centre [$port getBBox]] port_x port_y
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $port_x))}]
  set y [expr {$port_y <= $die_y ? [$core yMin] : [$core yMax] - [$master getHeight]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# the scan enable reaches every scan flop and clock gate: a tree of 24 loads a buffer, from a
# stronger port buffer
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
set port_buffer [[lindex $port_loads 0] getInst]
if {[llength $port_loads] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
  error "scan_en has no port buffer of its own"
}
set tree_buffer {BUFx4_ASAP7_75t_L A Y}
set scan_enable_net [[$port_buffer findITerm Y] getNet]
set scan_enable_loads [expr {[llength [$scan_enable_net getITerms]] - 1}]
set scan_enable_buffers [buffer_tree [$scan_enable_net getName] $tree_buffer 24 scan_en_tree]
$port_buffer swapMaster [$db findMaster BUFx12f_ASAP7_75t_L]
puts "scan_en: $scan_enable_loads pins under $scan_enable_buffers tree buffers"

global_connect
detailed_placement
check_placement -verbose

# chain report, measured on the legal places
set report [open $out/4_scan_chains.txt w]
puts $report "# written by flow/scan_top.tcl from [file tail $input_db]"
puts $report "scan_flops $flop_count"
puts $report "clock_gates $gate_count"
puts $report "clock_gates_off_scan_en [llength $gate_enable_misses] $gate_enable_misses"
puts $report "flops_off_scan_en [llength $flop_enable_misses]"
puts $report "unscanned_sequential [llength $plain_flops]"
puts $report "synchronizer_first_stages [dict size $follower]"
puts $report "scan_enable_tree_buffers $scan_enable_buffers"
foreach {index clock} $chains {
  set order [dict get $orders $index]
  lassign [chain_wire $index $order $pass_buffer] wire longest
  set length [llength $order]
  set firsts 0
  foreach inst $order {
    if {[dict exists $follower [$inst getName]]} {
      incr firsts
    }
  }

  # every flop shifts its SI out inverted on QN
  puts $report ""
  puts $report "chain $index"
  puts $report "  clock $clock"
  puts $report "  scan_in scan_in\[$index\]"
  puts $report "  scan_out scan_out\[$index\]"
  puts $report "  length $length"
  puts $report "  first [[lindex $order 0] getName]"
  puts $report "  last [[lindex $order end] getName]"
  puts $report [format "  wire_um %.1f" [expr {double($wire) / $dbu}]]
  puts $report [format "  longest_hop_um %.1f" [expr {double($longest) / $dbu}]]
  puts $report "  synchronizers $firsts"
  puts $report "  qn_to_si_hops [expr {$length - 1}]"
  puts $report "  inversions $length"
  puts $report "  scan_out_polarity [expr {$length % 2 ? "inverted" : "true"}]"
  puts $report "  output_buffer scan_out${index}_buffer"
}
close $report

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $out/4_scan.odb
