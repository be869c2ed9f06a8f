set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# macro field
set sram_master [[lindex $macros 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set column_gap 20.0
set channel 80.0
set back_gap 10.0
set field_width [expr {2 * $sram_width + $column_gap}]
set pair_height [expr {2 * $sram_height + $channel}]
set field_height [expr {4 * $pair_height + 3 * $back_gap}]

# core outline
# frozen at the first full build's figures (specification, section Floorplan): 549,144 um2 of
# synthesized cells and 1,540,266 um2 of macros at 52% give 2535.84 x 1587.60 um at 1.6:1.
# The ECO revision, the abstract and the top floorplan depend on it, so it no longer follows
# the synthesized area
set core_width 2535.84
set core_height 1587.60
set core_x 10.08
set core_y 11.34
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set macro_area [expr {[llength $macros] * $sram_width * $sram_height}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site $::env(PLACE_SITE)
puts [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# routing tracks
# metal1 to metal5 follow the cell grid, where the kit's own tracks are offset from it
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# sram placement
# bank k is the pair of rows around channel k, banks 0 to 3 from south to north; words 0
# and 1 stand in the west column, 2 and 3 in the east; the lower macro is mirrored so that
# both face the channel
set field_x [expr {$core_x + round(($core_width - $field_width) / 2 / $site_width) * $site_width}]
set field_y [expr {$core_y + round(($core_height - $field_height) / 2 / $row_height) * $row_height}]
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_bank(\d)_word(\d)} $name -> bank word]} {
    error "macro $name is not a bank word of the elastic store"
  }
  set x [expr {$field_x + ($word / 2) * ($sram_width + $column_gap)}]
  set y [expr {$field_y + $bank * ($pair_height + $back_gap)}]
  if {$word % 2 == 0} {
    place_macro -macro_name $name -location [list $x $y] -orientation MX
  } else {
    place_macro -macro_name $name -location [list $x [expr {$y + $sram_height + $channel}]] -orientation R0
  }
}

# back gaps and column gap
# the gaps are too narrow to route cells out of, so nothing is placed in them; their edges
# are taken from the placed macros, which place_macro may have nudged onto the tracks
foreach inst $macros {
  regexp {u_bank(\d)_word(\d)} [$inst getName] -> bank word
  set box($bank,$word) [$inst getBBox]
}
set left [expr {min([$box(0,0) xMin], [$box(0,1) xMin])}]
set right [expr {max([$box(0,2) xMax], [$box(0,3) xMax])}]
for {set bank 0} {$bank < 3} {incr bank} {
  set next [expr {$bank + 1}]
  set bottom [expr {max([$box($bank,1) yMax], [$box($bank,3) yMax])}]
  set top [expr {min([$box($next,0) yMin], [$box($next,2) yMin])}]
  create_blockage -region [list [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]
}
foreach key [array names box] {
  lassign [split $key ,] bank word
  if {$word > 1} continue
  set west $box($key)
  set east $box($bank,[expr {$word + 2}])
  create_blockage -region [list [expr {double([$west xMax]) / $dbu}] [expr {double([$west yMin]) / $dbu}] \
    [expr {double([$east xMin]) / $dbu}] [expr {double([$west yMax]) / $dbu}]]
}

# field edges
# the macros' wells reach their west and east edges, and a cell that abuts them leaves less
# than the 1.8 um of p-well that the kit requires between wells of different nets (NW.b1), so
# a strip beside each long side of the field stays free of cells. The strips reach past the
# field's corners, where signoff-3 still had one marker from a cell below the corner.
set edge_gap 3.0
set field_bottom [expr {double(min([$box(0,0) yMin], [$box(0,2) yMin])) / $dbu - $edge_gap}]
set field_top [expr {double(max([$box(3,1) yMax], [$box(3,3) yMax])) / $dbu + $edge_gap}]
create_blockage -region [list [expr {double($left) / $dbu - $edge_gap}] $field_bottom \
  [expr {double($left) / $dbu}] $field_top]
create_blockage -region [list [expr {double($right) / $dbu}] $field_bottom \
  [expr {double($right) / $dbu + $edge_gap}] $field_top]
