Synthesis and pointer-lane sizing
=================================

The first synthesis of the full RTL (commit d1ff064, ``PTR_LANES = 8``) gave 26,509 logic
cells (28,842 with buffers and ties). The one-cycle loop was then rebuilt with its own
next-state logic per tributary (see the record of place-1), which added about 2,900 cells, and
the block was synthesized again from commit fcb8c1a with the flow's Yosys step (ABC in area
mode, buffers from ABC removed) against the slow Liberty, once at the planned
``PTR_LANES = 8`` and once at the low end of the accepted range. Cells were counted by
``signoff run --only size``, which leaves buffers and ties out of ``logic_cells``.

.. list-table::
   :header-rows: 1

   * - PTR_LANES
     - logic_cells
     - synth_cells
     - registers
     - area incl. macros (um2)
   * - 8
     - 29,428
     - 37,117
     - 6,370
     - 2,130,065
   * - 4
     - 28,440
     - 35,819
     - 6,380
     - 2,118,743

Each lane costs about 250 cells, so the parameter moves the block by at most 1,000 cells. The
count at 8 lanes is 1,572 cells (5%) under the estimate of 31,000, and no value within 4 to 8
comes closer, so ``PTR_LANES`` stays at 8. Nothing was added to reach the estimate. The
standard-cell area without scan is about 0.59 mm2, close to the plan's first cut of 0.60 mm2,
so the core size derived in the specification stands.

The 4-lane netlist was made with ``VERILOG_TOP_PARAMS="PTR_LANES 4"`` in a scratch work area
and was not placed.
