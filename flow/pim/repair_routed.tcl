# post-route repair of the finished block
# slew, capacitance, setup and hold are repaired against the parasitics that sign-off
# extracted from the routed wires, since the estimate of global routing left nets of up to
# 520 fF and 3.3 ns of slew; only the nets of new, moved or resized cells are routed again
set block [ord::get_db_block]
read_spef -corner slow $::env(PIM_SPEF_SLOW)
read_spef -corner fast $::env(PIM_SPEF_FAST)
set_propagated_clock [all_clocks]
foreach inst [$block getInsts] {
  set ::placed_before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# new nets are routed only where the router sees them made after this point
global_route -start_incremental

# clock balance on the routed wires
# the balance before routing reads estimated wires, and long trunk wires come out faster
# once routed on metal4 and metal5 (signoff-3: the express trunk's pass-through exit
# registers 0.37 ns before the mean at the slow corner). A root whose sinks arrive more
# than 0.1 ns before the mean of their clock gets a chain of buf_2 at its input.
source $::env(PIM_FLOW)/lib/clock.tcl
# the arrival query needs a timed graph, or it crashes (signal 11)
report_worst_slack -max
set delay_cell [[ord::get_db] findMaster sg13g2_buf_2]
set delay_step 0.105
set roots {}
set arrivals {}
foreach inst [$block getInsts] {
  if {![is_clock_root $inst]} continue
  set values [sink_latencies $inst]
  if {![llength $values]} continue
  set clock [clock_port $inst]
  dict lappend roots $clock [list $inst [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  dict lappend arrivals $clock {*}$values
}
set added 0
set inserted 0
dict for {clock list} $roots {
  set values [dict get $arrivals $clock]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  foreach entry $list {
    lassign $entry inst latency
    set count [expr {int(($mean - $latency) / $delay_step + 0.5)}]
    if {$mean - $latency <= 0.1 || $count < 1} continue
    set pin [input_pin $inst]
    set net [$pin getNet]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      # a later round finds the names of the earlier ones taken
      set name ${clock}_routed_delay[incr added]
      while {[$block findNet $name] ne "NULL"} {
        set name ${clock}_routed_delay[incr added]
      }
      set delay [odb::dbInst_create $block $delay_cell ${name}_buf]
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set output [odb::dbNet_create $block $name]
      $output setSigType CLOCK
      [$delay findITerm A] connect $net
      [$delay findITerm X] connect $output
      set net $output
    }
    $pin disconnect
    $pin connect $net
    incr inserted $count
    puts [format "%s: %s at %.3f ns against the mean %.3f ns, %d delay cells" $clock [$inst getName] $latency $mean $count]
  }
}
puts "clock balance: $inserted delay cells"

remove_fillers

# new buffers are timed on wire-load models until the next extraction, so the smallest is
# barred until hold repair. Release-4's first round made all 33 of its buffers buf_1, and
# four of them drove 143 to 336 fF once routed (setup -0.547 ns on sign-off's parasitics).
# With buf_2 as the smallest, the same round read -0.025 ns and no pin over its capacitance
# limit (run trial-1).
set_dont_use [get_lib_cells sg13g2_buf_1]

# the margins cover the change in the parasitics of the nets that are routed again, which
# left macro pins up to 14% over their slew limit after a round without them
repair_design -slew_margin 20 -cap_margin 20 -verbose
# buffers are not removed, since a removed buffer merges two nets whose wires stay behind.
# The margin covers the nets routed again, which the repair sees only as wire-load
# estimates: signoff-3's second round ended at +0.047 ns in its own view and at -0.069 ns
# at sign-off.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -verbose
# hold buffers drive short nets beside their loads
unset_dont_use [get_lib_cells sg13g2_buf_1]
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
# one antenna round left 3 nets over the ratio in signoff-3's second round. The rounds
# stop on the checker's count, since repair_antennas reports success even with nothing
# to repair (signoff-4 routed three rounds too many).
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

# fillers and supply pins of the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
