proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "cannot create clock buffer $name"
  }
  set net [odb::dbNet_create $block clknet_[string map {clkbuf_ {}} $name]]
  $net setSigType CLOCK
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

# a delay of count buffers in series ahead of some loads of one clock net, beside the first
set delay_buffers 0
set delay_prefix clkbuf_delay_
proc delay_chain {loads count} {
  set net [[lindex $loads 0] getNet]
  lassign [pin_place [lindex $loads 0]] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [clock_buffer $::delay_prefix$::delay_buffers BUFx2_ASAP7_75t_L $x $y $net]
    incr ::delay_buffers
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "no clock input on [$inst getName]"
}

# the slice's own insertion delay, from its view's clock tree path arcs, midway between the
# shortest and the longest
proc clock_tree_path {file} {
  set stream [open $file r]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "$file: no time unit"
  }
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "$file: no ${kind}_clock_tree_path arc"
    }
    lappend values [expr {$unit eq "ns" ? 1000.0 * $value : double($value)}]
  }
  return [mean $values]
}

# clock arrival at a pin in ps, midway between early and late
proc arrival_at {pin_name scene} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  sta::find_timing_cmd 0
  set times [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $times clk $scene]]
}

# a net of the register tree that only buffers separate from the clock port, off the slices' branch
proc ungated_register_net {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [string match clkbuf_slice* [$driver getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Flat timing across both levels counts the port budgets from the register at the mean clock
# arrival of both levels' registers at SS; the top's own sign-off counts them from the top's
# registers' mean. Returns {top_mean both_mean} in ps at the scene given: the top's registers
# on clk (without the macros' clock pins), and each slice's registers at its clock pin's arrival
# plus the slice's own insertion (midway between its view's shortest and longest clock tree
# path), weighted by the slice's register count in its netlist (its flip-flops and latches,
# without the SRAMs). On T15's database each slice's mean came within 1.1 ps of flat timing's.
proc slice_register_count {netlist} {
  set stream [open $netlist r]
  set text [read $stream]
  close $stream
  set counts [dict create]
  foreach {line master} [regexp -all -line -inline {^ +([A-Za-z_][A-Za-z0-9_]*) +\S+ +\(} $text] {
    dict incr counts $master
  }
  if {![dict size $counts]} {
    error "$netlist: no cell instances"
  }
  set registers 0
  dict for {master count} $counts {
    # the SRAMs are macros, whose clock pins flat timing leaves out of the spread as well
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master ne "NULL" && [$db_master isBlock]} {
      continue
    }
    set cell [get_lib_cells -quiet */$master]
    if {![llength $cell]} {
      error "$netlist: no library cell for $master"
    }
    foreach pin [get_lib_pins -of_objects [lindex $cell 0]] {
      if {[get_property $pin is_register_clock]} {
        incr registers $count
        break
      }
    }
  }
  return $registers
}
proc register_means {scene} {
  set top {}
  dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend top [sta::time_sta_ui [dict get $times $scene]]
  }
  set slice_count [slice_register_count $::env(SLICE_DIR)/final.v]
  set insertion [clock_tree_path $::env(SLICE_DIR)/vpu_slice_[string tolower $scene].lib]
  set total [tcl::mathop::+ {*}$top]
  set count [llength $top]
  set slices 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "vpu_slice"} {
      continue
    }
    set slice_mean [expr {[arrival_at "[$inst getName]/clk" $scene] + $insertion}]
    puts [format "registers of %s: %d at a mean of %.1f ps at %s" [$inst getName] $slice_count $slice_mean $scene]
    set total [expr {$total + $slice_count * $slice_mean}]
    incr count $slice_count
    incr slices
  }
  if {$slices != 4 || !$slice_count} {
    error "register means: $slices slices with $slice_count registers each"
  }
  set means [list [mean $top] [expr {$total / $count}]]
  puts [format "registers at %s: the top's %d at a mean of %.1f ps, both levels' %d at %.1f ps" \
    $scene [llength $top] [lindex $means 0] $count [lindex $means 1]]
  return $means
}
