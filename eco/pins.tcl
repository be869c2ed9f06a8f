source $::env(PIM_FLOW)/lib/pins.tcl

# egr_out on the south edge, west half
# metal2 pins as on the north edge, two tracks apart in bit order eastward from the west end
# of the core, so that they span the same 140 um as the second pass-through stage above them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set die [$block getDieArea]
set bottom [expr {double([$die yMin]) / $dbu}]
set half [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set position [expr {$core_left + 5}]
foreach name [port_names egr_out*] {
  set x [expr {round($position / 0.48) * 0.48}]
  if {$x >= $half} {
    error "$name at x = $x um is past the middle of the south edge"
  }
  place_pin -pin_name $name -layer Metal2 -location [list $x [expr {$bottom + 0.36}]] -pin_size {0.2 0.72}
  set position [expr {$position + 0.96}]
}
