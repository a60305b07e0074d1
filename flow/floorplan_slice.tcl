source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core sized from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $placed_growth + $macro_area) / $utilization($level)}]

# the die, margins included, keeps the aspect ratio
set margin $core_margin($level)
set sites [expr {round(sqrt($core_area / $aspect($level)) / $site_width)}]
set die_width [expr {$sites * $site_width + 2 * $margin}]
set rows [expr {round(($aspect($level) * $die_width - 2 * $margin) / $row_height)}]
set die_height [expr {$rows * $row_height + 2 * $margin}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# banks: two stacks against the west and east core edges at the north end, pins towards the spine
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set bank_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend bank_names [$inst getName]
  }
}
set banks [lmap name [lsort -dictionary $bank_names] {$block findInst $name}]
if {[llength $banks] != 4} {
  error "expected four fakeram_256x64 banks, found [llength $banks]"
}
set bank_width [[[lindex $banks 0] getMaster] getWidth]
set bank_height [[[lindex $banks 0] getMaster] getHeight]

# the pins sit on M4 tracks only when the origin is on the M4 pitch as well as on a row
proc bank_row_below {top core row_dbu m4_pitch} {
  set y [expr {[$core yMin] + (($top - [$core yMin]) / $row_dbu) * $row_dbu}]
  while {$y % $m4_pitch != 0} {
    set y [expr {$y - $row_dbu}]
  }
  return $y
}
set north_y [bank_row_below [expr {[$core yMax] - $bank_height}] $core $row_dbu $m4_pitch]
set south_y [bank_row_below [expr {$north_y - $bank_height}] $core $row_dbu $m4_pitch]
set west_x [$core xMin]
set east_x [expr {[$core xMin] + (([$core xMax] - $bank_width - [$core xMin]) / $site_dbu) * $site_dbu}]

set stacks [list \
  [list [lindex $banks 0] $west_x $north_y MY] \
  [list [lindex $banks 1] $west_x $south_y MY] \
  [list [lindex $banks 2] $east_x $north_y R0] \
  [list [lindex $banks 3] $east_x $south_y R0]]
foreach entry $stacks {
  lassign $entry inst x y orientation
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -exact
}

# pins on the south edge, in the order of the data flow to the strip
set pin_order {}
foreach group {
  {bank_*}
  {rd_*}
  {lane_*}
  {ctl_*}
  {clk rst_n test_mode scan_en scan_in* scan_out* mbist_*}
  {res_*}
  {red_*}
  {strm_*}
} {
  lappend pin_order {*}[ports_matching $group]
}
set signal_ports [ports_matching *]
if {[llength $pin_order] != [llength $signal_ports]} {
  error "pin groups cover [llength $pin_order] of [llength $signal_ports] ports"
}
place_edge_pins $pin_order bottom $pin_layer($level)

report_design_area
write_db $out/2_floorplan.odb
