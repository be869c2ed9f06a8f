# the cell takes the orientation of the row at y, and is fixed there for the placer;
# the orientation is set first, since setting it moves the cell about its origin
proc fix_cell {inst x y} {
  set orient R0
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y == $y && $row_x <= $x} {
      set orient [$row getOrient]
      break
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
