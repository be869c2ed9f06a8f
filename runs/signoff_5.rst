Signoff-5: closure by class
===========================

Run signoff-5 is ``make signoff`` in a clean clone of 94bd68c, on 8 pinned cores (CPUs 0 to 7),
from synthesis to GDS, two post-route repair rounds, sign-off and the own checks, in 2 h 46 min. Its
RTL and flow carry the changes that the review of signoff-4 called for: the fill check's pipeline
stage, the address path's own tributary copy, one read-address register set per bank kept apart
through synthesis, the SRAM input slew limits at 70% in the flow's copies of the views, a setup
margin of 0.4 ns after the tree and on the global routes, the frozen outline and the narrowed shift
hold waiver. Runs fix-1 and fix-2 are the closing fix stage (``flow/pim/fix_routed.tcl``, commits
dbff39d and 78ab7a7) on signoff-5's repaired block, with sign-off's parasitics of that block, each
followed by ``signoff run`` with the scripts of 65bcca7. The figures below are sign-off's own unless
a line names the project's skew script.

.. list-table:: Sign-off by class
   :header-rows: 1

   * - Class
     - signoff-4 (cf1923b)
     - signoff-5 (94bd68c)
     - fix-2
   * - Setup, func, slow corner
     - -0.1347 ns, 8 endpoints
     - -0.1175 ns, 1 of 14,918 endpoints
     - +0.2295 ns
   * - Hold, fast corner
     - +0.041 ns
     - +0.050 ns
     - +0.050 ns
   * - Slew, capacitance (slow, typical, fast)
     - 27 / 6 / 2 slew pins, 3 / 1 / 1 capacitance
     - none
     - none
   * - core_clk insertion, slow / fast (skew script)
     - 3.126 / 1.524 ns (fails)
     - 2.499 / 1.115 ns
     - 2.499 / 1.115 ns
   * - Skew, slow / fast; ports from the mean (skew script)
     - 0.460 / 0.367 ns; +0.111 / +0.166 ns
     - 0.273 / 0.116 ns; +0.121 / +0.046 ns
     - 0.273 / 0.116 ns; +0.121 / +0.046 ns
   * - DRC, main rules
     - 1 NW.b1
     - clean
     - clean
   * - Exceptions
     - pass
     - 3 of 16 match no path (shift constraints)
     - pass
   * - Verdict
     - SIGNOFF OPEN (25 pass)
     - SIGNOFF FAIL (24 pass)
     - SIGNOFF PASS (28 pass)

Setup and hold
--------------

After the tree, the worst path ran from ``u_core.u_rdctl.fault_trib[0]`` to ``store_b_addr[5]`` at
+0.129 ns (placement parasitics), with the launch clock 0.346 ns after the capture clock: the
address registers stand on the channel taps, which the balance aligns with the macros, and the read
control's taps arrive late. Over the 400 worst setup paths the launch clock was on average 0.16 ns
later than the capture clock (from -0.03 to +0.36 ns). Repair on the global routes then reached
+0.441 ns (142 endpoints repaired, 28 cells resized, 11 buffers). The fill check and the
tributary copies left the paths of signoff-3 and signoff-4 out of the worst list.

Detailed routing lost 1.36 ns on one path. Sign-off's parasitics of the routed block gave::

     3    0.194    1.222    1.163    3.479 ^ u_map_core.map_ack$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     7    0.221    1.392    1.216    5.233 ^ _59531_/Y (sg13g2_nand2_1)
     1    0.142    2.142    1.357    9.589 ^ _59544_/Y (sg13g2_o21ai_1)
                                    -0.899   slack (VIOLATED)

Single-drive gates drive 142 to 221 fF there. The first repair round sized them (+0.144 ns on its
own estimate), and the second round started at -0.59 ns in the flow's view, on the scan-enable pins
of the same registers, which sign-off's functional mode holds constant. Sign-off of the second
round's block left one endpoint::

    Startpoint: u_core.u_rdctl.g_wp_sync[49].u_sync.q$_DFF_PN0_
    Endpoint: u_core.u_rdctl.wp[40]$_DFF_PN0_
     2  459.7896    1.4623    1.0372    5.5286 ^ place19248/X (sg13g2_buf_2)
     2   62.2659    0.9762    1.5058    7.0344 ^ _52869_/X (sg13g2_xor2_1)
                                       -0.1175   slack (VIOLATED)

The write-pointer synchronizers were placed in the west strip, beside the write side, so the Gray
decode into ``wp`` crosses the macro field. Each repair round routes its changes again and sees
them only as estimates, which is why the rounds do not converge on such nets. The closing fix reads
sign-off's parasitics, changes cells by sizing and pin swaps only, keeps every other cell locked
and routes only the nets of changed cells. On signoff-5's block it mended the endpoint by one pin
swap, to +0.173 ns on sign-off's parasitics. Once the swapped nets were routed again, sign-off read
-0.120 ns (fix-1), so the stage now upsizes only, which keeps the wires and their loads. Fix-2
upsized one cell (``place19248``, the buffer that drives 460 fF across the field), routed its two nets
again with no violation, and sign-off read +0.2295 ns on the functional setup at the slow corner, with
every other check passing (SIGNOFF PASS, 28 checks). Placing the synchronizers at the east end, where
the decode is, would remove the long decode path at its cause; that is not done.

Electrical
----------

With one register set per bank, no flop drives macro pins in two channels. Repair on the global
routes found 26 slew and 3 capacitance violations against the 70% limits and fixed them, and the
repair rounds found 8 and 72 more after routing. Sign-off reads no slew, capacitance or fanout
violation at any corner, against 27, 6 and 2 slew pins in signoff-4.

Clocks
------

The tree of signoff-5 read 2.541 ns insertion and 0.183 ns skew at the slow corner after the tree,
and 2.499 ns and 0.273 ns routed, so the gate-node fix of cts-4 held through routing with 0.5 ns of
room below 3.0 ns. Every capture group arrives 0.141 to 0.176 ns after its ``B_CLK`` at the slow
corner and 0.060 to 0.083 ns at the fast corner. Sign-off's clocks check passes.

DRC
---

The strips beside the macro field now reach 3 um past its corners, and the wells deck reports no
NW.b1 marker. Sign-off's drc check passes on the main rules. The kit's extra rules were not run
(``decks.extra_rules = false``).

Failed or unchecked
-------------------

Sign-off's exceptions check failed on the shift constraints: the hold waivers through the pins next
to the ports matched no path in sign-off's reading. They were replaced in 65bcca7 (run record
shift_hold). The record check failed because the exception figures moved. Sign-off ended
SIGNOFF FAIL, with the slack miss open. The bench of 94bd68c is the one before the bench-time
changes; the layout does not depend on it.
