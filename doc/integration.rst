=================
Integration notes
=================

Doorway-PIM is delivered as a hard block, four instances per chip, in two revisions. The base revision
(level ``pim``) is the routed design after its post-route repair. The ECO revision (level ``pim_eco``) is a
scripted ECO of that database for the final top floorplan. The two differ only in the ODTU budgets and in
the exit of ``egr_out``, and the top level uses the one that matches its floorplan.

.. list-table:: Revisions
   :header-rows: 1

   * - 
     - Base (``pim``)
     - ECO (``pim_eco``)
   * - ODTU budgets
     - 40% of the core_clk period
     - 50% of the core_clk period
   * - ``egr_out``
     - west edge, south end
     - west half of the south edge
   * - Everything else
     - 
     - identical and frozen: outline, clock tree, macros, power grid, all other pins

Figures come from the blocks of both revisions built in run release-12, and from their views, built with
sign-off's parasitics of the same databases. Figures marked signoff-4
come from an earlier routed block with the same outline, pins and grid, and are kept where they show how
a setting of the view build moves the views.

Outline and pins
================

The block is 2556.00 x 1610.28 um. Its lower-left corner is the origin of every
position below. The block has 658 signal pins, and every pin is a single 0.20 um wide shape on the
outline, 0.72 um deep. Pins on the west and east edges are on Metal3, and pins on the north and south
edges on Metal2. Within each group the bits run in ascending order, so bit 0 is the southernmost pin on
the west and east edges and the westernmost pin on the north and south edges.

.. list-table:: Pin counts by edge
   :header-rows: 1

   * - Edge
     - Base
     - ECO
   * - North
     - 112
     - 112
   * - East
     - 334
     - 334
   * - South
     - 0
     - 144
   * - West
     - 212
     - 68

.. list-table:: North edge, Metal2, pitch 1.44 um within a group (release-12)
   :header-rows: 1

   * - Group
     - Pins
     - x (um)
   * - ``sdh_clk``, ``sdh_rst_n``
     - 2
     - 287.52, 292.32
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - 921.60 to 946.08
   * - ``pclk``, ``presetn``, then ``apb_*`` in name order
     - 90
     - 1213.92 to 1342.08
   * - ``core_clk``, ``core_rst_n``
     - 2
     - 2268.48, 2273.28

The APB group is ordered ``apb_paddr``, ``apb_penable``, ``apb_pprot``, ``apb_prdata``, ``apb_pready``,
``apb_psel``, ``apb_pslverr``, ``apb_pstrb``, ``apb_pwdata``, ``apb_pwrite``. ``sdh_clk`` enters above the
west strip and ``core_clk`` above the east strip.

.. list-table:: East edge, Metal3 (release-12)
   :header-rows: 1

   * - Group
     - Pins
     - y (um)
     - Pitch (um)
   * - ``egr_in[143:0]``
     - 144
     - 16.38 to 136.50
     - 0.84
   * - ``odtu_req_start``, ``odtu_req_trib[2:0]``, ``odtu_req_valid``, ``odtu_ready``
     - 6
     - 686.28 to 692.16
     - 1.26, and 0.84 from ``odtu_req_trib[0]`` to ``odtu_req_trib[1]``
   * - ``odtu_jc_data[47:0]``, ``odtu_jc_trib[2:0]``, ``odtu_jc_valid``
     - 52
     - 693.42 to 757.68
     - 1.26
   * - ``odtu_rsp_valid``, ``odtu_rsp_trib[2:0]``, ``odtu_rsp_data[127:0]``
     - 132
     - 758.94 to 924.00
     - 1.26

.. list-table:: West edge, Metal3 (release-12)
   :header-rows: 1

   * - Group
     - Pins
     - y (um)
     - Pitch (um)
   * - ``egr_out[143:0]`` (base only)
     - 144
     - 16.38 to 136.50
     - 0.84
   * - ``stm0_frame``, ``stm0_oh``, ``stm0_data[31:0]``
     - 34
     - 400.68 to 483.84
     - 2.52
   * - ``stm1_frame``, ``stm1_oh``, ``stm1_data[31:0]``
     - 34
     - 1128.54 to 1211.70
     - 2.52

In the ECO revision the 144 ``egr_out`` pins leave the west edge for the west half of the south edge.
They stand on Metal2 at a pitch of 0.96 um, from x = 14.88 um (bit 0) to 152.16 um (bit 143), in run
release-12. No other pin moves, and the second pass-through stage stays in place,
so the top reroutes only that bus. The order and positions are those of the ECO's pin order file.

Pin order files
---------------

