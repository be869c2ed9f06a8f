Eco-2 and eco-3: the ECO revision on the final base blocks
===========================================================

``make eco`` (eco/eco.tcl of 65bcca7) ran twice: eco-2 on the block of run fix-1, with the
parasitics that sign-off extracted from it, on three cores (CPUS=8-10), and eco-3 on the block of
run fix-2, the signed-off base, on two cores (CPUS=13-14). Each moved the 144 ``egr_out`` pins to
the west half of the south edge, repaired the block against the revision's constraints (ODTU budgets
at 50%) with every unchanged cell locked, routed the changed nets again and put the fill back. No
register moved::

    [INFO RSZ-0036] Found 45 capacitance violations.
    [INFO RSZ-0038] Inserted 1 buffers in 45 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 2 cells new, moved or resized, 148 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

The 45 capacitance violations are the rerouted ``egr_out`` nets at their new length; one buffer
served them. The disturbed-cell check of eco-2 counted 2 of 45,539 standard cells (0.00%) and no
new or moved flop. In eco-2 the repair also swapped the inputs of one gate on the base's worst path,
which the check does not count, since the cell neither moved nor changed; its nets were routed again
by the incremental router.

Eco-2 sign-off
--------------

``signoff run signoff/pim_eco.toml --record`` on eco-2 passed equivalence, frozen (9 of 9),
electrical, DRC, LVS, antennas, routing, clocks, IR drop, bench, gate simulation and mutants, and
missed setup on the base's one endpoint::

    fail setup/func/slow_1p08V_125C: -0.11163 ns (at least 0),
      u_core.u_rdctl.g_wp_sync[49].u_sync.q$_DFF_PN0_/Q to u_core.u_rdctl.wp[40]$_DFF_PN0_/D

Fix-1 had left that endpoint at -0.120 ns; the revision is frozen around it and cannot mend it.
Eco-3 therefore starts from fix-2, whose upsized buffer closed it. The own checks of eco-2 passed:
disturbed cells, skew at both corners (insertion 2.499 / 1.113 ns, skew 0.273 / 0.114 ns, ports
+0.121 / +0.047 ns), the scan shift simulation through all 8 chains and the floorplan check with the
south-edge exit.

Eco-3 sign-off
--------------

``signoff run signoff/pim_eco.toml -D base=fix2 --record`` on eco-3 (CPUs 0 to 11, 27 minutes)
gave SIGNOFF PASS with 29 checks passed, among them frozen (9 of 9: ports, logic, clock tree, pins,
pin order, outline and the TopMetal1 grid unchanged but for the listed exceptions), equivalence to the
frozen RTL, the revision's ODTU budgets at 50%, slack (setup +0.2295 ns, hold +0.050 ns), electrical,
DRC, LVS, antennas and IR drop (VDD 0.19%, VSS 0.22%)::

    PASS  frozen       9 of 9 items passed, 521 s
    PASS  slack        36 of 36 items passed, 499 s
    PASS  drc          3 of 3 items passed, 1622 s
    SIGNOFF PASS pim_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The own checks of eco-3 (``make eco-checks`` against fix-2's block) passed: 2 of 45,539 standard
cells disturbed (0.00%, limit 4%) and no new or moved flop; insertion 2.499 / 1.113 ns, skew 0.273 /
0.114 ns and port registers +0.122 / +0.048 ns at the slow and fast corners, with every capture group
inside its window; the scan shift simulation through all 8 chains of 869 or 870 flops; and the
floorplan check of the ECO revision, with ``egr_out`` on the west half of the south edge in bit
order.

.. list-table:: ECO revision by run
   :header-rows: 1

   * - Item
     - eco-1 (signoff-4's block)
     - eco-2 (fix-1's block)
     - eco-3 (fix-2's block)
   * - Cells disturbed
     - 19 (0.04%)
     - 2 (0.00%)
     - 2 (0.00%)
   * - Setup, func, slow
     - -0.0452 ns, 6 endpoints
     - -0.1116 ns, 1 endpoint
     - +0.2295 ns
   * - Slew, capacitance
     - 22 and 2 pins
     - none
     - none
   * - DRC (main rules)
     - 1 NW.b1
     - clean
     - clean
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL (slack)
     - SIGNOFF PASS

The kit's extra DRC rules were not run. Eco-3 was built from fix-2's block by hand (``make eco
ECO_BASE=... ECO_SPEF=...``), not inside one ``make signoff``.
