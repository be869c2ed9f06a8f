Runs release-5 and release-6: one-piece release runs, and the closing fix in two passes
=======================================================================================

Release-5
---------

Release-5 was ``make signoff`` in a clean clone of 978ee00, on eight pinned cores for the flow
(``CPUS=0-7 NUM_CORES=8``). It ended after about 2 h 15 min, during the second repair round, when
the machine it ran on was replaced, and its log went with the machine. Its log had read, before
that: worst slack -0.43 ns at the start of the first round, ``Inserted 33 buffers in 60 nets`` and
``Resized 6 instances`` in the first round, -0.86 ns at the start of the second round, and
``Inserted 1 buffers in 28 nets`` and ``Resized 11 instances`` in the second round. Release-6 gave
the same lines.

Release-6
---------

Release-6 was one ``make signoff`` in a clean clone of b175c52, whose scripts are those of 978ee00,
on a new machine of the same kind, with the same pinned cores. The machine was otherwise idle
apart from a CI run in the first 9 minutes and, from 2 h 30 min on, the trials below on other
cores.

.. list-table::
   :header-rows: 1

   * - Step
     - Finished after
     - core_clk worst setup slack (ns)
   * - synthesis to GDS
     - 1 h 03 min
     - -0.43 at the first round's start
   * - first repair round
     - 1 h 35 min
     - -0.86 at the second round's start
   * - second repair round
     - 1 h 59 min
     - -0.463 at the closing fix's start, ``constraints/func.sdc``
   * - closing fix (4 cells added or resized, 9 nets routed again)
     - 2 h 16 min
     - +0.124 in the fix's own view
   * - base sign-off
     - 2 h 36 min
     - -0.007 (sign-off)
   * - ECO revision and its sign-off
     - 3 h 14 min
     - +0.050 (sign-off)
   * - own checks and views of both revisions
     - 3 h 26 min
     - 

Every line that both runs printed, release-5 up to its end, was the same in release-6, on another
machine and at another clone path. The blocks themselves were not compared, since release-5's
were lost.

The base failed sign-off on one endpoint::

    FAIL  slack        35 of 36 items passed, 385 s
            fail setup/func/slow_1p08V_125C: -0.007369 ns (at least 0), u_core.u_rdctl.g_wp_sync[69].u_sync.q$_DFF_PN0_/Q to u_core.u_rdctl.wp[60]$_DFF_PN0_/D; 1 of 14918 endpoints miss, by 0.007369 ns in all
    figures: ... power_mw=49.337 period_ns=7.348 setup_slack_ns=-0.007369 hold_slack_ns=0.051551 ...
    SIGNOFF FAIL pim (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, electrical, DRC and LVS among them, and so did the project's own checks on
the base block: insertion 2.541 / 1.103 ns, skew 0.333 / 0.123 ns, port registers +0.118 / -0.049 ns
from the mean, every capture group 0 to 0.3 ns after its ``B_CLK`` at both corners, scan shift of 8
chains of 869 or 870 flops, the floorplan and scan check, the model self-test and the four-state reset
simulation.

The ECO revision, built on the failed base block, passed::

    eco: 2 cells new, moved or resized, 147 nets routed again
    figures: ... power_mw=49.425 period_ns=7.348 setup_slack_ns=0.050387 hold_slack_ns=0.051551 ...
    SIGNOFF PASS pim_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its frozen table passed 9 of 9 items and its own checks passed: 2 of 45,398 standard cells disturbed,
no new, moved or resized flop, the same insertion, skew and port-register figures as the base, scan
shift of the ECO netlist, and the floorplan and scan check with ``egr_out`` on the south edge. The views
of both revisions were built from sign-off's parasitics, and the view check passed on both (658 ports,
901 arcs in each Liberty view). ``make signoff`` ended with exit status 2, for the base's slack.

``signoff run --release`` is run only on a configuration that passed, so it ran on ``pim_eco``
alone, and passed::

    SIGNOFF PASS pim_eco: 31 passed; not applicable: rebuilt, levels, faults

A release needs both revisions, so release-6 releases nothing, and
``runs/signoff.csv`` keeps release-2's figures.

Cause
-----

The endpoint is bit 0 of tributary 6's write pointer, decoded from Gray code at the east end of a pin channel. Its
path is the longest decode chain, nine ``sg13g2_xor2_1`` from the synchronizer of bit 9, and it runs
through a 379 fF net from the synchronizer, placed in the west strip at x = 528 um, to the decode
between x = 1596 um and the endpoint at x = 1998 um. Two of the XOR gates drive 100.6 fF and
69.8 fF with 1.32 ns and 1.02 ns of slew, and ``sg13g2_xor2_1`` is the only size of its family::

    0.3791    0.2674    0.3234    4.0562 ^ place19771/X (sg13g2_buf_8)
    0.1472    0.1502    0.5612    4.6174 ^ fanout25147/X (sg13g2_buf_8)
    0.0160    0.3156    0.3403    4.9577 ^ _44934_/X (sg13g2_xor2_1)
    0.1006    1.3150    1.1702    6.1279 ^ _52881_/X (sg13g2_xor2_1)
    0.0698    1.0173    1.2702    7.3981 ^ _52882_/X (sg13g2_xor2_1)