Each revision has a pin order file derived from its routed database. It holds one line for each signal
pin with the edge, the pin name, the layer and the centre of the pin shape in um. The lines are grouped
by edge in the order north, east, south, west. Along the north and south edges they run from west to
east, and along the east and west edges from south to north. For example::

    north  sdh_clk                Metal2     287.520  1609.920
    west   egr_out[0]             Metal3       0.360    16.380

Antenna figures
---------------

The LEF abstract carries no antenna figures (no ``ANTENNAGATEAREA`` or ``ANTENNADIFFAREA`` on any pin), so
the top's antenna check sees neither the gates behind the block's inputs nor the drivers behind its
outputs, and can pass a top net that breaks the rule in the GDS. Sign-off checks each net of the block up
to its pin, not the top's wire beyond it. Before its global routing the top must therefore place an
``sg13g2_antennanp`` diode beside each input pin of the block and beside each gate that an output of the
block drives, and connect it to the net.

Timing at the ports
===================

Budgets
-------

Every port budget counts from the mean arrival of the port's clock at the block's registers, and the
block's constraints give it with the register nearest that mean as reference pin (Doorway-PIM
specification, section Port budgets). The top owns the external delay. For an input it is the time from
the launching clock edge, taken at the block's mean arrival, to the pin. For an output it is the time
from the pin to the capturing edge at the top's register, taken the same way. Minimum external delays
are 0.

.. list-table:: Port budgets, functional mode
   :header-rows: 1

   * - Group
     - Clock
     - Budget
     - External delay, base (ns)
     - External delay, ECO (ns)
   * - ``stm0_*``, ``stm1_*`` (inputs)
     - sdh_clk, 12.86 ns
     - 45%
     - 5.787
     - 5.787
   * - ``odtu_req_*`` (inputs), ``odtu_ready``, ``odtu_rsp_*``, ``odtu_jc_*`` (outputs)
     - core_clk, 7.348 ns
     - 40% base, 50% ECO
     - 2.939
     - 3.674
   * - ``apb_*`` (inputs and outputs)
     - pclk, 20.0 ns
     - 40%
     - 8.000
     - 8.000
   * - ``egr_in`` (input), ``egr_out`` (output)
     - core_clk, 7.348 ns
     - 50% each side
     - 3.674
     - 3.674

Every ODTU and pass-through port is registered at the pin, and each of those registers is within
0.3 ns of the mean core_clk arrival. The SDH inputs are registered at the pins as well. The pass-through
adds exactly two core_clk cycles between ``egr_in`` and ``egr_out``.

The write path of the elastic store uses half an sdh_clk period. The constraints assume a 50% duty
cycle. In run release-12 the write path keeps 3.43 ns of margin at the slow corner, and the half-period
path into its falling-edge launch registers keeps 0.98 ns. For any duty cycle between 45% and 55%, which
the top must provide, that leaves at least 2.78 and 0.34 ns.

Clock insertion delay
---------------------

The budgets hold only if the top's registers on these paths are clocked at the block's mean arrival.
The top's tree must therefore reach each clock pin of the block earlier than its own registers by the
block's mean insertion delay. The specification limits core_clk to 3.0 ns of insertion delay and 0.6 ns
of register skew at every corner.

.. list-table:: core_clk arrival at the registers (run release-12)
   :header-rows: 1

   * - Corner
     - Revision
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
     - Port registers from the mean (ns)
   * - Slow (1.08 V, 125 C)
     - base
     - 2.349
     - 2.524
     - 0.284
     - +0.075 worst
   * - Slow (1.08 V, 125 C)
     - ECO
     - 2.349
     - 2.524
     - 0.284
     - +0.075 worst
   * - Fast (1.32 V, -40 C)
     - base
     - 1.077
     - 1.208
     - 0.221
     - +0.068 worst
   * - Fast (1.32 V, -40 C)
     - ECO
     - 1.077
     - 1.208
     - 0.221
     - +0.068 worst

These are the project's skew script's figures over 3,617 core_clk registers, with 5% OCV on the late
arrival and the flow's extracted parasitics. The ECO revision keeps the tree, and its figures equal the
base's within 1 ps. The Liberty views carry the insertion delay of all three clocks as clock tree path
arcs, without OCV, so a tool that reads them allows for it directly.

.. list-table:: Clock tree path arcs of the base revision's Liberty views, rising edge, run release-12 (ns, min to max)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - core_clk
     - 1.949 to 2.415
     - 1.231 to 1.560
     - 0.837 to 1.087
   * - sdh_clk
     - 1.717 to 2.176
     - 1.117 to 1.395
     - 0.754 to 0.963
   * - pclk
     - 1.287 to 1.751
     - 0.839 to 1.110
     - 0.586 to 0.759

