# write_timing_model counts a port's driving cell into every arc, so the view is written without one
set ::timing_model_view 1
set ::clock_tree_built 1
set input_db $::env(LEVEL_DIR)/final.odb

# the constraints' input budgets are left out, since each input is timed from its clock's edge
# below and an input delay with a reference pin cannot be taken back
rename set_input_delay budget_input_delay
proc set_input_delay {args} {}
source [file join [file dirname [info script]] load.tcl]
rename set_input_delay {}
rename budget_input_delay set_input_delay

# the arcs count from the clock port through the built tree, so the view's clock tree path is the
# slice's own insertion delay, which the top's tree has to allow for
set_propagated_clock [all_clocks]
read_spef $out/final.spef
set view $out/${level}_[string tolower $corner].lib
set library_name ${level}_[string tolower $corner]
set ocv_sdc [file join [file dirname $::env(SDC_FILE)] ocv.sdc]

# the reader derates the view's delay arcs as any cell's, so they are written divided by the
# constraints' cell derates
set stream [open $ocv_sdc r]
set ocv_text [read $stream]
close $stream
foreach arc {early late} {
  if {![regexp -line "^set_timing_derate -$arc -cell_delay (\\S+)\$" $ocv_text -> reader_derate($arc)]} {
    error "$ocv_sdc sets no $arc cell derate for the whole design"
  }
}
set data_inputs [all_inputs -no_clocks]

proc read_lines {path} {
  set stream [open $path r]
  set lines [split [read $stream] "\n"]
  close $stream
  file delete $path
  return $lines
}

# the clock port that each pin's arcs relate to, from the model
proc related_clocks {lines} {
  set related {}
  set pin ""
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {related_pin : "([^"]+)";} $line -> clock_port] && [dict exists $::clock_of_port $clock_port]} {
      dict set related $pin [dict get $::clock_of_port $clock_port] 1
    }
  }
  dict for {pin clocks} $related {
    if {[dict size $clocks] != 1} {
      error "pin $pin relates to clocks [dict keys $clocks] in the model"
    }
    dict set related $pin [lindex [dict keys $clocks] 0]
  }
  return $related
}

set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}

# The model is timed without derates (write_timing_model sets them aside), and its clocked outputs
# keep only the latest path and scale with the load through the driver alone, without the wire to
# the pin. The view's values are therefore moved: each input's checks by the change in its own worst
# slack that the derates make, with the input counted from its clock's edge, and each output's late
# arc so that it gives the latest derated arrival at the constraint's load; a second, early arc
# gives the earliest. OpenSTA merges two arcs that differ in their tables alone, so the early one
# carries an sdf_cond of its own. The clock uncertainty is left to the reader.
proc input_slacks {ports} {
  set slacks {}
  foreach port $ports {
    foreach side {max min} {
      foreach edge {rise fall} {
        set slack [get_property $port slack_${side}_$edge]
        if {$slack ne "INF" && abs($slack) < 1e9} {
          dict set slacks [get_full_name $port] $side $edge $slack
        }
      }
    }
  }
  return $slacks
}

# arrivals launched by the clock that the output's arcs relate to
proc output_arrivals {ports} {
  sta::find_timing_cmd 0
  set arrivals {}
  foreach port $ports {
    set clock [dict get $::relations [get_full_name $port]]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach side {max min} {
      foreach edge {rise fall} {
        set times {}
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp { clk_src (\S+) } [$path tag] -> launch] && $launch eq $clock} {
            lappend times [sta::time_sta_ui [$path arrival]]
          }
        }
        $paths finish
        if {[llength $times]} {
          dict set arrivals [get_full_name $port] $side $edge [tcl::mathfunc::$side {*}$times]
        }
      }
    }
  }
  return $arrivals
}

proc derate_shifts {inputs outputs} {
  set derated_inputs [input_slacks $inputs]
  set derated_outputs [output_arrivals $outputs]
  unset_timing_derate
  set nominal_inputs [input_slacks $inputs]
  source $::ocv_sdc

  set shifts {}
  dict for {port sides} $derated_inputs {
    foreach {side check} {max setup min hold} {
      foreach edge {rise fall} {
        if {[dict exists $sides $side $edge] && [dict exists $nominal_inputs $port $side $edge]} {
          dict set shifts $port $check $edge \
            [expr {[dict get $nominal_inputs $port $side $edge] - [dict get $sides $side $edge]}]
        }
      }
    }
  }
  dict for {port sides} $derated_outputs {
    foreach {side arc} {max late min early} {
      foreach edge {rise fall} {
        if {[dict exists $sides $side $edge]} {
          dict set shifts $port $arc $edge [dict get $sides $side $edge]
        }
      }
    }
  }
  return $shifts
}

