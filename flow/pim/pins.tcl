source $::env(PIM_FLOW)/lib/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# bank rows and field edges
set field_left 1e9
set field_right 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {u_bank(\d)_word\d} [$inst getName] -> bank]} continue
  set box [$inst getBBox]
  set low [expr {double([$box yMin]) / $dbu}]
  set high [expr {double([$box yMax]) / $dbu}]
  if {![info exists bank_low($bank)] || $low < $bank_low($bank)} { set bank_low($bank) $low }
  if {![info exists bank_high($bank)] || $high > $bank_high($bank)} { set bank_high($bank) $high }
  set field_left [expr {min($field_left, double([$box xMin]) / $dbu)}]
  set field_right [expr {max($field_right, double([$box xMax]) / $dbu)}]
}

# west edge
set egress_out [port_names egr_out*]
place_pin_row $egress_out west [expr {$core_bottom + 5}] 0.84
foreach stream {0 1} {
  set names [concat [port_names stm${stream}_frame] [port_names stm${stream}_oh] [port_names stm${stream}_data*]]
  set middle [expr {($bank_low([expr {2 * $stream}]) + $bank_high([expr {2 * $stream + 1}])) / 2}]
  place_pin_row $names west [expr {$middle - ([llength $names] - 1) * 2.52 / 2}] 2.52
}

# east edge
set egress_in [port_names egr_in*]
place_pin_row $egress_in east [expr {$core_bottom + 5}] 0.84
set odtu [concat [port_names odtu_req_*] [port_names odtu_ready] [port_names odtu_jc_*] \
  [port_names odtu_rsp_valid] [port_names odtu_rsp_trib*] [port_names odtu_rsp_data*]]
place_pin_row $odtu east [expr {$die_height / 2 - ([llength $odtu] - 1) * 1.26 / 2}] 1.26

# north edge
set west_strip [expr {($core_left + $field_left) / 2}]
set east_strip [expr {($field_right + $core_right) / 2}]
set field_middle [expr {($field_left + $field_right) / 2}]
place_pin_row {sdh_clk sdh_rst_n} north $west_strip 4.8
place_pin_row {core_clk core_rst_n} north $east_strip 4.8
set apb [concat pclk presetn [port_names apb_*]]
place_pin_row $apb north [expr {$field_middle - ([llength $apb] - 1) * 1.44 / 2}] 1.44
set test [concat test_mode scan_en [port_names scan_in*] [port_names scan_out*]]
place_pin_row $test north [expr {($field_left + $field_middle) / 2}] 1.44
