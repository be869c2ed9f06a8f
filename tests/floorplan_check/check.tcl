set root $::env(PIM_ROOT)
set results $root/build/pim/base/results/ihp-sg13g2/pim/base
set odb_path [expr {[info exists ::env(PIM_ODB)] ? $::env(PIM_ODB) : "$results/3_3_place_gp.odb"}]
set config_path [expr {[info exists ::env(PIM_CONFIG)] ? $::env(PIM_CONFIG) : "$root/flow/pim/config.mk"}]
set stat_path [expr {[info exists ::env(PIM_SYNTH_STAT)] ? $::env(PIM_SYNTH_STAT) : "$root/build/pim/base/reports/ihp-sg13g2/pim/base/synth_stat.txt"}]
set revision [expr {[info exists ::env(PIM_REVISION)] ? $::env(PIM_REVISION) : "base"}]
if {$revision ni {base eco}} {
  puts "FAIL revision $revision is neither base nor eco"
  exit 1
}

read_db $odb_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {name problems} {
  if {[llength $problems]} {
    incr ::failed
    puts "FAIL $name"
    foreach problem [lrange $problems 0 9] {
      puts "     $problem"
    }
  } else {
    incr ::passed
    puts "PASS $name"
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# flow settings
set stream [open $config_path]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    set setting($key) $value
  }
}
close $stream
set problems {}
foreach {key expected} {CORE_UTILIZATION 52 CORE_ASPECT_RATIO 0.625 MAX_ROUTING_LAYER Metal5} {
  if {![info exists setting($key)] || $setting($key) ne $expected} {
    lappend problems "$key is [expr {[info exists setting($key)] ? $setting($key) : {unset}}], expected $expected"
  }
}
if {![info exists setting(MIN_ROUTING_LAYER)] || $setting(MIN_ROUTING_LAYER) ni {Metal1 Metal2}} {
  lappend problems "MIN_ROUTING_LAYER must be Metal1 or Metal2"
}
if {![info exists setting(POST_FLOORPLAN_TCL)] || ![string match */scan.tcl $setting(POST_FLOORPLAN_TCL)]} {
  lappend problems "scan.tcl is not the post-floorplan step"
}
result settings $problems

# starting utilization
set problems {}
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set chip_area 0
set buffer_area 0
set stream [open $stat_path]
while {[gets $stream line] >= 0} {
  if {[regexp {Chip area for module '\\?pim': ([0-9.eE+]+)} $line -> area]} {
    set chip_area $area
  } elseif {[regexp {^\s*\d+\s+([0-9.eE+]+)\s+sg13g2_buf_\d+\s*$} $line -> area]} {
    set buffer_area [expr {$buffer_area + $area}]
  }
}
close $stream
set utilization [expr {100.0 * ($chip_area - $buffer_area) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "     start utilization %.1f%%, aspect %.3f" $utilization $aspect]
if {$utilization < 50.0 || $utilization > 54.0} {
  lappend problems [format "utilization %.1f%% is not within 2 points of 52%%" $utilization]
}
if {abs($aspect - 1.6) > 0.05} {
  lappend problems [format "aspect %.3f is not 1.6" $aspect]
}
result utilization $problems

# macro field
set problems {}
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr count
  if {![regexp {u_bank(\d)_word(\d)} [$inst getName] -> bank word]} {
    lappend problems "macro [$inst getName] has no bank and word"
    continue
  }
  set macro($bank,$word) $inst
}
if {$count != 16} {
  lappend problems "$count macros, expected 16"
}
set field_left 1e9
set field_right -1e9
for {set bank 0} {$bank < 4} {incr bank} {
  set lows {}
  set highs {}
  foreach {lower upper} {0 1 2 3} {
    if {![info exists macro($bank,$lower)] || ![info exists macro($bank,$upper)]} {
      lappend problems "bank $bank lacks word $lower or $upper"
      continue
    }
    set low_box [$macro($bank,$lower) getBBox]
    set high_box [$macro($bank,$upper) getBBox]
    if {[$macro($bank,$lower) getOrient] ne "MX"} {
      lappend problems "bank $bank word $lower is [$macro($bank,$lower) getOrient], expected MX with pins up"
    }
    if {[$macro($bank,$upper) getOrient] ne "R0"} {
      lappend problems "bank $bank word $upper is [$macro($bank,$upper) getOrient], expected R0 with pins down"
    }
    set channel [microns [expr {[$high_box yMin] - [$low_box yMax]}]]
    if {abs($channel - 80.0) > 0.5 || [$low_box xMin] != [$high_box xMin]} {
      lappend problems [format "bank %d words %d and %d do not face each other across an 80 um channel (%.2f um)" \
        $bank $lower $upper $channel]
    }
    lappend lows [microns [$low_box yMin]]
    lappend highs [microns [$high_box yMax]]
    set field_left [expr {min($field_left, [microns [$low_box xMin]])}]
    set field_right [expr {max($field_right, [microns [$low_box xMax]])}]
  }
  if {[llength $lows]} {
    set bank_low($bank) [tcl::mathfunc::min {*}$lows]
    set bank_high($bank) [tcl::mathfunc::max {*}$highs]
  }
}
for {set bank 0} {$bank < 3} {incr bank} {
  set next [expr {$bank + 1}]
  if {[info exists bank_high($bank)] && [info exists bank_low($next)] && $bank_low($next) <= $bank_high($bank)} {
    lappend problems "bank $next is not north of bank $bank"
  }
}
result macros $problems

