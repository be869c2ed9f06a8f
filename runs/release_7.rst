Runs layout-19 and release-7 to release-12: the repaired RTL laid out and signed off
=====================================================================================

The RTL repairs of the JC coding, the framing after an sdh reset, the LOP on eight NDF-enabled
pointers, the overflow between requests and the counter snapshot were laid out by a new run of the
whole flow. The runs below ran on a machine of the same kind as release-6's, with the flow pinned to
eight cores (``CPUS=0-7 NUM_CORES=8``) unless a run says otherwise. This machine takes about half of
release-6's time for each step.

Layout-19
---------

``make finish repair-parasitics repair`` of 39f58c4, the first RTL of the repairs, in a clean
clone. It reached GDS after 28 min, started the first repair round at -0.66 ns and the second at
-0.01 ns, and was stopped in the second round, because the testbench had found that 39f58c4 still
let an sdh reset change the snapshot copy (below). Its block was not signed off.

Release-7
---------

``make signoff`` of 0891f17 in a clean clone. Synthesis gave 39,054 cells against 38,318 before the
repairs. The flow reached GDS after 31 min, started the first repair round at -1.10 ns on
``u_core.u_rdctl.start_fill[8]``, the second at -0.24 ns and the closing fix at -0.181 ns. The fix
sized 19 cells up for setup and read +0.242 ns, and then stopped after 1 h 11 min::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  u_core.u_rdctl.wp\[63\]$_DFF_PN0_
    [ERROR DPL-0036] Detailed placement failed.

The closing fix locks every cell that it does not change and legalizes the others. One of the flops
that it had sized up found no room among its locked neighbours. The fix now places again with every
cell free when that happens, and routes the nets of every cell that then moves (a7ab601).

Release-7b
----------

``make fix layout-image`` and ``make signoff-checks`` of a7ab601 in release-7's clone, on its
second-round block, with the flow on cores 8 to 14 at eight threads. The first pass of the fix
printed::

    fix: detailed placement with the unchanged cells locked failed (DPL-0036), placing again with them free
    fix: 27 cells added, resized, moved or swapped, 88 nets routed again

