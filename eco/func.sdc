# core_clk
create_clock -name core_clk -period 7.348 [get_ports core_clk]
set_clock_uncertainty -setup 0.220 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# sdh_clk
create_clock -name sdh_clk -period 12.86 [get_ports sdh_clk]
set_clock_uncertainty -setup 0.386 [get_clocks sdh_clk]
set_clock_uncertainty -hold 0.050 [get_clocks sdh_clk]

# pclk
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.600 [get_clocks pclk]
set_clock_uncertainty -hold 0.050 [get_clocks pclk]

# test pins
# functional mode holds the reset bypass and the scan muxes in their mission setting
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# sdh streams
set sdh_period [get_property [get_clocks sdh_clk] period]
set sdh_ports [get_ports {stm0_* stm1_*}]
set_input_delay {*}[at_mean_arrival sdh_clk] -max [expr {0.45 * $sdh_period}] $sdh_ports
set_input_delay {*}[at_mean_arrival sdh_clk] -min 0 $sdh_ports

# odtu interface
# the ECO revision leaves half the core_clk period to the top level on every ODTU pin
# (specification, section ECO revision)
set core_period [get_property [get_clocks core_clk] period]
set odtu_inputs [get_ports {odtu_req_*}]
set odtu_outputs [get_ports {odtu_ready odtu_rsp_* odtu_jc_*}]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.50 * $core_period}] $odtu_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $odtu_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {0.50 * $core_period}] $odtu_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $odtu_outputs

# pass-through
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.50 * $core_period}] [get_ports egr_in*]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports egr_in*]
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {0.50 * $core_period}] [get_ports egr_out*]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports egr_out*]

# apb
set apb_period [get_property [get_clocks pclk] period]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}[at_mean_arrival pclk] -max [expr {0.40 * $apb_period}] $apb_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0 $apb_inputs
set_output_delay {*}[at_mean_arrival pclk] -max [expr {0.40 * $apb_period}] $apb_outputs
set_output_delay {*}[at_mean_arrival pclk] -min 0 $apb_outputs

# resets
# each reset is asserted asynchronously and released through its own synchronizer,
# so the pin is bounded to one core period and carries no hold check
set reset_ports [get_ports {core_rst_n sdh_rst_n presetn}]
set_max_delay 7.348 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# clock crossings
# the three clocks are asynchronous and every crossing ends in a two-flop synchronizer
# or in a register held stable by a handshake, so setup is bounded to one core period
# (the skew limit of the Gray write pointers) and hold is not checked
foreach from_clock {core_clk sdh_clk pclk} {
  foreach to_clock {core_clk sdh_clk pclk} {
    if {$from_clock eq $to_clock} continue
    set_max_delay 7.348 -ignore_clock_latency -from [get_clocks $from_clock] -to [get_clocks $to_clock]
    set_false_path -hold -from [get_clocks $from_clock] -to [get_clocks $to_clock]
  }
}

# scan ports
# functional mode holds scan_en at 0, so no flop takes scan_in and scan_out carries no
# data; the ports are bounded like asynchronous pins and carry no hold check
set scan_in_ports [get_ports scan_in*]
set scan_out_ports [get_ports scan_out*]
set_max_delay 7.348 -ignore_clock_latency -from $scan_in_ports
set_false_path -hold -from $scan_in_ports
set_max_delay 7.348 -ignore_clock_latency -to $scan_out_ports
set_false_path -hold -to $scan_out_ports