sdh_clk has a second pair of arcs for its falling-edge registers, which take the clock through a local
inverter at each channel (1.951 to 2.192 ns at the slow corner). The ECO revision's views carry the same
arcs within 1 ps. The arcs hold no OCV, so the latest arc lies below the skew script's latest arrival.

Power
=====

The block's supply pins are its TopMetal1 stripes, vertical and 2.2 um wide, at a pitch of 75.6 um for
each net: 34 VSS stripes from x = 22.58 um and 33 VDD stripes between them (run release-12). TopMetal2 is
free over the whole block and belongs to the top, which joins its grid to the stripes with TopVia2. The
abstract blocks Metal1 to TopMetal1 over the whole outline, so the top routes nothing over the block
below TopMetal2.

Static IR drop inside the block is at most 3% on each rail, measured from the block's own TopMetal1
pins. That 3% is the block's own share. The drop in the top level's grid up to those pins adds to it, and
the top budgets its own share separately. Sign-off read 0.190% on VDD and 0.201% on VSS in run
release-12, in both revisions.

Resets and test mode
====================

``core_clk`` (136.08 MHz), ``sdh_clk`` (77.76 MHz) and ``pclk`` (50 MHz) are asynchronous to each other.
In the functional mode all three clocks run without stopping at their rated frequencies. A stopped pclk,
for example, keeps ``odtu_ready`` low after a core reset, because the core waits for MAP from the pclk
domain. Each domain has its own active-low reset (``core_rst_n``, ``sdh_rst_n``, ``presetn``), asserted
asynchronously and released through a two-flop synchronizer inside the block, so the top can drive the
resets without synchronizing them. A domain leaves reset at the second rising edge of its clock after
its pin is released. The top must hold every reset for at least two cycles of its clock, and must hold
all three resets at power-up until the clocks are stable. Each reset may be asserted alone at any time
(Doorway-PIM interface, section Resets), and after a reset of any one domain the block sends MAP to the
core and sdh domains again without software action.

.. list-table:: Pins held in each mode
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Resets
     - Clocks
   * - ``func``
     - 0
     - 0
     - functional
     - 136.08, 77.76 and 50 MHz, asynchronous
   * - ``shift``
     - 1
     - 1
     - held at 1
     - all three at 25 MHz, in phase

In ``test_mode`` each reset synchronizer is bypassed, so each domain takes its reset straight from its
pin, and every clock gate is open. ``scan_en`` selects the scan input of every scan flop.

Scan
====

The block has 8 scan chains from ``scan_in[k]`` to ``scan_out[k]``, shifted at 25 MHz on all three clocks.
Every flop is on a chain. A chain crosses from one clock domain to another only through a lockup latch,
and falling-edge flops lead their chain.

.. list-table:: Chains of the base block of run release-12, from the scan shift simulation
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Head
   * - 0
     - 885
     - 0
     - falling-edge
   * - 1
     - 886
     - 0
     - rising-edge
   * - 2
     - 886
     - 0
     - rising-edge
   * - 3
     - 886
     - 2
     - rising-edge
   * - 4
     - 885
     - 0
     - rising-edge
   * - 5
     - 886
     - 0
     - rising-edge
   * - 6
     - 886
     - 0
     - rising-edge
   * - 7
     - 886
     - 0
     - rising-edge

The chains hold 7,086 flops, so a pattern takes 886 shift cycles. The ECO revision adds no flop.
In shift mode each scan port is timed against the clock of its chain's first or last flop:
``scan_in[0]`` to ``scan_in[3]`` and ``scan_out[0]`` to ``scan_out[2]`` on sdh_clk, the others on
core_clk.

Hand-off views
==============

Each revision is handed off with the following views, built by ``make views`` (base) or ``make views
REVISION=eco`` (ECO, also ``make views-eco``) from the revision's routed database. The build stops with
an error when the database or a constraint file is missing, and ends with the project's view check,
which holds the netlist, abstract, Liberty views and pin order file to each other.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``pim.gds``
     - the routed block with the SRAM macros, as streamed by the flow
   * - Netlist
     - ``pim.v``
     - gate-level Verilog after scan stitching and repair, without physical-only cells
   * - Netlist for LVS
     - ``pim_power.v``
     - the same with every cell, filler cells included, and with VDD and VSS connected
   * - LEF
     - ``pim.lef``
     - abstract with the signal pins, VDD and VSS on TopMetal1, and obstructions over the whole outline on
       Metal1 to TopMetal1
   * - Liberty
     - ``pim_slow.lib``, ``pim_typ.lib``, ``pim_fast.lib``
     - timing abstracts of the ``func`` mode at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C (SRAM at -55 C)
   * - SPEF
     - ``pim_slow.spef``, ``pim_typ.spef``, ``pim_fast.spef``
     - extracted parasitics of the routed block
   * - SDC
     - ``func.sdc``, ``shift.sdc``
     - the revision's constraints of both modes, as signed off, with port delays referenced to the
       register nearest the mean clock arrival
   * - Pin order
     - ``pim.pins``
     - edge, layer and position of every signal pin

