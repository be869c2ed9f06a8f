=============
Design review
=============

Each row is a fault of the architecture plan, shown with a case that fails, and the fix that the plan
took. Rows 11 and 12 record later changes to the architecture, each with the case that the earlier plan
failed, and rows 13 to 16 come from a second reading of the plan against the requirements. Rows 17 to
21 come from a review of the routed block of run signoff-4 and changed the design after RTL freeze. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A VC-4-16c in a two-slot ODUflex with Cm = 14606. The accumulator counted bytes with
       ``divmod(16 * Cm, P)``, so it stepped 7.67 bytes per request (the store overflows in about 14 us)
       or 30.7 bytes (more than a request holds), and it split the two bytes of one GMP word between data
       and stuff.
     - high
     - GMP counts in M-byte words. P = 15232 for both slot counts, a request covers ``n = 16/M`` words,
       ``(q, r) = divmod(n * Cm, P)``, the byte step is ``M * k`` and each flag covers M bytes.
     - bench run ``vc16c``, checked word by word against the model
   * - 2
     - ``sdh_rst_n`` alone with 256 words stored (write pointer 1000, read pointer 744). The write pointer
       returns to 0, the core computes a fill of 280 words and reads stale words. A Gray pointer whose
       asynchronous clear is sampled half done decodes ten words ahead of the data.
     - high
     - The sdh reset state crosses into core_clk. Read control ignores the write pointers while it is set
       and for two cycles after, holds every tributary empty, then restarts each read pointer from its
       write pointer. Fill is checked against both limits.
     - bench runs ``reset_sdh`` (reset in mid-traffic, request in the first cycle after it ends) and
       ``underflow_overflow``
   * - 3
     - ``core_rst_n`` released just before a request. The internal reset is still held, so the request
       is lost or taken by state in reset, and the multiplexer cannot tell.
     - high
     - Registered output ``odtu_ready``, low from the core reset until the read side is set up. Requests
       count only while it is high.
     - bench run ``reset_core``, with a request in the first cycle ``odtu_ready`` is high
   * - 4
     - ``presetn`` asserted 16 ns into a map change of stream 1. The core has already taken the new map,
       the sdh domain takes the default or a mix, and tributaries 4 to 7 stay corrupt.
     - high
     - A map transfer is never cut short by ``presetn`` alone, and both domains end with the same map,
       old or new.
     - bench run ``reset_apb`` (``presetn`` during a map transfer, then both domains and the readback
       checked)
   * - 5
     - Scan shift. A 0 that reaches the second stage of a reset synchronizer clears its whole domain,
       chain included, and the shifted data is lost.
     - medium
     - Reset bypass in ``test_mode``. The domain reset comes from the pin, which the shift constraints
       hold inactive.
     - scan shift simulation through every chain, and sign-off's crossings check in both modes
   * - 6
     - SRAM read at the slow corner. The 5.85 ns derated clock-to-output, the 0.35 ns capture setup and
       0.22 ns of uncertainty leave 0.93 ns, and 0.6 ns of register skew plus OCV on unshared clock paths
       take all of it.
     - medium
     - Each macro's ``B_CLK`` and its 32 capture flops on one clock branch, with the capture clock 0 to
       0.3 ns after ``B_CLK`` and never before it.
     - placed and routed timing reports of the read path at the slow corner, with the clock arrivals
   * - 7
     - The one-cycle loop built in series takes 6.78 ns derated against 7.13 ns available, and the
       allowed 0.6 ns of skew between the request register and the state flops takes the rest.
     - medium
     - Parallel form (3:2 compressor for ``wrap``, both ``rp`` sums formed and selected), with the request
       register and the state flops in one clock leaf group.
     - placed timing of the loop at the slow corner from the first placement on, and bench run
       ``back_to_back``
   * - 8
     - The request schedule claimed a spare stage but already used all 8 cycles from pin to pin, so
       using the spare gave 9.
     - medium
     - Latency is defined from pin to pin. Row addresses are formed from the state before the update and
       registered at the channel ends at edge 2. The schedule takes 7 cycles.
     - bench figure ``max_latency_cycles`` from run ``workload``, and run ``back_to_back``
   * - 9
     - The south-west ``egr_out`` stage, 0.6 ns from the east-strip registers, sits about 0.55 ns from the
       mean core_clk arrival. That is outside sign-off's 0.5 ns port-register window while the 0.6 ns
       skew target still passes.
     - medium
     - Every ODTU and pass-through port register is within 0.3 ns of the mean core_clk arrival at every
       corner.
     - the project's skew script, and sign-off's clocks check
   * - 10
     - The block takes the whole 3% IR drop from its own pins, while the top level's drop adds to it.
     - medium, no change
     - The 3% stands among this block's targets and the block is one level, which makes it the
       block's share. The integration notes state it and leave the top's share to the top.
     - sign-off's ir check on the routed block
   * - 11
     - Map sent from pclk to the core and to the sdh domain over two separate handshakes. A MAP write
       enables tributaries 0 to 3 and ``sdh_rst_n`` is then asserted alone. The sdh copy returns to the
       default (all disabled) while the core keeps the new map and MAP reads it back, so the four
       tributaries stay in IDLE with nothing to show why. With ``presetn`` 30 ns after a MAP write that
       sets stream 1 to a VC-4-16c, the core has taken the map (three core cycles, 22 ns) and the sdh
       domain has not (three sdh cycles, 39 ns), so tributaries 4 to 7 are read as a VC-4-16c while four
       VC-4-4c are written.
     - high
     - The map runs from pclk to the core, and the core forwards it to the sdh domain with its own
       handshake and again whenever the sdh domain leaves reset. The pclk side holds the data in a
       register without reset. ``presetn`` can then only stop a transfer before the core takes it, and
       the sdh domain always ends with the core's map.
     - bench runs ``map_change``, ``reset_apb`` and ``reset_sdh``
   * - 12
     - Justification history carried to the Cm engine by separate Gray-coded event counters. A negative
       justification of a VC-4-16c is counted at the pointer decision, up to about 0.2 us before its 48
       H3 bytes reach the synchronized write pointer. A start request in that window counts the 48 bytes
       in the history but not in the fill, so Cn is 48 bytes (24 words of Cm) too high for one server
       frame, and the next frame corrects it the other way. The counters also add eight crossings.
     - medium
     - The history enters through the fill difference. ``M*Cm_old + (F - F_prev)`` is exactly the bytes
       written in the last server frame, measured through the one write pointer crossing, so history and
       fill always agree.
     - bench runs ``pointer_just`` and ``vc16c``, Cm checked against the model
   * - 13
     - Cm changes from 7310 in server frame i to 7311 in frame i+1. If the JC word sent in frame i
       carried the Cm of frame i, a receiver that applies each count to the following frame, as GMP
       does, would unpack frame i+1 with the wrong count. A test with constant Cm passes either way.
     - high, no change
     - The design already sends, in the JC word of each start, the Cm of the server frame that the next
       start begins, and holds that Cm with its ``q`` and ``r`` until then.
     - the bench's demapper check in every run, which decodes each JC word and counts the data words of
       the following frame while Cm changes (31 changes in ``pointer_just``, run bench-time)
   * - 14
     - The extractor dropped the POH column with the fixed stuff, so J1, B3, C2, G1, F2, H4, F3, K3 and
       N1 of every frame were lost, and the far end could not restore the path overhead. A model with
       the same rule agreed with the RTL.
     - high
     - Only the fixed-stuff columns 1 to X-1 are dropped. The byte stream is the VC in VC order,
       ``9 * (260X + 1)`` bytes per frame (9369 and 37449), with NOM 7310 for ts = 1 and 29219 bytes for
       ts = 2. J1 is the first byte written after a resync.
     - bench runs ``workload``, ``pointer_just`` and ``vc16c`` with distinct POH bytes checked in the
       output, the model self-test and the case cross-check
   * - 15
     - Stream 0 set to a VC-4-16c, then ``core_rst_n`` alone: the core returned to the default map and
       forwarded it to the sdh domain, so every tributary stayed disabled while MAP read a VC-4-16c.
       ``presetn`` alone gave the reverse (MAP read 0 while both domains kept the map). A reset of the
       sdh domain alone already took the core's map back.
     - high
     - The core flag ``map_loaded`` is cleared by the core reset, and the pclk side sends MAP again while
       it is low. ``odtu_ready`` rises only when the core holds the map. After ``presetn`` the pclk side
       reads the core's map back before ``apb_pready`` rises.
     - bench runs ``reset_core``, ``reset_sdh`` and ``reset_apb`` with a non-default map and no MAP write
       after the reset
   * - 16
     - ``sdh_rst_n`` falling just before a core_clk edge. The level crossed through a reset-style
       synchronizer, which is asserted at once, so core flops took it inside their setup window, and a
       half-cleared write pointer could be decoded in the same cycle.
     - high
     - The level crosses through two core_clk flops on both edges. The write pointers pass three
       synchronizer stages, so the hold starts one cycle before a pointer changed by the reset can arrive,
       and the hold lasts four core cycles after the synchronized release.
     - bench runs ``pointer_just`` and ``vc16c`` with falls 0.02 ns before and after a core edge and a
       request in every cycle around them
   * - 17
     - The fill check (an 8:1 select of write and restart pointers, a subtract and a compare) set the
       tributary's flag in the same cycle. In signoff-4, ``check_index[0]`` drove 462.8 fF with a 1.47 ns
       slew, and the path to ``g_trib[0].enough_reg`` missed setup by 0.135 ns at the slow corner.
     - medium
     - The comparison is registered before it sets the flag, and a result taken in a restart cycle is
       dropped. No port shows the extra cycle, since a start in IDLE answers 0 or NOM.
     - bench runs ``workload``, ``reset_sdh``, ``reset_core`` and ``map_change``; sign-off slack of the
       next full build
   * - 18
     - One request tributary register drove both the loop's hit decode and, through the start decode,
       the read address. Signoff-3's worst path ran from ``loop_trib[0]`` (157.6 fF) to
       ``store_b_addr[5]``, at -0.069 ns.
     - medium
     - The address path has its own copy of the tributary and its own start decode, and synthesis keeps
       the three copies apart.
     - bench runs ``back_to_back`` and ``workload``; sign-off slack of the next full build
   * - 19
     - Synthesis merged the equal read-address and read-enable bits of the two banks of a stream, so one
       flop drove eight macro pins in two channels across a row of macros: ``B_ADDR[6]`` of bank 3 at
       0.765 ns against the macro's 0.595 ns in signoff-4, and ``B_ADDR[2]`` at 1.79 ns behind a detour.
     - medium
     - One register set per bank, kept apart through synthesis and fixed at its channel end. The flow
       repairs the store nets against 70% of the macro's input slew limit.
     - sign-off electrical check of the next full build
   * - 20
     - Shift constraints waived hold between every pair of clocks, so the chain's steps through the
       lockup latches were not timed for hold (no path found from ``scan_lockup0``).
     - medium
     - Hold is waived only into the D pins of the functional crossing endpoints and at ports against a
       clock other than the capturing one. On signoff-4's block at the fast corner the latch steps time at
       +0.243 ns (into the latch) and +20.2 ns (out of it).
     - sign-off slack in shift mode; run record of the shift constraints
   * - 21
     - The outline was recomputed from the synthesized area at every run, so a report-driven RTL change
       would have moved every macro and pin that the ECO revision, the abstract and the top depend on.
     - medium
     - The outline is frozen as numbers in the floorplan script, the die of run signoff-4.
     - sign-off goal ``die_area_um2`` and the own floorplan check
