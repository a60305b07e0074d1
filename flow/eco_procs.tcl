# Procedures of the sign-off ECO stage (signoff_eco_top.tcl): slack and limit counts, the nets
# that a repair touched, driver sizing for slew, and routing of only the changed nets

# worst and total slack of each STA corner, setup then hold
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

# the STA pin of a database pin, found by name: the database keeps the brackets of a flattened
# name escaped, as the pattern wants them
proc sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# the largest slew at a clock net's sink, over the loaded corners, in ps
proc worst_clock_slew {} {
  set worst 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta_pin $iterm]
      if {$pin eq ""} {
        continue
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# the box around a routed wire's points, in database units, read by the wire decoder since the
# wire's own box and length come back as types that Tcl cannot read
proc wire_extent {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set xs {}
  set ys {}
  # decoder codes: 4 a point, 5 a point with an extension, 12 the end
  for {set code [$decoder next]} {$code != 12} {set code [$decoder next]} {
    if {$code == 4 || $code == 5} {
      lassign [$decoder getPoint] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# each net's pins and the places of their cells, to find the nets that a repair touched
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

# the wires of every net whose signature changed, and of the named nets, are destroyed
proc destroy_changed_wires {block before after extra_names} {
  set destroyed 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins && $name ni $extra_names} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr destroyed
  }
  return $destroyed
}

# cell families by drive strength: base name and Vt, each a list of {strength master usable}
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

# drivers of the pins over their slew or capacitance limit, and of the slices' input pins whose
# slew is over the given share of the views' input limit
proc slew_drivers {slice_pin_limit share} {
  set pins {}
  foreach kind {slew capacitance} {
    sta::redirect_string_begin
    report_check_types -max_$kind -violators
    set text [sta::redirect_string_end]
    # blanks only between the pin and its figures: with \s the rule line above the first
    # violator matched across the line end and hid it (T15's sign-off ECO found no driver)
    foreach {match pin_name} [regexp -all -line -inline {^(\S+)[ \t].*\(VIOLATED\)$} $text] {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
      if {$pin ne ""} {
        lappend pins $pin
      }
    }
  }
  foreach pin [get_pins u_slice*/*] {
    if {[get_property $pin direction] eq "input"
        && [get_property $pin slew_max] > $share * $slice_pin_limit} {
      lappend pins $pin
    }
  }
  set drivers [dict create]
  foreach pin $pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [sta::sta_to_db_inst [$driver instance]] 1
    }
  }
  return [dict keys $drivers]
}

# the drivers found by slew_drivers are sized up within their family, one step a round, which
# keeps each net's extracted wire; tie cells and cells without a family stay
proc size_up_slew_drivers {families slice_pin_limit share} {
  set sized_up 0
  for {set round 0} {$round < 6} {incr round} {
    set changed 0
    foreach inst [slew_drivers $slice_pin_limit $share] {
      set master_name [[$inst getMaster] getName]
      if {![regexp {^(.+)x(p?)(\d+)(f?)_ASAP7_75t_(\w+)$} $master_name -> base fraction drive fast flavor]
          || ![dict exists $families ${base}_$flavor]} {
        continue
      }
      set current [lsearch -inline -index 1 [dict get $families ${base}_$flavor] $master_name]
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
  return $sized_up
}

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

# nets of the pins that the router names in DRT-1231 (a pin without access point)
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

# detailed routing of the nets without wires, keeping every other wire (mode incremental), or of
# a block whose signal wires are all destroyed (mode full). A pin whose access point the router
# cannot join to a kept wire stops it with DRT-1231: that net's wires are destroyed and it runs
# again, at most three times; if it still stops, or names no pin, every signal wire is destroyed
# and it routes from the global routes. Returns the mode and the number of runs.
proc route_changed_nets {block route_args stage_log route_mode} {
  set attempts 0
  while {1} {
    incr attempts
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
    if {$attempts <= 3} {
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
  return [list $route_mode $attempts]
}

proc write_stage_summary {stream stage slacks electrical} {
  foreach {scene setup tns hold hold_tns} $slacks {
    puts $stream [format "%s_%s_setup_wns_ps %.1f" $stage $scene $setup]
    puts $stream [format "%s_%s_setup_tns_ps %.1f" $stage $scene $tns]
    puts $stream [format "%s_%s_hold_wns_ps %.1f" $stage $scene $hold]
    puts $stream [format "%s_%s_hold_tns_ps %.1f" $stage $scene $hold_tns]
  }
  lassign $electrical slew capacitance fanout
  puts $stream "${stage}_slew_violations $slew"
  puts $stream "${stage}_capacitance_violations $capacitance"
  puts $stream "${stage}_fanout_violations $fanout"
}

# the ECO stages' timing report: worst setup paths, worst hold paths at each corner, and the
# electrical limits' violators
proc eco_timing_report {report_file} {
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_file
  report_checks -path_delay min -corner ss -group_path_count 5 -digits 1 >> $report_file
  report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 >> $report_file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
}

# extraction of the routed wires into a SPEF, read back at every STA corner
proc extract_at_corners {spef} {
  global platform_dir corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach scene $corners {
    read_spef -corner $scene $spef
  }
}

# the clock clk's uncertainty of one kind (setup or hold) as the constraints set it
proc clk_uncertainty {kind} {
  set stream [open [file join [file dirname [info script]] .. constraints clk.sdc] r]
  set text [read $stream]
  close $stream
  if {![regexp -line "^set_clock_uncertainty -$kind (\\S+) \\\[get_clocks clk\\\]\$" $text -> value]} {
    error "no $kind uncertainty of clock clk in constraints/clk.sdc"
  }
  return $value
}