# keep-outs
set problems {}
proc covered {x0 y0 x1 y1} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[microns [$box xMin]] <= $x0 + 0.01 && [microns [$box yMin]] <= $y0 + 0.01 &&
        [microns [$box xMax]] >= $x1 - 0.01 && [microns [$box yMax]] >= $y1 - 0.01} {
      return 1
    }
  }
  return 0
}
for {set bank 0} {$bank < 3} {incr bank} {
  set next [expr {$bank + 1}]
  if {![info exists bank_high($bank)] || ![info exists bank_low($next)]} continue
  if {![covered $field_left $bank_high($bank) $field_right $bank_low($next)]} {
    lappend problems [format "back gap between banks %d and %d (%.1f to %.1f um) has no hard blockage" \
      $bank $next $bank_high($bank) $bank_low($next)]
  }
}
foreach key [array names macro] {
  lassign [split $key ,] bank word
  if {$word > 1 || ![info exists macro($bank,[expr {$word + 2}])]} continue
  set west [$macro($key) getBBox]
  set east [$macro($bank,[expr {$word + 2}]) getBBox]
  if {![covered [microns [$west xMax]] [microns [$west yMin]] [microns [$east xMin]] [microns [$west yMax]]]} {
    lappend problems "column gap beside bank $bank word $word has no hard blockage"
  }
}
result keep-outs $problems

# metal5 over banks 0 and 1
# a track is free when no supply shape comes within a wire's spacing of it anywhere across
# the field, since the pass-through bus crosses the field on one track each
set problems {}
if {[info exists bank_low(0)] && [info exists bank_high(1)]} {
  set low [expr {round($bank_low(0) * $dbu)}]
  set high [expr {round($bank_high(1) * $dbu)}]
  set left [expr {round($field_left * $dbu)}]
  set right [expr {round($field_right * $dbu)}]
  set reach [expr {round(0.31 * $dbu)}]
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal5"} continue
        if {[$shape xMax] <= $left || [$shape xMin] >= $right || [$shape yMax] <= $low || [$shape yMin] >= $high} continue
        lappend blocked [list [expr {[$shape yMin] - $reach}] [expr {[$shape yMax] + $reach}]]
      }
    }
  }
  set pitch [expr {round(0.42 * $dbu)}]
  set tracks 0
  set free 0
  set blocked [lsort -integer -index 0 $blocked]
  set next 0
  for {set y [expr {($low / $pitch + 1) * $pitch}]} {$y < $high} {incr y $pitch} {
    incr tracks
    set hit 0
    foreach interval [lrange $blocked $next end] {
      lassign $interval from to
      if {$from > $y} break
      if {$to >= $y} { set hit 1; break }
    }
    while {$next < [llength $blocked] && [lindex $blocked $next 1] < $y} { incr next }
    if {!$hit} { incr free }
  }
  set share [expr {100.0 * $free / max($tracks, 1)}]
  puts [format "     %d of %d metal5 tracks over banks 0 and 1 free (%.0f%%)" $free $tracks $share]
  if {$share < 60.0} {
    lappend problems [format "only %.0f%% of the metal5 tracks over banks 0 and 1 are free" $share]
  }
}
result metal5-free $problems

