set input_db $::env(LEVEL_DIR)/4_global.odb
source [file join [file dirname [info script]] load.tcl]

set_dont_use $dont_use_cells
estimate_parasitics -placement

# slew, capacitance and fanout, setup on the placed wires, then legal rows
repair_design
repair_timing -setup
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
write_db $out/4_place.odb
