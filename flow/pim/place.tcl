source $::env(PIM_FLOW)/lib/place.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# pass-through registers
# each stage is registered at its pins: the entry stage beside egr_in low on the east edge,
# the exit stage in the south-west corner, within reach of both the west edge exit and the
# south edge exit of the ECO revision. The registers are set in rows by bit, five to a row,
# and fixed before the placer starts.
set site [[lindex [$block getRows] 0] getSite]
set row_step [$site getHeight]
set column_step [expr {52 * [$site getWidth]}]
foreach {pattern direction start} [list \
    egr_in* input [expr {[$core xMax] - 6 * $column_step}] \
    egr_out* output [expr {[$core xMin] + 21 * [$site getWidth]}]] {
  set index 0
  foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {![string match $pattern $name]} continue
    set register NULL
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
        set register [$iterm getInst]
      }
    }
    if {$register eq "NULL" || ![[$register getMaster] isSequential]} {
      error "port $name is not registered at the pin"
    }
    fix_cell $register [expr {$start + ($index % 5) * $column_step}] [expr {[$core yMin] + ($index / 5) * $row_step}]
    incr index
  }
  puts "$index $pattern registers fixed at their pins"
}

# capture flops
# each read data pin is captured in the second row of its channel, straight across from the
# pin, since the read leaves under 1 ns for the wire and every clock effect; the first row
# is left for the buffers and ties at the other macro pins. The flops stay within their
# macro's width, since the strips beside the field are kept free, and the few at each end
# shift inward along the row to make room.
set count 0
set site_width [$site getWidth]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set rows_below [expr {([$box yMin] - [$core yMin]) / $row_step}]
  if {[$inst getOrient] eq "MX"} {
    set rows_above [expr {([$box yMax] - [$core yMin] + $row_step - 1) / $row_step}]
    set y [expr {[$core yMin] + ($rows_above + 1) * $row_step}]
  } else {
    set y [expr {[$core yMin] + ($rows_below - 2) * $row_step}]
  }
  set wanted {}
  foreach iterm [$inst getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {![$load isInputSignal] || ![[$flop getMaster] isSequential]} continue
      set width [[$flop getMaster] getWidth]
      set x [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
      lappend wanted [list $flop $x $width]
    }
  }
  set wanted [lsort -integer -index 1 $wanted]
  set low [expr {[$core xMin] + (([$box xMin] - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
  set placed {}
  foreach entry $wanted {
    lassign $entry flop x width
    set x [expr {max($x, $low)}]
    lappend placed [list $flop $x $width]
    set low [expr {$x + $width}]
  }
  set high [expr {[$core xMin] + (([$box xMax] - [$core xMin]) / $site_width) * $site_width}]
  foreach entry [lreverse $placed] {
    lassign $entry flop x width
    set x [expr {min($x, $high - $width)}]
    fix_cell $flop $x $y
    set high $x
    incr count
  }
}
puts "$count capture flops fixed beside their read data pins"

# channel ends
# each channel has its bank's falling-edge write registers at its west end and the read
# address registers at its east end; both are fixed there so that the wide store nets run
# straight along their own channel
set end_length [expr {100 * $dbu}]
set transport_length [expr {180 * $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {u_bank(\d)_word(\d)} [$inst getName] -> bank word
  set box [$inst getBBox]
  if {$word % 2 == 0} {
    set channel_bottom($bank) [$box yMax]
  } else {
    set channel_top($bank) [$box yMin]
  }
  if {$bank == 0 && $word % 2 == 0} {
    set field_bottom [$box yMin]
  }
  if {$word < 2} {
    set field_west [$box xMin]
  } else {
    set field_east [$box xMax]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^A_(DIN|ADDR|MEN|WEN)} $pin]} {
      set side west
    } elseif {[regexp {^B_(ADDR|MEN|REN)} $pin]} {
      set side east
    } else {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set register [$driver getInst]
      if {![[$register getMaster] isSequential]} {
        puts "note: $pin of [$inst getName] is driven by [$register getName], not a register"
        continue
      }
      # synthesis merges the address registers that two banks share; such a register
      # stays with the first bank that claims it
      if {[info exists claimed([$register getName])]} continue
      set claimed([$register getName]) $bank
      set port_register($bank,$side,[$register getName]) $register
    }
  }
}
for {set bank 0} {$bank < 4} {incr bank} {
  set inner_bottom [expr {$channel_bottom($bank) + 4 * $row_step}]
  set inner_top [expr {$channel_top($bank) - 4 * $row_step}]
  foreach side {west east} {
    set registers [lmap key [lsort -dictionary [array names port_register $bank,$side,*]] {set port_register($key)}]
    if {$side eq "west"} {
      fix_cells_in_box $registers $field_west $inner_bottom [expr {$field_west + $end_length}] $inner_top
    } else {
      fix_cells_in_box $registers [expr {$field_east - $end_length}] $inner_bottom $field_east $inner_top
    }
    puts "bank $bank: [llength $registers] $side port registers fixed at the channel end"
  }

  # transport registers
  # the read data of each bank is registered again where its channel meets the east strip,
  # in rows across the channel mouth
  set transport {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *u_bank${bank}_word* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      foreach capture [[$iterm getNet] getITerms] {
        if {![$capture isInputSignal] || ![[[$capture getInst] getMaster] isSequential]} continue
        foreach load [[[[$capture getInst] findITerm Q] getNet] getITerms] {
          if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
            lappend transport [$load getInst]
          }
        }
      }
    }
  }
  set transport [lsort -unique $transport]
  # the box keeps clear of the capture flops that overhang the last macro pins
  set mouth_west [expr {$field_east + 20 * $dbu}]
  fix_cells_in_box $transport $mouth_west [expr {$channel_bottom($bank) + $row_step}] \
    [expr {$mouth_west + $transport_length}] [expr {$channel_top($bank) - $row_step}]
  puts "bank $bank: [llength $transport] transport registers fixed at the channel mouth"

  # channel middle
  # only the capture flops, the tie cells of the macro pins and the repeaters of the long
  # store nets belong between the channel ends, in four rows along each macro; logic
  # placed there joins neighbouring channels across the macros, where no vertical track
  # is free
  create_blockage -region [list [expr {double($field_west + $end_length) / $dbu}] [expr {double($inner_bottom) / $dbu}] \
    [expr {double($field_east - $end_length) / $dbu}] [expr {double($inner_top) / $dbu}]]
}

# south band
# the band under the macro field leads nowhere but into the lowest channel, so it is kept
# free; the pass-through bus crosses above it on metal5
create_blockage -region [list [expr {double($field_west) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double($field_east) / $dbu}] [expr {double($field_bottom) / $dbu}]]
