set ::clock_tree_built 1
set input_db $::env(LEVEL_DIR)/final.odb
source [file join [file dirname [info script]] load.tcl]

# the mode's constraints as read on the built tree, named after the mode's SDC
if {![regexp {_([a-z]+)\.sdc$} $::env(SDC_FILE) -> mode]} {
  error "no mode in the name of $::env(SDC_FILE)"
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/final_$mode.sdc
