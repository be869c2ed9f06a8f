Place-9 and CTS-3: capture rows inside the field, and a shorter core_clk tree
=============================================================================

Place-9
-------

The first placement with the 3 um strips beside the long sides of the macro field (the NW.b1
fix of signoff-1) stopped in detailed placement:

::

    [WARNING DPL-0004] Placed in rows check failed (16).
     u_store.captured\[31\]$_DFF_P_
     u_store.captured\[64\]$_DFF_P_
     ...
    [ERROR DPL-0033] detailed placement checks failed.

Each capture flop is fixed straight across from its ``B_DOUT`` pin, centred on it. The first and
last pins of a macro lie 2.3 um inside its edge, so the flops of the outermost pins overhung the
field edge by up to 6 um and now stood in the strips. ``flow/pim/place.tcl`` now keeps each
macro's 32 capture flops within the macro's width: a flop that would cross an edge is set against
it, and its neighbours shift along the row by the overlap (the pins are 17.68 um apart and the
flops 16.8 um wide, so at most seven flops move, by 6 um or less). The rerun passed detailed
placement, the floorplan check (8 of 8) and the placement checks (4 of 4). Setup with ideal
clocks and placement parasitics: core_clk +0.218 ns, sdh_clk +1.394 ns, pclk +4.426 ns; every
capture flop within 26 um of its pin.

CTS-3
-----

Signoff-1 routed a core_clk tree of 2.915 ns insertion (3.076 ns extracted, against 3.0). The
trials below ran the clock-tree step alone on the place-9 database, 7 threads, and were read
with the clock arrivals of the slow corner and placement parasitics. The balance step pads every
branch root to the mean latency of the latest root, so the insertion delay is set by that root.

On the tree of the scripts of dc87194 the latest roots were:

::

    u_core.u_cm.u_engine_gate.u_cell   pad  0  gate input 1.498 ns, sinks' mean 2.72 ns
    core_clk_tap26_buf                 pad  2  input 2.422 ns (south-west corner)
    core_clk_tap25_buf                 pad  3  input 2.506 ns

The Cm engine's gate drives 468 flops. The tree builder put seven levels behind it, 1.22 ns from
the gate input to the flops. The pass-through exit registers in the south-west corner were reached
down the spine and along channel 0, twelve ``sg13g2_buf_16`` stages of 0.13 to 0.19 ns each. The
clock gates of the east strip were reached down the spine and back east, eight stages to the
gate input.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Balance target, core_clk (ns)
     - Latest register (ns)
   * - c1
     - scripts of dc87194
     - 2.723
     - 2.938
   * - c2
     - trees behind gates of more than 16 flops built by the script; express trunk to the
       centre of all 460 core_clk registers west of the field
     - 2.516
     - 2.720
   * - c4
     - head of each gated tree among its leaves; express trunk to the 144 output port registers
       only
     - 2.544
     - 2.687
   * - c5
     - a trunk node from the root for the clock gates of the strip beside the pin
     - 2.337
     - 2.479

In c2 the express trunk ended in the middle of the west strip, so the south-west taps kept their
old path; in c4 it ends among the exit registers, and the Cm engine's and funnel's gates became
the latest roots (gate inputs at 1.48 and 1.54 ns through the spine). In c5 those gates hang on a
node of their own, three stages from the root. A gated tree is now a ``sg13g2_buf_16`` among its
leaves, a middle level of ``sg13g2_buf_16`` where more than eight leaves are needed, and leaves
of ``sg13g2_buf_8`` with at most eight flops. The tree builder still fills in the 24 gates of nine
flops. Trial c3 (head among the leaves alone) was stopped after its balance step (target 2.505
ns), when the express fix was ready.

The project's skew script on c5:

.. list-table::
   :header-rows: 1

   * -
     - slow
     - fast
   * - insertion max / mean (ns)
     - 2.479 / 2.343
     - 1.293 / 1.116
   * - register skew (ns)
     - 0.245
     - 0.293
   * - port registers, worst from the mean (ns)
     - +0.076
     - +0.177
   * - capture after ``B_CLK``, all 16 macros (ns)
     - +0.159 to +0.181
     - +0.073 to +0.095

Timing repair after the tree met setup at +0.070 ns (slow, placement parasitics) and inserted
428 hold buffers. The figures are before routing; signoff-1 read 0.16 ns more insertion after
routing and extraction. The tree of c5 is the one built by run signoff-3.
