# Loads $input_db with the parasitics of $spef_file at every corner and only then the
# constraints, so that the port budgets count from a reference register chosen on the extracted
# wires: read before any wire, the constraints took a register that the routed wires put 93 ps
# after the registers' mean (run T10). Used by the stages that work on a routed database.
set sdc_file $::env(SDC_FILE)
set ::env(SDC_FILE) $::env(LEVEL_DIR)/6_no_constraints.sdc
close [open $::env(SDC_FILE) w]
source [file join [file dirname [info script]] load.tcl]
foreach scene $corners {
  read_spef -corner $scene $spef_file
}
set ::env(SDC_FILE) $sdc_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]
