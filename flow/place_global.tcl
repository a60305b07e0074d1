set input_db $::env(LEVEL_DIR)/3_pdn.odb
source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# scan flops: every DFFHQN becomes the SDFH of its drive and flavour, with scan_en on SE.
# SDFH has two more pins than DFFHQN, so odb cannot swap the master in place: each flop is
# created again under its own name and in its own fence group. SI takes the flop's own QN
# until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_${flavor}]
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set output [[$scan_inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}
puts "scan flops swapped: $swapped"
global_connect

# synthesis buffers out, port buffers in, then timing-driven placement
remove_buffers
buffer_ports

# buffer_ports skips the inputs under case analysis
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell [lindex $pass_buffer 0] -net [[[$block findBTerm $port] getNet] getName] -buffer_name ${port}_buffer -net_name ${port}_buffered
}
global_placement -timing_driven -density $placement_density($level)
global_connect

# fences guide global placement only: the legalizer would keep every other cell out of them,
# port buffers at the die edge too
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $out/4_global.odb