The second pass started at +0.246 ns on sign-off's extraction of the first, and changed 2 cells. The
base's sign-off failed one check::

    FAIL  electrical   13 of 19 items passed, 302 s
            fail fanout/func/slow_1p08V_125C: 5 pins over; worst gated1_mid0_buf/X 9 (at most 8), gated1_mid1_buf/X 9 (at most 8)
    figures: ... power_mw=50.838 period_ns=7.348 setup_slack_ns=0.25817 hold_slack_ns=0.049805 ...
    SIGNOFF FAIL pim (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed, slack, DRC and LVS among them. The ECO revision built on that block failed
on the same five pins and passed its 28 other checks, frozen among them (``eco: 1 cells new, moved or
resized, 146 nets routed again``, 1 of 46,972 standard cells disturbed).

The five pins are buffers of the tree behind the Cm engine's clock gate, which the project's clock
tree script builds. The repairs added the cumulative CnD of each tributary to the engine, which
brought the gate from 468 to 548 flops and from 59 to 69 leaf buffers of eight flops::

    u_core.u_cm.u_engine_gate.u_cell: 548 flops in 69 leaves behind the gate

The script gives a gate a head buffer and, above eight leaves, one middle level of at most eight
buffers. With 69 leaves that middle level took nine leaves per buffer. The script now adds an upper
level above 64 leaves (339ed00). On release-9's clock tree the engine's gate has a head with five
upper buffers, nine middle buffers of seven or eight leaves, and 69 leaves.

Release-8
---------

``make signoff`` of a7ab601 in a clean clone, started beside release-7b. It was stopped after 31 min,
once release-7b's sign-off had shown the fanout miss, which release-8 would have repeated.

Release-9
---------

``make signoff`` of 339ed00 in a clean clone. Its clock tree gives the Cm engine's gate a head with
five upper buffers, nine middle buffers of seven or eight leaves and 69 leaves, and no clock net
drives more than eight sinks. The flow reached GDS after 40 min and started the repair rounds at
-1.09 ns and -0.89 ns and the closing fix at -0.085 ns. The fix's first pass sized for setup, read
+0.265 ns, found no room for a resized cell among locked neighbours again and placed with them free
(``fix: 44 cells added, resized, moved or swapped, 139 nets routed again``). Its second pass started
at +0.142 ns on sign-off's extraction of the first and resized one cell (+0.282 ns).

The base's sign-off passed every check that had reported, electrical (19 of 19) and slack (36 of 36)
among them, and failed one::

    FAIL  clocks       20 of 22 items passed, 361 s
            fail slew/func/typ_1p20V_25C: 159.75 ps (at most 150), u_core.u_rdctl.g_trib[4].rp_reg[10]$_DFF_PN0_/CLK; 2 of 7088 pins over

The run was stopped there, with the DRC check still running, so that the fix could be run again.
The two flops hang on ``gated12_leaf1_buf``, a ``sg13g2_buf_8`` leaf of the bank gate of tributary 4
whose eight flops span 540 um, with the two far flops 540 um from the buffer. Their slew was in the
block since the clock tree and reached sign-off because neither the repair rounds nor the closing fix
time the typical corner, where sign-off holds clock pins to 150 ps. With the leaf buffer resized to
``sg13g2_buf_16`` on sign-off's parasitics the two pins read 127 ps. The closing fix now runs a
session of the typical corner alone, which lists the leaf buffers with a register clock pin over
140 ps, and gives each the next size (e4fcb88). On release-9's block it listed two::

    clock slew: u_core.u_rdctl.g_trib\[2\].acc_reg\[2\]$_DFF_PN0_/CLK at 143.7 ps behind gated4_leaf3_buf
    clock slew: u_core.u_rdctl.g_trib\[4\].rp_reg\[10\]$_DFF_PN0_/CLK at 159.7 ps behind gated12_leaf1_buf
    clock slew: u_core.u_rdctl.g_trib\[4\].rp_reg\[11\]$_DFF_PN0_/CLK at 159.4 ps behind gated12_leaf1_buf

Release-9b
----------

``make fix layout-image`` and ``make signoff-checks`` of e4fcb88 in release-9's clone, on its
second-round block and that block's sign-off parasitics, on the same pinned cores. The closing fix's
first pass found the three clock pins above, sized for setup as release-9 had, and gave both leaf
buffers the next size::

    fix: clock pins over 140 ps behind gated4_leaf3_buf, from sg13g2_buf_8 to sg13g2_buf_16
    fix: clock pins over 140 ps behind gated12_leaf1_buf, from sg13g2_buf_8 to sg13g2_buf_16
    fix: 46 cells added, resized, moved or swapped, 143 nets routed again

Its second pass started at +0.172 ns on sign-off's extraction of the first, found no clock pin over
140 ps, and resized one cell (+0.284 ns). The base then passed sign-off::

    PASS  clocks       22 of 22 items passed, 330 s
    PASS  drc          3 of 3 items passed, 579 s
    figures: ... power_mw=50.884 period_ns=7.348 setup_slack_ns=0.28387 hold_slack_ns=0.042716 ...
    SIGNOFF PASS pim: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Hold fell from +0.050 ns to +0.043 ns, because the two resized leaf buffers clock their flops
earlier and the closing fix does not repair hold.

The ECO revision built on that block passed sign-off as well::

    eco: 4 cells new, moved or resized, 150 nets routed again
    figures: ... power_mw=50.965 period_ns=7.348 setup_slack_ns=0.28387 hold_slack_ns=0.051394 ...
    SIGNOFF PASS pim_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Its frozen table passed 9 of 9 items. The project's own checks passed on both blocks: insertion
2.707 / 1.287 ns and skew 0.446 / 0.298 ns at the slow and fast corners over 3,617 core_clk registers,
port registers +0.079 / -0.041 ns from the mean, every capture group 0.058 to 0.178 ns after its
``B_CLK``, scan shift of 8 chains of 885 or 886 flops (7,086 in all), the floorplan and scan check
(start utilization 52.2%), the model self-test and the four-state reset simulation on the base, and
on the ECO revision 4 of 47,013 standard cells disturbed with no new, moved or resized flop, the
same skew figures, scan shift of its netlist and the floorplan check with ``egr_out`` on the south
edge. The views of both revisions were built from sign-off's parasitics and passed their check (913
arcs in each Liberty view). ``make signoff-checks`` ended with exit status 0 after 41 min, and the
fix with its layout picture took 24 min before it.

