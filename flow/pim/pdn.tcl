# column gap rows
# the row pieces left in the gap between the macro columns hold no cells, and their rails
# would put a via stack on every metal5 track across the macro field
set block [ord::get_db_block]
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < 25 * [$block getDbUnitsPerMicron]} {
    odb::dbRow_destroy $row
  }
}

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the topmetal1 stripes are the block's supply pins and topmetal2 is left to the top level;
# the rails reach topmetal1 through via stacks, because horizontal metal5 stripes in the
# strips would run parallel to the rails and leave pdngen channels it cannot repair
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# sram grid
# metal5 stripes cross the upright metal4 supply pins of every macro, one pair every 40 um,
# which still crosses each VDD! and VDDARRAY! pin in both orientations; the wide pitch keeps
# at least 60% of the metal5 tracks over banks 0 and 1 free for the pass-through bus
set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
