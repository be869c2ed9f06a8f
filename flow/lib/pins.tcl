proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# west and east edges take metal3 pins counted upward from start, the north edge metal2
# pins counted eastward, each on the track nearest its place
proc place_pin_row {names edge start step} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set left [expr {double([$die xMin]) / $dbu}]
  set right [expr {double([$die xMax]) / $dbu}]
  set top [expr {double([$die yMax]) / $dbu}]
  set position $start
  foreach name $names {
    switch $edge {
      west {
        set y [expr {round($position / 0.42) * 0.42}]
        place_pin -pin_name $name -layer Metal3 -location [list [expr {$left + 0.36}] $y] -pin_size {0.72 0.2}
      }
      east {
        set y [expr {round($position / 0.42) * 0.42}]
        place_pin -pin_name $name -layer Metal3 -location [list [expr {$right - 0.36}] $y] -pin_size {0.72 0.2}
      }
      north {
        set x [expr {round($position / 0.48) * 0.48}]
        place_pin -pin_name $name -layer Metal2 -location [list $x [expr {$top - 0.36}]] -pin_size {0.2 0.72}
      }
      default {
        error "no pin rule for edge $edge"
      }
    }
    set position [expr {$position + $step}]
  }
}
