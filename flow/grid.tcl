# offset of the first strap pair (from the core's west edge) that keeps every pair clear of the
# edges of the named macros, so that each strap over a macro meets all its supply rails
proc strap_offset_clear_of {masters pitch pair_width step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend edges [expr {double([[$inst getBBox] xMin]) / $dbu - $core_x}]
      lappend edges [expr {double([[$inst getBBox] xMax]) / $dbu - $core_x}]
    }
  }
  for {set offset 0.0} {$offset < $pitch} {set offset [expr {$offset + $step}]} {
    set clear 1
    foreach edge $edges {
      set phase [expr {fmod($edge - $offset + $pitch, $pitch)}]
      if {$phase < $pair_width + $step || $phase > $pitch - $step} {
        set clear 0
      }
    }
    if {$clear} {
      return $offset
    }
  }
  error "no strap offset clears the edges of $masters"
}
