# clocks
# in shift the tester drives all three clock pins from one 25 MHz source in phase, so the
# clocks are timed together and the lockup latches between domains are timed with them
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
set shift_period [get_property [get_clocks core_clk] period]

# port groups
set scan_in_ports [get_ports scan_in*]
set scan_out_ports [get_ports scan_out*]
set functional_inputs [get_ports {stm0_* stm1_* odtu_req_* apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot* egr_in*}]
set functional_outputs [get_ports {odtu_ready odtu_rsp_* odtu_jc_* apb_prdata* apb_pready apb_pslverr egr_out*}]

# scan ports
# a chain may start or end on any of the three clocks, and the tester drives and strobes
# every chain from the same edge, so each scan port has a delay against all three. The
# falling-edge flops that lead a chain take scan_in half a period after that edge.
set scan_delay [expr {0.40 * $shift_period}]
foreach clock {core_clk sdh_clk pclk} {
  set_input_delay {*}[at_mean_arrival $clock] -max $scan_delay $scan_in_ports -add_delay
  set_input_delay {*}[at_mean_arrival $clock] -min 0 $scan_in_ports -add_delay
  set_output_delay {*}[at_mean_arrival $clock] -max $scan_delay $scan_out_ports -add_delay
  set_output_delay {*}[at_mean_arrival $clock] -min 0 $scan_out_ports -add_delay
}

# crossings
# the chains step from one clock to the next through lockup latches, and with the three
# clocks in phase those steps are timed for setup and hold like any path in one clock. The
# functional crossings end on D pins, which the scan flops do not take while scan_en is 1;
# the library's hold arc on D is not conditioned on the scan enable, so the timer would
# check them, and the flow never repairs their hold because functional mode leaves the
# clocks asynchronous. Hold is therefore waived only from another clock into the D pins of
# the crossing endpoints (the synchronizers' first stages and the qualified registers).
set crossing_pins [get_pins {*_sync.stage1*/D *_hold.stage1*/D u_apb.map_data*/D u_apb.snapshot*/D u_map_core.core_map*/D u_sdh.map*/D u_sdh.mode_change*/D}]
foreach from_clock {core_clk sdh_clk pclk} {
  foreach to_clock {core_clk sdh_clk pclk} {
    if {$from_clock eq $to_clock} continue
    set_false_path -hold -from [get_clocks $from_clock] -through $crossing_pins -to [get_clocks $to_clock]
  }
}

# functional ports
# the tester holds every functional input steady while shifting and ignores every
# functional output, so these pins carry no data in this mode; they are timed like the
# scan ports, against all three clocks with 40% of the shift period outside
foreach clock {core_clk sdh_clk pclk} {
  set_input_delay {*}[at_mean_arrival $clock] -max $scan_delay $functional_inputs -add_delay
  set_input_delay {*}[at_mean_arrival $clock] -min 0 $functional_inputs -add_delay
  set_output_delay {*}[at_mean_arrival $clock] -max $scan_delay $functional_outputs -add_delay
  set_output_delay {*}[at_mean_arrival $clock] -min 0 $functional_outputs -add_delay
}

# port delays of other clocks
# each port has a delay against all three clocks only because a chain's first and last
# flops may be on any of them. Hold at a port is checked against the clock of the flop
# that takes or launches its data, and waived against the other two
foreach from_clock {core_clk sdh_clk pclk} {
  foreach to_clock {core_clk sdh_clk pclk} {
    if {$from_clock eq $to_clock} continue
    set_false_path -hold -from [get_clocks $from_clock] -through [concat $scan_in_ports $functional_inputs] -to [get_clocks $to_clock]
    set_false_path -hold -from [get_clocks $from_clock] -through [concat $scan_out_ports $functional_outputs] -to [get_clocks $to_clock]
  }
}

