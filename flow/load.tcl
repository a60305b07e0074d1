source [file join [file dirname [info script]] settings.tcl]

set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
set_thread_count $::env(NUM_THREADS)

# libraries at one corner, the slow one unless named
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner [string toupper $::env(CORNER)]
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [cell_libs $corner] {
  read_liberty $lib
}
foreach lib [sram_libs] {
  read_liberty $lib
}
if {$level eq "vpu"} {
  read_liberty $::env(SLICE_DIR)/vpu_slice_[string tolower $corner].lib
}

# design
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [sram_lefs]] {
    read_lef $lef
  }
  if {$level eq "vpu"} {
    read_lef $::env(SLICE_DIR)/vpu_slice.lef
  }
  read_verilog $out/synth.v
  link_design $level
}

# constraints, with their messages kept for the checks
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $::env(SDC_FILE)} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_failed} {
  error $sdc_error
}
source $platform_dir/setRC.tcl

# routing layers once the floorplan has made the tracks
if {[info exists input_db]} {
  set_routing_layers -signal M2-$top_routing_layer($level) -clock M2-$top_routing_layer($level)
}