``signoff run --release`` ran on each configuration after its sign-off passed, on cores 8 to 11::

    SIGNOFF PASS pim: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS pim_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

They took 23 min each beside the ECO build and the views. The lock check does not apply in the clone,
which has no locked copy beside it.

.. list-table::
   :header-rows: 1

   * - Block
     - Setup (ns)
     - Hold (ns)
     - Sign-off
   * - release-7b, base
     - +0.258
     - +0.050
     - FAIL, electrical (fanout)
   * - release-7b, ECO
     - +0.258
     - +0.050
     - FAIL, electrical (fanout)
   * - release-9, base
     - met
     - met
     - FAIL, clocks (typical slew), stopped during DRC
   * - release-9b, base
     - +0.284
     - +0.043
     - PASS, and ``--release`` PASS
   * - release-9b, ECO
     - +0.284
     - +0.051
     - PASS, and ``--release`` PASS

Not checked: the kit's extra DRC rules did not run on any of these blocks, and release-9b's blocks
were not rebuilt by one ``make signoff``.

Release-10
----------

``make signoff`` of d23623e in a clean clone, on a new machine of the same kind, pinned to cores 0
to 7. The scripts of d23623e are those of e4fcb88. The run reached GDS after 25 min, ended the repair
rounds after 52 min and the closing fix after 71 min, and ended after 108 min with exit status 2.
This machine gave another global placement than release-9's, so the block is a new one. The closing
fix's first pass listed seven register clock pins over 140 ps at the typical corner and resized
three leaf buffers::

    fix: clock pins over 140 ps behind gated4_leaf3_buf, from sg13g2_buf_8 to sg13g2_buf_16
    fix: clock pins over 140 ps behind gated14_leaf2_buf, from sg13g2_buf_8 to sg13g2_buf_16
    fix: clock pins over 140 ps behind gated10_leaf1_buf, from sg13g2_buf_8 to sg13g2_buf_16

Both revisions passed sign-off, and ``signoff run --release`` then passed on each, on cores 8 to 11
after the run (19 and 23 min)::

    figures: ... power_mw=50.12 period_ns=7.348 setup_slack_ns=0.28217 hold_slack_ns=0.02643 ...
    SIGNOFF PASS pim: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... power_mw=50.192 period_ns=7.348 setup_slack_ns=0.28216 hold_slack_ns=0.050216 ...
    SIGNOFF PASS pim_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS pim: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS pim_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The project's own skew script failed on both revisions at the slow corner, and so the run failed::

    FAIL slow insertion: max 3.134 ns, mean 2.432 ns over 3617 registers (limit 3.0)
    FAIL slow skew: 0.881 ns, from 2.253 to 3.134 (limit 0.6)
         earliest u_core.u_cm.fill_prev[41]$_DFFE_PN0P_/CLK
         latest u_core.u_rdctl.g_trib[7].rp_reg[3]$_DFF_PN0_/CLK
    PASS fast insertion: max 1.403 ns, mean 1.090 ns over 3617 registers (limit 3.0)
    PASS fast skew: 0.389 ns, from 1.014 to 1.403 (limit 0.6)

Every other own check passed: port registers -0.077 / -0.038 ns from the mean, every capture group
0.064 to 0.174 ns after its ``B_CLK``, scan shift of 8 chains of 885 or 886 flops, the floorplan and
scan check (start utilization 52.2%), the model self-test and the four-state reset simulation on the
base; 6 of 46,986 standard cells disturbed with no new, moved or resized flop, scan shift and the
floorplan check on the ECO revision; and the views of both (913 arcs in each Liberty view).

