Shift hold between clocks
=========================

The shift constraints waived hold between every pair of clocks. In shift the three clocks come from one
source in phase, so the chain's steps from one domain to the next run through the lockup latches as
synchronous paths, and the waiver left them untimed. Timing the routed block of run signoff-4 with the
old constraints at the fast corner (OpenSTA in OpenROAD, sign-off's fast parasitics of that block)
found no hold path out of either latch::

    == scan_lockup0 (sg13g2_dllrq_1)
    No paths found.
    scan_lockup0/D (sg13g2_dllrq_1)         0.881    1.124    0.243 (MET)
    No paths found.

Simply removing the waiver gave -0.161 ns at ``odtu_req_start`` (input port clocked by pclk) into
``u_core.u_rdctl.req_start``. Each port has delays against all three clocks because a chain's first
and last flops may be on any of them, so the check against a clock other than the capturing one is not
a path of the tester. The functional crossings end on D pins, which the scan flops do not take while
``scan_en`` is 1, but the library's hold arc on D has no condition on the scan enable.

Fix (constraints/shift.sdc): hold is waived from another clock only into the D pins of the
functional crossing endpoints (492 pins: synchronizer first stages and the qualified registers),
grouped by the clock that captures them. Each scan port is now timed against the clock of the flop
that takes or launches its data, found through the netlist (scan_in[0] to [3] and scan_out[0] to [2]
on sdh_clk, the rest on core_clk in this block), and each group of functional ports against its
interface's clock, so no port needs a waiver. A first form that waived hold at the ports through the
pins next to them timed the same in OpenSTA, but sign-off's exceptions check found that it matched
no path (``6 of 22 exceptions match no path in any mode``), and the run signoff-5, which still
carried it, failed that check. The lockup-latch steps are then timed::

    Startpoint: scan_lockup0 (negative level-sensitive latch clocked by sdh_clk)
    Endpoint: u_apb.g_alarm[12].u_ais_sync.stage1$_DFF_P_
              (rising edge-triggered flip-flop clocked by pclk)
      20.000   20.000   clock sdh_clk (fall edge)
       0.924   20.924   clock network delay (propagated)
       0.204   21.128 v scan_lockup0/Q (sg13g2_dllrq_1)
       0.023   21.151 v u_apb.g_alarm[12].u_ais_sync.stage1$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
       1.006    1.006   clock network delay (propagated)
      -0.123    0.933   library hold time
              20.218   slack (MET)

.. list-table:: Shift hold, fast corner, block of signoff-4
   :header-rows: 1

   * - Item
     - Old constraints
     - New constraints
   * - Worst hold slack, shift mode
     - +0.04 ns
     - +0.04 ns
   * - ``scan_lockup0`` D / Q to the next domain
     - +0.243 ns / not timed
     - +0.243 ns / +20.218 ns
   * - ``scan_lockup1`` D / Q to the next domain
     - +0.133 ns / not timed
     - +0.133 ns / +20.105 ns

The latch opens on the falling edge, so its step into the next domain has half a period of hold margin.
These figures come from OpenSTA with the signoff-4 block and sign-off's parasitics, not from a sign-off
run; sign-off's shift mode on the next full build reads the new constraints.
