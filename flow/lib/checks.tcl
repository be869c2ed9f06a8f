proc check_sdc_names {sdc} {
  set log [file join $::env(TMPDIR) sdc_read_[pid].log]
  tee -quiet -file $log [list read_sdc $sdc]
  set failures 0
  set stream [open $log]
  while {[gets $stream line] >= 0} {
    if {[regexp {not found|matches nothing|no valid objects} $line]} {
      puts "sdc: $line"
      incr failures
    }
  }
  close $stream
  file delete $log
  return $failures
}

proc check_endpoints {} {
  set log [file join $::env(TMPDIR) check_setup_[pid].log]
  tee -quiet -file $log {check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay}
  set stream [open $log]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  file delete $log
  foreach line [lrange $lines 0 19] {
    puts "endpoints: $line"
  }
  return [llength [lsearch -all -regexp $lines {^Warning}]]
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set failures 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      puts "macro $name is not fixed ([$inst getPlacementStatus])"
      incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr failures
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr failures
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr failures
      }
    }
  }
  return $failures
}

proc check_supplies {} {
  set failures 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr failures
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      puts "grid $net: $message"
      incr failures
    }
  }
  return $failures
}
