Place-1: the one-cycle loop misses core_clk
===========================================

The first placement of the full RTL (commit d1ff064) missed core_clk by 0.481 ns at the slow
corner, with 135 failing endpoints, all in read control. sdh_clk and pclk were met with
1.39 ns and 3.60 ns to spare.

::

    group        setup wns   setup tns   failing   hold wns
    core_clk        -0.481     -29.903       135     -0.266
    loop   slack -0.481  delay 6.979  levels 29  u_core.u_rdctl.req_trib[1] -> u_core.u_rdctl.g_trib[5].rp_reg[11]

The path starts at the request register on the east pins. Its tributary number was decoded
and buffered to about 140 select inputs (nand2, inv_4 and four buf_1 levels, 3.8 ns) before
any state moved, then went through the state select, the reload of ``rp`` at the ARMED start,
the ``rp`` adder and the wrap select. The select of the tributary's state sat inside the loop,
and the library's fanout limit of 8 turned its fan-out into a chain of weak buffers.

The loop was rebuilt in read control so that every tributary computes its own next state each
cycle from its own registers (the compressor for ``wrap`` and both ``rp`` sums as before), and
the request only decides which tributary's registers load. Everything formed from the
pre-update state for later stages (row addresses, the GMP stage values) is still selected by
the request tributary, outside the loop, from a second copy of the request register. The old
and new read side ran side by side for 200,000 cycles at each of seven seeds with every output
compared and no mismatch; the comparison was seen to fail on two broken copies. The change
costs about 2,000 cells, which the block has room for (synth_sizing).

.. list-table::
   :header-rows: 1

   * - 
     - place-1 (d1ff064)
     - place-3 (fcb8c1a)
   * - core_clk WNS / TNS
     - -0.481 / -29.9 ns
     - +0.119 / 0 ns
   * - loop slack
     - -0.481 ns, 29 levels
     - +0.917 ns, 24 levels
   * - logic cells
     - 26,509
     - 29,428

Not checked here: the loop with a built clock tree. In place-6 the loop has +0.348 ns, but its
start (``fault_trib``) still drives a buffer chain of about 3.5 ns, so copying that register
per tributary group is the next step if the clock tree takes the margin.
