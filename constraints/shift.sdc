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

# scan ports
# the tester drives and strobes every chain from the same edge, and each scan port is timed
# against the clock of the flop that takes or launches its data: the chain's first or last
# flop, found through the netlist. The falling-edge flops that lead a chain take scan_in
# half a period after that edge. A port that reaches no flop (the netlist before stitching)
# is timed against core_clk
set scan_delay [expr {0.40 * $shift_period}]
set register_clock [dict create]
foreach clock {core_clk sdh_clk pclk} {
  foreach register [all_registers -clock $clock -edge_triggered -level_sensitive] {
    dict set register_clock [get_full_name $register] $clock
  }
}
proc port_clock {port direction} {
  set net [get_nets [get_full_name $port]]
  set side [expr {$direction eq "in" ? "input" : "output"}]
  set other [expr {$direction eq "in" ? "output" : "input"}]
  for {set hop 0} {$hop < 4 && $net ne ""} {incr hop} {
    set cells [lmap pin [get_pins -quiet -of_objects $net -filter "direction == $side"] {get_cells -of_objects $pin}]
    foreach cell $cells {
      if {[dict exists $::register_clock [get_full_name $cell]]} {
        return [dict get $::register_clock [get_full_name $cell]]
      }
    }
    if {[llength $cells] != 1} break
    set net [get_nets -quiet -of_objects [get_pins -of_objects [lindex $cells 0] -filter "direction == $other"]]
  }
  return core_clk
}
foreach port $scan_in_ports {
  set clock [port_clock $port in]
  set_input_delay {*}[at_mean_arrival $clock] -max $scan_delay $port
  set_input_delay {*}[at_mean_arrival $clock] -min 0 $port
}
foreach port $scan_out_ports {
  set clock [port_clock $port out]
  set_output_delay {*}[at_mean_arrival $clock] -max $scan_delay $port
  set_output_delay {*}[at_mean_arrival $clock] -min 0 $port
}

# crossings
# the chains step from one clock to the next through lockup latches, and with the three
# clocks in phase those steps are timed for setup and hold like any path in one clock. The
# functional crossings end on D pins, which the scan flops do not take while scan_en is 1;
# the library's hold arc on D is not conditioned on the scan enable, so the timer would
# check them, and the flow never repairs their hold because functional mode leaves the
# clocks asynchronous. Hold is therefore waived only from another clock into the D pins of
# the crossing endpoints (the synchronizers' first stages and the qualified registers).
set core_crossings [get_pins {u_core.*_sync.stage1*/D u_core_sdh_reset_sync.stage1*/D u_map_core.*_sync.stage1*/D u_map_core.core_map*/D}]
set sdh_crossings [get_pins {u_sdh.*_sync.stage1*/D u_sdh.map*/D u_sdh.mode_change*/D}]
set pclk_crossings [get_pins {u_apb.*_sync.stage1*/D u_apb.*_hold.stage1*/D u_apb.map_data*/D u_apb.snapshot*/D}]
set_false_path -hold -from [get_clocks {sdh_clk pclk}] -to $core_crossings
set_false_path -hold -from [get_clocks {core_clk pclk}] -to $sdh_crossings
set_false_path -hold -from [get_clocks {core_clk sdh_clk}] -to $pclk_crossings

# functional ports
# the tester holds every functional input steady while shifting and ignores every
# functional output, so these pins carry no data in this mode; each group is timed like
# the scan ports against the clock of its interface, with 40% of the shift period outside
foreach {clock inputs outputs} [list \
  sdh_clk [get_ports {stm0_* stm1_*}] {} \
  core_clk [get_ports {odtu_req_* egr_in*}] [get_ports {odtu_ready odtu_rsp_* odtu_jc_* egr_out*}] \
  pclk [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}] \
    [get_ports {apb_prdata* apb_pready apb_pslverr}]] {
  if {[llength $inputs]} {
    set_input_delay {*}[at_mean_arrival $clock] -max $scan_delay $inputs
    set_input_delay {*}[at_mean_arrival $clock] -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}[at_mean_arrival $clock] -max $scan_delay $outputs
    set_output_delay {*}[at_mean_arrival $clock] -min 0 $outputs
  }
}
