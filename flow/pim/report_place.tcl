set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist

# slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram}_slow_1p08V_125C.lib
read_db $::env(PIM_ODB)
read_sdc $::env(PIM_ROOT)/constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# the first output on a path is the launching register's own
proc path_levels {path} {
  set outputs 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr outputs
    }
  }
  return [expr {$outputs - 1}]
}

proc path_line {label path} {
  if {$path eq ""} {
    return [format "%-12s no path" $label]
  }
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  format "%-12s slack %7.3f  arrival %6.3f  levels %2d  %s -> %s" $label \
    [get_property $path slack] $arrival [path_levels $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# slack per clock
# each search frees the paths of the one before, so every figure is read at once
puts "group        setup wns   setup tns   failing   hold wns"
foreach clock {core_clk sdh_clk pclk {path delay}} {
  set worst [find_timing_paths -path_group [list $clock] -path_delay max]
  set setup_wns [expr {$worst eq "" ? "-" : [get_property $worst slack]}]
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_group [list $clock] -group_path_count 100000 -endpoint_path_count 1 \
      -path_delay max -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
  }
  set worst [find_timing_paths -path_group [list $clock] -path_delay min]
  set hold_wns [expr {$worst eq "" ? "-" : [format %.3f [get_property $worst slack]]}]
  puts [format "%-12s %9.3f %11.3f %9d %10s" $clock $setup_wns $tns $failing $hold_wns]
}
puts ""

# worst paths
foreach clock {core_clk sdh_clk pclk {path delay}} {
  foreach path [find_timing_paths -path_group [list $clock] -group_path_count 5 -endpoint_path_count 1 -path_delay max] {
    puts [path_line $clock $path]
  }
}
puts ""

# one-cycle loop and sram read
set state [get_cells -quiet *u_rdctl*]
if {[llength $state]} {
  puts [path_line loop [find_timing_paths -from $state -to $state -path_delay max]]
}
puts [path_line sram_read [find_timing_paths -from [get_pins */B_CLK] -path_delay max]]
if {[llength $state]} {
  report_checks -path_delay max -from $state -to $state -format full_clock_expanded -fields {fanout cap slew} -digits 3
}
report_checks -path_delay max -from [get_pins */B_CLK] -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3

# capture distance
# each read data pin should reach its capture flop within about 50 um; buffers on the way
# are followed to the flop
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set distances {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[[$cell getMaster] isSequential]} {
          lassign [$cell getLocation] x y
          lappend distances [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        } elseif {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
          lappend nets [[$cell findITerm X] getNet]
        }
      }
    }
  }
}
set far [llength [lsearch -all -exact [lmap distance $distances {expr {$distance > 50.0}}] 1]]
puts [format "capture      %d flops, farthest %.1f um, %d beyond 50 um" \
  [llength $distances] [tcl::mathfunc::max {*}$distances] $far]
