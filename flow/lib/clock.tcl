proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_pin {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm A]
  }
  return $pin
}

proc clock_port {inst} {
  set net [[input_pin $inst] getNet]
  while {![llength [$net getBTerms]]} {
    set net [[input_pin [[$net getFirstOutput] getInst]] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# clock pins below a net, through buffers and inverters, with their polarity
proc clock_sinks {net inverted} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set inverter [string match sg13g2_inv_* $master]
    if {$inverter || [string match sg13g2_buf_* $master]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend sinks {*}[clock_sinks $next [expr {$inverted ^ $inverter}]]
      }
    } else {
      lappend sinks [list [string map {\\ ""} [$inst getName]/[[$iterm getMTerm] getName]] $inverted]
    }
  }
  return $sinks
}

# latencies of the rising clock edge at the sinks below a root
proc sink_latencies {inst} {
  set values {}
  foreach sink [clock_sinks [output_net $inst] 0] {
    lassign $sink name inverted
    set value [get_property [get_pins $name] [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {$value ne "" && abs($value) < 1e6} {
      lappend values $value
    }
  }
  return $values
}

# mean latency of the rising clock edge at the sinks below a root
proc root_latency {inst} {
  set values [sink_latencies $inst]
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# roots are the register taps, the macro branches and the clock gates, found by the
# names that clock_tree.tcl gives them
proc is_clock_root {inst} {
  set name [$inst getName]
  return [expr {[regexp {_(tap|macro)[0-9]+_buf$} $name]
    || ([string match *_branch_*_buf $name] && ![regexp {_leaf[0-9]+_buf$} $name])
    || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}
