source [file join [file dirname [info script]] .. flow settings.tcl]

set role $::env(ROLE)
set corner [string toupper $::env(CORNER)]
set table_file $::env(TABLE)
file delete $table_file
set table {}
set in_openroad [expr {[info commands ord::get_db] ne ""}]
if {$in_openroad} {
  set_thread_count $::env(NUM_THREADS)
} else {
  sta::set_thread_count $::env(NUM_THREADS)
}

proc row {args} {
  lappend ::table [join $args " "]
}

# the table is written only at the end, so that a session that stops leaves none
proc finish {} {
  row end
  set stream [open $::table_file w]
  puts $stream [join $::table "\n"]
  close $stream
  exit 0
}

source [file join [file dirname [info script]] capture.tcl]

# a warning while the constraints are read means a command that matched nothing
proc read_constraints {file} {
  set text [capture_output [list read_sdc $file]]
  set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text]
  if {[llength $warnings]} {
    error "[llength $warnings] messages while reading $file, first: [lindex $warnings 0]"
  }
}

# earliest or latest arrival of a rising clock edge at a register pin
proc clock_arrival {pin side} {
  sta::find_timing_cmd 0
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\(clock (?:prop|ideal)\)} [$path tag]]} {
      lappend times [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $times]} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$times]
}

proc ps {value} {
  if {$value eq "INF" || $value eq "-INF" || abs($value) > 1e9} {
    return untimed
  }
  return [format %.1f $value]
}

# the kit's timing groups on output ports
suppress_msg 1212

foreach lib [cell_libs $corner] {
  read_liberty $lib
}

if {$role eq "netlist"} {
  foreach lib [sram_libs] {
    read_liberty $lib
  }
  if {$::env(SLICE_DIR) ne ""} {
    read_liberty $::env(SLICE_DIR)/vpu_slice_[string tolower $corner].lib
  }
  read_db $::env(DB)
  read_spef $::env(SPEF)
  read_constraints $::env(SDC)

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  row die [format "%.3f %.3f" [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
  row terminals [llength [$block getBTerms]]

  # clock arrival at each reference register, early and late, as the port delays count from it
  set stream [open $::env(REFERENCES)]
  set references [split [string trim [read $stream]] "\n"]
  close $stream
  foreach name $references {
    set pin [get_pins $name]
    row reference $name [ps [clock_arrival $pin min]] [ps [clock_arrival $pin max]]
  }
} elseif {$role eq "view"} {
  if {$in_openroad} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    read_lef $::env(VIEW_LEF)
  }
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(WRAPPER)
  link_design $::env(WRAPPER_MODULE)
  read_constraints $::env(BOUNDARY_SDC)

  if {$in_openroad} {
    set master [[ord::get_db] findMaster $::env(BLOCK)]
    if {$master eq "NULL"} {
      error "no LEF macro $::env(BLOCK)"
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    row outline [format "%.3f %.3f" [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
    row terminals [llength [$master getMTerms]]
  }
} else {
  error "unknown role $role"
}

# worst slack of the paths from or to each port
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  row port $name $direction [ps [get_property $port slack_max]] [ps [get_property $port slack_min]]
}
finish
