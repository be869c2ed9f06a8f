source $::env(PIM_ROOT)/flow/lib/checks.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(PIM_ODB)

set sdc [expr {[info exists ::env(PIM_SDC)] ? $::env(PIM_SDC) : "$::env(PIM_ROOT)/constraints/flow.sdc"}]
set failed {}
if {[check_sdc_names $sdc]} { lappend failed constraints }
if {[check_endpoints]} { lappend failed endpoints }
if {[check_macros]} { lappend failed macros }
if {[check_supplies]} { lappend failed supplies }

puts "[expr {4 - [llength $failed]}] passed, [llength $failed] failed"
if {[llength $failed]} {
  puts "failed: $failed"
  exit 1
}
