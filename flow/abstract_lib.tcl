# write_timing_model counts a port's driving cell into every arc, so the view is written without one
set ::timing_model_view 1
set input_db $::env(LEVEL_DIR)/4_place.odb
source [file join [file dirname [info script]] load.tcl]

estimate_parasitics -placement
set view $out/${level}_[string tolower $corner].lib
write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $level $view

# before the tree is built the arcs count from the ideal clock, so the view's clock tree path is
# zeroed: the top would otherwise take the unbuffered clock net's delay off every output arc
set stream [open $view r]
set lines [split [read $stream] "\n"]
close $stream
set stream [open $view w]
set zero_values 0
foreach line $lines {
  if {[string match {*timing_type : m??_clock_tree_path;*} $line]} {
    set zero_values 2
  } elseif {$zero_values && [regsub {values\("[^"]*"\)} $line {values("0.00000")} line]} {
    incr zero_values -1
  }
  puts $stream $line
}
close $stream
