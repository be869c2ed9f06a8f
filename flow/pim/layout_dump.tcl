read_db $::env(PIM_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PIM_LAYOUT) w]

proc box_text {box dbu} {
  format "%.2f %.2f %.2f %.2f" \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

puts $out "die [box_text [$block getDieArea] $dbu]"

# macros and standard cells, fill and antenna diodes left out
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL}} continue
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set number($inst) $index
  puts $out "$kind $index [$inst getName] [$inst getOrient] [box_text [$inst getBBox] $dbu]"
  incr index
}

# signal connectivity by cell index, for cells whose names lost their hierarchy
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set members {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[info exists number($inst)]} {
      lappend members $number($inst)
    }
  }
  if {[llength $members] > 1} {
    puts $out "net [lsort -integer -unique $members]"
  }
}

# signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [box_text $box $dbu]"
    }
  }
}

close $out
