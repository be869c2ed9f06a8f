source $::env(PIM_FLOW)/lib/place.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# pass-through registers
# each stage is registered at its pins: the entry stage beside egr_in low on the east edge,
# the exit stage in the south-west corner, within reach of both the west edge exit and the
# south edge exit of the ECO revision. The registers are set in rows by bit, five to a row,
# and fixed before the placer starts.
set site [[lindex [$block getRows] 0] getSite]
set row_step [$site getHeight]
set column_step [expr {52 * [$site getWidth]}]
foreach {pattern direction start} [list \
    egr_in* input [expr {[$core xMax] - 6 * $column_step}] \
    egr_out* output [expr {[$core xMin] + 21 * [$site getWidth]}]] {
  set index 0
  foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {![string match $pattern $name]} continue
    set register NULL
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
        set register [$iterm getInst]
      }
    }
    if {$register eq "NULL" || ![[$register getMaster] isSequential]} {
      error "port $name is not registered at the pin"
    }
    fix_cell $register [expr {$start + ($index % 5) * $column_step}] [expr {[$core yMin] + ($index / 5) * $row_step}]
    incr index
  }
  puts "$index $pattern registers fixed at their pins"
}

# capture flops
# each read data pin is captured in the second row of its channel, straight across from the
# pin, since the read leaves under 1 ns for the wire and every clock effect; the first row
# is left for the buffers and ties at the other macro pins
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set rows_below [expr {([$box yMin] - [$core yMin]) / $row_step}]
  if {[$inst getOrient] eq "MX"} {
    set rows_above [expr {([$box yMax] - [$core yMin] + $row_step - 1) / $row_step}]
    set y [expr {[$core yMin] + ($rows_above + 1) * $row_step}]
  } else {
    set y [expr {[$core yMin] + ($rows_below - 2) * $row_step}]
  }
  foreach iterm [$inst getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {![$load isInputSignal] || ![[$flop getMaster] isSequential]} continue
      set width [[$flop getMaster] getWidth]
      set x [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
      fix_cell $flop $x $y
      incr count
    }
  }
}
puts "$count capture flops fixed beside their read data pins"