# pins
set problems {}
set die [$block getDieArea]
set die_height [microns [$die dy]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend problems "$name is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    lappend problems "$name is on $layer"
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge none
  if {[$box xMin] == [$die xMin]} { set edge west }
  if {[$box xMax] == [$die xMax]} { set edge east }
  if {[$box yMax] == [$die yMax]} { set edge north }
  if {[$box yMin] == [$die yMin]} { set edge south }
  set pin_edge($name) $edge
  set pin_x($name) $x
  set pin_y($name) $y
}
proc expect_edge {pattern edge} {
  upvar problems problems pin_edge pin_edge
  set found 0
  foreach name [array names pin_edge $pattern] {
    incr found
    if {$pin_edge($name) ne $edge} {
      lappend problems "$name is on the $pin_edge($name) edge, expected $edge"
    }
  }
  if {!$found} {
    lappend problems "no pin matches $pattern"
  }
}
# the ECO revision moves egr_out to the south edge
set exit_edge [expr {$revision eq "eco" ? "south" : "west"}]
foreach {pattern edge} [list \
  stm0_* west stm1_* west egr_out* $exit_edge odtu_* east egr_in* east apb_* north \
  core_clk north sdh_clk north pclk north core_rst_n north sdh_rst_n north presetn north \
  test_mode north scan_en north scan_in* north scan_out* north \
] {
  expect_edge $pattern $edge
}
proc y_range {pattern} {
  upvar pin_y pin_y
  set values {}
  foreach name [array names pin_y $pattern] {
    lappend values $pin_y($name)
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
if {[info exists bank_low(0)] && [info exists bank_high(3)]} {
  lassign [y_range stm0_*] low high
  if {$low < $bank_low(0) || $high > $bank_high(1)} {
    lappend problems "stm0_ pins are not beside banks 0 and 1"
  }
  set stm0_low $low
  lassign [y_range stm1_*] low high
  if {$low < $bank_low(2) || $high > $bank_high(3)} {
    lappend problems "stm1_ pins are not beside banks 2 and 3"
  }
  if {$revision eq "base"} {
    lassign [y_range egr_out*] low high
    if {$high >= $stm0_low} {
      lappend problems "egr_out pins are not below the stm0_ pins"
    }
  }
}
if {$revision eq "eco"} {
  set previous -1
  foreach name [lsort -dictionary [array names pin_x egr_out*]] {
    if {$pin_x($name) >= [microns [$die dx]] / 2} {
      lappend problems [format "%s at x = %.2f um is not in the west half of the south edge" $name $pin_x($name)]
    }
    if {$pin_x($name) <= $previous} {
      lappend problems "$name is not east of the bit before it"
    }
    set previous $pin_x($name)
  }
}
lassign [y_range odtu_*] low high
if {$low < $die_height / 4 || $high > 3 * $die_height / 4} {
  lappend problems [format "odtu pins span %.0f to %.0f um, outside the middle half of the east edge" $low $high]
}
set odtu_low $low
lassign [y_range egr_in*] low high
if {$high >= $odtu_low || $high > $die_height / 3} {
  lappend problems "egr_in pins are not low on the east edge"
}
result pins $problems

# scan
set problems {}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops [$inst getName]
  }
}
puts "     $scan_flops scan flops"
if {!$scan_flops} {
  lappend problems "no scan flops"
}
foreach name [lrange $plain_flops 0 4] {
  lappend problems "$name is not a scan flop"
}
result scan-flops $problems

set problems {}
set chains 0
set lengths {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set nets [list [$bterm getNet]]
  set length 0
  set visited [dict create]
  # a chain passes buffers and lockup latches between its flops
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $visited [$inst getName]]} continue
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        incr length
        set output [$inst findITerm Q]
      } elseif {$pin eq "D" && [$master findMTerm GATE_N] ne "NULL"} {
        set output [$inst findITerm Q]
      } elseif {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_dly* [$master getName]]} {
        set output [$inst findITerm X]
      } else {
        continue
      }
      dict set visited [$inst getName] 1
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  if {$length} {
    incr chains
    lappend lengths $length
  }
}
if {!$chains} {
  lappend problems "no scan input drives a scan flop, so the chains are not stitched"
} else {
  puts "     chain lengths $lengths"
  if {$chains != 8} {
    lappend problems "$chains chains, expected 8"
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest > 1.1 * $shortest} {
    lappend problems "chain lengths $shortest to $longest differ by more than 10%"
  }
}
result chains $problems

# routing layers
# the flow's layer settings are held above; the wires of a routed block are judged by
# sign-off's routing check, which allows no signal above Metal5

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
