read_db $::env(PIM_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# one box a line: kind, group and corners in microns
set out [open $::env(PIM_BOXES) w]

proc box_line {out kind group box dbu} {
  puts $out [format "%s %s %.2f %.2f %.2f %.2f" $kind $group \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

box_line $out die - [$block getDieArea] $dbu
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    box_line $out macro - [$inst getBBox] $dbu
    continue
  }
  set group other
  foreach unit {u_rdctl u_gmp u_cm u_store u_passthru u_apb u_map_core u_ptr u_extract u_wrctl} {
    if {[string first $unit $name] >= 0} {
      set group $unit
      break
    }
  }
  box_line $out cell $group [$inst getBBox] $dbu
}
foreach blockage [$block getBlockages] {
  box_line $out blockage - [$blockage getBBox] $dbu
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      box_line $out pin - $box $dbu
    }
  }
}
close $out
