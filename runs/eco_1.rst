Eco-1: the ECO revision on the block of signoff-4
=================================================

``make eco`` ran on a copy of signoff-4's repaired block (``ECO_BASE``) with the parasitics that
sign-off had extracted from it (``ECO_SPEF``), on three cores (``CPUS=8-10 NUM_CORES=3``). The stage
``eco/eco.tcl`` moved the 144 ``egr_out`` pins to the south edge, repaired the block against the
revision's constraints with every unchanged cell locked, routed the changed nets again and put the
fill back. It took 24 minutes (pin access 9, detailed routing 11), and the final report and GDS 3
more. No register moved.

::

    [INFO RSZ-0034] Found 23 slew violations.
    [INFO RSZ-0036] Found 43 capacitance violations.
    [INFO RSZ-0038] Inserted 4 buffers in 66 nets.
    [INFO RSZ-0051] Resized 14 instances: 14 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco: 19 cells new, moved or resized, 181 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The disturbed-cell check counted 6 cells added, 7 moved and 6 resized in place, 19 of the base's
45,441 standard cells (0.04%), and no new or moved flop. Sign-off (``signoff run
signoff/pim_eco.toml -j 3``, 62 minutes on the same three cores) gave SIGNOFF FAIL. Equivalence
with the base's netlist and the RTL, crossings, bench, gate simulation, LVS, antennas, routing,
clocks, IR drop and the frozen clock tree, logic, ports, pins, outline and TopMetal1 grid passed.

Sign-off's pin order check failed once::

    fail pin_order: 1 changes: stm0_frame (was left edge after egr_out[143], is left edge after the corner)

The check records each pin's neighbour along its edge, so moving ``egr_out`` changes the neighbour of
``stm0_frame``, the next pin up the west edge, though the pin itself stays in place. The ``[frozen]``
exception now names ``stm0_frame`` with that reason. A second sign-off run on the same block with that
configuration and ``--record`` (59 minutes) passed frozen (9 of 9), wrote the revision's figures to
``runs/signoff.csv``, and ended ``SIGNOFF FAIL pim_eco (not signed off): 27 passed; failed: drc, slack,
electrical``. The three misses are the base's (below) and now stand in ``signoff/pending``, where a
later run of the slack check alone (``--only slack``) read its miss as open.

The ODTU outputs at 50% keep less margin than the specification's estimate of more than 2.3 ns.
``odtu_ready`` meets with +0.138 ns at the slow corner (+0.870 ns at the base's 40%): its register
also feeds read control, and reaches the pin through ``wire25262`` (``sg13g2_buf_1``, 209 fF, 1.317
ns slew) and ``place22810`` (``sg13g2_buf_2``, 205 fF), 3.20 ns from its clock pin. The worst response
output keeps 2.263 ns, the ODTU inputs 1.560 ns and ``egr_out`` 2.576 ns.

.. list-table:: Sign-off and own checks, signoff-4 and eco-1 (slow corner unless named)
   :header-rows: 1

   * -
     - signoff-4 (base, ODTU 40%)
     - eco-1 (ODTU 50%)
   * - setup, func
     - -0.1347 ns, 8 endpoints, -0.689 ns in all
     - -0.0452 ns, 6 endpoints, -0.162 ns in all
   * - ODTU output setup, func
     - +0.870 ns (``odtu_ready``)
     - +0.138 ns (``odtu_ready``)
   * - setup typical, fast; shift
     - +2.175, +2.826 ns; +1.580 ns
     - +1.442, +2.186 ns; +1.581 ns
   * - hold, fast corner, func and shift
     - +0.041 ns
     - +0.050 ns
   * - pins over the slew limit (slow, typical, fast)
     - 27, 6, 2
     - 22, 5, 1 (worst ``B_ADDR[2]`` of bank 3 word 0, 1.789 ns against 0.5952)
   * - pins over the capacitance limit (slow, typical, fast)
     - 3, 1, 1
     - 2, 0, 0 (worst ``u_store.captured[255]``, 311.2 fF against 300)
   * - DRC (main rules)
     - 1 NW.b1 marker at (564.16, 83.36)
     - the same marker
   * - LVS, antennas, routing
     - pass
     - pass
   * - core_clk insertion, skew, ports (own script, slow)
     - 3.126 ns, 0.460 ns, +0.111 ns
     - 3.126 ns, 0.460 ns, +0.111 ns (144 ``egr_out`` registers)
   * - the same, fast
     - 1.524 ns, 0.367 ns, +0.166 ns
     - 1.524 ns, 0.367 ns, +0.166 ns
   * - scan shift simulation, floorplan check
     - pass
     - pass (floorplan check as the ECO revision)

The setup, slew, capacitance and DRC misses are the base's. The revision's repair shortened the
worst setup path and cleared 5 slew and 1 capacitance miss, and the tree, being frozen, keeps the
base's 3.126 ns insertion delay.

Not done in eco-1: the ECO was built from signoff-4's block, not from a base that ``make signoff``
built in this checkout, and the base will be rebuilt with changed RTL. The kit's extra DRC rules and
density were not run, as in every regular sign-off.