# every input counted from its clock's edge, and each output's arrival taken at its constraint's load
write_timing_model -library_name $library_name -cell_name $level $view.model
set relations [related_clocks [read_lines $view.model]]
set timed_inputs {}
set timed_outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $relations $name] || [dict exists $clock_of_port $name]} {
    continue
  }
  set clock [dict get $relations $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
    lappend timed_inputs $port
  } else {
    lappend timed_outputs $port
  }
}
set output_loads {}
foreach port $timed_outputs {
  dict set output_loads [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
}
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}

# The model's checks are scalars, timed at the slews that the session gives the inputs, and its
# pins carry no slew limit. In T13, 373 of the slices' 1,392 input pins had over 320 ps at SS (up
# to 1,095 ps), unchecked at the top, and flat timing read u_slice3/strm_wdata1[18] 98.5 ps worse
# than the view did (808 ps at the pin; the view's setup check was timed at no slew, -115.2 ps,
# against -94.3 ps at 320 ps). The clock port's slew moves the first clock buffers as well: with
# no slew there, the slice's view read hold into its registers 15 ps better than its netlist
# driven by a BUFx2. Each view is therefore timed at five input slews and four clock slews, every
# check is a table over the constrained and the related pin's transition, every clocked output a
# table over the clock's transition and the load, and every input gets the kit's slew limit (the
# cells' default_max_transition, 320 ps), the tables' last point, as its max_transition
set pin_slew_limit 320
set input_slews [list 0 40 80 160 $pin_slew_limit]
set clock_slews [list 0 30 60 120]
set clock_inputs [get_ports [dict keys $clock_of_port]]

# write_timing_model sets the outputs' loads aside, and their nets' reduced parasitics keep that
# state after it, so the parasitics are read again after the first model and every derated arrival
# is taken before the next
read_spef $out/final.spef
set shifts {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_inputs
  set row {}
  foreach slew $input_slews {
    set_input_transition $slew $data_inputs
    lappend row [derate_shifts $timed_inputs $timed_outputs]
  }
  lappend shifts $row
}

set models {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_inputs
  set row {}
  foreach slew $input_slews {
    set_input_transition $slew $data_inputs
    write_timing_model -library_name $library_name -cell_name $level $view.model
    lappend row [read_lines $view.model]
  }
  lappend models $row
}

# The model drives each input by an ideal ramp at the pin, but the reader drives the pin with a
# cell into the pin's capacitance alone, while the netlist's driver sees the wire behind the pin:
# on C3's top the stream inputs' first buffers, 30 um of wire inside, read hold 15 to 34 ps better
# on the view. Each check table is therefore anchored at the constraints' driving cell: at the slew
# that the cell gives into the pin's capacitance, the check is the netlist's, driven by that cell,
# less or more the delay that the reader adds for the cell.
set ports_sdc [file join [file dirname $::env(SDC_FILE)] ${level}_ports.sdc]
set stream [open $ports_sdc r]
set ports_text [read $stream]
close $stream
if {![regexp {set_driving_cell -lib_cell (\S+) -pin (\S+)} $ports_text -> driving_cell driving_pin]} {
  error "$ports_sdc sets no driving cell"
}
set_driving_cell -lib_cell $driving_cell -pin $driving_pin -input_transition_rise 0 -input_transition_fall 0 $data_inputs
set anchors {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_inputs
  lappend anchors [input_slacks $timed_inputs]
}
set clock_period {}
foreach clock [all_clocks] {
  dict set clock_period [get_name $clock] [get_property $clock period]
}