The closing fix found the endpoint at -0.463 ns on the second round's sign-off parasitics. It can only
size cells, so it took ``place19771`` from buf_4 to buf_8 and ``fanout25147`` from buf_2 to buf_8,
read +0.124 ns against its 0.1 ns margin, and routed the nets of those cells again. Sign-off's
extraction of the new wires then gave the XOR gates larger loads (``_52881_`` 100.6 fF against
95.6 fF before) and the path 0.131 ns less than the fix had read. The fix had no pass after its own
routing, so that loss reached sign-off.

The path is the one that the README lists as the longest in the base, from synchronizers that the
placer puts away from the decode. Moving the synchronizers would remove it at its cause, but needs a
new placement and a full run to judge, and is not done.

Fix
---

The closing fix sizes to a 0.25 ns setup margin instead of 0.1 ns, about twice the loss that its
routing caused here, and it runs in two passes: sign-off extracts the first pass's block and the
second pass sizes again on those parasitics. Run fix-trial-2 ran both on release-6's second-round
block with its sign-off parasitics, on four cores at eight threads, the thread count of the release::

    fix: wire24250/A at 3.63 against 2.51, sg13g2_nand4_1 has no larger size, fix_buffer1 at its output
    fix: 8 cells added, resized, moved or swapped, 18 nets routed again

The first pass resized six cells (``place19771`` and ``fanout25147`` to buf_16 among them), and put the buf_4 at the ``sg13g2_nand4_1`` as before. Sign-off's parasitics,
electrical and slack checks on its block::

    PASS  electrical   19 of 19 items passed, 364 s
    PASS  parasitics   3 of 3 items passed, 365 s
    PASS  slack        36 of 36 items passed, 365 s
    figures: period_ns=7.348 setup_slack_ns=0.21458 hold_slack_ns=0.051551

The second pass found one endpoint under its margin and no cell left to size, so it changed no cell
(``fix: 0 cells added, resized, moved or swapped, 0 nets routed again``); its netlist equals the first
pass's, and detailed routing moved a few wire segments. Sign-off's parasitics, electrical and slack
checks gave the same figures on its block as on the first pass's.

.. list-table::
   :header-rows: 1

   * - Block
     - Setup (ns, sign-off)
     - Hold (ns, sign-off)
     - Electrical
   * - release-6, closing fix of b175c52
     - -0.007
     - +0.052
     - 19 of 19
   * - fix-trial-2, first pass
     - +0.215
     - +0.052
     - 19 of 19
   * - fix-trial-2, second pass
     - +0.215
     - +0.052
     - 19 of 19

The flow repeats at a fixed thread count, so fix-trial-2's block is the block that the next
``make signoff`` should reach, if every step before the closing fix repeats as it did in release-6.
A full sign-off of that block, without ``--record`` and on seven cores beside other runs, passed
every check but one::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 1519, recorded as 1521 (within 0.02)
    figures: ... power_mw=49.34 period_ns=7.348 setup_slack_ns=0.21458 hold_slack_ns=0.051551 ...
    SIGNOFF FAIL pim (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The record check compares a run without ``--record`` with ``runs/signoff.csv``, which holds
release-2's block, and 1,519 endpoints under timing exceptions differ from that block's 1,521. The
release run records its own figures, so the check does not apply there. The lock check did not apply
in the trial's clone, which has no locked copy beside it.

Run eco-trial-3 built the ECO revision on fix-trial-2's block with that block's sign-off
parasitics (``make eco``, eight threads), and signed it off in full without ``--record``::

    eco: 2 cells new, moved or resized, 147 nets routed again
    figures: ... power_mw=49.429 period_ns=7.348 setup_slack_ns=0.20307 hold_slack_ns=0.051551 ...
    SIGNOFF FAIL pim_eco (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

The record check failed on the same 1,519 against 1,521 excepted endpoints, and every other check
passed, frozen (9 of 9) and equivalence among them. ``make eco-checks`` passed: 2 of 45,398 standard
cells disturbed, no new, moved or resized flop, insertion 2.541 / 1.103 ns, skew 0.332 / 0.123 ns,
port registers +0.118 / -0.049 ns from the mean, scan shift of the ECO netlist, and the floorplan and
scan check with ``egr_out`` on the south edge.

.. list-table::
   :header-rows: 1

   * - Block
     - Setup (ns)
     - Hold (ns)
     - Sign-off
   * - release-6, base
     - -0.007
     - +0.052
     - FAIL, slack
   * - release-6, ECO
     - +0.050
     - +0.052
     - PASS, and ``--release`` PASS
   * - fix-trial-2, base
     - +0.215
     - +0.052
     - every check but record
   * - eco-trial-3, ECO on fix-trial-2's block
     - +0.203
     - +0.052
     - every check but record

Not checked: the blocks of release-5 and release-6 were not compared byte for byte, and the kit's
extra DRC rules did not run on either.
