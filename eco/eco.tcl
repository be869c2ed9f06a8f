set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(ECO_BASE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# base parasitics and the revision's constraints
# the constraints place their port delays at the mean clock arrival, so the parasitics that
# the base was signed off with are read first
read_spef -corner slow $::env(ECO_SPEF)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF)/fast_1p32V_m40C.spef
set ::clock_tree_built 1
read_sdc $::env(PIM_ROOT)/eco/flow.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# frozen clock tree
# repair never buffers or resizes a clock net, and the dont_touch makes sure of it
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# cells before the edits
foreach inst [$block getInsts] {
  set ::placed_before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# egr_out exit
source $::env(PIM_ROOT)/eco/pins.tcl
set moved_ports [lmap bterm [$block getBTerms] {
  if {![string match egr_out* [$bterm getName]]} continue
  $bterm getNet
}]

# timing and electrical repair
# the margins and the kept buffers follow the base's post-route repair: the nets routed
# again are seen only as estimates until the next extraction. For the same reason buf_1 is
# barred until hold repair: release-4's ECO put a buf_1 into the core reset tree, which drove
# 314 fF with 1.97 ns of slew once routed, and recovery missed by 0.730 ns.
set_dont_use [get_lib_cells sg13g2_buf_1]
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -verbose
unset_dont_use [get_lib_cells sg13g2_buf_1]
repair_timing -hold -hold_margin 0.05 -verbose

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists ::placed_before($name)] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {$::placed_before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets routed again
set touched [dict create]
foreach net $moved_ports {
  dict set touched [$net getName] $net
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[info exists ::placed_before($name)] && $::placed_before($name) eq $now} continue
  incr changed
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
puts "eco: $changed cells new, moved or resized, [dict size $touched] nets routed again"

global_route -end_incremental
set route_args [list -output_drc $::env(PIM_REPORTS)/eco_route_drc.rpt -verbose 1 -droute_end_iter 64]
detailed_route {*}$route_args
# repair_antennas reports success with nothing to repair, so the rounds follow the checker
for {set round 0} {$round < 4 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
set unrouted [lmap net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  $net getName
}]
if {[llength $unrouted]} {
  error "[llength $unrouted] nets left without wires: [lrange $unrouted 0 9]"
}

# fill and supply pins of the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(PIM_OUT)/6_1_fill.odb
write_sdc $::env(PIM_OUT)/6_1_fill.sdc
