# branch balance
# the tree builder balances each gated net on its own and the placed branches differ
# in length, so every branch root is delayed by a chain of small buffers until the
# mean latency of its sinks (slow corner, placement parasitics) meets the latest root
# of its clock
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(PIM_FLOW)/lib/clock.tcl

# trunk nodes and roots below a net, through delay buffers added before
proc tree_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *_delay*_buf [$inst getName]]} {
      lappend children {*}[tree_children [output_net $inst]]
    } elseif {[dict exists $::role $inst]} {
      lappend children $inst
    }
  }
  return $children
}

proc least_deficit {inst} {
  if {[dict get $::role $inst] eq "root"} {
    set least [expr {[dict exists $::deficit $inst] ? [dict get $::deficit $inst] : ""}]
  } else {
    set least ""
    foreach child [tree_children [output_net $inst]] {
      set value [least_deficit $child]
      if {$value ne "" && ($least eq "" || $value < $least)} {
        set least $value
      }
    }
  }
  dict set ::least $inst $least
  return $least
}

# a trunk node takes the delay that all roots below it need, and a root the rest
# the first cell of a chain copies the buffer that it feeds, because a lighter load
# on the trunk would speed up the other branches and move the target
proc pad {clock inst above} {
  set need [expr {[dict get $::least $inst] - $above}]
  set root [expr {[dict get $::role $inst] eq "root"}]
  if {$::first} {
    set count [expr {int(0.8 * $need / $::step)}]
  } else {
    set count [expr {int($need / $::step + ($root ? 0.5 : 0.0))}]
  }
  if {$count > 0} {
    set block [ord::get_db_block]
    set pin [input_pin $inst]
    set net [$pin getNet]
    set first [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? [$inst getMaster] : $::delay_cell}]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set name ${clock}_delay[incr ::added]
      set delay [odb::dbInst_create $block [expr {$index ? $::delay_cell : $first}] ${name}_buf]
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
  }
  set above [expr {$above + max($count, 0) * $::step}]
  if {$root} {
    dict set ::path_cells $inst [expr {round($above / $::step)}]
  } else {
    foreach child [tree_children [output_net $inst]] {
      if {[dict get $::least $child] ne ""} {
        pad $clock $child $above
      }
    }
  }
}

# roots and trunk nodes
set block [ord::get_db_block]
set clocks [lmap clock [all_clocks] {get_name $clock}]
set ::role {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_clock_root $inst]} {
    dict set ::role $inst root
  } elseif {[string match *_buf $name] && ![regexp {_(leaf|delay)[0-9]+_buf$} $name]} {
    foreach clock $clocks {
      if {[string match ${clock}_* $name]} {
        dict set ::role $inst node
      }
    }
  }
}

# the first pass fills four fifths of each deficit with an assumed buffer delay,
# and each later pass takes the delay measured on the pass before
set ::delay_cell [[ord::get_db] findMaster sg13g2_buf_2]
set ::step 0.11
set ::added 0
set ::path_cells {}
set latest {}
for {set pass 0} {$pass < 4} {incr pass} {
  set latency {}
  dict for {inst role} $::role {
    if {$role eq "root"} {
      dict set latency $inst [root_latency $inst]
    }
  }
  if {[dict size $::path_cells]} {
    set gain 0.0
    set cells 0
    dict for {inst count} $::path_cells {
      if {$count > 0} {
        set gain [expr {$gain + [dict get $latency $inst] - [dict get $::previous $inst]}]
        incr cells $count
      }
    }
    if {!$cells} break
    set ::step [expr {$gain / $cells}]
  }
  set ::previous $latency
  set ::path_cells {}
  set ::first [expr {$pass == 0}]
  set before $::added
  foreach clock $clocks {
    set roots [lmap inst [dict keys $latency] {
      if {[dict get $latency $inst] eq "" || [clock_port $inst] ne $clock} continue
      set inst
    }]
    if {![dict exists $latest $clock]} {
      dict set latest $clock [lindex [lsort -real -stride 2 -index 1 -decreasing \
        [concat {*}[lmap inst $roots {list $inst [dict get $latency $inst]}]]] 0]
    }
    set target [dict get $latency [dict get $latest $clock]]
    set values [lmap inst $roots {dict get $latency $inst}]
    set ::deficit {}
    foreach inst $roots {
      dict set ::deficit $inst [expr {$target - [dict get $latency $inst]}]
    }
    puts [format "balance %s pass %d: %d roots from %.3f to %.3f ns, target %.3f ns, buffer %.3f ns" \
      $clock $pass [llength $roots] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      $target $::step]
    set ::least {}
    set top [$block findInst ${clock}_root_buf]
    least_deficit $top
    pad $clock $top 0.0
  }
  if {$::added == $before} break
  estimate_parasitics -placement
}
puts "balance: $::added delay buffers"
global_connect
detailed_placement
estimate_parasitics -placement

# constraints on the built tree
# port budgets count from the mean register arrival, which the constraints take only
# once the tree is marked as built, so they are read again before timing repair
set ::clock_tree_built 1
source $::env(PIM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
repair_timing_helper
detailed_placement
check_placement -verbose

# supply pins of new cells
global_connect
