# clocks
# scan shift runs every domain from the tester at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name sdh_clk -period 40.0 [get_ports sdh_clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.220 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# test pins
# shift mode selects the scan muxes and the reset bypass, and the tester holds every
# reset pin inactive so that no domain is cleared while its chains shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {core_rst_n sdh_rst_n presetn}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set shift_period 40.0

# scan chains
# a chain stays in one domain, so each scan port is timed against every clock and
# only the clock of its own chain finds a path
set scan_in_ports [get_ports scan_in*]
set scan_out_ports [get_ports scan_out*]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.40 * $shift_period}] $scan_in_ports
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $scan_in_ports
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {0.40 * $shift_period}] $scan_out_ports
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $scan_out_ports
foreach clock {sdh_clk pclk} {
  set_input_delay {*}[at_mean_arrival $clock] -max [expr {0.40 * $shift_period}] $scan_in_ports -add_delay
  set_input_delay {*}[at_mean_arrival $clock] -min 0 $scan_in_ports -add_delay
  set_output_delay {*}[at_mean_arrival $clock] -max [expr {0.40 * $shift_period}] $scan_out_ports -add_delay
  set_output_delay {*}[at_mean_arrival $clock] -min 0 $scan_out_ports -add_delay
}

# functional ports
# every flop takes its scan input while shifting, so the functional ports carry no data;
# they are bounded like asynchronous pins, and their hold is not checked
set functional_inputs [get_ports {stm0_* stm1_* odtu_req_* apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot* egr_in*}]
set functional_outputs [get_ports {odtu_ready odtu_rsp_* odtu_jc_* apb_prdata* apb_pready apb_pslverr egr_out*}]
set_max_delay 7.348 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 7.348 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs
