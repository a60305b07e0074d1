set level $::env(LEVEL)
set failures 0

proc judge {passed text} {
  if {$passed} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc finish {} {
  puts "check_targets $::level: $::failures failures"
  exit [expr {$::failures > 0}]
}

# every input first, so that a missing one stops the run before any figure
set inputs [list database $::env(CHECK_DB) limits $::env(LIMITS)]
set spef $::env(SPEF)
if {$spef ne "estimate"} {
  lappend inputs parasitics $spef
}
set corner [string toupper $::env(CORNER)]
set view $::env(SLICE_DIR)/vpu_slice_[string tolower $corner].lib
lappend inputs "slice view" $view
if {$level eq "vpu"} {
  lappend inputs bumps $::env(BUMPS) "clock spread" $::env(CLOCK_SPREAD)
}
set missing 0
foreach {what path} $inputs {
  if {![file readable $path]} {
    judge 0 "$what $path is missing"
    incr missing
  }
}
if {$missing} {
  finish
}

# the final database with the slow libraries and the sign-off SDC, clocks propagated; the slice's
# view is written without a driving cell on its ports, so the slice is timed here alike
set ::clock_tree_built 1
set ::timing_model_view [expr {$level eq "vpu_slice"}]
set input_db $::env(CHECK_DB)
source [file join [file dirname [info script]] .. flow load.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set die [corners [$block getDieArea]]
set core [corners [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set die_width [um [expr {$die_x1 - $die_x0}]]
set die_height [um [expr {$die_y1 - $die_y0}]]
set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]

# instances by kind; utilization counts cells, taps and macros, as sign-off does, without fill or decap
set macros {}
set logic_cells 0
set slvt 0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set used_area [expr {$used_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used_area [expr {$used_area + $area}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$logic_cells == 0} {
  judge 0 "the database holds no logic cell"
  finish
}

# outline
if {$level eq "vpu_slice"} {
  set utilization_value [expr {$used_area / $core_area}]
  judge [expr {abs($utilization_value - $utilization($level)) <= 0.04}] \
    [format "utilization %.1f%%, target %.0f%% within 4 points" [expr {100 * $utilization_value}] [expr {100 * $utilization($level)}]]
  set aspect_value [expr {$die_height / $die_width}]
  set aspect_text "1:%.3f (%.2f x %.2f um), target 1:%.1f"
} else {
  set aspect_value [expr {$die_width / $die_height}]
  set aspect_text "%.3f:1 (%.2f x %.2f um), target %.1f:1"
}
judge [expr {abs($aspect_value - $aspect($level)) <= 0.02 * $aspect($level)}] \
  [format "aspect $aspect_text within 2%%" $aspect_value $die_width $die_height $aspect($level)]

# die area against the level's goal; each [[goal]] table is read as key and value lines
set stream [open $::env(LIMITS)]
set goals {}
set table ""
foreach line [split [read $stream] "\n"] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq "\[\[goal\]\]"} {
    lappend goals {}
    set table goal
  } elseif {[string match {\[*} $line]} {
    set table other
  } elseif {$table eq "goal" && [regexp {^(\w+)\s*=\s*"?([^"]*)"?$} $line -> key value]} {
    lset goals end [dict replace [lindex $goals end] $key $value]
  }
}
close $stream
set die_goals [lmap goal $goals {
  if {![dict exists $goal figure] || [dict get $goal figure] ne "die_area_um2"} continue
  expr {[dict exists $goal max] ? [string map {_ ""} [dict get $goal max]] : ""}
}]
set die_area [expr {$die_width * $die_height}]
if {[llength $die_goals] != 1 || ![string is double -strict [lindex $die_goals 0]]} {
  judge 0 "die area [format %.0f $die_area] um2, but $::env(LIMITS) holds no single die_area_um2 goal with a max ([llength $die_goals] found)"
} else {
  set die_goal [lindex $die_goals 0]
  judge [expr {$die_area <= $die_goal}] [format "die area %.0f um2, goal at most %.0f um2" $die_area $die_goal]
}

# channels between the slices, which stand in one row
if {$level eq "vpu"} {
  set slices [lsort -integer -index 0 [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "vpu_slice"} continue
    list [[$inst getBBox] xMin] $inst
  }]]
  judge [expr {[llength $slices] == 4}] "[llength $slices] slices, target 4"
  for {set index 1} {$index < [llength $slices]} {incr index} {
    set west [[lindex $slices [expr {$index - 1}] 1] getBBox]
    set east [[lindex $slices $index 1] getBBox]
    set width [um [expr {[$east xMin] - [$west xMax]}]]
    judge [expr {$width > 0 && $width <= $channel($level) && [$east yMin] == [$west yMin]}] \
      [format "channel %d %.2f um, target at most %.1f um, slices in one row" $index $width $channel($level)]
  }
}

# macro orientation: banks and memories turned so that their pins face the logic
set centre_x [expr {($die_x0 + $die_x1) / 2.0}]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set west [expr {([$box xMin] + [$box xMax]) / 2.0 < $centre_x}]
  switch $master {
    fakeram_256x64 {
      set expected [expr {$west ? "MY" : "R0"}]
    }
    fakeram7_256x256 {
      set expected MY
    }
    fakeram_256x128 -
    vpu_slice {
      set expected R0
    }
    default {
      set expected "none, unexpected master $master"
    }
  }
  judge [expr {[$inst getOrient] eq $expected}] "[$inst getName] orientation [$inst getOrient], target $expected"
}

# pin sides: stream in west, stream out east, the rest and the ring south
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
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend misplaced "$name (no pin)"
  }
  foreach bpin $bpins {
    lassign [corners [$bpin getBBox]] x0 y0 x1 y1
    set on_side [dict get [dict create south [expr {$y0 == $die_y0}] west [expr {$x0 == $die_x0}] east [expr {$x1 == $die_x1}]] $side]
    if {!$on_side || [$bpin getPlacementStatus] eq "NONE"} {
      lappend misplaced "$name (not $side)"
    }
  }
}
judge [expr {$signal_pins > 0 && [llength $misplaced] == 0}] \
  [string trim "[expr {$signal_pins - [llength $misplaced]}] of $signal_pins signal pins on their edge, target all [lrange $misplaced 0 4]"]

# routing layers: signal wires and pins up to the level's top layer, M8 and M9 for supplies only
set signal_top [[$tech findLayer $top_routing_layer($level)] getRoutingLevel]
set supply_top [expr {$level eq "vpu" ? 9 : $signal_top}]
set decoder [odb::dbWireDecoder]
set high_signal {}
set routed 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $supply_top : $signal_top}]
  set highest 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$step == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$step == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } elseif {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [$decoder getLayer]
      } else {
        continue
      }
      set highest [expr {max($highest, [$layer getRoutingLevel])}]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [$box getTechLayer]
      } elseif {[$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getTopLayer]
      } else {
        set layer [[$box getBlockVia] getTopLayer]
      }
      set highest [expr {max($highest, [$layer getRoutingLevel])}]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  if {$highest > $limit} {
    lappend high_signal "[$net getName] (M$highest)"
  }
}
judge [expr {$routed > 0}] "$routed nets with routed wires, target a routed database"
judge [expr {[llength $high_signal] == 0}] \
  [string trim "[llength $high_signal] nets above their layers, target signals up to M$signal_top and supplies up to M$supply_top [lrange $high_signal 0 4]"]

# flavours
set share [expr {double($slvt) / $logic_cells}]
judge [expr {$share <= $slvt_limit}] \
  [format "SLVT %d of %d cells (%.1f%%), target at most %.0f%%" $slvt $logic_cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]

