source [file join [file dirname [info script]] .. flow settings.tcl]

set level $::env(LEVEL)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc judge {passed text} {
  if {$passed} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

# mean position of a macro's signal pins, to tell which edge they face
proc pin_centre {inst} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

set die [corners [$block getDieArea]]
set core [corners [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set die_width [um [expr {$die_x1 - $die_x0}]]
set die_height [um [expr {$die_y1 - $die_y0}]]
set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]

# instances by kind
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set slvt 0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    continue
  }
  lappend cells $inst
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# outline and utilization
if {$level eq "vpu_slice"} {
  set aspect_value [expr {$die_height / $die_width}]
  set utilization_value [expr {($cell_area + $macro_area) / $core_area}]
  judge [expr {abs($utilization_value - $utilization($level)) <= 0.04}] \
    [format "utilization %.3f, target %.2f within 0.04" $utilization_value $utilization($level)]
} else {
  set aspect_value [expr {$die_width / $die_height}]
}
judge [expr {abs($aspect_value - $aspect($level)) <= 0.02 * $aspect($level)}] \
  [format "aspect %.3f (%.2f x %.2f um), target %.2f" $aspect_value $die_width $die_height $aspect($level)]

# macros: orientation, edges and the side their pins face
set die_centre_x [expr {($die_x0 + $die_x1) / 2.0}]
set slices {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  lassign [pin_centre $inst] pin_x pin_y
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set centre_y [expr {($y0 + $y1) / 2.0}]
  switch $master {
    fakeram_256x64 {
      set west [expr {$centre_x < $die_centre_x}]
      set orientation [expr {$west ? "MY" : "R0"}]
      judge [expr {[$inst getOrient] eq $orientation}] "$name orientation [$inst getOrient], expected $orientation"
      judge [expr {$west ? $pin_x > $centre_x : $pin_x < $centre_x}] "$name pins face the spine"
      set gap [expr {$west ? $x0 - $core_x0 : $core_x1 - $x1}]
      judge [expr {[um $gap] < $site_width}] [format "%s against the %s core edge (%.3f um)" $name [expr {$west ? "west" : "east"}] [um $gap]]
      judge [expr {$centre_y > ($core_y0 + $core_y1) / 2.0}] "$name in the north half"
    }
    vpu_slice {
      lappend slices $inst
      judge [expr {[$inst getOrient] eq "R0"}] "$name orientation [$inst getOrient], expected R0"
      judge [expr {$pin_y < $centre_y}] "$name pins face the strip"
      judge [expr {[um [expr {$core_y1 - $y1}]] < $macro_halo($level) + $row_height}] [format "%s against the north edge (%.2f um)" $name [um [expr {$core_y1 - $y1}]]]
    }
    fakeram7_256x256 {
      judge [expr {$centre_x < $die_centre_x - 0.25 * ($die_x1 - $die_x0)}] "$name in the west end"
      judge [expr {$pin_x > $centre_x}] "$name pins face the strip"
    }
    fakeram_256x128 {
      judge [expr {$centre_x > $die_centre_x + 0.25 * ($die_x1 - $die_x0)}] "$name in the east end"
      judge [expr {$pin_x < $centre_x}] "$name pins face the strip"
    }
    default {
      judge 0 "$name is an unexpected macro $master"
    }
  }
}

# slices in one row with narrow channels, and nothing but fill in the channels
if {$level eq "vpu"} {
  judge [expr {[llength $slices] == 4}] "[llength $slices] slices, expected 4"
  set by_x {}
  foreach inst $slices {
    lappend by_x [list [[$inst getBBox] xMin] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set channels {}
  for {set i 1} {$i < [llength $by_x]} {incr i} {
    set left [lindex $by_x [expr {$i - 1}] 1]
    set right [lindex $by_x $i 1]
    set width [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    judge [expr {$width > 0 && $width <= $channel($level)}] [format "channel %d is %.2f um, at most %.1f" $i $width $channel($level)]
    judge [expr {[[$right getBBox] yMin] == [[$left getBBox] yMin]}] "slices $i and [expr {$i + 1}] in one row"
    lappend channels [list [[$left getBBox] xMax] [[$left getBBox] yMin] [[$right getBBox] xMin] $core_y1]
  }
}

# keep-outs: no row and, once cells sit on rows, no logic cell in a macro's halo or a channel
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set legal 1
foreach inst $cells {
  lassign [corners [$inst getBBox]] x0 y0
  if {($x0 - $core_x0) % $site_dbu || ($y0 - $core_y0) % $row_dbu} {
    set legal 0
    break
  }
}
set halo [expr {round($macro_halo($level) * $dbu)}]
set keepouts {}
foreach inst $macros {
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  lappend keepouts [list [$inst getName] [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]] 1]
}
if {$level eq "vpu"} {
  set index 1
  foreach box $channels {
    lappend keepouts [list "channel $index" $box 0]
    incr index
  }
}
foreach keepout $keepouts {
  lassign $keepout name box rowless
  if {$rowless} {
    set rows 0
    foreach row [$block getRows] {
      if {[overlap $box [corners [$row getBBox]]]} {
        incr rows
      }
    }
    judge [expr {$rows == 0}] "keep-out of $name crossed by $rows rows"
  }
  if {!$legal} {
    continue
  }
  set intruders 0
  foreach inst $cells {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
      continue
    }
    if {[overlap $box [corners [$inst getBBox]]]} {
      incr intruders
    }
  }
  judge [expr {$intruders == 0}] "keep-out of $name holds $intruders cells"
}
if {!$legal} {
  puts "note  cells are not on their rows yet, so keep-outs are judged by the rows alone"
}

# pin sides
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set side south
  if {$level eq "vpu" && [string match s_axis_* $name]} {
    set side west
  } elseif {$level eq "vpu" && [string match m_axis_* $name]} {
    set side east
  }
  foreach bpin [$bterm getBPins] {
    lassign [corners [$bpin getBBox]] x0 y0 x1 y1
    set on_side [dict get [dict create south [expr {$y0 == $die_y0}] west [expr {$x0 == $die_x0}] east [expr {$x1 == $die_x1}]] $side]
    if {!$on_side || [$bpin getPlacementStatus] eq "NONE"} {
      lappend misplaced $name
    }
  }
}
judge [expr {[llength $misplaced] == 0}] "[expr {$signal_pins - [llength $misplaced]}] of $signal_pins signal pins on their edge [lrange $misplaced 0 4]"

# scan: every flop a scan flop, its enable from scan_en through buffers only
set scan_enable [[$block findBTerm scan_en] getNet]
set plain 0
set scan 0
set stray_enable 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
  }
  if {![string match SDF* $master]} {
    continue
  }
  incr scan
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    incr stray_enable
  }
}
judge [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain flops without scan"
judge [expr {$stray_enable == 0}] "$stray_enable scan enables not driven from scan_en"

# routing layers: no signal pin and no supply wire above the level's layers
set tech [ord::get_db_tech]
set signal_limit [[$tech findLayer $top_routing_layer($level)] getRoutingLevel]
set supply_limit [expr {$level eq "vpu" ? 9 : $signal_limit}]
set high_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set routing [[$box getTechLayer] getRoutingLevel]
      if {$routing > ($supply ? $supply_limit : $signal_limit)} {
        incr high_pins
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        continue
      }
      if {[$layer getRoutingLevel] > $supply_limit} {
        incr high_wires
      }
    }
  }
}
judge [expr {$high_pins == 0 && $high_wires == 0}] "$high_pins pins and $high_wires supply wires above $top_routing_layer($level) (supplies up to level $supply_limit)"
judge [expr {$top_routing_layer($level) eq [dict get {vpu_slice M6 vpu M7} $level]}] "flow routes signals up to $top_routing_layer($level)"

# flavours
set share [expr {double($slvt) / $logic_cells}]
judge [expr {$share <= $slvt_limit}] [format "SLVT %d of %d cells (%.1f%%), at most %.0f%%" $slvt $logic_cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]

puts "check_floorplan $level: $failures failures"
if {$failures} {
  exit 1
}
