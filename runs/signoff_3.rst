Signoff-2 to signoff-4: full builds with the new clock trees and the post-route clock balance
============================================================================================

Three full builds ran this way. Each is ``make signoff`` in a clean clone with an empty build
folder and pinned cores (``CPUS``, ``NUM_CORES``), so that its figures repeat.

.. list-table::
   :header-rows: 1

   * - Run
     - Clone
     - Cores
     - Synthesis to GDS
     - Outcome
   * - signoff-2
     - dc87194
     - 8
     - 77 min (detailed routing 45)
     - stopped in its first repair round once signoff-3, with the new trees, had its GDS
   * - signoff-3
     - 2b9e982
     - 7
     - 64 min (detailed routing 36)
     - the repair stage stopped (below); the repair was resumed by hand with the stage scripts
       of 03629f6 (first round) and a280cd3 (second round), followed by sign-off and
       ``make final-checks`` on the result, as the target runs them
   * - signoff-4
     - cf1923b
     - 7
     - 58 min (detailed routing 32)
     - moved to a280cd3 before the repair stage, and to 05ddcdb during its first round, so that
       its second round and sign-off ran with the fixes that signoff-3 called for

Signoff-2 was the first placement with the capture rows inside the field (runs/cts_3.rst) and
decided nothing further.

Signoff-3: routed tree
----------------------

The tree of cts-3 c5 (2.479 ns, skew 0.245 ns before routing) read as follows on the routed
block, with the flow's extraction, before any repair:

::

    PASS slow insertion: max 2.686 ns, mean 2.254 ns over 3494 registers (limit 3.0)
    FAIL slow skew: 0.801 ns, from 1.885 to 2.686 (limit 0.6)
    FAIL slow ports: 458 registers (144 on egr_out), worst -0.369 ns from the mean, 144 outside 0.30
    PASS fast skew: 0.293 ns, from 0.888 to 1.182 (limit 0.6)

The express trunk to the pass-through exit registers was 0.39 ns faster than before routing:
each of its ten ``sg13g2_buf_16`` stages with 375 um of wire took 0.17 ns against the clock wire
estimate (2.49 ohm/um) and 0.125 ns once routed on Metal4 and Metal5 (0.63 and 0.68 ohm/um).
Arrivals of the same tree under several estimates, slow corner:

.. list-table::
   :header-rows: 1

   * - Clock wires
     - Mean (ns)
     - Latest (ns)
     - egr_out registers from the mean (ns)
   * - flow estimate
     - 2.328
     - 2.504
     - -0.027
   * - as Metal3
     - 2.376
     - 2.657
     - -0.130
   * - as Metal4
     - 2.261
     - 2.504
     - -0.248
   * - routed, extracted
     - 2.250
     - 2.686
     - -0.337

No single layer matches the routed tree: the long trunk wires came out faster and the short
leaf wires slower than estimated. The post-route repair stage now balances the tree on the
extracted wires first: every branch root whose sinks arrive more than 0.1 ns before the mean of
their clock gets a chain of ``sg13g2_buf_2`` at its input (``flow/pim/repair_routed.tcl``).

Signoff-3: repair stage
-----------------------

The first attempt stopped in legalization, after repair had upsized fixed cells in the packed
capture rows and channel-end boxes:

::

    [WARNING DPL-0005] Overlap check failed (2).
    [ERROR DPL-0033] detailed placement checks failed.

Cells fixed for global placement are now released after it (signoff-4 met the same fault at
global route, ``u_store.captured[257]`` against an upsized ``captured[256]``). The clock balance
then crashed on an untimed graph (signal 11 in ``Graph::pinVertices``), left its 17 new nets
without wires because they were made before the incremental route started, so that sign-off's
parasitics check failed (17 of 45849 nets), and in the second round took a net name of the first
round. Each was fixed in the stage script, which now also stops when a net is left without
wires (0 on the routed block, 17 on the faulty first round). The resumed repair:

.. list-table:: Signoff-3, slow corner unless named
   :header-rows: 1

   * -
     - routed
     - first round
     - second round
   * - clock delay cells added
     -
     - 39
     - 13
   * - repair_design buffers (nets), setup resizes, hold buffers
     -
     - 51 (112), 29, 189
     - 17 (73), 6, 9
   * - nets routed again, router violations at the end
     -
     - 1496, 0
     - 326, 0
   * - setup, func (sign-off)
     - -1.019 ns
     - -0.062 ns
     - -0.069 ns, 3 endpoints
   * - insertion, skew, ports (own script)
     - 2.790, 0.865, -0.385 ns
     - 2.780, 0.593, -0.107 ns
     - 2.678, 0.501, +0.101 ns
   * - the same at the fast corner
     -
     - 1.131, 0.201, +0.070 ns
     - 1.177, 0.221, +0.059 ns

The routed and first-round figures of the own script read sign-off's extracted parasitics; the
second-round figures read the flow's extraction of the finished block, as ``make final-checks``
does. Every capture group is clocked 0.149 to 0.177 ns after its ``B_CLK`` at the slow corner
and 0.062 to 0.083 ns at the fast corner.

Signoff-3: sign-off and own checks
----------------------------------

