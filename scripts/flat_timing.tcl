source [file join [file dirname [info script]] .. flow settings.tcl]

set corner [string toupper $::env(CORNER)]
set mode $::env(MODE)
set summary_file $::env(SUMMARY)
set spread_file $::env(SPREAD)
file delete $spread_file
sta::set_thread_count $::env(NUM_THREADS)
set failures {}
set lines {}

proc say {text} {
  lappend ::lines $text
  puts $text
}

proc fail {text} {
  lappend ::failures $text
  say "FAIL  $text"
}

# the summary is written whatever stops the run, so that make sees the verdict
proc finish {} {
  set stream [open $::summary_file w]
  puts $stream [join $::lines "\n"]
  if {[llength $::failures]} {
    puts $stream "FLAT FAIL $::mode $::corner: [llength $::failures] failures"
  } else {
    puts $stream "FLAT PASS $::mode $::corner"
  }
  close $stream
  puts "flat timing $::mode $::corner: [llength $::failures] failures"
  exit [expr {[llength $::failures] > 0}]
}

set inputs [list \
  "top netlist" $::env(TOP_NETLIST) \
  "slice netlist" $::env(SLICE_NETLIST) \
  "top parasitics" $::env(TOP_SPEF) \
  "slice parasitics" $::env(SLICE_SPEF) \
  constraints constraints/vpu_$mode.sdc]
foreach {what path} $inputs {
  if {![file readable $path]} {
    fail "$what $path is missing"
  }
}
# each corner with its own extraction, as sign-off names the files
foreach {what path} [list "top parasitics" $::env(TOP_SPEF) "slice parasitics" $::env(SLICE_SPEF)] {
  if {[string toupper [file rootname [file tail $path]]] ne $corner} {
    fail "$what $path are not those of corner $corner"
  }
}
if {[llength $failures]} {
  finish
}
say "flat timing, mode $mode, corner $corner"

# the kit's timing groups on output ports, and no common period for the asynchronous clk and ring_clk
suppress_msg 1212
suppress_msg 1010

# cells and memories at the corner; the slice comes from its own netlist, never its view
# OpenSTA drops the unconditional rising arc from CLK to GCLK of the kit's clock gates while one of
# their conditional falling arcs holds, as with SE at 1 in shift mode, and every register behind a
# gate then goes unclocked; the gates are read without those conditions, from copies of the
# sequential libraries written beside the summary
set liberty_dir [file rootname $summary_file]_liberty
file mkdir $liberty_dir
foreach lib [concat [cell_libs $corner] [sram_libs]] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set gates [regexp -all {cell \(ICG} $text]
    set conditions [regsub -all {(timing_type : combinational_(?:rise|fall);\s*)when : "[^"]*";} $text {\1} text]
    if {$gates == 0 || $conditions != 2 * $gates} {
      fail "[file tail $lib]: $conditions conditional arcs in $gates clock gates, expected two per gate"
      finish
    }
    set lib [file join $liberty_dir [file tail $lib]]
    set stream [open $lib w]
    puts -nonewline $stream $text
    close $stream
  }
  read_liberty $lib
}
say "libraries: [llength [cell_libs $corner]] cell libraries at $corner, clock gates without arc conditions, [llength [sram_libs]] SRAM views (typical only)"
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
if {[catch {link_design vpu} message]} {
  fail "link: $message"
  finish
}

# every slice instance linked to the netlist, and no leaf cell left without a library cell
set slices [lsort [lmap cell [get_cells *] {
  if {[get_property $cell ref_name] ne "vpu_slice"} continue
  get_full_name $cell
}]]
if {[llength $slices] != 4} {
  fail "[llength $slices] vpu_slice instances, expected 4"
}
set unlinked {}
set leaves [dict create]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
  set name [get_full_name $inst]
  set first [lindex [split $name /] 0]
  if {$first in $slices} {
    dict incr leaves $first
  } else {
    dict incr leaves top
  }
}
foreach slice $slices {
  if {![dict exists $leaves $slice]} {
    fail "$slice holds no cell: not linked to the slice netlist"
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] cells without a library cell: [lrange $unlinked 0 4]"
}
if {[llength $failures]} {
  finish
}
say "cells: top [dict get $leaves top], [join [lmap slice $slices {format "%s %d" $slice [dict get $leaves $slice]}] {, }]"

# parasitics: the top's, then the slice's on each instance; every file must annotate nets
source [file join [file dirname [info script]] capture.tcl]

# drivers without parasitics, and with some of their net's pins left out
proc unannotated {} {
  set report [capture_output report_parasitic_annotation]
  if {![regexp {Found (\d+) unannotated drivers} $report -> count] || ![regexp {Found (\d+) partially unannotated drivers} $report -> partly]} {
    error "unread annotation report: $report"
  }
  return [list $count $partly]
}