The late clock path, read with the flow's parasitics of the final block, runs through the bank gate
of tributary 7, ``u_core.u_rdctl.g_trib[7].u_bank_gate.u_cell`` (``sg13g2_slgcp_1``, the one size of
the kit's gate), to ``gated10_head_buf``::

         1    0.18    1.11    0.80    9.45 ^ u_core.u_rdctl.g_trib[7].u_bank_gate.u_cell/GCLK (sg13g2_slgcp_1)
                      1.12    0.09    9.53 ^ gated10_head_buf/A (sg13g2_buf_16)
         7    0.23    0.15    0.41    9.95 ^ gated10_head_buf/X (sg13g2_buf_16)

The clock tree script puts a gate's head buffer at the centre of its leaves. The gate stands at
(2184, 903) um and its head at (2178, 1104) um, and the net between them carries 0.160 pF of wire,
against 0.025 pF for tributary 3's gate, whose head is 110 um from it. The bank gates of tributaries
4 and 6 drive 0.111 and 0.128 pF to heads 178 and 200 um away. The second-round block and the
repaired block have the same figures, so the closing fix did not cause the miss, and no step after
the clock tree times the insertion delay. The clock tree script now puts the head at the gate when
the gate lies more than 50 um from the centre of its leaves, so that the gate drives a short net and
the head the long one (bdeb214).

Release-11
----------

``make signoff`` of 9c7112b in a clean clone, pinned to cores 0 to 7 on release-10's machine (the
first start, of bdeb214, stopped in the clock tree stage on a variable name that the upper level's
loop reused, mended in 9c7112b). Its placement is release-10's. The clock tree put the head at the
gate for 54 of the 56 gated trees, whose gates lie 65 to 399 um from the centre of their leaves, and
among the leaves for two within 50 um. The flow reached GDS after 24 min. The skew script on
that routed block before repair, with the flow's parasitics, against release-10's at the same step::

    release-10 slow: insertion max 3.510 ns, skew 1.590 ns, latest u_core.u_rdctl.g_trib[7].rp_reg[2]
    release-11 slow: insertion max 2.607 ns, skew 0.672 ns, latest u_core.u_cm.announce_r[80]
    release-10 fast: insertion max 1.670 ns, skew 0.767 ns
    release-11 fast: insertion max 1.244 ns, skew 0.331 ns

In both, the earliest registers are the 144 pass-through exit registers (``egr_out``), 0.38 to
0.43 ns before the mean at the slow corner at this step; in release-10 the repair rounds and the
closing fix brought them to -0.077 ns. The repair rounds started at -1.32 ns and -0.36 ns, and the
run was stopped in the second round to land this record, so release-11 has no sign-off or own-check
result on its final block.

Release-12
----------

``make signoff`` of 6fc6d03 in a clean clone, pinned to cores 0 to 7 on a new machine of the same
kind. 6fc6d03 carries the RTL repair of the pointer interpreter (an NDF-enabled pointer no longer
takes a context out of LOP) and the scripts of 9c7112b. The run reached GDS after 27 min, ended the
repair rounds after 57 min and the closing fix after 79 min, and ended after 121 min with exit status
0. The first repair round started at -1.09 ns. The closing fix resized two drivers over their slew
limit and five leaf buffers::

    fix: clock pins over 140 ps behind gated8_leaf1_buf, from sg13g2_buf_8 to sg13g2_buf_16
    fix: clock pins over 140 ps behind gated1_leaf1_buf, from sg13g2_buf_8 to sg13g2_buf_16
    fix: clock pins over 140 ps behind gated2_leaf1_buf, from sg13g2_buf_8 to sg13g2_buf_16
    fix: clock pins over 140 ps behind gated5_leaf1_buf, from sg13g2_buf_8 to sg13g2_buf_16
    fix: clock pins over 140 ps behind gated4_leaf3_buf, from sg13g2_buf_8 to sg13g2_buf_16

