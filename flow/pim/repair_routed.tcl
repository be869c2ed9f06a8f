# post-route repair of the finished block
# slew, capacitance, setup and hold are repaired against the parasitics that sign-off
# extracted from the routed wires, since the estimate of global routing left nets of up to
# 520 fF and 3.3 ns of slew; only the nets of new, moved or resized cells are routed again
set block [ord::get_db_block]
read_spef -corner slow $::env(PIM_SPEF_SLOW)
read_spef -corner fast $::env(PIM_SPEF_FAST)
set_propagated_clock [all_clocks]
remove_fillers
foreach inst [$block getInsts] {
  set ::placed_before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
# the margins cover the change in the parasitics of the nets that are routed again, which
# left macro pins up to 14% over their slew limit after a round without them
repair_design -slew_margin 20 -cap_margin 20 -verbose
# buffers are not removed, since a removed buffer merges two nets whose wires stay behind
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
check_placement

# rerouted nets
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[info exists ::placed_before($name)] && $::placed_before($name) eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $touched] nets routed again after repair"
global_route -end_incremental
set route_args [list -output_drc $::env(PIM_REPORTS)/repair_route_drc.rpt -verbose 1 -droute_end_iter 64]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas

# fillers and supply pins of the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
