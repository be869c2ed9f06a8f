Place-3 to place-6: capture flops, pass-through stages, Metal5 tracks and congestion
====================================================================================

These runs use the RTL of commit fcb8c1a and change only the floorplan and placement scripts.

Place-3 met every clock, but 158 of the 512 SRAM capture flops were more than 50 um from their
macro's DOUT pins (the farthest 689 um), although the read path allows only a short hop, and
the pass-through registers drifted toward the logic they do not belong to. From place-4 both
pass-through stages are placed at their pins before global placement (east stage beside
``egr_in``, west stage in the south-west corner), and from place-5 every capture flop is
placed beside its DOUT pin before global placement. In place-5 every capture flop lies within
20.1 um of its pin, and the SRAM read path has 1.266 ns of slack with ideal clocks.

The project's floorplan check then showed that only 56% of the Metal5 tracks over banks 0 and
1 were free for the pass-through bus, against the 60% target. The Metal5 stripes are now laid
over the macros only, one pair every 40 um, which leaves 83% free. A Metal5 stripe across the
whole core stopped the grid generator with PDN-0179, so the standard-cell rows take their
supply from the Metal1 follow-pins and the TopMetal1 stripes. Whether that grid meets the 3%
drop limit is not yet measured.

A trial global route (outside the flow, 30 to 41 minutes) was run on place-3 and place-6:

::

    place-3  Total  1855852  674393  36.34%  11 / 10 / 12220
    place-6  Metal2 747  Metal3 484  Metal4 3271  Metal5 1552  Total 6054
    [WARNING GRT-0115] Global routing finished with congestion.

The overflow halved but did not go away. 91% of it lies in gcells over the macros with no
capacity, mostly on the capture-to-funnel nets (``store_b_data``) and the write-pointer
synchronizer nets: each 80 um channel carries about 256 horizontal nets against roughly 200
usable Metal3 and Metal5 tracks at the layer adjustments used. This must be settled before
detailed routing, either by narrower data in the channels (more transport stages carrying
fewer bits each) or by wider channels.

.. list-table::
   :header-rows: 1

   * - 
     - place-3
     - place-4
     - place-5
     - place-6
   * - core_clk WNS
     - +0.119
     - +0.322
     - +0.244
     - +0.348
   * - capture flops beyond 50 um
     - 158
     - 
     - 0
     - 0
   * - Metal5 tracks free over banks 0 and 1
     - 56%
     - 56%
     - 56%
     - 83%
   * - global route overflow
     - 12,220
     - 
     - 
     - 6,054

Still open after place-6: the write registers of banks 0 and 3 are placed in channels 1 and 2
instead of at the west end of their own channels, the scan chains are not stitched, and hold
(-0.324 ns with ideal clocks, on the SRAM address pins) waits for the clock tree.
