# write_timing_model counts a port's driving cell into every arc, so the view is written without one
set ::timing_model_view 1
set ::clock_tree_built 1
set input_db $::env(LEVEL_DIR)/final.odb
source [file join [file dirname [info script]] load.tcl]

# the arcs count from the clock port through the built tree, so the view's clock tree path is the
# slice's own insertion delay, which the top's tree has to allow for
set_propagated_clock [all_clocks]
read_spef $out/final.spef
set view $out/${level}_[string tolower $corner].lib
set library_name ${level}_[string tolower $corner]

# the top's views keep the model's single-number checks; the slice's are tables over input slew
if {$level ne "vpu_slice"} {
  write_timing_model -library_name $library_name -cell_name $level $view
} else {
  # The model's checks are scalars, timed at the slew that the session gives each input, and its
  # pins carry no slew limit, so the top's flow and sign-off read them the same for any slew. In
  # T13, 373 of the slices' 1,392 input pins had over 320 ps at SS (up to 1,095 ps), unchecked
  # at the top, and flat timing read u_slice3/strm_wdata1[18] 98.5 ps worse than the view did
  # (808 ps at the pin; the view's setup check was timed at no slew, -115.2 ps, against -94.3 ps
  # at 320 ps). The slice's view therefore times its setup, hold, recovery and removal checks at
  # five input slews and gives each check as a table over the constrained pin's transition, and
  # every input gets the kit's slew limit (the cells' default_max_transition, 320 ps) as its
  # max_transition, the table's last point, which the top's repair and sign-off then hold
  set pin_slew_limit 320
  set input_slews [list 0 40 80 160 $pin_slew_limit]
  set template ${level}_input_slew
  set data_inputs [all_inputs -no_clocks]
  foreach slew $input_slews {
    set_input_transition $slew $data_inputs
    write_timing_model -library_name $library_name -cell_name $level $view.slew$slew
  }

  proc read_lines {path} {
    set stream [open $path r]
    set lines [split [read $stream] "\n"]
    close $stream
    file delete $path
    return $lines
  }
  set models [lmap slew $input_slews {read_lines $view.slew$slew}]
  set base [lindex $models 0]
  foreach model $models slew $input_slews {
    if {[llength $model] != [llength $base]} {
      error "the model at $slew ps input slew has [llength $model] lines, the one at 0 ps [llength $base]"
    }
  }
  set index [join $input_slews ", "]
  set merged {}
  set timing_type ""
  set checks 0
  set limited_pins 0
  set template_written 0
  for {set i 0} {$i < [llength $base]} {incr i} {
    set line [lindex $base $i]
    set form [regsub -all {[-+0-9.eE]+} $line N]
    foreach model $models slew $input_slews {
      if {[regsub -all {[-+0-9.eE]+} [lindex $model $i] N] ne $form} {
        error "the models at 0 and $slew ps input slew differ in form at line [expr {$i + 1}]: '$line'"
      }
    }
    if {!$template_written && [regexp {^\s*lu_table_template\(} $line]} {
      lappend merged "  lu_table_template($template) {" \
        "    variable_1 : constrained_pin_transition;" "    index_1(\"$index\");" "  }"
      set template_written 1
    }
    if {[regexp {^\s*pin\(} $line]} {
      set timing_type ""
    }
    regexp {timing_type : (\w+);} $line -> timing_type
    set is_check [regexp {^(setup|hold|recovery|removal)_(rising|falling)$} $timing_type]
    if {[regexp {^(\s*)direction : input;} $line -> indent]} {
      lappend merged $line "${indent}max_transition : $pin_slew_limit;"
      incr limited_pins
      continue
    }
    if {$is_check && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
      lappend merged "$indent${edge}_constraint($template) \{" "$indent  index_1(\"$index\");"
      continue
    }
    if {$is_check && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent value]} {
      set values {}
      foreach model $models {
        if {![regexp {values\("([^",]+)"\);} [lindex $model $i] -> other]} {
          error "a check's value is no scalar at line [expr {$i + 1}]: '[lindex $model $i]'"
        }
        lappend values $other
      }
      lappend merged "${indent}values(\"[join $values {, }]\");"
      incr checks
      continue
    }
    lappend merged $line
  }
  if {!$checks || !$limited_pins || !$template_written} {
    error "the view has $checks check values, $limited_pins input pins and no template written ($template_written)"
  }
  set stream [open $view w]
  puts -nonewline $stream [join $merged "\n"]
  close $stream
  puts "view $view: $checks check values over input slews of $index ps, $limited_pins input pins limited to $pin_slew_limit ps"
}
