set input_db $::env(LEVEL_DIR)/2_floorplan.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# rows are cut around every macro by its halo, and the short rows beside them get taps too
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo($level) \
  -halo_width_y $macro_halo($level)

# channels between the slices: every free site of their rows takes decap, so no logic lands there
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vpu_slice"} {
    lappend slices [list [[$inst getBBox] xMin] $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
set fill_masters {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend fill_masters [$db findMaster ${name}_ASAP7_75t_R]
}
set site_dbu [expr {round($site_width * [$block getDbUnitsPerMicron])}]
set core_top [[$block getCoreArea] yMax]
set filled 0
for {set index 1} {$index < [llength $slices]} {incr index} {
  set left [[lindex $slices [expr {$index - 1}] 1] getBBox]
  set right [[lindex $slices $index 1] getBBox]
  set x0 [$left xMax]
  set x1 [$right xMin]
  set y0 [$left yMin]

  # sites already taken by taps and endcaps, by row
  array unset taken
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMin] >= $y0} {
      lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
    }
  }

  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $core_top} {
      continue
    }
    set spans [lsort -integer -index 0 [expr {[info exists taken([$box yMin])] ? $taken([$box yMin]) : {}}]]
    lappend spans [list [$box xMax] [$box xMax]]
    set x [$box xMin]
    foreach span $spans {
      lassign $span busy_start busy_end
      foreach master $fill_masters {
        set width [$master getWidth]
        while {$x + $width <= $busy_start} {
          set inst [odb::dbInst_create $block $master "CHANNEL_DECAP_$filled"]
          $inst setOrient [$row getOrient]
          $inst setLocation $x [$box yMin]
          $inst setPlacementStatus FIRM
          set x [expr {$x + $width}]
          incr filled
        }
      }
      set x [expr {max($x, $busy_end)}]
    }
  }
}
puts "channel decap and fill cells: $filled"

report_design_area
write_db $out/2_taps.odb