# bumps: a full 50 um array over the die, VDD and VSS alternating along rows and columns,
# each on a pin of its own net on M9
if {$level eq "vpu"} {
  set bump_pitch 50.0
  set stream [open $::env(BUMPS)]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  judge [expr {[lindex $lines 0] eq "net x_um y_um"}] "bump file header '[lindex $lines 0]', target 'net x_um y_um'"
  set bumps {}
  set unread {}
  foreach line [lrange $lines 1 end] {
    if {[llength $line] != 3 || [lindex $line 0] ni {VDD VSS} || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
      lappend unread $line
      continue
    }
    lappend bumps $line
  }
  judge [expr {[llength $unread] == 0}] [string trim "[llength $unread] unread bump lines, target 0 [lrange $unread 0 2]"]
  set xs [lsort -real -unique [lmap bump $bumps {lindex $bump 1}]]
  set ys [lsort -real -unique [lmap bump $bumps {lindex $bump 2}]]
  set at {}
  set repeated 0
  foreach bump $bumps {
    lassign $bump net x y
    set key [list [lsearch -exact -real $xs $x] [lsearch -exact -real $ys $y]]
    if {[dict exists $at $key]} {
      incr repeated
    }
    dict set at $key $net
  }
  set steps {}
  foreach axis [list $xs $ys] {
    for {set index 1} {$index < [llength $axis]} {incr index} {
      lappend steps [expr {[lindex $axis $index] - [lindex $axis [expr {$index - 1}]]}]
    }
  }
  set worst_step [expr {[llength $steps] ? [tcl::mathfunc::max {*}[lmap step $steps {expr {abs($step - $bump_pitch)}}]] : $bump_pitch}]
  judge [expr {[llength $steps] > 0 && $worst_step < 0.001}] \
    [format "bump pitch off by up to %.3f um over %d columns and %d rows, target %.0f um" $worst_step [llength $xs] [llength $ys] $bump_pitch]
  set holes [expr {[llength $xs] * [llength $ys] - [dict size $at]}]
  judge [expr {$holes == 0 && $repeated == 0 && [llength $bumps] > 0}] "[llength $bumps] bumps, $holes holes and $repeated repeated places in the array, target none"
  set equal 0
  dict for {key net} $at {
    lassign $key column row
    foreach neighbour [list [list [expr {$column + 1}] $row] [list $column [expr {$row + 1}]]] {
      if {[dict exists $at $neighbour] && [dict get $at $neighbour] eq $net} {
        incr equal
      }
    }
  }
  judge [expr {$equal == 0}] "$equal pairs of neighbouring bumps on the same net, target 0"
  if {[llength $xs] && [llength $ys]} {
    set margins [list [expr {[lindex $xs 0] - [um $die_x0]}] [expr {[um $die_x1] - [lindex $xs end]}] \
      [expr {[lindex $ys 0] - [um $die_y0]}] [expr {[um $die_y1] - [lindex $ys end]}]]
    judge [expr {[tcl::mathfunc::max {*}$margins] <= $bump_pitch && [tcl::mathfunc::min {*}$margins] >= 0}] \
      [format "bump array to die edges %s um (west east south north), target 0 to %.0f" [join [lmap margin $margins {format %.1f $margin}] " "] $bump_pitch]
  }
  set m9 [$tech findLayer M9]
  set pins {}
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m9} {
          lappend pins [list $net [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
      }
    }
  }
  set unmatched 0
  foreach bump $bumps {
    lassign $bump net x y
    set found 0
    foreach pin $pins {
      lassign $pin pin_net pin_x pin_y
      if {$pin_net eq $net && abs($pin_x - $x) <= $bump_pitch / 4 && abs($pin_y - $y) < 0.01} {
        set found 1
        break
      }
    }
    if {!$found} {
      incr unmatched
    }
  }
  judge [expr {$unmatched == 0 && [llength $pins] == [llength $bumps]}] \
    "[llength $pins] supply pins on M9 for [llength $bumps] bumps, $unmatched bumps without a pin of their net beside them, target one each"
}

# parasitics for the clock arrivals
if {$spef eq "estimate"} {
  estimate_parasitics -placement
  puts "note  clock arrivals from estimated parasitics"
} else {
  sta::redirect_string_begin
  read_spef $spef
  set lost [regexp -all -line {not found} [sta::redirect_string_end]]
  judge [expr {$lost == 0}] "$lost names of $spef not found in the database, target 0"
}

# clock latencies, midway between early and late, without the macros' own clock pins
proc latency_ps {corners} {
  return [sta::time_sta_ui [lindex [dict values $corners] 0]]
}
set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set latencies [lmap {pin corners} $registers {latency_ps $corners}]
set register_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "note  %d registers on clk, latency %.1f to %.1f ps, mean %.1f ps" [llength $latencies] \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $register_mean]

