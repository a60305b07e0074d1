set failures 0

proc judge {passed text} {
  if {$passed} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

if {[catch {read_db $::env(CHECK_DB)} message] || [ord::get_db_block] eq "NULL"} {
  puts "FAIL  read $::env(CHECK_DB): $message"
  exit 1
}
set block [ord::get_db_block]

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# true if the net comes from the scan_en port, through buffers at most
proc from_scan_enable {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
        set driver [[$iterm getInst] findITerm A]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set net [$driver getNet]
  }
  return 0
}

# scan path stops reached from a net: SI pins and scan_out ports, through buffers and
# inverters; each stop is {kind object inversions}
proc scan_stops {net} {
  set stops {}
  set front [list [list $net 0]]
  set seen {}
  while {[llength $front] > 0} {
    set front [lassign $front item]
    lassign $item net inversions
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend stops [list flop $inst $inversions]
        }
      } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend front [list [$output getNet] [expr {$inversions + ($kind eq "INV")}]]
          }
        }
      }
    }
  }
  return $stops
}

# scan flops and test enables
set flops {}
set gates 0
set flop_misses 0
set gate_misses {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $inst]} {
    lappend flops [$inst getName]
    if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
      incr flop_misses
    }
  } elseif {[string match ICG* $master]} {
    incr gates
    if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
      lappend gate_misses [$inst getName]
    }
  }
}
judge [expr {[llength $flops] > 0}] "scan flops present: [llength $flops]"
judge [expr {$flop_misses == 0}] "scan flops with SE on scan_en: [expr {[llength $flops] - $flop_misses}] of [llength $flops]"
judge [expr {[llength $gate_misses] == 0}] "clock gates with SE on scan_en: [expr {$gates - [llength $gate_misses]}] of $gates $gate_misses"

# trace every chain from its scan input
set inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend inputs [$bterm getName]
  }
}
set inputs [lsort -dictionary $inputs]
set visits [dict create]
set lengths {}
foreach input $inputs {
  set chain_ok 1
  set index [string map {scan_in {} [ {} ] {}} $input]
  set expected "scan_out\[$index\]"
  set net [[$block findBTerm $input] getNet]
  set length 0
  set inversions 0
  set end ""
  set chain_flops [dict create]
  while {1} {
    set stops [scan_stops $net]
    if {[llength $stops] != 1} {
      set names [lmap stop $stops {[lindex $stop 1] getName}]
      set from [expr {$length == 0 ? $input : [$flop getName]}]
      judge 0 "$input: [llength $stops] scan stops after $from ($length flops in): $names"
      set chain_ok 0
      break
    }
    lassign [lindex $stops 0] kind object hops
    incr inversions $hops
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    set flop $object
    if {[dict exists $chain_flops [$flop getName]]} {
      judge 0 "$input: loop at [$flop getName] after $length flops"
      set chain_ok 0
      break
    }
    dict set chain_flops [$flop getName] 1
    dict incr visits [$flop getName]
    incr length
    incr inversions
    set net [[$flop findITerm QN] getNet]
  }
  if {$chain_ok} {
    judge [expr {$end eq $expected}] "$input: $length flops to $end, $inversions inversions"
  }

  # the scan output is driven once, and by no tie cell
  set drivers {}
  set port_net [[$block findBTerm $expected] getNet]
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[[$iterm getInst] getMaster] getName]
      }
    }
  }
  judge [expr {[llength $drivers] == 1 && ![string match TIE* $drivers]}] "$expected driven by: $drivers"
  lappend lengths $length
}

# coverage
set missing 0
set shared 0
foreach name $flops {
  if {![dict exists $visits $name]} {
    incr missing
  } elseif {[dict get $visits $name] > 1} {
    incr shared
  }
}
judge [expr {[llength $inputs] >= 1}] "scan inputs: [llength $inputs]"
judge [expr {$missing == 0}] "scan flops on no chain: $missing"
judge [expr {$shared == 0}] "scan flops on more than one chain: $shared"
if {[llength $lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  judge [expr {$spread <= max(1, [llength $flops] / 100)}] "chain lengths $lengths"
}

if {$failures > 0} {
  puts "FAIL  scan chains: $failures failures"
  exit 1
}
puts "PASS  scan chains"