::

    PASS  design, size (29,948), structure, equiv, crossings (9), placement, grid, bench (16)
    PASS  parasitics, coverage, macros, corners, power, routing, exceptions, constrained, sdc
    PASS  gatesim (22), ir
    PASS  clocks       (clock-pin slew now met; the pending row is stale)
    FAIL  antenna      3 nets over the ratio on Metal3 (worst 538 against 200), all routed again
                       in the second round, which ran one antenna round only
    OPEN  electrical   8 macro pins over the slew limit (worst B_REN and B_MEN of bank 3 word 1,
                       0.6295 ns against 0.5952) and u_store.captured[252]/Q at 310.2 fF against 300
    FAIL  slack        setup/func/slow -0.069359 ns, u_core.u_rdctl.loop_trib[0] to
                       store_b_addr[5], 3 endpoints; hold/shift/fast now met (stale pending row)

``make final-checks`` passed on the result: skew, insertion, ports and capture windows at both
corners, the scan shift simulation, the floorplan and scan check, the model self-test and the
four-state reset simulation. The post-route repair now runs up to four antenna rounds and
repairs setup with a margin of 0.1 ns, since the second round had ended at +0.047 ns in its own
view (new nets are estimated by wire-load models there).

The worst setup path of signoff-3 (func, slow corner), from sign-off's report, with the clock
tree lines and most of the logic left out:

::

    Startpoint: u_core.u_rdctl.loop_trib[0]$_DFF_PN0_
    Endpoint: u_core.u_rdctl.store_b_addr[5]$_DFFE_PN0P_
      2.3677 ^ u_core.u_rdctl.loop_trib[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
      3.1078 ^ u_core.u_rdctl.loop_trib[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)   157.6 fF
      ...
      7.2837 v _57222_/Y (sg13g2_nand3_1)                                    87.9 fF, slew 1.2013
      ...
      9.0779 ^ u_core.u_rdctl.store_b_addr[5]$_DFFE_PN0P_/D
      9.0085   data required time (capture clock 2.112 ns after the edge)
     -0.0694   slack (VIOLATED)

One ``sg13g2_nand3_1`` on a net routed again in the second round takes 1.11 ns of the path; the
round's repair had seen that net only as a wire-load estimate.

Signoff-4: the make signoff
---------------------------

``make signoff`` ran in 160 minutes and stopped non-zero, as the target must when a check fails.
Its first repair round used the stage scripts of a280cd3 and its second those of 05ddcdb (the
antenna rounds and the 0.1 ns setup margin). Its second round routed three antenna rounds after
the count had reached 0, since ``repair_antennas`` reports success with nothing to repair; the
rounds now stop on the checker's count (f8a8d4a).

::

    PASS  design, size, structure, antenna, bench (16), placement, equiv, coverage, crossings (9)
    PASS  grid, parasitics, corners, macros, gatesim (22), power (51.2 mW), clocks, exceptions
    PASS  constrained, sdc, routing, mutants, ir (VDD 0.18%, VSS 0.19%), rtl, lvs (10), goals
    OPEN  electrical   27 pins over the slew limit at the slow corner, worst
                       u_store.u_bank3_word0.u_macro/B_ADDR[2] 1.79 ns (at most 0.5952);
                       3 pins over capacitance, worst wire25467/X 404.7 fF (at most 300)
    OPEN  slack        setup/func/slow -0.1347 ns, u_core.u_rdctl.check_index[0] to
                       g_trib[0].enough_reg, 8 of 14876 endpoints, -0.6888 ns in all
    OPEN  drc          1 NW.b1 marker at (564.16, 83.36), main rules
    ERROR record       runs/signoff.csv has no row for pim

The worst slew is on a read-address bit that synthesis shares between banks 2 and 3: its
``sg13g2_buf_8`` stands in one channel and the net reaches the next channel across a row of
macros. ``A_ADDR[0]`` of bank 0 word 0 (1.314 ns) is driven by an ``sg13g2_buf_1`` that the
repair inserted for fanout.

The own checks: scan shift, floorplan and scan check, model self-test and four-state reset
simulation passed. The skew script failed at the slow corner, and the target stopped before the
fast corner; the fast corner was run by hand on the same block afterwards (insertion 1.524 ns,
skew 0.367 ns, ports +0.166 ns, all passing), and ``make skew-final`` now runs both corners
whatever the first gives:

::

    FAIL slow insertion: max 3.126 ns, mean 2.780 ns over 3494 registers (limit 3.0)
    PASS slow skew: 0.460 ns, from 2.667 to 3.126 (limit 0.6)
    PASS slow ports: 458 registers (144 on egr_out), worst +0.111 ns from the mean, 0 outside 0.30

Its tree was balanced to 2.658 ns before routing, against 2.309 ns in signoff-3. In its
placement the Cm engine's gate stood nearer to a spine node than to the clock gates' own node,
and the script's rule of the nearest node hung it on the spine (gate input at 1.447 ns, the
latest root). The gates beside the pin now always take their own node (``flow/pim/clock_tree.tcl``).
Run cts-4 took the scripts of 8870642 (this rule, the strips past the field's corners and the
release of fixed cells) from floorplan through the clock tree, on 4 cores: balance target 2.326
ns, and before routing, insertion 2.476 / 1.279 ns, skew 0.249 / 0.292 ns, ports +0.052 /
+0.156 ns and capture 0.168 to 0.184 / 0.073 to 0.092 ns after ``B_CLK`` (slow / fast). It has
not been routed.

Signoff-3 (2b9e982's placement) and signoff-4 (cf1923b's) ran the same repair stage and differ in
placement only, yet signoff-3 ended at -0.069 ns setup and 8 slew misses and signoff-4 at
-0.135 ns and 27. The post-route repair does not converge on these nets in two rounds.
