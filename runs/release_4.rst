Runs release-3 and release-4: one-piece release runs
=====================================================

Release-3 was ``make signoff`` in a clean clone of 74de07f. It was stopped after about 20 minutes,
past the clock tree, when runs repeat-1 and repeat-2 (runs/repeat.rst) showed that global placement
followed address space layout randomization, and it was started again as release-4 with
randomization off.

Release-4
---------

Release-4 was one ``make signoff`` in a clean clone of 64341e1, on eight pinned cores for the flow
(``CPUS=0-7 NUM_CORES=8``) and twelve for sign-off. For its first hour two runs of repeat-3 shared
the machine on the other seven cores, and detailed routing of the base took 50 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Finished after
     - core_clk worst setup slack (ns), sign-off's parasitics, ``constraints/func.sdc``
   * - synthesis to GDS
     - 1 h 15 min
     - -0.435
   * - first repair round
     - 2 h 06 min
     - -0.547
   * - second repair round
     - 2 h 48 min
     - -1.673
   * - closing fix (7 cells resized, 13 nets routed again)
     - 3 h 13 min
     - -0.006 in the fix's own view
   * - sign-off
     - 3 h 40 min
     - +0.191

Sign-off failed on one check::

    FAIL  electrical   17 of 19 items passed, 523 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst wire24250/A 3.595 ns (at most 2.507), _59508_/Y 3.592 ns (at most 2.507)
            fail slew/shift/slow_1p08V_125C: 2 pins over; worst wire24250/A 3.595 ns (at most 2.507), _59508_/Y 3.592 ns (at most 2.507)
    figures: ... power_mw=49.339 period_ns=7.348 setup_slack_ns=0.19139 hold_slack_ns=0.050403 ...
    SIGNOFF FAIL pim (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, DRC and LVS among them, and so did the project's own checks on the block
(insertion 2.541 / 1.106 ns, skew 0.330 / 0.123 ns, port registers +0.121 / -0.048 ns from the mean,
capture 0.141 to 0.191 ns after ``B_CLK`` at the slow corner and 0.061 to 0.096 ns at the fast
corner, scan shift of 8 chains of 869 or 870 flops, floorplan and scan targets at 52.0% and 1.597,
four-state reset simulation).

Causes
------

The two pins are the ends of one net. An ``sg13g2_nand4_1``, the only size of its family, drives a
``wire24250`` buffer 272 um away (Manhattan). The net was over its limit already on the routed base
block (3.40 ns against 2.51 ns), and neither repair round nor the closing fix mended it. The rounds'
``repair_design`` rebuilds such a net from estimates and leaves it, as it did with release-1's
capacitance misses, and the closing fix took the next size of a driver's family, which this driver
does not have, and handled capacitance only.

The repair rounds also made the block worse before the closing fix mended it. Every buffer that
their ``repair_design`` inserted was an ``sg13g2_buf_1``, because the new nets are timed on
wire-load models until the next extraction. On sign-off's parasitics of the first round's block,
four of those on the worst paths drove 143 to 336 fF, ``fanout25112`` with a slew of 2.11 ns, and setup read -0.547 ns
(``core_map[7]``); the second round added 14 more buf_1 and its block read -1.673 ns, a recovery
path through the reset tree. The closing fix's upsizing brought setup back to +0.191 ns at sign-off.

Fixes
-----

Run trial-1 repeated release-4's first round on its base block with ``sg13g2_buf_1`` barred from
``repair_design`` and setup repair (hold repair keeps it), the change of commit 51d8744. The same
33 buffers came out as buf_2, one as buf_8. On sign-off's parasitics of the trial's block:

.. list-table::
   :header-rows: 1

   * - First round's block
     - Setup (ns)
     - Hold (ns)
     - Pins over their capacitance limit
     - Pins over their slew limit
   * - release-4
     - -0.547
     - +0.045
     - 2 (0.34 pF)
     - 2 (the nand4_1 net)
   * - trial-1
     - -0.025
     - +0.048
     - 0
     - 2 (the nand4_1 net)

The closing fix now also takes pins over their slew limit, mends a load pin at its net's driver,
and puts an ``sg13g2_buf_4`` at the output of a driver whose family has no larger size (commit
00196db). Run
fix-trial-1 ran the changed fix on release-4's second-round block with its sign-off parasitics::

    fix: wire24250/A at 3.59 against 2.51, sg13g2_nand4_1 has no larger size, fix_buffer1 at its output
    fix: 9 cells added, resized, moved or swapped, 19 nets routed again

Sign-off's parasitics, electrical and slack checks then passed on the fixed block::

    PASS  electrical   19 of 19 items passed, 488 s
    PASS  parasitics   3 of 3 items passed, 490 s
    PASS  slack        36 of 36 items passed, 490 s
    figures: period_ns=7.348 setup_slack_ns=0.19093 hold_slack_ns=0.050369

The other checks of sign-off were not run on it.

ECO revision and views
----------------------

``make signoff`` went on, as it does after a failed check, and built the ECO revision on the failed
base block. The ECO stage changed 18 cells and routed 172 nets again. Its sign-off failed on two
checks::

    FAIL  electrical   13 of 19 items passed, 455 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst wire24250/A 3.595 ns (at most 2.507), _59508_/Y 3.593 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst wire25166/X 349.7 fF (at most 300), fanout25165/X 313.9 fF (at most 300)
    FAIL  slack        35 of 36 items passed, 463 s
            fail recovery/func/slow_1p08V_125C: -0.72963 ns (at least 0), u_core_rst_sync.stage2$_DFF_PN0_/Q to u_core.u_cm.fill_prev[41]$_DFFE_PN0P_/RESET_B; 98 of 4914 endpoints miss, by 40.59 ns in all
    SIGNOFF FAIL pim_eco (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record

The slew miss is the base's. The other two come from the ECO stage's own ``repair_design``, which
has the rounds' fault: of the three buffers that it inserted, ``fanout25165`` went into the core
reset tree as a buf_1 and drove 314 fF with 1.97 ns of slew once routed, and ``wire25166`` drove 350
fF. The ECO stage now bars buf_1 until hold repair as well (commit c64f0d4). The frozen table passed
9 of 9 items, equivalence to the frozen RTL passed, and the ECO's own checks passed: 18 of 45,409
standard cells disturbed (0.04%), insertion 2.539 / 1.106 ns, skew 0.325 / 0.123 ns, port registers
+0.119 / -0.048 ns from the mean, scan shift of the ECO netlist, and the floorplan and scan check
with ``egr_out`` on the south edge. The views of both revisions were built from sign-off's
parasitics and passed their consistency check. The run ended after 4 h 51 min with a non-zero exit,
and ``signoff run --release`` was not run on either configuration. ``runs/signoff.csv`` keeps
release-2's figures, since release-4 signed nothing off.

Run eco-trial-2 ran the changed ECO stage (commit c64f0d4) on fix-trial-1's block with that
block's sign-off parasitics, on three cores beside a release run. An earlier attempt, eco-trial-1,
ended unfinished when its session ended. The stage inserted three buffers, none of them a buf_1,
and resized 16 cells on recovery paths of the sdh write control::

    [INFO RSZ-0038] Inserted 3 buffers in 29 nets.
    [INFO RSZ-0051] Resized 16 instances: 16 up, 0 up match, 0 down, 0 VT
    eco: 17 cells new, moved or resized, 171 nets routed again

Sign-off's frozen, parasitics, electrical and slack checks then passed on the ECO block::

    PASS  frozen       9 of 9 items passed, 166 s
    PASS  electrical   19 of 19 items passed, 520 s
    PASS  parasitics   3 of 3 items passed, 522 s
    PASS  slack        36 of 36 items passed, 523 s
    figures: period_ns=7.348 setup_slack_ns=0.14618 hold_slack_ns=0.050377

The disturbed-cell check counted 3 added, 8 moved and 6 resized cells, 17 of 45,410 (0.04%), and
no new or moved flop. The other checks of sign-off and the other own checks were not run on it.