# the delay and slew that the reader gives the driving cell into each input pin's capacitance and
# any load that the constraints put on the port (m_axis_tready has the stream outputs' 10 fF)
proc reader_drive {model cell pin corner} {
  set capacitance {}
  set name ""
  foreach line $model {
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind name] && $kind eq "bus"} {
      set name ""
    }
    if {[regexp {^\s*capacitance : ([-0-9.eE]+);} $line -> value] && [dict exists $::timed_names $name]
        && ![dict exists $capacitance $name]} {
      set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $name] max]]
      dict set capacitance $name [expr {$value + $load}]
    }
  }
  set folder [file dirname $::view]
  set ports [list a unloaded]
  set cells [list "  $cell unloaded_driver (.A(a), .$pin\(unloaded));"]
  set loads [list "set_load 0 \[get_ports unloaded\]"]
  set index 0
  dict for {name value} $capacitance {
    lappend ports load$index
    lappend cells "  $cell driver$index (.A(a), .$pin\(load$index));"
    lappend loads "set_load $value \[get_ports load$index\]"
    incr index
  }
  set stream [open $folder/drive_$corner.v w]
  puts $stream "module drive ([join $ports {, }]);\n  input a;\n  output [join [lrange $ports 1 end] {, }];"
  puts $stream "[join $cells \n]\nendmodule"
  close $stream
  set stream [open $folder/drive_$corner.tcl w]
  puts $stream "foreach lib {[cell_libs $corner]} { read_liberty \$lib }"
  puts $stream "read_verilog $folder/drive_$corner.v\nlink_design drive\n[join $loads \n]"
  # properties read before the first timing update crash sta
  puts $stream "set_input_transition 0 \[get_ports a\]\nsta::find_timing_cmd 1"
  puts $stream "foreach driver \[get_cells *\] {"
  puts $stream "  set out \[get_pins \[get_name \$driver\]/$pin\]"
  puts $stream "  puts \"drive \[get_name \$driver\] \[get_property \$out arrival_max_rise\] \[get_property \$out arrival_max_fall\] \[get_property \$out slew_max_rise\] \[get_property \$out slew_max_fall\]\""
  puts $stream "}"
  close $stream
  set text [exec sta -no_init -exit $folder/drive_$corner.tcl 2>@1]
  file delete $folder/drive_$corner.v $folder/drive_$corner.tcl
  set measured {}
  foreach {- driver rise fall rise_slew fall_slew} [regexp -all -inline -line {^drive (\S+) (\S+) (\S+) (\S+) (\S+)$} $text] {
    dict set measured $driver [list $rise $fall $rise_slew $fall_slew]
  }
  if {![dict exists $measured unloaded_driver] || [dict size $measured] != [dict size $capacitance] + 1} {
    error "the drive session measured [dict size $measured] of [expr {[dict size $capacitance] + 1}] drivers: [string range $text end-400 end]"
  }
  lassign [dict get $measured unloaded_driver] rise_unloaded fall_unloaded
  set drive {}
  set index 0
  dict for {name value} $capacitance {
    lassign [dict get $measured driver$index] rise fall rise_slew fall_slew
    dict set drive $name rise [list [expr {$rise - $rise_unloaded}] $rise_slew]
    dict set drive $name fall [list [expr {$fall - $fall_unloaded}] $fall_slew]
    incr index
  }
  return $drive
}
set timed_names {}
foreach port $timed_inputs {
  dict set timed_names [get_full_name $port] 1
}
set drive [reader_drive [lindex $models 0 0] $driving_cell $driving_pin $corner]

set base [lindex $models 0 0]
set form_of_line {}
foreach line $base {
  lappend form_of_line [regsub -all {[-+0-9.eE]+} $line N]
}
foreach row_models $models clock_slew $clock_slews {
  foreach model $row_models slew $input_slews {
    if {[llength $model] != [llength $base]} {
      error "the model at $slew ps input and $clock_slew ps clock slew has [llength $model] lines, the first [llength $base]"
    }
  }
}

proc number_list {text} {
  return [lmap value [split $text ","] {string trim $value}]
}

proc model_value {clock_index slew_index row} {
  set line [lindex $::models $clock_index $slew_index $row]
  if {[regsub -all {[-+0-9.eE]+} $line N] ne [lindex $::form_of_line $row]} {
    error "the models differ in form at line [expr {$row + 1}]: '$line'"
  }
  regexp {values\("([^"]+)"\);} $line -> values
  return [number_list $values]
}

proc shift_of {clock_index slew_index pin kind edge} {
  set shift [lindex $::shifts $clock_index $slew_index]
  if {![dict exists $shift $pin $kind $edge]} {
    return ""
  }
  set value [dict get $shift $pin $kind $edge]
  if {$kind in {setup hold}} {
    set ::largest($kind) [expr {max($::largest($kind), abs($value))}]
  }
  return $value
}