The SDC files source sign-off's helper for the mean clock arrival (``at_mean_arrival``), so they are read
on the routed block with its parasitics loaded and its clocks propagated.

Each Liberty view is written in an OpenROAD session of its own, with only that corner's standard-cell and
SRAM libraries loaded, because with several corners loaded the fast view takes the slow corner's
clock-to-output. The views are written from the functional constraints without ``set_driving_cell`` and
``set_load``, because the model would otherwise count the clock port's driver into every arc. They hold
no OCV derate and no input drive or output load of their own, so the top applies its own. Each view has
913 arcs in run release-12. The clock-to-output arcs include the insertion delay, and the corners differ
as expected.

.. list-table:: Clock-to-output at 1 fF, rising output, run release-12 (ns)
   :header-rows: 1

   * - Output
     - Clock
     - Slow
     - Typical
     - Fast
   * - ``odtu_rsp_data[0]``
     - core_clk
     - 2.631
     - 1.666
     - 1.130
   * - ``odtu_ready``
     - core_clk
     - 4.211
     - 2.620
     - 1.741
   * - ``egr_out[0]``, base
     - core_clk
     - 3.105
     - 1.938
     - 1.305
   * - ``egr_out[0]``, ECO
     - core_clk
     - 3.117
     - 1.945
     - 1.308
   * - ``apb_prdata[0]``
     - pclk
     - 2.147
     - 1.336
     - 0.892

``test_mode`` and ``scan_en`` carry no arcs, because the functional mode holds them at 0, and neither do
the unread inputs ``apb_paddr[1:0]`` and ``apb_pprot`` or the nine bits of ``odtu_jc_data`` that are
constant 0 (bits 23:21, 15:13 and 7:5, the leading zeros of JC4, JC5 and JC6). The shift mode is timed
with the netlist and SPEF. VDD and VSS are pins of the abstract and the LVS netlist only.

The kit has one OpenRCX rule set, and it serves all three corners, so the three SPEF files of a default
build hold the same extraction. Cut resistances are set from the kit's technology LEF before extraction.
Sign-off times the slow corner with maximum and the fast corner with minimum RC. With
``SPEF_SOURCE=signoff`` the views take sign-off's own corner files of the same database from
``SIGNOFF_PARASITICS`` instead, and the Liberty views are written from them. On run signoff-4 this
moved the clock-to-output of ``odtu_ready`` from 5.410 to 5.717 ns at the slow corner and from 2.475 to
2.335 ns at the fast corner, and that of ``egr_out[0]`` from 1.493 to 1.461 ns at the fast corner. The
fast view of a default build is therefore optimistic for hold at the top by up to 0.14 ns, so the views
for the top's hold sign-off are built with ``SPEF_SOURCE=signoff`` after a sign-off run of the same
database, whose parasitics folder ``SIGNOFF_PARASITICS`` then names.

.. list-table:: Make variables of the views
   :header-rows: 1

   * - Variable
     - Default
   * - ``REVISION``
     - ``base`` (or ``eco``)
   * - ``BASE_DATABASE``
     - ``build/pim/repaired/results/ihp-sg13g2/pim/base``
   * - ``ECO_DATABASE``
     - ``build/pim/eco/results/ihp-sg13g2/pim/base``
   * - ``BASE_FUNC_SDC``, ``BASE_SHIFT_SDC``
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - ``ECO_FUNC_SDC``, ``ECO_SHIFT_SDC``
     - ``eco/func.sdc``, and ``eco/shift.sdc`` where it exists, else the base revision's
   * - ``SPEF_SOURCE``, ``SIGNOFF_PARASITICS``
     - ``extract``, ``build/signoff/parasitics``

The views land in ``build/views/base`` and ``build/views/eco``, and each OpenROAD session keeps its log
under ``logs`` there. Each view file is also a make target of its own (for example ``make
build/views/eco/pim_fast.lib REVISION=eco``), and a view is built again when its database, its
constraints or the source of its parasitics changes. On two cores the whole set took 3 min 37 s for run signoff-4: 11 s for the abstract, pin order
and LVS netlist, 23 s for the extraction, and 55 to 64 s for each Liberty view. ``make views-check``
runs the view check alone.