# the slice's clock tree latency in its view, in the view's time unit
set stream [open $view]
set text [read $stream]
close $stream
set scale 1000.0
if {[regexp {time_unit\s*:\s*"1ps"} $text]} {
  set scale 1.0
}
set view_latency {}
foreach kind {min max} {
  if {![regexp "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;(\[^\}\]*)" $text -> arc] || ![regexp {values\s*\(\s*"([^"]*)"} $arc -> numbers]} {
    judge 0 "$view has no ${kind}_clock_tree_path arc"
    finish
  }
  set values [lmap value [split $numbers ", "] {if {$value eq ""} continue; expr {$value * $scale}}]
  dict set view_latency $kind [tcl::mathfunc::$kind {*}$values]
}
set view_mean [expr {([dict get $view_latency min] + [dict get $view_latency max]) / 2}]

# the view must carry the latency of the slice as built, or the top balances its tree to the wrong figure;
# the view gives the earliest and latest sink, so the database's mean must lie between them
set skew_limit [expr {0.05 * $clk_period}]
if {$level eq "vpu_slice"} {
  judge [expr {[dict get $view_latency min] <= $register_mean && $register_mean <= [dict get $view_latency max]}] \
    [format "view latency %.1f to %.1f ps around the database's mean of %.1f ps, target the mean inside" \
      [dict get $view_latency min] [dict get $view_latency max] $register_mean]
} else {
  # slice registers see the top's arrival at the slice clock pin plus the slice's own latency; the
  # levels' port budgets both count from their mean arrival, so the two means must meet within the
  # window that sign-off allows port registers around the mean
  foreach entry $slices {
    set inst [lindex $entry 1]
    set pin [get_pins [$inst getName]/clk]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrival clk]} {
      judge 0 "[$inst getName]/clk has no clock arrival"
      continue
    }
    set pin_latency [latency_ps [dict get $arrival clk]]
    set insertion [expr {$pin_latency + $view_mean}]
    set skew [expr {$insertion - $register_mean}]
    judge [expr {abs($skew) <= $skew_limit}] \
      [format "%s clock: top %.1f ps + slice %.1f ps = %.1f ps insertion, %+.1f ps against the top's registers, target within %.1f ps" \
        [$inst getName] $pin_latency $view_mean $insertion $skew $skew_limit]
  }
}

# a path between any two registers of the two levels sees the difference of their arrivals as skew,
# and the port budgets allow the port registers 5% of the period (45.5 ps) around the mean, so the
# spread over all of them is held to about that; a project target, not a specification limit
set clock_spread_limit 50.0

# clock spread over the registers of both levels, from the flat timing session in func at SS
if {$level eq "vpu"} {
  set spread_file $::env(CLOCK_SPREAD)
  if {[file mtime $spread_file] < [file mtime $::env(CHECK_DB)]} {
    judge 0 "clock spread file $spread_file is older than the database"
  }
  set stream [open $spread_file]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set unread {}
  if {[lindex $lines 0] ne "clock clk, mode func, corner SS" || [lindex $lines 1] ne "level registers earliest_ps latest_ps mean_ps"} {
    lappend unread [lindex $lines 0]
  }
  set spread_rows {}
  foreach line [lrange $lines 2 end] {
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields name count earliest latest mean
    if {[llength $fields] != 5 || ![string is integer -strict $count] || ![string is double -strict $earliest] ||
        ![string is double -strict $latest] || ![string is double -strict $mean]} {
      lappend unread $line
      continue
    }
    dict set spread_rows $name [lrange $fields 1 end]
  }
  set slice_rows [llength [lsearch -all -not -regexp [dict keys $spread_rows] {^(top|all)$}]]
  if {[llength $unread] || ![dict exists $spread_rows top] || ![dict exists $spread_rows all] || $slice_rows != 4} {
    judge 0 [string trim "clock spread file $spread_file unread: rows for top, all and four slices expected, $slice_rows slices, [llength $unread] lines unread [lrange $unread 0 2]"]
  } else {
    dict for {name row} [dict remove $spread_rows all] {
      puts [format "note  clock arrival at %s: %d registers, %.1f to %.1f ps, mean %.1f ps" $name {*}$row]
    }
    lassign [dict get $spread_rows all] count earliest latest mean
    judge [expr {$latest - $earliest <= $clock_spread_limit}] \
      [format "clock spread %.1f ps over the %d registers of both levels at SS, %.1f to %.1f ps, mean %.1f ps, target at most %.1f ps" \
        [expr {$latest - $earliest}] $count $earliest $latest $mean $clock_spread_limit]
  }
}

finish
