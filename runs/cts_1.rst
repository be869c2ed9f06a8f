CTS-1: first clock tree on place-6
==================================

The first clock tree was built on the place-6 database with the stock tree builder, leaf
clusters of 8 (the library's fanout limit), a buffer distance of 100 um and an
``sg13g2_buf_16`` root, and the constraints read again after the tree so that the port
budgets count from the mean register arrival. It was measured by the project's own script
``tests/clock_skew/skew.tcl`` (``make skew``), one corner per session, with placement
parasitics. The script was seen to fail on the placed database before the tree and on a copy
with tightened limits.

::

    FAIL slow insertion: max 3.467 ns, mean 2.979 ns over 2961 registers (limit 3.0)
    FAIL slow skew: 0.794 ns, from 2.672 to 3.467 (limit 0.6)
    PASS slow ports: 458 registers (144 on egr_out), worst +0.209 ns from the mean, 0 outside 0.3
    FAIL slow capture u_store.u_bank2_word3.u_macro: B_CLK 3.270 ns, capture -0.258 to +0.055 ns after it, 28 of 32 outside 0.0 to 0.3
    PASS fast insertion: max 2.005 ns, mean 1.569 ns over 2961 registers (limit 3.0)
    FAIL fast skew: 0.630 ns, from 1.374 to 2.005 (limit 0.6)

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - slow
     - fast
   * - core_clk insertion delay, max
     - 3.0 ns
     - 3.467 ns (fails)
     - 2.005 ns
   * - core_clk register skew
     - 0.6 ns
     - 0.794 ns (fails)
     - 0.630 ns (fails)
   * - port registers from the mean arrival
     - 0.3 ns
     - +0.209 ns
     - +0.186 ns
   * - capture groups outside 0 to 0.3 ns after B_CLK
     - none
     - 14 of 16
     - 7 of 16

After repair, with each corner in its own session and the functional constraints, the worst
slack was: core_clk setup +0.077 ns (slow) and hold +0.031 ns (fast), sdh_clk +1.317 and
+0.051 ns, pclk +4.360 and +0.106 ns. Repair added 500 hold buffers.

Three causes are visible. The tree builder put the 16 ``B_CLK`` pins on one tree with the 14
clock gates, balanced by chains of up to 15 delay buffers, while the 512 capture flops hang on
the register tree, so the capture clock lands up to 0.26 ns before ``B_CLK``. The 1,593 flops
behind clock gates arrive early (mean 2.877 ns against 3.07 to 3.13 ns for the ungated flops),
which is most of the skew. The register tree has 16 levels of ``sg13g2_buf_16`` plus a 0.60 ns
root stage from the north-east clock pin. A trial at a buffer distance of 200 um reached
3.149 ns and 0.785 ns at the slow corner, better but still failing.

The fix that follows is a placed trunk from the clock pin, a branch per macro (one buffer
beside ``B_CLK`` driving the pin and four leaf buffers for its 32 capture flops), and clock
gates placed lower in the tree, built before ``clock_tree_synthesis -clk_nets``. None of this
was routed or extracted.
