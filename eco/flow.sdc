source $::env(PIM_ROOT)/eco/func.sdc

# test pins
# the flow leaves test_mode and scan_en free, so that the shift paths and the reset
# bypass are timed at the functional clocks and get hold repair
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# test_mode and scan_en settle long before a test clock edge, so they get the whole period
# and repair leaves their trees alone. The scan ports get zero delays only so that the timer
# sees them constrained; their setup bound is the functional file's set_max_delay.
# The functional file's hold exceptions on the scan ports are taken back, because shift mode
# checks hold from scan_in and to scan_out with zero minimum delay, and only the flow can
# repair it.
set test_ports [get_ports {test_mode scan_en}]
set scan_in_ports [get_ports scan_in*]
set scan_out_ports [get_ports scan_out*]
foreach clock {core_clk sdh_clk pclk} {
  set_input_delay {*}[at_mean_arrival $clock] -max 0 $test_ports -add_delay
  set_input_delay {*}[at_mean_arrival $clock] -min 0 $test_ports -add_delay
  set_input_delay {*}[at_mean_arrival $clock] 0 $scan_in_ports -add_delay
  set_output_delay {*}[at_mean_arrival $clock] 0 $scan_out_ports -add_delay
}
unset_path_exceptions -hold -from $scan_in_ports
unset_path_exceptions -hold -to $scan_out_ports
