source $::env(PIM_ROOT)/constraints/func.sdc

# test pins
# the flow leaves test_mode and scan_en free, so that the shift paths and the reset
# bypass are timed at the functional clocks and get hold repair
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# scan chains
# test_mode and scan_en settle long before a test clock edge, so they get the whole period
# and repair leaves their trees alone
set test_ports [get_ports {test_mode scan_en}]
set_input_delay {*}[at_mean_arrival core_clk] -max 0 $test_ports
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $test_ports
set scan_in_ports [get_ports scan_in*]
set scan_out_ports [get_ports scan_out*]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.40 * $core_period}] $scan_in_ports
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $scan_in_ports
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {0.40 * $core_period}] $scan_out_ports
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $scan_out_ports
foreach clock {sdh_clk pclk} {
  set_input_delay {*}[at_mean_arrival $clock] -max 0 $test_ports -add_delay
  set_input_delay {*}[at_mean_arrival $clock] -min 0 $test_ports -add_delay
  set_input_delay {*}[at_mean_arrival $clock] -max [expr {0.40 * $core_period}] $scan_in_ports -add_delay
  set_input_delay {*}[at_mean_arrival $clock] -min 0 $scan_in_ports -add_delay
  set_output_delay {*}[at_mean_arrival $clock] -max [expr {0.40 * $core_period}] $scan_out_ports -add_delay
  set_output_delay {*}[at_mean_arrival $clock] -min 0 $scan_out_ports -add_delay
}
