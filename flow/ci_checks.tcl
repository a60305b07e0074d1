set input_db $::env(LEVEL_DIR)/4_global.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set failures {}

# constraints that match nothing
foreach line [split $sdc_messages "\n"] {
  if {[string match {*\[WARNING*} $line] || [string match {*\[ERROR*} $line]} {
    lappend failures "sdc: $line"
  }
}

# unconstrained endpoints, unclocked registers, missing port delays, loops
sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
foreach line [split $setup_messages "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}

# macros: placed and fixed, inside the core, on the grid, clear of each other and of every row
proc box_corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

set core [box_corners [$block getCoreArea]]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [box_corners [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {$x0 < [lindex $core 0] || $y0 < [lindex $core 1] || $x1 > [lindex $core 2] || $y1 > [lindex $core 3]} {
    lappend failures "macro $name lies outside the core"
  }
  if {$x0 % $grid || $y0 % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [boxes_overlap $box [box_corners [$other getBBox]]]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[boxes_overlap $box [box_corners [$row getBBox]]]} {
      lappend failures "macro $name overlaps row [$row getName]"
      break
    }
  }
}

# supplies: every supply pin on its net, and each grid in one piece
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins are on no net"
}
# the cells are not yet on their rows, so only the grid and the macros are traced
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "ci checks: [llength $failures] failures"
if {[llength $failures]} {
  exit 1
}
