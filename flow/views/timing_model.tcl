set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)

# one corner per session
# with several corners loaded, the fast view takes the slow corner's clock-to-output
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# constraints without drivers and loads
# write_timing_model adds a clock port's driving cell to every arc, so the functional
# constraints are read without set_driving_cell. The top's own drivers and loads apply.
set source [open $::env(VIEWS_SDC)]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_load)\M}]
set model_sdc $out/logs/model_$corner.sdc
set file [open $model_sdc w]
puts $file [join $kept \n]
close $file
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name pim_$corner -cell_name pim $out/logs/model_$corner.lib

# supply pins
# the model lists VDD and VSS as signal inputs without arcs, so they are taken out and left
# to the abstract
set file [open $out/logs/model_$corner.lib]
set text [read $file]
close $file
set removed [regsub -all {\n *pin\("(VDD|VSS)"\) \{[^{}]*\}} $text {} text]
if {$removed != 2} {
  error "model_$corner.lib: $removed supply pins found, expected VDD and VSS"
}
set file [open $out/pim_$corner.lib w]
puts -nonewline $file $text
close $file
