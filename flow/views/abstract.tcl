set out $::env(VIEWS_OUT)
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist with supplies for the top's lvs
write_verilog -include_pwr_gnd $out/pim_power.v

# abstract
# the outline is blocked whole below TopMetal2, which is left to the top. The bloat alone
# would leave open the strip between the outline and the block's lowest shape.
set die [$block getDieArea]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getName] eq "TopMetal2"} continue
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $out/pim.lef

# pin order
# each edge in order of position, west to east on north and south, south to north on east and west
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "pin [$bterm getName] has [llength $boxes] shapes, expected 1"
  }
  set box [lindex $boxes 0]
  set edges {}
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[llength $edges] != 1} {
    error "pin [$bterm getName] touches [llength $edges] edges of the die"
  }
  set edge [lindex $edges 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set rank [dict get {north 0 east 1 south 2 west 3} $edge]
  set along [expr {$edge in {north south} ? $x : $y}]
  lappend rows [list $rank $along $edge [$bterm getName] [[$box getTechLayer] getName] $x $y]
}
set file [open $out/pim.pins w]
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign $row rank along edge name layer x y
  puts $file [format "%-6s %-22s %-8s %9.3f %9.3f" $edge $name $layer $x $y]
}
close $file
puts "pin order: [llength $rows] signal pins"
