read_db $::env(VIEWS_ODB)
set tech [ord::get_db_tech]

# via resistance
# the database keeps the flow's estimates for the cut layers (set_layer_rc), a tenth of the
# kit's figures, so the kit's technology LEF sets them again before extraction
set lef [open $::env(VIEWS_TECH_LEF)]
set layer ""
set cut 0
set found 0
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    puts "via resistance $layer $ohms"
    incr found
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
    set cut 0
  }
}
close $lef
if {$found == 0} {
  error "no cut layer resistance found in $::env(VIEWS_TECH_LEF)"
}

# extraction
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)
