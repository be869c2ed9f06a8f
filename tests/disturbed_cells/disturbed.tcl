set root [file normalize [file dirname [info script]]/../..]
set base_path [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "$root/build/pim/repaired/results/ihp-sg13g2/pim/base/6_final.odb"}]
set eco_path [expr {[info exists ::env(PIM_ODB)] ? $::env(PIM_ODB) : "$root/build/pim/eco/results/ihp-sg13g2/pim/base/6_final.odb"}]
set limit [expr {[info exists ::env(DISTURBED_LIMIT)] ? $::env(DISTURBED_LIMIT) : 4.0}]

foreach path [list $base_path $eco_path] {
  if {![file exists $path]} {
    puts "FAIL disturbed: no database at $path"
    exit 1
  }
}
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_path
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $eco_path
set base [[$base_db getChip] getBlock]
set eco [[$eco_db getChip] getBlock]

# fill, decap, taps and antenna diodes are left out: fill is taken out and put back in
# every round, and diodes are placed by the router's antenna repair beside the gates it
# protects, so neither says anything about the logic that moved
proc counted {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    return 0
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return 0
  }
  return [expr {![string match *decap* [$master getName]] && ![string match *fill* [$master getName]]}]
}

proc flop {inst} {
  return [expr {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"}]
}

# base cells
set base_count 0
foreach inst [$base getInsts] {
  if {![counted $inst]} continue
  incr base_count
  set before([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
if {!$base_count} {
  puts "FAIL disturbed: the base has no standard cells"
  exit 1
}

# added, moved and resized
set added {}
set moved {}
set resized {}
foreach inst [$eco getInsts] {
  if {![counted $inst]} continue
  set name [$inst getName]
  if {![info exists before($name)]} {
    lappend added $inst
    continue
  }
  lassign $before($name) location orient master
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $inst
  } elseif {$master ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
  unset before($name)
}
set removed [array size before]

# a resized cell is counted with the moved ones, since its layout changed too
set disturbed [expr {[llength $added] + [llength $moved] + [llength $resized]}]
set share [expr {100.0 * $disturbed / $base_count}]
puts [format "     base %d standard cells; %d added, %d moved, %d resized in place, %d removed" \
  $base_count [llength $added] [llength $moved] [llength $resized] $removed]
set failed 0
if {$share > $limit} {
  incr failed
  puts [format "FAIL share: %d of %d cells disturbed (%.2f%%), over %.2f%%" $disturbed $base_count $share $limit]
} else {
  puts [format "PASS share: %d of %d cells disturbed (%.2f%%), limit %.2f%%" $disturbed $base_count $share $limit]
}

# clock leaves of the base
# a leaf net is a clock net of the base that drives the clock pin of a flop
set leaves [dict create]
foreach inst [$base getInsts] {
  if {![flop $inst]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict set leaves [$net getName] 1
  }
}

# flops on the revision's chains, walked from each scan input through buffers, delay cells
# and lockup latches
set on_chain [dict create]
foreach bterm [$eco getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $on_chain [$inst getName]]} continue
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [$master findMTerm GATE_N] ne "NULL")} {
        set output [$inst findITerm Q]
      } elseif {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_dly* [$master getName]]} {
        set output [$inst findITerm X]
      } else {
        continue
      }
      dict set on_chain [$inst getName] 1
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# new and moved flops
set problems {}
set flops 0
foreach inst [concat $added $moved $resized] {
  if {![flop $inst]} continue
  incr flops
  set name [$inst getName]
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![dict exists $leaves [$net getName]]} {
    lappend problems "$name is clocked from [expr {$net eq "NULL" ? "nothing" : [$net getName]}], no clock leaf of the base"
  }
  if {[$inst findITerm SCD] eq "NULL" || ![dict exists $on_chain $name]} {
    lappend problems "$name is on no scan chain"
  }
}
if {[llength $problems]} {
  incr failed
  puts "FAIL flops: [llength $problems] faults among $flops new, moved or resized flops"
  foreach problem [lrange $problems 0 9] {
    puts "     $problem"
  }
} else {
  puts "PASS flops: $flops new, moved or resized flops, each on a clock leaf of the base and a scan chain"
}

exit [expr {$failed ? 1 : 0}]
