source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] pins.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# die from the slice row and the strip below it
set slice_master [$db findMaster vpu_slice]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set margin $core_margin($level)
set rows [expr {int(ceil(($slice_height + $strip_height($level)) / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $margin}]
set sites [expr {round(($aspect($level) * $die_height - 2 * $margin) / $site_width)}]
set die_width [expr {$sites * $site_width + 2 * $margin}]
puts [format "slice %.2f x %.2f um, die %.2f x %.2f um" $slice_width $slice_height $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# blocks go on a lattice that holds rows, sites and the M4 and M5 pin tracks together
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set m5_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

set lattice_x [expr {$site_dbu * $m5_pitch / [gcd $site_dbu $m5_pitch]}]
set lattice_y [expr {$row_dbu * $m4_pitch / [gcd $row_dbu $m4_pitch]}]

proc lattice_below {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

proc lattice_above {value origin step} {
  return [expr {$origin + (($value - $origin + $step - 1) / $step) * $step}]
}

proc place_block {inst x y orientation} {
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
    -orientation $orientation -exact
}

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {[ord::get_db_block] findInst $name}]
}

# slices in a row against the north edge, 12 um channels at most, centred
set slices [instances_of vpu_slice]
if {[llength $slices] != 4} {
  error "expected four vpu_slice instances, found [llength $slices]"
}
set slice_dbu [$slice_master getWidth]
set channel_dbu [expr {round($channel($level) * $dbu)}]
set slice_pitch [expr {(($slice_dbu + $channel_dbu) / $lattice_x) * $lattice_x}]
set row_width [expr {3 * $slice_pitch + $slice_dbu}]
set row_x [lattice_below [expr {([$core xMin] + [$core xMax] - $row_width) / 2}] 0 $lattice_x]
set row_y [lattice_below [expr {[$core yMax] - [$slice_master getHeight]}] [$core yMin] $row_dbu]
set index 0
foreach inst $slices {
  place_block $inst [expr {$row_x + $index * $slice_pitch}] $row_y R0
  incr index
}

# lookup table in the south-west corner and program memory in the south-east, pins towards the strip
set table [lindex [instances_of fakeram7_256x256] 0]
set table_y [lattice_above [$core yMin] 0 $lattice_y]
set table_x [lattice_above [$core xMin] [$core xMin] $site_dbu]
place_block $table $table_x $table_y MY

set program [lindex [instances_of fakeram_256x128] 0]
set program_x [lattice_below [expr {[$core xMax] - [[$program getMaster] getWidth]}] [$core xMin] $site_dbu]
place_block $program $program_x $table_y R0

# units fenced at the ends for global placement: stream input and lookup in the west, stream output
# and sequencer in the east
set ends [list \
  west [list [$core xMin] [$core yMin] $row_x [$core yMax]] {u_stream/u_stream_in/* u_lookup/*} \
  east [list [expr {$row_x + $row_width}] [$core yMin] [$core xMax] [$core yMax]] {u_stream/u_stream_out/* u_seq/*}]
foreach {name box patterns} $ends {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "$name end: $members cells"
}

# stream in on the west edge, stream out on the east edge, the rest in the middle of the south edge
place_edge_pins [ports_matching {s_axis_*}] left $pin_layer_horizontal($level)
place_edge_pins [ports_matching {m_axis_*}] right $pin_layer_horizontal($level)
set south_order {}
foreach group {
  {ring_in_* ring_rst_n}
  {ring_clk}
  {clk rst_n}
  {test_mode scan_en scan_in* scan_out* mbist_*}
  {ring_out_*}
} {
  lappend south_order {*}[ports_matching $group]
}
place_edge_pins $south_order bottom $pin_layer_vertical($level) 0.35 0.65
set signal_ports [ports_matching *]
set placed [expr {[llength $south_order] + [llength [ports_matching {s_axis_* m_axis_*}]]}]
if {$placed != [llength $signal_ports]} {
  error "pin groups cover $placed of [llength $signal_ports] ports"
}

report_design_area
write_db $out/2_floorplan.odb