# linear in the load, as the reader takes the table, and extended beyond its ends
proc interpolate {axis values load} {
  set last [expr {[llength $axis] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $axis [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $axis $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set check_template ${level}_check
set data_index [join $input_slews ", "]
set clock_index [join $clock_slews ", "]
set merged {}
set group {}
set pin ""
set checks 0
set limited_pins 0
set early_arcs 0
array set unshifted {setup 0 hold 0 late 0}
array set largest {setup 0.0 hold 0.0 late 0.0 early 0.0 anchor 0.0}
set unanchored 0
set template_written 0
for {set i 0} {$i < [llength $base]} {incr i} {
  set line [lindex $base $i]
  if {[regexp {^(\s*)comment\s*:} $line -> indent]} {
    lappend merged "${indent}comment : \"derated checks; clocked arcs divided by the cell derates [set reader_derate(early)] early and [set reader_derate(late)] late\";"
    continue
  }

  # a clock slew axis beside each load template
  if {[regexp {^\s*lu_table_template\((\w+)\) \{$} $line -> name]} {
    if {!$template_written} {
      lappend merged "  lu_table_template($check_template) {" \
        "    variable_1 : constrained_pin_transition;" "    variable_2 : related_pin_transition;" \
        "    index_1(\"$data_index\");" "    index_2(\"$clock_index\");" "  }"
      set template_written 1
    }
    set body [lrange $base $i [expr {$i + 3}]]
    if {![regexp {variable_1 : total_output_net_capacitance;} [lindex $body 1]]
        || ![regexp {index_1\("([^"]+)"\);} [lindex $body 2] -> loads] || [string trim [lindex $body 3]] ne "\}"} {
      error "template $name is not a load table: [join $body { }]"
    }
    lappend merged {*}$body "  lu_table_template(${name}_clock) {" "    variable_1 : input_net_transition;" \
      "    variable_2 : total_output_net_capacitance;" "    index_1(\"$clock_index\");" "    index_2(\"$loads\");" "  }"
    incr i 3
    continue
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*capacitance : ([-0-9.eE]+);} $line -> pin_capacitance
  if {[regexp {^(\s*)direction : input;} $line -> indent] && ![dict exists $clock_of_port $pin]} {
    lappend merged $line "${indent}max_transition : $pin_slew_limit;"
    incr limited_pins
    continue
  }

  # timing groups are gathered whole, then written from every model's values
  if {[regexp {^(\s*)timing\(\) \{$} $line -> group_indent]} {
    set group [list $i]
    continue
  }
  if {![llength $group]} {
    lappend merged $line
    continue
  }
  lappend group $i
  if {$line ne "$group_indent\}"} {
    continue
  }
  set timing_type ""
  foreach row $group {
    regexp {timing_type : (\w+);} [lindex $base $row] -> timing_type
  }
  if {$timing_type in {combinational combinational_rise combinational_fall}} {
    error "pin $pin has a combinational arc, which the view's derates do not cover"
  }
  set check ""
  if {[regexp {^(setup|hold|recovery|removal)_(rising|falling)$} $timing_type -> kind]} {
    set check [dict get {setup setup hold hold recovery setup removal hold} $kind]
  }

  if {$check ne ""} {
    set edge ""
    foreach row $group {
      set text [lindex $base $row]
      if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $text -> indent edge]} {
        lappend merged "$indent${edge}_constraint($check_template) \{" "$indent  index_1(\"$data_index\");" \
          "$indent  index_2(\"$clock_index\");"
        continue
      }
      if {[regexp {^(\s*)values\(} $text -> indent]} {
        set moved 1
        set columns {}
        for {set clock_index_i 0} {$clock_index_i < [llength $clock_slews]} {incr clock_index_i} {
          set column {}
          for {set slew_index 0} {$slew_index < [llength $input_slews]} {incr slew_index} {
            set value [model_value $clock_index_i $slew_index $row]
            if {[llength $value] != 1} {
              error "a check's value is no scalar at line [expr {$row + 1}]"
            }
            set shift [shift_of $clock_index_i $slew_index $pin $check $edge]
            if {$shift eq ""} {
              set moved 0
              set shift 0.0
            }
            lappend column [expr {$value + $shift}]
          }
          set anchor [lindex $anchors $clock_index_i]
          set side [expr {$check eq "setup" ? "max" : "min"}]
          if {[dict exists $anchor $pin $side $edge] && [dict exists $drive $pin $edge]} {
            lassign [dict get $drive $pin $edge] reader_delay reader_slew
            set slack [dict get $anchor $pin $side $edge]
            if {$check eq "setup"} {
              set target [expr {[dict get $clock_period [dict get $relations $pin]] - $slack - $reader_delay}]
            } else {
              set target [expr {-$slack + $reader_delay}]
            }
            set move [expr {$target - [interpolate $input_slews $column $reader_slew]}]
            set largest(anchor) [expr {max($largest(anchor), abs($move))}]
            set column [lmap value $column {expr {$value + $move}}]
          } else {
            incr unanchored
          }
          lappend columns $column
        }
        set rows {}
        for {set slew_index 0} {$slew_index < [llength $input_slews]} {incr slew_index} {
          lappend rows [join [lmap column $columns {format %.5f [lindex $column $slew_index]}] ", "]
        }
        if {!$moved} {
          incr unshifted($check)
        }
        lappend merged "${indent}values(\"[join $rows {", "}]\");"
        incr checks
        continue
      }
      lappend merged $text
    }
    set group {}
    continue
  }

  if {$timing_type in {rising_edge falling_edge}} {
    foreach arc {late early} {
      set edge ""
      set delay 0
      foreach row $group {
        set text [lindex $base $row]
        if {[regexp {^(\s*)(cell|rise|fall)_(rise|fall|transition)\((\w+)\) \{$} $text -> indent first second name]} {
          if {$name eq "scalar"} {
            error "output $pin has a scalar arc in the model"
          }
          set delay [expr {$first eq "cell"}]
          set edge [expr {$delay ? $second : $first}]
          lappend merged "$indent${first}_$second\(${name}_clock) \{"
          continue
        }
        if {$arc eq "early" && [regexp {^(\s*)timing_type : } $text -> indent]} {
          lappend merged $text "${indent}sdf_cond : \"EARLY\";"
          continue
        }
        if {[regexp {^(\s*)index_1\("([^"]+)"\);$} $text -> indent loads]} {
          lappend merged "${indent}index_1(\"$clock_index\");" "${indent}index_2(\"$loads\");"
          set load_axis [number_list $loads]
          continue
        }
        if {[regexp {^(\s*)values\(} $text -> indent]} {
          set rows {}
          for {set clock_index_i 0} {$clock_index_i < [llength $clock_slews]} {incr clock_index_i} {
            set values [model_value $clock_index_i 0 $row]
            set shift 0.0
            if {$delay} {
              set arrival [shift_of $clock_index_i 0 $pin $arc $edge]
              if {$arrival eq ""} {
                error "output $pin has no clocked arrival in the session"
              }
              set load [expr {[dict get $output_loads $pin] + $pin_capacitance}]
              set shift [expr {$arrival - [interpolate $load_axis $values $load]}]
              set largest($arc) [expr {max($largest($arc), abs($shift))}]
            }
            set divisor [expr {$delay ? $reader_derate($arc) : 1.0}]
            lappend rows [join [lmap value $values {format %.5f [expr {($value + $shift) / $divisor}]}] ", "]
          }
          lappend merged "${indent}values(\"[join $rows {", "}]\");"
          continue
        }
        lappend merged $text
      }
    }
    incr early_arcs
    set group {}
    continue
  }

  foreach row $group {
    lappend merged [lindex $base $row]
  }
  set group {}
}
if {!$checks || !$limited_pins || !$template_written || !$early_arcs} {
  error "the view has $checks check values, $limited_pins limited input pins, $early_arcs early arcs and no template written ($template_written)"
}
set stream [open $view w]
puts -nonewline $stream [join $merged "\n"]
close $stream
puts [format "view %s: %d checks over input slews of %s ps and clock slews of %s ps, %d input pins limited to %s ps, %d outputs with an early arc" \
  $view $checks $data_index $clock_index $limited_pins $pin_slew_limit $early_arcs]
puts [format "largest shifts: setup %.1f, hold %.1f, late %.1f, early %.1f, driver anchor %.1f ps; checks left unshifted: setup %d, hold %d; columns left unanchored: %d" \
  $largest(setup) $largest(hold) $largest(late) $largest(early) $largest(anchor) $unshifted(setup) $unshifted(hold) $unanchored]
