Runs release-1 and release-2: the release runs of both revisions
==================================================================

Release-1
---------

Release-1 was one ``make signoff`` in a clean clone of commit baf0505, on eight pinned cores for the
flow (``CPUS=0-7 NUM_CORES=8``) and twelve for sign-off. It
rebuilt the base revision from an empty build folder to GDS, ran the two post-route repair rounds
and the closing fix, and signed the block off.

.. list-table::
   :header-rows: 1

   * - Step
     - Finished after
     - core_clk worst setup slack (ns)
   * - synthesis to GDS
     - 54 min
     - -0.63 on sign-off's parasitics of the routed block
   * - first repair round
     - 1 h 27 min
     - +0.04 on sign-off's parasitics of its block
   * - second repair round
     - 1 h 59 min
     - +0.026 on sign-off's parasitics of its block
   * - closing fix (2 cells upsized, 4 nets routed again)
     - 2 h 19 min
     - +0.293 in the fix's own view
   * - sign-off
     - 2 h 43 min
     - +0.293

Sign-off failed on one check::

    FAIL  electrical   17 of 19 items passed, 569 s
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_map_core.core_map[3]$_DFFE_PN0P_/Q 314.1 fF (at most 300), load_slew25135/X 308.3 fF (at most 300)
    figures: ... power_mw=49.625 period_ns=7.348 setup_slack_ns=0.29292 hold_slack_ns=0.050185 ...
    SIGNOFF FAIL pim (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The third pin was ``_59484_/Y`` at 301.5 fF. Every other check passed, DRC and LVS among them,
and so did the project's own checks on the block (insertion 2.590 / 1.131 ns, skew 0.412 /
0.179 ns, port registers +0.181 / +0.063 ns from the mean, capture 0.143 to 0.178 ns after
``B_CLK`` at the slow corner and 0.062 to 0.087 ns at the fast corner, scan shift of 8 chains,
floorplan and scan targets, model self-test, four-state reset simulation). The run was stopped
once ``make eco`` had begun, since the ECO revision would have started from a block that had
failed, and the machine was needed for the fix below. The ECO revision and the views were not
built in this run.

The block is not signoff-5's, although the scripts up to the closing fix are the same. The
synthesized netlist, the floorplan and the placement inputs were identical, byte for byte, but
global placement's first conjugate-gradient iteration already differed (residual 0.00238658
against 0.00238341 in signoff-5) and the placements went apart from there, at the same thread
count. A rebuild therefore gives a block of its own, and its misses are found again in its own
sign-off.

The three pins sit on nets that the second repair round had found over its 20% capacitance margin
on sign-off's parasitics of the first round's block (39 such nets), and then left: it resized 2
cells and added 2 buffers for 40 nets, because repair_design rebuilds each net from estimates,
with which a routed net no longer looks overloaded. The closing fix then only upsized cells for
setup. A first change of the closing fix, repair_design at the same margins, did the same there
(37 capacitance misses found, nothing changed), so the fix now upsizes the driver of each pin
over its limit to the next size of its family, which keeps the wires; tried on release-1's block
with its sign-off parasitics, the three pins cleared.

Release-2
---------

Release-2 took release-1's second-round block and its sign-off parasitics into a clean clone of
4b3c217, whose only change to the flow is the closing fix, and ran ``make fix``, ``make
layout-image`` and ``make signoff-checks`` there, on the same cores. The closing fix upsized two
cells for setup, as in release-1, and the three drivers over their capacitance limit::

    fix: u_map_core.core_map[3]$_DFFE_PN0P_/Q drives 0.31 against 0.30, u_map_core.core_map[3]$_DFFE_PN0P_ from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    fix: load_slew25135/X drives 0.31 against 0.30, load_slew25135 from sg13g2_buf_1 to sg13g2_buf_2
    fix: _59484_/Y drives 0.30 against 0.30, _59484_ from sg13g2_inv_1 to sg13g2_inv_2
    fix: 5 cells added, resized, moved or swapped, 14 nets routed again

``make signoff-checks`` then ran every step after the base's GDS::

    SIGNOFF PASS pim: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pim_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1, base
     - release-2, base
     - release-2, ECO
   * - core_clk setup, slow (ns)
     - +0.293
     - +0.291
     - +0.291
   * - Hold, fast (ns)
     - +0.050
     - +0.050
     - +0.050
   * - Pins over their capacitance limit
     - 3 (worst 314.1 fF)
     - 0
     - 0
   * - Static IR drop, VDD / VSS
     - 
     - 0.197% / 0.211%
     - 0.197% / 0.211%
   * - Power, workload, typical corner (mW)
     - 49.63
     - 49.63
     - 49.72
   * - Insertion, slow / fast (ns)
     - 2.590 / 1.131
     - 2.591 / 1.132
     - 2.591 / 1.132
   * - Register skew, slow / fast (ns)
     - 0.412 / 0.179
     - 0.412 / 0.179
     - 0.412 / 0.179
   * - Port registers from the mean, slow / fast (ns)
     - +0.181 / +0.063
     - +0.181 / +0.063
     - +0.181 / +0.062
   * - Disturbed standard cells
     - 
     - 
     - 1 of 45,467 (0.00%)

The worst setup path of both revisions runs from the write pointer ``u_core.u_rdctl.wp[34]`` to the
read address ``store_b_addr[25]``, and the worst hold path from the Cm engine into a tributary's
remainder register. The ECO revision's frozen table passed 9 of 9 items, its equivalence check proved
363 outputs and 6,958 registers equal, and its own checks passed: 1 of 45,467 standard cells disturbed,
no new, moved or resized flop, skew and insertion, scan shift of the ECO netlist, and the floorplan and
scan check with ``egr_out`` on the west half of the south edge. The base's own checks passed as well:
scan shift of 8 chains (869 or 870 flops each), floorplan and scan targets, model self-test and the
four-state reset simulation. The views of both revisions were built from sign-off's parasitics and
passed their consistency check.

With every check passed, ``signoff run --release`` ran on each configuration, against the figures that
release-2 recorded in ``runs/signoff.csv``::

    SIGNOFF PASS pim: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pim_eco: 31 passed; not applicable: rebuilt, levels, faults

The release leaves out the kit's extra DRC rules, as it does for a block of over 10,000 cells. A run
of them on release-2's base block was started beside the release runs and stopped unfinished to free
the machine, so they have run only on fix-2's block (runs/drc_extra.rst).
