# spread the named ports in order over one die edge, one pin per chosen track
proc place_edge_pins {names edge layer_name {first 0.0} {last 1.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  if {$edge in {bottom top}} {
    set tracks [$grid getGridX]
    set low [expr {[$die xMin] + $first * [$die dx]}]
    set high [expr {[$die xMin] + $last * [$die dx]}]
  } else {
    set tracks [$grid getGridY]
    set low [expr {[$die yMin] + $first * [$die dy]}]
    set high [expr {[$die yMin] + $last * [$die dy]}]
  }

  # keep a pin length clear of the corners
  set length [expr {4 * [$layer getPitch]}]
  set usable {}
  foreach track $tracks {
    if {$track >= $low + $length && $track <= $high - $length} {
      lappend usable $track
    }
  }
  set count [llength $names]
  set step [expr {[llength $usable] / $count}]
  if {$step < 1} {
    error "$count pins do not fit on the $edge edge on $layer_name"
  }
  set start [expr {([llength $usable] - $step * ($count - 1)) / 2}]

  set width [expr {double([$layer getWidth]) / $dbu}]
  set length_um [expr {double($length) / $dbu}]
  set index $start
  foreach name $names {
    set track [expr {double([lindex $usable $index]) / $dbu}]
    switch $edge {
      bottom {
        set location [list $track [expr {double([$die yMin]) / $dbu + $length_um / 2}]]
        set size [list $width $length_um]
      }
      top {
        set location [list $track [expr {double([$die yMax]) / $dbu - $length_um / 2}]]
        set size [list $width $length_um]
      }
      left {
        set location [list [expr {double([$die xMin]) / $dbu + $length_um / 2}] $track]
        set size [list $length_um $width]
      }
      right {
        set location [list [expr {double([$die xMax]) / $dbu - $length_um / 2}] $track]
        set size [list $length_um $width]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index $step
  }
}

# port bits whose names match one of the patterns, in dictionary order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
