yosys -import
source [file join [file dirname [info script]] settings.tcl]

set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
set period $::env(CLOCK_PERIOD_PS)
set rtl_files $::env(RTL_FILES)

# libraries
set liberty_args {}
foreach lib [cell_libs $synth_corner $synth_flavors] {
  lappend liberty_args -liberty $lib
}
foreach lib [cell_libs $synth_corner] {
  read_liberty -lib $lib
}
foreach lib [sram_libs] {
  read_liberty -lib $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# elaboration
set slang_args [list --top $level --keep-hierarchy]
if {$level eq "vpu"} {
  lappend slang_args --blackboxed-module vpu_slice
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $level

# generic synthesis, hierarchy kept
synth -top $level -booth -noabc
opt -purge

# registers named after the signals they hold, so that constraints can find them
yosys rename -wire

# flops from the first flavour, without DFFHQx4, which has no scan twin
dfflibmap -liberty [lindex [cell_libs $synth_corner [lindex $synth_flavors 0]] end] {*}$dont_use_args
opt

# logic mapped for delay at the clock period
set constraint_file $out/abc.constr
set stream [open $constraint_file w]
puts $stream "set_driving_cell $abc_driver"
puts $stream "set_load $abc_load_ff"
close $stream
set script_file $out/abc.script
set stream [open $script_file w]
puts $stream [string map [list {{D}} "-D [expr {round($abc_delay_fraction * $period)}]"] [string trim $abc_script]]
close $stream
abc -script $script_file -constr $constraint_file {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge

# ties and pass-through buffers
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean -purge

# the slice is a hardened block at the top, and its instances keep no parameters
if {$level eq "vpu"} {
  set unset_args {}
  foreach line [split [tee -q -s result.string dump t:vpu_slice] "\n"] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name] && [lsearch $unset_args $name] < 0} {
      lappend unset_args -unset $name
    }
  }
  if {[llength $unset_args]} {
    setparam {*}$unset_args t:vpu_slice
  }
}

# reports
set report_args {}
foreach lib [concat [cell_libs $synth_corner] [sram_libs]] {
  lappend report_args -liberty $lib
}
tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_stat.txt stat -top $level {*}$report_args

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