lassign [unannotated] before partly
set spef_reads [list top [list read_spef $::env(TOP_SPEF)]]
foreach slice $slices {
  lappend spef_reads $slice [list read_spef -path $slice $::env(SLICE_SPEF)]
}
foreach {where command} $spef_reads {
  if {[catch {capture_output $command} text]} {
    fail "parasitics of $where: $text"
    continue
  }
  set lost [regexp -all -line {not found} $text]
  if {$lost} {
    fail "parasitics of $where: $lost names not found, first: [lindex [regexp -inline -line {^.*not found.*$} $text] 0]"
  }
  lassign [unannotated] after partly
  say "parasitics of $where: [expr {$before - $after}] drivers annotated"
  if {$after >= $before} {
    fail "parasitics of $where annotate nothing"
  }
  set before $after
}
# an output pin with no net, such as the clock tree's dummy loads, or with no load on its net,
# has no wire to annotate
if {$before > 0} {
  set listed [lmap name [regexp -all -inline -line {^ \S+$} [capture_output {report_parasitic_annotation -report_unannotated}]] {string trim $name}]
  if {[llength $listed] != $before} {
    fail "the annotation report lists [llength $listed] of its $before unannotated drivers"
  }
  set wired {}
  set unconnected 0
  foreach name $listed {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && ([$pin net] eq "NULL" || [llength [get_pins -quiet -of_objects [$pin net]]] <= 1)} {
      incr unconnected
    } else {
      lappend wired $name
    }
  }
  if {$unconnected} {
    say "note: $unconnected unannotated drivers are output pins with no net or no load, left out"
  }
  set before [llength $wired]
  if {$before > 0} {
    fail "$before drivers without parasitics: [lrange $wired 0 4]"
  }
}
if {$partly > 0} {
  fail "$partly drivers with parasitics that leave out some of their pins"
}
say "unannotated drivers: $before, partly annotated: $partly"
if {[llength $failures]} {
  finish
}

# constraints as sign-off reads them, with the tree built
set ::clock_tree_built 1
if {[catch {capture_output [list read_sdc constraints/vpu_$mode.sdc]} text]} {
  fail "constraints: $text"
  finish
}
foreach line [split $text "\n"] {
  if {[regexp {Warning|Error|WARNING|ERROR} $line]} {
    fail "constraints: $line"
  }
}
foreach name [array names ::clock_arrival::chosen] {
  say "port delays count from [lindex [split $name ,] 1]"
}

# unconstrained endpoints and other setup faults: the levels alone have none, so any is new here
set text [capture_output {check_setup -verbose}]
set findings {}
foreach line [split [string trim $text] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[string match " *" $line]} {
    dict lappend findings $heading [string trim $line]
  } else {
    set heading $line
    dict set findings $heading {}
  }
}
dict for {heading names} $findings {
  fail "check_setup: $heading [lrange $names 0 4]"
}

# slack at this corner
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  say "$check WNS [ps $wns] ps, TNS [ps $tns] ps"
  if {$wns < 0} {
    fail "$check slack [ps $wns] ps"
  }
}

# clock spread over the registers of both levels on clk, midway between early and late, without
# the SRAMs; the targets check judges it from this file, which is written only when every
# register has its clock
set latencies [::clock_arrival::latencies $sram_masters]
set clocked 0
dict for {clock pins} $latencies {
  incr clocked [dict size $pins]
}
set register_pins [lmap pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $sram_masters} continue
  set pin
}]
if {$clocked < [llength $register_pins] || ![dict exists $latencies clk]} {
  fail "[expr {[llength $register_pins] - $clocked}] of [llength $register_pins] registers without a clock arrival, so no clock spread"
} else {
  set arrivals {}
  dict for {pin corners} [dict get $latencies clk] {
    set level [lindex [split [get_full_name $pin] /] 0]
    if {$level ni $slices} {
      set level top
    }
    dict lappend arrivals $level [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  set rows {}
  foreach level [concat top $slices] {
    if {![dict exists $arrivals $level]} {
      fail "no register of $level on clk"
      continue
    }
    lappend rows $level [dict get $arrivals $level]
  }
  lappend rows all [concat {*}[dict values $arrivals]]
  set stream [open $spread_file w]
  puts $stream "clock clk, mode $mode, corner $corner"
  puts $stream "level registers earliest_ps latest_ps mean_ps"
  foreach {level values} $rows {
    set earliest [format %.1f [tcl::mathfunc::min {*}$values]]
    set latest [format %.1f [tcl::mathfunc::max {*}$values]]
    set mean [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    puts $stream "$level [llength $values] $earliest $latest $mean"
    say [format "clock arrival at %s: %d registers, %s to %s ps, spread %.1f ps, mean %s ps" \
      $level [llength $values] $earliest $latest [expr {$latest - $earliest}] $mean]
  }
  close $stream
}

# clock latency at the register behind a path pin, midway between early and late, or empty at a port
proc register_latency {pin} {
  if {[$pin is_top_level_port]} {
    return {}
  }
  foreach clock_pin [get_pins -of_objects [$pin instance]] {
    if {[get_property $clock_pin is_register_clock]} {
      set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
      if {[dict exists $arrival clk]} {
        return [lindex [dict values [dict get $arrival clk]] 0]
      }
    }
  }
  return {}
}

proc worst_through {pins side} {
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  return [lindex $ends 0]
}

# worst paths across each slice's edge, with the skew between their flops
foreach slice $slices {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $slice/*] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  foreach {direction pins} [list into $inputs out $outputs] {
    foreach {check side} {setup max hold min} {
      set end [worst_through $pins $side]
      if {$end eq ""} {
        fail "$slice $direction: no $check path found"
        continue
      }
      set start [[$end path] start_path]
      set launch [register_latency [$start pin]]
      set capture [register_latency [$end pin]]
      if {$launch ne "" && $capture ne ""} {
        set clocks [format "launch clock %s ps, capture clock %s ps, skew %s ps" [ps $launch] [ps $capture] [ps [expr {$capture - $launch}]]]
      } else {
        set clocks "from or to a port"
      }
      say [format "%s %s %s slack %s ps, %s -> %s, %s" \
        $slice $direction $check [ps [$end slack]] [get_full_name [$start pin]] [get_full_name [$end pin]] $clocks]
    }
  }
}

finish