Both revisions passed sign-off, and ``signoff run --release`` then passed on each, on cores 8 to 11
(24 and 23 min)::

    figures: ... power_mw=49.641 period_ns=7.348 setup_slack_ns=0.23915 hold_slack_ns=0.026478 ...
    SIGNOFF PASS pim: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... power_mw=49.717 period_ns=7.348 setup_slack_ns=0.23915 hold_slack_ns=0.055172 ...
    SIGNOFF PASS pim_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS pim: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS pim_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Every own check passed on both revisions. The skew script on the repaired block, with the flow's
parasitics::

    PASS slow insertion: max 2.524 ns, mean 2.349 ns over 3617 registers (limit 3.0)
    PASS slow skew: 0.284 ns, from 2.239 to 2.524 (limit 0.6)
    PASS slow ports: 475 registers (144 on egr_out), worst +0.075 ns from the mean, 0 outside 0.30
    PASS fast insertion: max 1.208 ns, mean 1.077 ns over 3617 registers (limit 3.0)
    PASS fast skew: 0.221 ns, from 0.987 to 1.208 (limit 0.6)
    PASS fast ports: 475 registers (144 on egr_out), worst +0.068 ns from the mean, 0 outside 0.30

Every capture group lies 0.143 to 0.176 ns (slow) and 0.061 to 0.085 ns (fast) after its ``B_CLK``.
The scan shift passed on 8 chains of 885 or 886 flops (950 bits each, none wrong or unknown), the
floorplan and scan check passed (start utilization 52.2%, aspect 1.597), and so did the model
self-test and the four-state reset simulation. On the ECO revision 6 of 46,487 standard cells are
disturbed, with no new, moved or resized flop, and its skew, scan shift and floorplan checks pass.
The views of both revisions were built from sign-off's parasitics and passed their check (913 arcs
in each Liberty view). Static IR drop is 0.190% on VDD and 0.201% on VSS, and sign-off counts 30,877
logic cells.

The clock figures at each step, from the skew script with the flow's parasitics:

.. list-table::
   :header-rows: 1

   * - Block
     - Slow insertion (ns)
     - Slow skew (ns)
     - Earliest registers
   * - routed base before repair
     - 2.532
     - 0.662
     - ``egr_out``, -0.446 ns from the mean
   * - second repair round
     - 2.534
     - 0.288
     - ``u_gmp.funnel_select``
   * - repaired (closing fix)
     - 2.524
     - 0.284
     - within 0.075 ns of the mean at the ports

The head buffers at the gates (9c7112b) kept the latest registers at 2.53 ns, against 3.134 ns in
release-10, and the repair rounds' delay cells on the early roots brought the pass-through exit
registers up from -0.45 ns, as in release-10. Hold is +0.026 ns on the base, as in release-10,
because the closing fix does not repair hold.

Before the release run, trial-12 ran ``make finish`` of the same RTL and scripts in another clean
clone on this machine, to read the clock tree early. Its global placement differed from release-12's
(the environment of its make differed), and the skew script on its routed base gave 2.578 ns and
0.696 ns, with the pass-through exit registers at -0.406 ns and the earliest other registers at
2.107 ns. It then ran the repair rounds and was stopped in the closing fix's second pass when the
release run started, so it has no final block and no sign-off result.

Function checks of the repaired RTL
-----------------------------------

``signoff run signoff/pim.toml -j 4 --only lock,design,bench,mutants,coverage`` of 0891f17, on cores
8 to 11 beside release-7::

    PASS  coverage     3 of 3 items passed, 108 s
    PASS  bench        17 of 17 items passed, 111 s
    PASS  mutants      2 of 2 items passed, 305 s
            note: survivor 6 (all): rtl/pim_sdh.sv:181: bit 13 of 'neg_held + 16'(neg_event[t])' stuck at 0, ...
            note: survivor 92 (control): rtl/pim_extract.sv:164: u_sdh.u_extract0.lane[3].writing is never reset

The bench's twelve runs took 18.7 s of simulation (``rtl_simulation_s`` 18.747) against the 40 s
budget. 29 of 30 mutants and 19 of 20 in control logic were caught, and coverage was 100% of lines
and of branches. The twelfth run, ``repairs``, holds the directed tests of the repairs (tests/README.rst).
