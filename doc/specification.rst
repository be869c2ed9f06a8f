=========================
Doorway-PIM specification
=========================

Design and data flow
====================

Doorway-PIM is one slice of the SDH-to-OTN pointer interworking mapper, and the chip carries four of
them. A slice takes two STM-16 streams from the SDH framer, interprets their 32 AU-4 pointers, extracts
up to eight tributaries into elastic stores, and answers the ODTU multiplexer's requests with
GMP-distributed 16-byte words for the eight tributary slots of one ODU2. It also carries the egress
demapper's 144-bit bus across the slice in two register stages. The block is built flat in IHP SG13G2
with top module ``pim`` and is signed off as the level ``pim``. The revision for the final top level is
a scripted ECO of the routed base database and is signed off as the level ``pim_eco``.

Data enters on the west edge and leaves on the east edge. The pointer interpreter and the two payload
extractors work on the SDH clock and write 32-bit words into the elastic stores. The read side works on
the core clock. It takes one request per cycle, reads 16 bytes of the requested tributary, decides for
each byte position whether it carries data or stuff, and returns the word seven cycles later. Once per
server frame of each tributary the Cm engine turns the fill level into the next Cm and sends the
justification control bytes. The APB registers run on their own clock.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 12 8 50 14

   * - Unit
     - Module
     - Clock
     - Function
     - Cells (estimate)
   * - Pointer interpreter
     - ``pim_ptr``
     - sdh_clk
     - 32 AU-4 pointer contexts in flops, shared by ``PTR_LANES`` lanes
     - 6,500 at 8 lanes
   * - Payload extractor
     - ``pim_extract`` (x2)
     - sdh_clk
     - J1 location, fixed-stuff removal, justification handling, packing into 32-bit words
     - 4,000
   * - Store write control
     - ``pim_wrctl``
     - sdh_clk
     - write queue per stream, write pointers per tributary, falling-edge launch registers for port A
     - 1,500
   * - Elastic store
     - ``pim_store``
     - both
     - 16 ``RM_IHPSG13_2P_256x32_c2_bm_bist`` in four banks, each behind ``pim_sram``
     - macros
   * - Read control
     - ``pim_rdctl``
     - core_clk
     - request register, tributary state, one-cycle update, read addresses, fill checks
     - 2,500
   * - GMP distributor
     - ``pim_gmp``
     - core_clk
     - data or stuff for 16 positions, byte funnel and compaction, response register
     - 8,000
   * - Cm engine
     - ``pim_cm``
     - core_clk
     - Cm and CnD per server frame, JC bytes with CRC-8 and CRC-5, shared by the eight tributaries
     - 2,500
   * - APB registers
     - ``pim_apb``
     - pclk
     - tributary map, alarms, justification counters, handshakes into the other domains
     - 3,500
   * - Pass-through
     - ``pim_passthru``
     - core_clk
     - two register stages from ``egr_in`` to ``egr_out``
     - 450
   * - Capture and transport
     - in ``pim_store`` and ``pim_rdctl``
     - core_clk
     - SRAM read capture flops at the macro pins, transport registers at the channel mouths,
       address registers at the channel ends
     - 2,100

The estimates add up to about 30,500 cells. ``PTR_LANES`` moves the size most. It is set within 4 to 8
after the first synthesis so that the count comes nearest 31,000 cells. Throughput does not depend on it.

Tributaries and the map
-----------------------

Tributary t (0 to 7) belongs to stream ``s = t div 4``. The MAP register sets one mode per stream.

* In mode 0 the stream carries four VC-4-4c. Tributary ``4s+j`` is carried in AUG-4 j, which is AU-4s
  j, j+4, j+8 and j+12, and is mapped into an ODU0 tributary slot (ts = 1).
* In mode 1 the stream carries one VC-4-16c in tributary ``4s``, mapped into a two-slot ODUflex
  (ts = 2). Tributaries ``4s+1`` to ``4s+3`` are unused and behave as disabled.

X is 4 for a VC-4-4c and 16 for a VC-4-16c. The first AU-4 of a tributary carries its pointer (AU-4 j in
mode 0, AU-4 0 in mode 1), and the other members carry concatenation indications. In mode 0 AU-4s 0 to 3
are pointer contexts and AU-4s 4 to 15 are concatenation contexts. In mode 1 AU-4 0 is a pointer context
and AU-4s 1 to 15 are concatenation contexts. The kind of a context follows the mode alone, whether or
not its tributary is enabled. AU-4s are numbered ``g = 16*s + a`` across the block (0 to 31).

Rates
-----

The server frame is the ODU2's 8-frame multiframe of 97.531 us. That is exactly 13272 core_clk cycles,
since core_clk (seven times 19.44 MHz) and the ODU2 rate both derive from the SDH reference. GMP counts in M-byte words with M = ts, so
the payload of one server frame has P = 15232 words for both slot counts. A request covers n = 16/M
words, and 952 x ts requests cover one server frame. Eight ODU0 slots take 7616 requests in 13272
cycles, which is 57.4% of the core cycles. Two VC-4-16c take 28.7%.

The client of a slot is the tributary's byte stream, which is the VC-4-Xc without its fixed stuff
(section Payload extraction). It has ``9 * (260X + 1)`` bytes per 125 us frame, 9369 bytes for a VC-4-4c
and 37449 bytes for a VC-4-16c (599.616 and 2396.736 Mbit/s). An SDH frame lasts 17010 core_clk cycles,
so a server frame carries ``9369 * 13272 / 17010 = 7310.1`` bytes of a VC-4-4c and
``37449 * 13272 / 17010 = 29219.5`` bytes of a VC-4-16c. The nominal client byte counts are these
figures rounded down, NOM(1) = 7310 bytes and NOM(2) = 29219 bytes (Cm = 14609 two-byte words with
CnD = 1).

Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
     - Contents
   * - core_clk
     - 136.08 MHz
     - 7.348
     - 0.220
     - 0.050
     - read side, GMP, Cm engine, pass-through
   * - sdh_clk
     - 77.76 MHz
     - 12.860
     - 0.386
     - 0.050
     - pointer interpreter, payload extractors, write side
   * - pclk
     - 50 MHz
     - 20.000
     - 0.600
     - 0.050
     - APB registers

The three clocks are asynchronous to each other. Each domain has its own active-low reset
(``core_rst_n``, ``sdh_rst_n``, ``presetn``). A reset is asserted asynchronously and released through a
two-flop synchronizer (``pim_rst_sync``) in its domain. A domain leaves reset at the second rising edge
of its clock after its pin is released. In ``test_mode`` the synchronizer is bypassed and the domain's
reset comes straight from the pin.

No port accepts a transfer while the logic behind it is in reset. SDH words are ignored while the sdh
domain is in reset, requests are refused while ``odtu_ready`` is low, APB transfers wait while
``apb_pready`` is low, and the pass-through registers are held at zero. The outcome at the ports,
including an access in the first cycle after each reset, is given in the interface specification
(Doorway-PIM interface, section Resets).

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 12 30 30 28

   * - Reset
     - Own domain
     - core or sdh domain
     - pclk domain
   * - sdh_rst_n
     - Pointer contexts go to LOP or LOPC with ``cur`` = 0 and ``since`` = 3. Extractors stop and wait
       for a frame pulse, and no pointer or payload word is read before it. Write queues empty, no
       store write is made, all write pointers return to 0 and the justification counters clear. The
       sdh copy of the map returns to the default (all tributaries disabled).
     - The core sees the reset two or three core_clk edges after it is asserted. It ignores the
       synchronized write pointers while it sees the reset and for four core cycles after, holds all
       tributaries in IDLE and keeps answering requests. When it sees the sdh domain leave reset, the core
       forwards its map to it again.
     - STATUS shows the sdh domain in reset and SNAP writes are refused. LOP reads all ones because every
       context is in LOP or LOPC. The JUST registers keep the last snapshot. A snapshot in progress
       completes with the copy made before the reset, or with a new one after it.
   * - core_rst_n
     - ``odtu_ready`` goes low at once. Requests in flight and pending JC words are dropped. Every
       tributary goes to IDLE with an announced Cm of 0, the core map returns to the default until the
       pclk domain has sent MAP again, and the pass-through stages clear. ``odtu_ready`` stays low until
       the core holds the map.
     - The sdh domain keeps its map and runs on. The core forwards the map once it holds it, which
       changes nothing in the sdh domain unless the reset cut a forward short.
     - MAP is sent to the core again without software action. STATUS shows the core domain in reset,
       and MAP writes are refused until the core holds the map. TRIB_STATE reads IDLE. The reset sets no
       TRIB_FAULT bit.
   * - presetn
     - Registers return to their reset values, except MAP, which is read back from the core before
       ``apb_pready`` rises. The pclk-side synchronizers of live status and of the map handshakes are
       not cleared, and the first access after the reset reads current values.
     - Both domains keep their map and run undisturbed. A map transfer that the reset interrupts leaves
       the core, and then the sdh domain, with either the old map or the new one, and MAP reads that map.
     - (own domain)

There are two modes, and each constraint file names its mode. ``func`` is the functional mode above.
In ``shift`` all three clocks run at 25 MHz (40 ns) in phase from the tester, ``test_mode`` and
``scan_en`` are held at 1, and the resets are held inactive at the pins. Both modes are timed at the slow
corner (1.08 V, 125 C) and the fast corner with 5% OCV, setup at the slow corner and hold at both.

Map after a reset
-----------------

After a reset of any one domain the map in force in the core and sdh domains returns to the value of
MAP without software action. The pclk domain keeps the map for the core, and the core keeps it for the
sdh domain. The core shows on ``map_loaded`` whether it holds a map sent from pclk. Its reset clears the
flag and the next map it applies sets it. Cycles below are counted from the edge at which the named
domain leaves reset.

An sdh reset returns the sdh copy to the default, with every tributary disabled. The core sees the
reset through a two-flop synchronizer and holds the write pointers (section Clock-domain crossings). It
sees the release two or three core_clk edges after the sdh domain leaves reset and requests a forward
of its map at the next edge. The sdh domain applies the map within four sdh_clk cycles of the request.
Until then every tributary is disabled in the sdh domain, so nothing is written to the store. The core
restarts every tributary at the end of the hold, and a tributary leaves IDLE only at a start request
after 1024 bytes have been written since its restart. The sdh domain writes these bytes under the
forwarded map, so the core needs no separate wait for the forward's acknowledge.

A core reset returns the core copy to the default and clears ``map_loaded`` and ``odtu_ready``. The
pclk domain sees ``map_loaded`` low two or three pclk edges later and requests a transfer of MAP at the
next edge on which no transfer is in flight. A transfer already in flight carries on and serves the
same purpose. The core applies the map at the third core_clk edge after it has left reset with the
request up, sets ``map_loaded``, and raises ``odtu_ready`` at the next edge. The map of the read side is
updated at that edge too, so the first request accepted finds every tributary enabled as MAP states and
in IDLE. The core then forwards the map to the sdh domain, which still holds it unless the reset cut a
forward short. ``odtu_ready`` rises at the earliest at the fourth core_clk edge after the core domain
leaves reset and at the latest at the thirteenth, while the pclk domain is out of reset. The latest
case is a reset held for the minimum of two core cycles. The pclk domain then needs up to four pclk
periods (80 ns) from the assertion to its request and the core up to five core cycles (36.7 ns) from
the request to ``odtu_ready``, and the domain leaves reset at least three core cycles (22 ns) after the
assertion. That leaves 80 + 36.7 - 22 = 94.7 ns, or 12.9 core cycles, after the domain leaves reset.

A presetn leaves the maps of both domains alone, and the register that holds MAP has no reset. The pclk
domain instead reads the map back from the core with a four-phase handshake (``fetch_req``,
``fetch_ack``). The core answers only when no map transfer is in flight, so that a transfer cut short by
the reset has been applied or dropped before the copy (``map_echo``) is taken. MAP is loaded from the
copy and ``apb_pready`` rises at the next edge, five to seven pclk cycles after the domain leaves reset.
While the core domain is in reset there is nothing to read back. MAP then becomes 0 and is sent to the
core, so that the core ends with 0 whatever it held, and ``apb_pready`` rises at the second pclk edge. A
core reset during the read-back delays ``apb_pready`` to at most ten pclk cycles after the domain leaves
reset.

SDH input format
================

Each stream carries one STM-16 as one 32-bit word per sdh_clk cycle. A frame is 9 rows of 1080 words
(9720 words). Word w of a row carries columns ``4w`` to ``4w+3`` of the STM-16 row, and byte lane j
(lane 0 first on the line) carries column ``c = 4w + j``. The port signals and lane order are given in the
interface specification (Doorway-PIM interface, section SDH streams).

Column c belongs to AU-4 ``a = c mod 16`` as its AU-4 column ``c div 16`` (0 to 269). Lane j therefore
carries AU-4s j, j+4, j+8 and j+12 in turn, and word w carries AU-4 ``4*(w mod 4) + j`` in lane j. AUG-4 j
is lane j.

Words 0 to 35 (columns 0 to 143) of each row are overhead. The AU-4 pointers are in row 3, where column
c of the overhead is byte ``b = c div 16`` of the pointer of AU-4 ``a = c mod 16``. Byte 0 is H1, byte 3 is
H2 and bytes 6 to 8 are H3. Bytes 1, 2, 4 and 5 and all other overhead are ignored. Hence, in lane
``a mod 4``:

* H1 of AU-4 a is in word ``a div 4``,
* H2 is in word ``12 + a div 4``,
* the three H3 bytes are in words ``24 + 4k + a div 4`` (k = 0, 1, 2).

The block keeps its own row and word counters and restarts them at each frame pulse. The word that
carries the pulse is row 0, word 0.

Pointer interpretation
======================

One context per AU-4 holds the state of its pointer interpreter (ITU-T G.707, clause 8.1, and ITU-T
G.783, Annex C). Each frame, row 3 delivers H1 and H2. The fields are ``NDF = H1[7:4]``,
``SS = H1[3:2]`` (ignored) and the 10-bit value ``v = {H1[1:0], H2}``. The I-bits of v are v[9], v[7],
v[5], v[3] and v[1], and the D-bits are v[8], v[6], v[4], v[2] and v[0]. NDF is enabled when it differs
from 1001 in at most one bit, and normal when it differs from 0110 in at most one bit. A value is valid
when ``v <= 782``.

Events
------

A received pointer is classified for a pointer context, whose current value is ``cur``, by the first rule
that applies.

1. ``ais`` when H1 and H2 are both 0xFF.
2. With NDF enabled, ``ndf`` when v is valid and ``inv`` otherwise.
3. With NDF normal:

   a. ``inc`` in NORM when at least 3 I-bits and fewer than 3 D-bits of ``v ^ cur`` are set,
   b. ``dec`` in NORM when at least 3 D-bits and fewer than 3 I-bits of ``v ^ cur`` are set,
   c. ``norm`` in NORM when v is valid and equals ``cur``,
   d. ``new`` when v is valid (in AIS and LOP every valid pointer with normal NDF is ``new``),
   e. ``inv`` otherwise.

4. ``inv`` in every other case.

An ``inc`` or ``dec`` that arrives while ``since`` is below 3 counts as ``inv``. ``since`` counts the
received pointers since the last pointer change and saturates at 3. Every received pointer advances it,
invalid and AIS pointers included, and each pointer is classified with the value before its own update.
A pointer change (an accepted ``inc`` or ``dec``, an ``ndf`` in NORM or AIS other than the eighth in a row, or a third ``new``, which covers every
entry into NORM) sets ``since`` to 0. The first justification after acquisition can therefore be
accepted in the fourth frame after it.

The justification rules come before the range check. A pointer with normal NDF and a value above 782 can
therefore be read as ``inc`` or ``dec`` by majority vote, and 0x3FF against ``cur`` = 700, for example,
reads as a decrement. The upstream framer and the testbench must allow for this reading.

For a concatenation context the events are ``ais`` (as above), ``conc`` when NDF is enabled and
``v = 0x3FF`` (SS ignored), and ``inv`` otherwise.

States and transitions
----------------------

A context holds its state, ``cur`` and ``cand`` (10 bits each), ``new_cnt`` (0 to 3), ``inv_cnt`` (0 to
8), ``ais_cnt`` and ``conc_cnt`` (0 to 3), ``ndf_cnt`` (0 to 8, pointer contexts only) and ``since`` (0 to
3). Every counter counts consecutive events of its own kind and is cleared by any other event, so that
in AIS, for example, a ``new`` pointer clears ``inv_cnt``. LOP and LOPC do not count ``inv``, and AIS and
AISC do not count ``ais``. ``new_cnt`` counts consecutive ``new`` pointers with one value. A ``new``
pointer whose value differs from ``cand`` sets ``cand = v`` and restarts the count at 1. All counters
other than ``ndf_cnt`` clear on a change of state and on an accepted pointer change. ``ndf_cnt`` counts
``ndf`` events in every state and clears at any other event and when it reaches 8, so eight consecutive
NDF-enabled pointers lead to LOP (ITU-T G.783, Annex C).

.. list-table:: Pointer context (NORM, AIS, LOP)
   :header-rows: 1
   :widths: 10 10 80

   * - State
     - Event
     - Action
   * - NORM
     - norm
     - none
   * - NORM
     - inc
     - positive justification in this frame, ``cur = cur + 1`` (782 wraps to 0)
   * - NORM
     - dec
     - negative justification in this frame, ``cur = cur - 1`` (0 wraps to 782)
   * - NORM
     - ndf
     - count, and below the eighth ``cur = v`` and resync. Go to LOP at the eighth consecutive ``ndf``
   * - NORM
     - new
     - count, and at the third set ``cur = v`` and resync
   * - NORM
     - inv
     - count, and go to LOP at the eighth
   * - NORM
     - ais
     - count, and go to AIS at the third
   * - AIS
     - ais
     - none
   * - AIS
     - ndf
     - count, NORM, ``cur = v``, resync
   * - AIS
     - new
     - count, and at the third go to NORM with ``cur = v`` and resync
   * - AIS
     - inv
     - count, and go to LOP at the eighth
   * - LOP
     - inv
     - none
   * - LOP
     - ndf
     - count
   * - LOP
     - new
     - count, and at the third go to NORM with ``cur = v`` and resync
   * - LOP
     - ais
     - count, and go to AIS at the third

.. list-table:: Concatenation context (CONC, AISC, LOPC)
   :header-rows: 1
   :widths: 10 10 80

   * - State
     - Event
     - Action
   * - CONC
     - conc
     - none
   * - CONC
     - inv
     - count, and go to LOPC at the eighth
   * - CONC
     - ais
     - count, and go to AISC at the third
   * - AISC
     - ais
     - none
   * - AISC
     - conc
     - count, and go to CONC at the third
   * - AISC
     - inv
     - count, and go to LOPC at the eighth
   * - LOPC
     - inv
     - none
   * - LOPC
     - conc
     - count, and go to CONC at the third
   * - LOPC
     - ais
     - count, and go to AISC at the third

After reset, and whenever a map change alters the kind of a context, a pointer context starts in LOP
and a concatenation context in LOPC, with ``cur`` = 0, every counter 0 and ``since`` = 3.

Alarms and service
------------------

``LOP[g]`` is set while context g is in LOP or LOPC, and ``AIS[g]`` while it is in AIS or AISC. A
tributary is in service while it is enabled, its pointer context is in NORM and all of its
concatenation members are in CONC.

Lane schedule
-------------

The pointer results of frame f apply from row 3, word 24 of frame f, just before the first H3 byte,
because a negative justification carries data in H3. Rows 0 to 2 of frame f are still extracted with the
results of frame f-1. ``PTR_LANES`` lanes share the 32 contexts. A lane has two stages. It reads and
classifies in the first and writes the context back at the end of the second.

Cycles are counted by the word of row 3 that is on the pins, and the SDH inputs are registered at the
pins. H2 of AU-4 a is in word ``12 + a div 4``, which makes eight pointers (four lanes of two streams)
complete in the input register in each of cycles 13 to 16. The extractors take the results of all 32
contexts together in cycle 24, so that they hold them when word 24 reaches them in cycle 25. The lanes
take the completed pointers in turn, stream 0 before stream 1 and lane 0 first. Pointer p (0 to 31 in
that order) enters a lane in cycle ``13 + floor(p / PTR_LANES)``, and its decision is in the context two
cycles later. The margin is therefore ``9 - floor(p/PTR_LANES)`` cycles, smallest for p = 31.

.. list-table:: Margin to the H3 deadline
   :header-rows: 1

   * - PTR_LANES
     - Last pointer enters lane
     - Decision available
     - Deadline
     - Margin (cycles)
     - Margin (ns)
   * - 8
     - cycle 16
     - cycle 18
     - cycle 24
     - 6
     - 77
   * - 4
     - cycle 20
     - cycle 22
     - cycle 24
     - 2
     - 26

All lane counts from 4 to 8 meet the deadline. The lanes finish all 32 contexts by cycle 22 at the
latest, long before the next frame.

Payload extraction
==================

The payload positions of a tributary are its bytes in words 36 to 1079, numbered in time order from row
3, word 36, through rows 4 to 8 and rows 0 to 2 of the next frame. That gives ``9 * 261X = 2349X``
positions. A VC-4-4c has one byte per word in lane j, and a VC-4-16c four bytes per word, lane 0 first.

* J1, the first byte of the VC, is at position ``3X * cur``.
* In a frame with a negative justification (``dec`` accepted in its row 3), the 3X H3 bytes of the
  tributary in row 3 carry VC bytes ahead of position 0. These are lane j of words 24 to 35 for a VC-4-4c
  and all lanes of words 24 to 35, in time order, for a VC-4-16c.
* In a frame with a positive justification (``inc``), positions 0 to 3X-1 carry no VC bytes.

A justification at either end of the offset range moves J1 across a frame period. An ``inc`` at
``cur`` = 782 leaves that frame period without J1, because the next J1 is at position 0 of the following
period, and ``cur`` reads 0 from that frame on. A ``dec`` at ``cur`` = 0 makes the first H3 byte J1, and
the same period carries J1 again at position ``3X * 782``.

The extractor counts the VC bytes of each tributary and takes the VC column as the count modulo 261X.
After a resync (``ndf``, the third ``new``, or entering NORM from AIS or LOP) it drops all bytes until
position ``3X * cur`` of the same frame period, which is J1 and VC column 0. From then on the count runs
freely and agrees with later J1 bytes. Columns 1 to X-1 (fixed stuff) are dropped. Column 0, the POH
byte of the row, and columns X to 261X-1, the C-4-Xc payload, are kept in VC order and form the
tributary's byte stream. A VC row gives ``260X + 1`` bytes and a VC frame ``9 * (260X + 1)``, which is
9369 bytes for a VC-4-4c and 37449 bytes for a VC-4-16c. The nine POH bytes of every frame (J1, B3, C2,
G1, F2, H4, F3, K3 and N1) therefore reach the ODU in their VC positions.

Bytes are written only while the tributary is in service. After a resync, writing starts with J1. A map
change that alters a tributary's enable bit or its stream's mode restarts its extractor, which finds J1
again at position ``3X * cur`` under the new X. Writing then starts with the first POH byte, from that J1
on, that follows the tributary's next pointer decision (row 3, word 24). While the pointer context stays
in NORM the count keeps running even when a concatenation member leaves CONC.
A return to service then needs no resync, and writing restarts with the POH byte of the next VC row, not
at the next J1. Apart from a map change, writing stops only where the pointer results take effect.

The bytes of the stream are packed four to a 32-bit word, first byte in bits 31:24. A VC row is not a
whole number of words, so words run on across rows. When writing stops, the one to three bytes of a
partly filled word are dropped, so that the store holds whole words only and every restart begins a new
word. A VC-4-4c takes one byte per cycle. A VC-4-16c takes the four bytes of a payload word in one cycle
and only lane 0 of the word that holds column 0, so its words are rotated by the bytes held over from
the POH byte. It still completes at most one word per cycle.

No marker of J1 travels with the stream. While the tributary stays in service, J1 recurs exactly every
``9 * (260X + 1)`` bytes, and the other POH bytes follow it at steps of ``260X + 1`` bytes. A far end
locates J1 from this period (for example by the trace that J1 carries) and then keeps the VC frame by
counting. A skip in the stream (a stop, a return to service or a store restart) breaks the count, and
the far end must then find J1 again.

Pointer interpretation to ITU-T G.707 acts on AIS and on a new offset only after three frames, and
the byte stream shows both delays. An AU-4 in AIS (H1H2 = 0xFFFF) carries all-ones in every byte of that
frame. Until the third AIS pointer moves its context to AIS or AISC, the tributary stays in service, and
these bytes are extracted and written like payload, so the downstream sees them. A tributary whose
offset moves without NDF keeps its old column count until the third ``new`` is accepted. In the meantime
bytes are kept and dropped by their old columns, so fixed stuff can be stored and POH or payload bytes
lost.

Each tributary has two 16-bit wrapping counters of accepted ``inc`` and ``dec`` events on its pointer
context, whether or not it is enabled. They are cleared by the sdh reset only.

Elastic store
=============

Organisation
------------

The store is 16 ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros. Bank k (0 to 3) is four macros side by side
in address, so one bank address holds a 128-bit row and macro m holds word m of the row. Banks 0 and 1
serve stream 0, banks 2 and 3 stream 1. Port A writes on sdh_clk and port B reads on core_clk. ``A_DLY``
and ``B_DLY`` are tied to 1, the BIST inputs are tied inactive, and the byte masks are tied to all ones
because every write is a whole word.

Each tributary has 2 KB, 512 words in 128 rows. Its write pointer ``wp`` has 10 bits, a 9-bit word
address and a wrap bit. For the word address ``a = wp[8:0]``:

* the row is ``R = a[8:2]`` and the macro ``a[1:0]``,
* the bank is ``2s + R[0]``,
* the bank address is ``64*(t mod 4) + R[6:1]``.

Even rows of a tributary are in the first bank of its pair and odd rows in the second. Any 16
consecutive bytes lie in two consecutive rows, which are always in different banks, so a request reads
both banks of the pair in one cycle and needs no residue buffer. A VC-4-16c uses the 2 KB of tributary
``4s`` only.

Write side
----------

A stream writes at most one word per sdh_clk cycle. On average four VC-4-4c write 9369 words (4 x 9369
bytes) per frame of 9720 cycles, which is 0.964 words per cycle, and a VC-4-16c writes 9362.25 words
(37449 bytes), which is 0.963 words per cycle. The four VC-4-4c packers of a stream can complete words
in the same cycle, so each stream has a write queue that issues one write per cycle. Because a VC-4-4c
completes at most one word in any four consecutive cycles, at most three words wait behind the one being
written, and a queue of four words cannot overflow. Port A is driven from falling-edge registers at the west end
of each channel.

The write pointer of each tributary crosses to core_clk as a 10-bit Gray code through three-flop
synchronizers (section Clock-domain crossings gives the reason for the third stage). It is updated only
after the sdh_clk edge that writes the word into the macro. The write pointer that counts a word is
published at the third to sixth sdh_clk edge after the edge that samples the word's last byte at the pins
(the third for a VC-4-16c).

Read pointer, fill and guard
----------------------------

The read side keeps a 12-bit byte pointer ``rp`` (an 11-bit byte address and a wrap bit) per tributary.
The fill in bytes is ``F = (4*wp_sync - rp) mod 4096``, where ``wp_sync`` is the synchronized write
pointer. A request reads rows ``R = rp[10:4]`` and ``R + 1`` (modulo 128) from the pair and takes 16 bytes
from byte offset ``rp[3:0]``.

Every word below ``wp_sync`` is complete in the macro, because the pointer is published after the write.
The word at ``wp_sync`` can be written in the same cycle as it is read. The two ports of the macro have
no conflict handling, and such a read returns undefined data for that word. The read side therefore never
uses a byte at or beyond ``4*wp_sync``. Bytes beyond it can be read as part of a row, but they are
discarded.

.. list-table:: Fill limits
   :header-rows: 1
   :widths: 18 12 70

   * - Limit
     - Bytes
     - Derivation
   * - Target
     - T = 1024
     - Half the store. It leaves 992 bytes to the underflow limit and 960 bytes to the overflow limit.
   * - Underflow
     - F < 32
     - A request takes at most 16 bytes. The check may see the fill from before a back-to-back request
       of the same tributary, which can have taken 16 bytes. A checked fill of 32 bytes therefore leaves
       at least 16 bytes below ``4*wp_sync``.
   * - Overflow
     - F > 1984
     - The writer must never reach row R, whose first byte lies up to 15 bytes before ``rp``. Between the
       write and the read, the pointer crossing takes at most four core cycles, the read follows the
       check by one cycle, and the check may be one request old. In those six core cycles (44.1 ns) a
       tributary writes at most four words (16 bytes). At the limit the writer is therefore at most
       1984 + 16 + 15 = 2015 bytes ahead of row R and stays 33 bytes clear of it. The 64 bytes above the
       limit cover the two rows of a request (32 bytes) and the writer's advance (32 bytes).
   * - Lead between requests
     - F >= 3072
     - Nothing bounds the gap between two requests of a tributary, and F wraps at 4096 bytes. While a
       tributary is ACTIVE, F is therefore also compared with 3072 in every core cycle, and a fill that
       reaches it is kept as an overflow until the next request of the tributary finds it. The writer
       advances by at most one word (4 bytes) per core cycle, so a lead on its way to 4096 bytes spends
       at least 256 core cycles between 3072 and 4095 and is always seen. A lead of 1985 to 3071 bytes is
       found by the request itself.

Read side, GMP and Cm
=====================

Request pipeline
----------------

Latency is counted from the cycle in which a request is on the pins to the cycle in which its response
is on the pins. It must be at most 8 cycles, and the schedule below takes 7.

.. list-table:: Request pipeline
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Stage
   * - 1
     - The request is registered at the east pins.
   * - 2
     - The tributary's state is read and updated in one cycle. The row addresses and bank read enables,
       formed from the state before the update, are registered at the east end of the stream's two bank
       channels. The offset ``rp[3:0]``, the accumulator ``acc`` before the update and the count go with
       the request.
   * - 3
     - Port B of both banks of the pair is clocked and rows R and R+1 are read.
   * - 4
     - The read data is captured in flops beside the macro pins.
   * - 5
     - The 256 bits are carried east to the transport registers at the channel mouths.
   * - 6
     - The two rows are funnelled to 16 bytes from the byte offset.
   * - 7
     - The bytes are placed into the data positions of the 16-position word, stuff positions are
       cleared, and the response is registered at the east pins.

Read data crosses the macro field between edges 4 and 5 on buffered wires alone, so no gate of the
funnel is placed in a channel, where it would join two banks across a macro. The n data flags are
computed from the accumulator value before the update in stages 3 to 5, outside the one-cycle loop,
and the select of each position is formed from them at edge 5.

One-cycle loop
--------------

A tributary can be requested in back-to-back cycles, so its state must be updated in one cycle. The
second request then reads, at its edge 2, the state written at the first request's edge 2, and no bypass
is needed. With ``(q, r) = divmod(n * Cm, P)`` held per tributary, the loop is::

    s     = acc + r
    wrap  = s >= P
    acc'  = wrap ? s - P : s
    count = q + wrap
    rp'   = rp + M * count

For ts = 2 that gives 8 two-byte flags per request and an even byte step. The Cm engine computes ``q``
and ``r`` once per server frame, which keeps multipliers and dividers out of the loop. In the parallel form ``wrap``
is the carry-out of one adder fed by a 3:2 compressor of ``acc``, ``r`` and ``-P``, and both
``rp + M*q`` and ``rp + M*(q+1)`` are formed beside it and selected by ``wrap``. The request register and
the state flops share one clock leaf group to keep skew out of the loop.

The request tributary is registered three times at the pins. One copy drives only the loop's hit decode.
A second drives the selects of the state that goes with the request, and a third forms the row
addresses, the bank read enables and the mute flag, with its own decode of the start in ARMED. Neither
the loop nor the address path then drives the other's fanout, and synthesis keeps the copies apart.

The loop must fit ``7.348 - 0.22 = 7.128`` ns with its cell delays derated by 5%. The delays below are
from the slow Liberty at 0.15 ns input slew and 8 to 15 fF of load.

.. list-table:: One-cycle loop, parallel form, slow corner
   :header-rows: 1

   * - Step
     - Cells
     - Delay (ns)
   * - Request register clock to output
     - scan flop
     - 0.45
   * - Fanout of the tributary index to the state select
     - two buffers
     - 0.40
   * - 8:1 state select
     - ``mux4`` and ``mux2``
     - 0.80
   * - 3:2 compressor of ``acc``, ``r`` and ``-P``
     - one full-adder level
     - 0.30
   * - Carry-out of the 15-bit adder
     - prefix tree, six levels
     - 1.30
   * - Fanout of ``wrap`` to 26 select inputs
     - two buffers
     - 0.35
   * - Selection of ``acc'`` and ``rp'``
     - ``mux2``
     - 0.34
   * - Hold or load into the state flop
     - ``mux2``
     - 0.34
   * - Total
     - about 17 gate levels
     - 4.28

Derated, the path takes ``1.05 * 4.28 + 0.35 (setup) = 4.84`` ns, which leaves 2.29 ns, about nine gate
levels, for wire and placement. The same loop built in series (add, compare with P, subtract, then the
``rp`` adder after ``wrap``) takes about 6.8 ns derated and would not close once clock skew is added.

Data and stuff
--------------

The data-or-stuff rule, the byte order of the response and the handling of non-active tributaries are
given in the interface specification (Doorway-PIM interface, section Data, stuff and byte order). For
request k of a server frame the accumulator holds ``acc = (k*n*Cm) mod P``, and position i is data when
``(acc + (i+1)*Cm) mod P < Cm``. The number of data words in the request is ``count = q + wrap`` as
above.

Tributary states
----------------

Each tributary has a state in the core, coded in Gray for its crossing to pclk: IDLE (00), ARMED (01),
ACTIVE (11) and FAULT (10). At an accepted start request of an enabled tributary the active Cm, with its
``q`` and ``r``, is taken from the announced one, ``acc`` is cleared, and the state then acts as follows.

.. list-table:: Start-up and steady state
   :header-rows: 1
   :widths: 12 48 40

   * - State
     - At a start request
     - Between starts
   * - IDLE
     - When at least T = 1024 bytes have been written since the restart, announce ``Cn = NOM(ts)`` and go
       to ARMED. Otherwise announce Cm = 0.
     - ``rp = 4*wp_sync`` (fill 0).
   * - ARMED
     - Go to ACTIVE with ``rp = 4*wp_sync - T`` (fill T) and ``F_prev = T``, and announce
       ``Cn = NOM(ts)``.
     - ``rp = 4*wp_sync - T``.
   * - ACTIVE
     - Announce ``Cn`` by the rule below and record ``F_prev = F``. A start that finds an underflow or
       overflow still announces Cn by the rule and moves the tributary to FAULT.
     - A request with ``F < 32`` (underflow) or ``F > 1984`` (overflow) moves the tributary to FAULT, and
       so does any request after a cycle in which F reached 3072 bytes (overflow).
   * - FAULT
     - Announce Cm = 0. When the Cm just taken is 0, restart.
     - Every data position carries 0x00 and ``rp`` stays.

A disabled or unused tributary stays in IDLE, and its start requests change nothing. The bytes written
since the restart are counted from the write pointer at the restart, in a counter that
saturates at T. The count is compared with T for one tributary per cycle, and the comparison is
registered before it sets the tributary's flag, so the flag is set at most nine cycles after the write
pointer passes T. A comparison taken in the cycle of a restart is dropped. A pointer difference would wrap at 4096 bytes, while a VC-4-16c writes 29219 bytes in
one server frame. A restart puts the tributary in IDLE with the current ``wp_sync`` as its restart point.
It happens after a core reset, while the core sees the sdh domain in reset and for four core cycles
after, when a map change alters the tributary's enable bit or its stream's mode, and at the end of
FAULT. After a core reset the restart point is the write pointer at the sixth core_clk edge after the
domain leaves reset, or at the rise of ``odtu_ready`` if that is later. A tributary that enters FAULT
sets its sticky underflow or overflow bit, and from that request on every data position carries 0x00.

Starting from IDLE with data flowing, the first start announces NOM, the second makes the tributary
ACTIVE at NOM, and from the third the Cn rule applies. The JC word of a start describes the server frame
that the next start begins.

Cn rule and its stability
-------------------------

In ACTIVE the engine computes, at each start::

    Cn = M*Cm_old + (F - F_prev) + ((F - T) >>> 3)

where ``F`` is the fill now, ``F_prev`` the fill at the previous start and ``Cm_old`` the active Cm of the
server frame that has just ended. Cn is clamped to 0 to ``M*P``. Then ``Cm = Cn div M`` and
``CnD = Cn - M*Cm``, which is always 0 for ts = 1.

The first two terms equal W, the bytes written during the frame that has just ended, because
``F - F_prev`` is what was written less the ``M*Cm_old`` bytes read. W is exact as long as the frame had
952 x ts requests, which the ODTU multiplexer issues. A justification of 3X bytes therefore reaches Cn
in the next frame without waiting for the fill to drift.

With ``Cn(N+1) = W + (F(N) - T)/8`` announced at start N and read during the frame that start N+1
begins, and a constant write rate, the fill error ``e = F - T`` obeys::

    e(N+1) = e(N) - e(N-1)/8

Its characteristic equation ``z^2 - z + 1/8 = 0`` has the roots ``(1 +- sqrt(1/2))/2``, which are 0.854
and 0.146. Both lie inside the unit circle and are real and positive. The loop is therefore stable and does not
overshoot. An error decays by a factor of 0.854 per server frame, a time constant of 6.3 frames (0.62 ms).
The mean fill then settles between T and T+7 bytes. Because writes pause during the SDH overhead words
and come in whole words, the fill seen at one start lies within T-80 to T+87 bytes for ts = 1 and T-300
to T+307 bytes for ts = 2 once settled.

JC format
---------

The engine is shared by the eight tributaries and delivers a JC word within 64 core cycles after each
accepted start of an enabled tributary. It takes at most eight cycles per tributary and computes ``q`` and
``r`` of each Cm it announces, so that the next start takes Cm, q and r together. The JC word is
``{JC1, JC2, JC3, JC4, JC5, JC6}`` (ITU-T G.709, Annex D):

* ``JC1 = C[1:8]`` and ``JC2 = {C[9:14], II, DI}``, where C1 is the most significant bit of the 14-bit
  count field. The field and the indicators compare the new Cm with the previously announced Cm of the
  same tributary, Cm(t-1), as in the table below,
* ``JC3`` is the CRC-8 over JC1 and JC2 with generator ``x^8 + x^3 + x^2 + 1``, initial value 0, most
  significant bit first and no final inversion,
* ``JC4 = {000, D[1:5]}`` and ``JC5 = {000, D[6:10]}``, where D1 (most significant) to D10 carry the
  cumulative CnD of the tributary. Each JC word adds its own CnD, modulo 1024, so for a two-slot
  tributary at NOM (CnD = 1) the value steps by one every server frame,
* ``JC6 = {000, CRC-5 over D[1:10]}`` with generator ``x^5 + x + 1``, initial value 0, most significant bit
  first.

.. list-table:: Count field and indicators (ITU-T G.709, Table D.2)
   :header-rows: 1
   :widths: 22 10 68

   * - Cm(t) - Cm(t-1)
     - II, DI
     - C1 to C14
   * - 0
     - 00
     - Cm(t) in binary
   * - +1
     - 10
     - Cm(t-1) with C1, C3, C5, C7, C9, C11 and C13 inverted (I U I U I U I U I U I U I U)
   * - -1
     - 01
     - Cm(t-1) with C2, C4, C6, C8, C10, C12 and C14 inverted (U I U I U I U I U I U I U I)
   * - +2
     - 10
     - Cm(t-1) with C2, C3, C6, C7, C10, C11 and C14 inverted (U I I U U I I U U I I U U I)
   * - -2
     - 01
     - Cm(t-1) with C1, C4, C5, C8, C9, C12 and C13 inverted (I U U I I U U I I U U I I U)
   * - any other
     - 11
     - Cm(t) in binary

After a core reset the previously announced Cm and the cumulative CnD of every tributary are 0. A restart
keeps both, so the indicators always compare with the last Cm actually sent and D1 to D10 run on.

.. list-table:: JC examples
   :header-rows: 1

   * - Cm
     - Previous Cm
     - D1 to D10
     - JC word
   * - 7310
     - 7310
     - 0
     - 0x723868000000
   * - 7311
     - 7310
     - 0
     - 0xD8923E000000
   * - 7312
     - 7310
     - 0
     - 0x145EA1000000
   * - 7309
     - 7310
     - 0
     - 0x276D43000000
   * - 7308
     - 7310
     - 0
     - 0xEBA1DC000000
   * - 7320
     - 7310
     - 0
     - 0x726390000000
   * - 14609
     - 14609
     - 1
     - 0xE44499000103
   * - 14609
     - 14609
     - 2
     - 0xE44499000206
   * - 14610
     - 14609
     - 3
     - 0x4EEECF000305

SRAM timing
===========

The figures below are from the macro's Liberty at the slow corner (1.08 V, 125 C) and the fast corner
(1.32 V, -55 C). Each constraint is given at the smallest slews of its table (8 ps on both pins) and as
the worst entry of the table (slews up to 0.6 ns), the larger of rise and fall.

.. list-table:: RM_IHPSG13_2P_256x32_c2_bm_bist (ns)
   :header-rows: 1

   * - Figure
     - Slow, small slews
     - Slow, worst
     - Fast, small slews
     - Fast, worst
   * - DOUT clock to output
     - 5.15 to 5.26
     - 5.57
     - 1.87 to 1.91
     - 2.03
   * - ADDR setup
     - -0.59
     - -0.07
     - -0.18
     - 0.12
   * - ADDR hold
     - 0.85
     - 1.38
     - 0.34
     - 0.64
   * - DIN and BM setup
     - -0.86
     - -0.34
     - -0.27
     - 0.02
   * - DIN and BM hold
     - 1.03
     - 1.20
     - 0.40
     - 0.46
   * - MEN setup
     - 0.46
     - 0.97
     - 0.21
     - 0.51
   * - MEN hold
     - 0.38
     - 0.91
     - 0.18
     - 0.48
   * - WEN setup
     - 0.45
     - 0.97
     - 0.21
     - 0.50
   * - WEN hold
     - 0.38
     - 0.91
     - 0.18
     - 0.48
   * - REN setup (port B)
     - 0.13
     - 0.65
     - 0.08
     - 0.38
   * - REN hold (port B)
     - 0.42
     - 0.94
     - 0.19
     - 0.49

Note that the macro's hold requirements are larger at the slow corner than at the fast one, so hold at
the macro pins is checked at both corners. The setup of the capture flop ``sg13g2_sdfrbpq_1`` at the slow
corner is 0.32 ns (rise) and 0.34 ns (fall) at the smallest slews, and 0.34 to 0.36 ns with the 0.06 to
0.08 ns slew of a DOUT pin driving a nearby flop. The budget uses 0.35 ns.

Read path
---------

.. list-table:: Read budget, slow corner
   :header-rows: 1

   * - Item
     - ns
   * - core_clk period
     - 7.348
   * - Setup uncertainty
     - -0.220
   * - DOUT clock to output, worst entry 5.567 derated by 5%
     - -5.845
   * - Capture flop setup
     - -0.350
   * - Left for the DOUT wire and all clock effects
     - 0.933

The capture flops therefore sit within 50 um of their DOUT pins, and nothing else is on that path.
Each macro's ``B_CLK`` and its 32 capture flops hang on one clock branch, with the capture clock
arriving 0 to 0.3 ns after ``B_CLK`` and never before it. Clock skew then takes nothing from the 0.93 ns. The
transport registers at edge 5 give up to 0.3 ns to that late clock. At the fast corner the data arrives at least
``0.95 * 1.87 = 1.78`` ns after ``B_CLK``, which covers the late capture clock and the flop's hold with
more than 1.3 ns to spare.

Port B's address, ``MEN`` and ``REN`` are launched at edge 2 from the registers at the east end of each
channel and are shared by the four macros of a bank. Each bank has its own registers, kept apart
through synthesis, since equal bits of the two banks of a stream would otherwise merge into one flop
that drives eight pins in two channels across a row of macros. The flow repairs these nets against
70% of the macro's input slew limit, which leaves room for the routed wire along the channel. Their setup slack is about 4 ns. Hold is fixed on
the shared trunk with delay cells, since the requirement reaches 1.38 ns at the slow corner.

Write path
----------

Port A's inputs are launched from falling-edge sdh_clk registers at the west end of each channel and
captured by the next rising edge, half a period (6.43 ns) later.

.. list-table:: Write budget
   :header-rows: 1

   * - Item
     - ns
   * - Half period of sdh_clk
     - 6.430
   * - Setup uncertainty
     - -0.386
   * - Launch clock to output, derated
     - -0.47
   * - Wire and buffers along the channel to the farthest macro (estimate)
     - -0.60
   * - Worst setup (MEN, WEN)
     - -0.97
   * - Setup slack
     - about 4.0

For hold, the data changes half a period after the rising edge that the check refers to. The hold margin
is ``6.43 - 1.38 - 0.05 = 5.00`` ns at the slow corner and ``6.43 - 0.64 - 0.05 = 5.74`` ns at the fast
corner, before the launch delay and the wire are added. Port A needs no hold buffers.

Clock-domain crossings
======================

Every signal that crosses a clock domain leaves its source domain from a flop, with no logic between that
flop and the receiving synchronizer.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 10 10 24 32 24

   * - From
     - To
     - What
     - Scheme
     - Bound
   * - sdh_clk
     - core_clk
     - write pointer per tributary (10-bit Gray)
     - three-flop synchronizer per bit, published after the SRAM write, then a decode register
     - bit skew at most one core period (7.348 ns) by ``set_max_delay``. The code changes at most once
       per sdh_clk period (12.86 ns), and a sample is always the old or the new value. Reaches the
       decoded pointer at the fourth or fifth core edge.
   * - sdh_clk
     - core_clk
     - sdh domain in reset (``sdh_rst_n_int``)
     - two-flop synchronizer of the level, both edges, cleared by the core reset
     - seen at the second or third core edge after the assertion and after the release. The level lasts
       at least one sdh_clk period, longer than a core period, so it is never missed.
   * - pclk
     - core_clk
     - tributary map (10 bits)
     - four-phase request and acknowledge. The data is held in the MAP register, which has no reset and
       changes only between transfers. The core applies the map on the synchronized rising edge of the
       request. pclk starts a transfer for an accepted MAP write and whenever it sees ``map_loaded`` low.
     - applied within three core cycles of the request. A second transfer waits for the acknowledge to
       fall.
   * - core_clk
     - pclk
     - core holds the map (``map_loaded``) and the map acknowledge
     - two-flop synchronizer per bit, without reset so that they read true right after presetn
     - ``map_loaded`` stays low until pclk has sent the map, so it is never missed
   * - pclk, core_clk
     - core_clk, pclk
     - map read back after presetn (``fetch_req``, ``fetch_ack``, ``map_echo``)
     - four-phase. The core copies its map into ``map_echo`` when it raises ``fetch_ack`` and holds it
       while the acknowledge is high. pclk loads MAP on the synchronized acknowledge.
     - the copy is stable for at least two pclk cycles before it is loaded
   * - core_clk
     - sdh_clk
     - tributary map (10 bits)
     - four-phase forward from the core, repeated whenever the sdh domain leaves reset. Applied on the
       synchronized rising edge of the request.
     - applied within four sdh_clk cycles of the core when no earlier forward is in progress
   * - pclk
     - sdh_clk
     - snapshot of the justification counters (256 bits)
     - four-phase. The sdh side copies the counters on the synchronized request edge into a copy without
       reset and holds it while its acknowledge is high. pclk captures it on the synchronized
       acknowledge.
     - the copy is stable for at least two pclk cycles before capture. An sdh reset clears the
       acknowledge but not the copy. pclk can still capture on the old acknowledge up to the third pclk
       edge after the assertion (60 ns), while a new copy after the release comes at the fifth sdh_clk
       edge at the earliest, more than 77 ns after the assertion with the reset held for two sdh_clk
       cycles
   * - sdh_clk
     - pclk
     - LOP and AIS levels (64 bits)
     - two-flop synchronizer per bit, bits independent
     - within three pclk cycles
   * - core_clk
     - pclk
     - tributary state (2-bit Gray per tributary)
     - export register that steps a restart from ACTIVE through FAULT, two-flop synchronizer per bit,
       then a filter that takes a state only after two equal samples
     - a read shows a state that the core held at most seven pclk cycles before the pclk edge at which
       the read completes. The export register follows the state one core cycle later, two for a
       restart from ACTIVE. From the first stage's sample to that edge are five pclk periods (second
       stage, two filter registers, ``prdata``), or six when the filter drops a state that was sampled
       only once, as when a restart closely follows a fault. The age is therefore at most
       6 x 20 + 7.348 = 127 ns. A restart from ACTIVE reads ACTIVE, then IDLE.
   * - core_clk
     - pclk
     - underflow and overflow events (toggle per tributary)
     - three-flop synchronizer and edge detection, masked while the core is in reset
     - events of one tributary are at least four start requests (512 core cycles) apart. The third stage
       keeps the toggles cleared by a core reset behind the reset status.
   * - core_clk, sdh_clk
     - pclk
     - domain in reset
     - reset-style synchronizer, which holds even a short reset for two pclk edges, followed by a
       two-flop synchronizer
     - used by STATUS and the refusal rules. Set at the second or third pclk edge after the assertion and
       cleared at the fourth or fifth after the release.
   * - pins
     - each domain
     - resets
     - ``pim_rst_sync`` with a bypass in ``test_mode``
     - released at the second edge

Because the map is forwarded from the core, presetn alone can only stop a transfer before the core takes
it. Both domains end with the same map, old or new, and MAP is read back from the core. The
justification history does not cross on its own. It reaches the Cm engine as part of the fill
difference, through the same write pointer crossing.

No level from another domain is used as data before it has passed two flops of the receiving clock.
Read control uses the sdh reset level to hold the write pointers and the tributaries, and a level that
changed inside the setup window of those flops could load some of them with the hold and others
without it. An sdh reset clears the write pointers at the moment it is asserted, and a pointer sampled
then can decode to any value. The pointer path (three synchronizer stages and the decode register) is
two edges longer than the level's two stages. The hold is therefore in force at the third core edge
after the assertion at the latest, one edge before a pointer changed by the reset can reach the decoded
pointer at the fourth. After the release the hold lasts four more core cycles, the length of the pointer
path, so the last restart point is decoded from a pointer sampled after the sdh domain left reset.

Port budgets
============

Port budgets count from the mean clock arrival at the registers. Minimum external delays are 0.

.. list-table:: Port budgets (func)
   :header-rows: 1

   * - Group
     - Clock
     - Budget
     - External delay (ns)
     - Left inside after uncertainty (ns)
   * - SDH streams (input)
     - sdh_clk
     - 45%
     - 5.787
     - 6.687
   * - ODTU interface, base (input and output)
     - core_clk
     - 40%
     - 2.939
     - 4.189
   * - ODTU interface, ECO (input and output)
     - core_clk
     - 50%
     - 3.674
     - 3.454
   * - APB (input and output)
     - pclk
     - 40%
     - 8.000
     - 11.400
   * - Pass-through (input and output)
     - core_clk
     - 50%
     - 3.674
     - 3.454

Every ODTU and pass-through port is registered at the pin with no logic between pin and flop, and each
such register is within 0.3 ns of the mean core_clk arrival. An input then needs one wire and buffer
(about 0.25 ns), the early clock (0.3 ns) and the setup (0.35 ns), about 0.9 ns against 3.454 ns. An
output needs the late clock (0.3 ns), the derated clock to output (0.47 ns) and the wire to the pin
(about 0.3 ns), about 1.1 ns. Both keep more than 2.3 ns at the ECO's 50%, which means the base revision already
closes against the ECO budgets. Compaction logic in front of the response pins would take most of the 3.454 ns.
The SDH inputs are also registered at the pins.

Floorplan
=========

Core size
---------

The core was sized from the synthesized netlist. The plan's first cut assumed 0.60 mm2 of standard
cells. The synthesis of the RTL at commit f22992b (``PTR_LANES = 8``) gives 0.549 mm2 of standard cells
once the buffers and ties that placement replaces are set aside. The outline derived from that figure
is now frozen as numbers in the floorplan script (core 2535.84 x 1587.60 um at (10.08, 11.34) um, die
2556.00 x 1610.28 um, 4.116 mm2), because the ECO revision, the abstract and the top floorplan depend on
it. A later RTL change moves no macro and no pin.

.. list-table:: Core area
   :header-rows: 1

   * - Item
     - First cut
     - From synthesis
   * - Standard cells (buffers and ties aside)
     - 0.600 mm2
     - 0.549 mm2
   * - Macros, 16 x 702.83 x 136.97 um
     - 1.540 mm2
     - 1.540 mm2
   * - Cells and macros
     - 2.140 mm2
     - 2.089 mm2
   * - Core at 52% utilization (cells and macros over core)
     - 4.116 mm2
     - 4.018 mm2
   * - At 1.6:1
     - 2566 x 1604 um
     - 2535 x 1585 um
   * - Core as placed (on the site and row grid)
     - 
     - 2535.8 x 1587.6 um (4.026 mm2, 51.9%)

Scan replacement, ties and timing repair then raise the utilization to about 57%. The macro field is 1425.7 um
wide and 1446.1 um tall, which leaves strips of about 555 um on each side and 71 um bands at north and
south. The region coordinates below are those of the first cut and move with the core.

Regions
-------

The macros stand unrotated (R0 and MX) in two columns of eight, between a west logic strip and an east
logic strip, so that data flows from west to east. All signal pins of the macro are on its lower long
edge, on Metal2. The macros are therefore paired face to face. The lower macro of a pair is flipped (MX)
with its pins up, the upper one is R0 with its pins down, and an 80 um channel lies between them. Pairs
stand back to back with a 10 um gap under a placement blockage. Bank k is the four macros around channel
k, in both columns, and the banks run from 0 in the south to 3 in the north.

.. list-table:: Regions (core coordinates)
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - West strip
     - 0 to 572
     - 0 to 1606
     - pointer interpreter, payload extractors, write queues, stream 0 in the south and stream 1 in the
       north
   * - Macro field
     - 572 to 1998
     - 80 to 1526
     - two macro columns and four channels
   * - East strip
     - 1998 to 2570
     - 0 to 1606
     - read control, GMP distributor, Cm engine, ODTU registers, first pass-through stage
   * - North band
     - 572 to 1998
     - 1526 to 1606
     - APB registers and clock entry
   * - South band
     - 572 to 1998
     - 0 to 80
     - no fixed contents
   * - South-west corner
     - 0 to 400
     - 0 to 350
     - second pass-through stage

.. list-table:: Macro placement (lower-left corner, core coordinates)
   :header-rows: 1

   * - Bank
     - Lower macro (MX), y
     - Channel, y
     - Upper macro (R0), y
   * - 0
     - 80.00
     - 216.97 to 296.97
     - 296.97
   * - 1
     - 443.94
     - 580.91 to 660.91
     - 660.91
   * - 2
     - 807.88
     - 944.85 to 1024.85
     - 1024.85
   * - 3
     - 1171.82
     - 1308.79 to 1388.79
     - 1388.79

The west column starts at x = 572.00 and the east column at x = 1294.83 (702.83 um plus a 20 um gap).
Words 0 and 1 of a bank are the lower and upper macros of the west column, words 2 and 3 those of the
east column. The field is ``2 x 702.83 + 20 = 1425.66`` um wide and
``8 x 136.97 + 4 x 80 + 3 x 10 = 1445.76`` um tall.

Channels
--------

Each channel holds its bank's falling-edge write registers at its west end, the capture flops along the
macro pins (32 per macro, 128 per channel), and the address registers at its east end, and its 128
transport registers stand in rows across its mouth in the east strip. Between the ends only four rows
along each macro take cells (capture flops, the ties of the macro pins and the repeaters of the read
data), and the rows between them are blocked. Logic placed there would join two channels across a
macro, where no vertical track is free, and the same holds for the band under the macro field, which
is blocked as well. The width is set by routing. Near the east end a channel carries 128 read
data bits east, the 45 write data, address and enable bits to the east column, and about 10 port B
address and control bits west, which is about 183 wires. An 80 um channel has 190 tracks on each
horizontal layer (0.42 um pitch), and those wires take about half of Metal3 and Metal5 together. That
leaves room for the pin escapes of two macros facing each other in each column. A 40 um channel would
need every track of both layers.

Pins
----

.. list-table:: Pin placement
   :header-rows: 1

   * - Group
     - Edge
     - Position
   * - ``stm0_*``
     - west
     - beside bank 1
   * - ``stm1_*``
     - west
     - beside banks 2 and 3
   * - ``egr_out`` (base)
     - west
     - below ``stm0_*``, within y = 0 to 350
   * - ``egr_out`` (ECO)
     - south
     - west half, within x = 0 to 400
   * - ODTU request, response and JC
     - east
     - middle of the edge
   * - ``egr_in``
     - east
     - low on the edge, beside banks 0 and 1
   * - APB, clocks, resets, test
     - north
     - core_clk above the east strip, sdh_clk above the west strip

Pins on the west and east edges are on Metal3 and pins on the north and south edges on Metal2. The block
has 658 signal pins.

Pass-through
------------

The pass-through enters on the east edge and is registered in the east strip. It crosses the macro field
on Metal5 over banks 0 and 1, where the macro obstructions cover Metal1 to Metal4, and is registered again
in the south-west corner. An unbuffered Metal5 span of 1426 um at minimum width has
``0.103 ohm/sq x 1426 / 0.20 = 734`` ohm and, at 0.173 fF/um, about 247 fF. Its distributed delay is
``0.5 x R x C = 0.09`` ns, and a ``sg13g2_buf_8`` drives it in about 0.3 ns. One strong driver on each
side is enough. The second stage sits within 350 um of both the base exit (west edge) and the ECO exit
(west half of the south edge), so the ECO moves pins and reroutes 144 nets without moving registers.

Clock tree and power grid
=========================

core_clk enters on the north edge above the east strip and sdh_clk above the west strip. pclk enters
in the north band. Each tree is a placed trunk into the strips and the four channels, with leaf clusters
of at most 8 sinks (the library's maximum fanout of 8).

The trunk starts at an ``sg13g2_buf_16`` beside the clock pin. For core_clk and sdh_clk it runs down
the field edge on the pin's side, with a node at each channel and a chain along each channel to the
far edge, and a relay at least every 400 um. Each macro's ``B_CLK`` has its own branch buffer, which
also drives the leaves of its capture flops. The output port registers beyond the far edge of the field
(the pass-through exit stage of core_clk) have an express trunk of their own from the root, and the
clock gates in the strip beside the pin share a trunk node three stages from the root. Registers hang
on taps in two levels (a tap, then leaves of at most 8 flops). Behind a clock gate of more than 16
flops the tree is built the same way: a head buffer among the leaves, a middle level where more than 8
leaves are needed, and leaves of at most 8 flops. The tree builder fills in the gates of 16 flops or
fewer. Every branch root is then delayed by a chain of ``sg13g2_buf_2`` until the mean latency of its
sinks meets that of the latest root of its clock, at the slow corner.

* core_clk insertion delay is at most 3.0 ns and register skew at most 0.6 ns at every corner, measured
  by the project's skew script over all core_clk registers, the south-west pass-through stage included.
* Each register on an ODTU or pass-through port is within 0.3 ns of the mean core_clk arrival at every
  corner, which keeps it well inside sign-off's port-register window (the larger of 3% of the period and
  0.5 ns).
* The SRAM clock pins are balanced with the registers, except that each capture group follows its
  ``B_CLK`` by 0 to 0.3 ns.
* The request register and the state flops of read control share one leaf group.
* The falling-edge write registers of each channel take sdh_clk through a local inverter at the channel's
  west end.
* Clock gates are ``sg13g2_slgcp_1`` behind ``pim_clock_gate``, with the test enable driven by
  ``test_mode`` or ``scan_en``.

The grid uses Metal1 follow-pins, horizontal Metal5 stripes over the macro field and vertical TopMetal1
stripes. TopMetal2 is left to the top level. The block's supply pins are its TopMetal1 stripes. Every
macro has Metal4 supply pins in two bands, ``VDD!`` over 47 um and ``VDDARRAY!`` over 84 um of its
height, and ``VSS!`` over the full height. The Metal5 stripes are laid over the macros only and are
2.0 um wide, at a pair pitch of 40 um (one VDD and one VSS stripe in every 40 um). Any 47 um band then
contains a whole VDD stripe, and both supply bands of each macro are crossed. Run place-6 measured 83% of
the Metal5 tracks over banks 0 and 1 free for the pass-through, against the required 60%. The TopMetal1
stripes are 2.2 um wide at a pitch of 75.6 um for each net. Static IR drop is at most 3% on each rail
(36 mV at the nominal 1.20 V), fed from the block's own TopMetal1 pins. The block is one level, so the
3% is its own share, and the top level's drop adds to it. Signals use Metal1 to Metal5.

Scan
====

Every flop is scanned, in 8 chains whose lengths are within 10% of each other. Shift runs at 25 MHz on
all three clocks. A chain stays in one clock domain or crosses into another only through a lockup latch
(``sg13g2_dllrq_1``). Chains are filled domain by domain, with the falling-edge flops at the head of
their chain. No chain ends on the first stage of a synchronizer. In ``test_mode`` each reset
synchronizer passes its pin straight through, because a 0 shifted through a synchronizer's second stage
would otherwise clear the whole domain, chain included. The scan ports are declared in the RTL with
``scan_out`` tied low and are connected when the chains are stitched after placement. A shift
simulation through every chain is the project's own test.

In shift the three clocks come from one source in phase, so the steps of a chain from one domain to the
next, through the lockup latches, are timed for setup and hold like paths within one clock. Hold is
waived only from another clock into the D pins of the functional crossing endpoints (the synchronizers'
first stages and the qualified registers), which no scan flop takes while ``scan_en`` is 1 and whose
hold the library checks regardless of the scan enable, and at ports against a clock other than the one
that captures or launches their data.

ECO revision
============

Both revisions are delivered because the final top floorplan waits on the package substrate. The ECO makes
exactly these changes to the routed base database:

* The ODTU budgets rise from 40% to 50% (from 2.939 ns to 3.674 ns of external delay). The pin registers
  keep more than 2.3 ns at 50%, and no logic changes for this.
* ``egr_out`` moves from the west edge to the west half of the south edge. The 144 nets from the
  second pass-through stage are rerouted and their drivers resized where needed. No register moves.

The clock tree, macros, power grid and all other pins are frozen. At most 4% of the standard cells may be
added or moved (about 1,620 of the 40,700 placed cells), and new or moved flops join existing clock
leaves and scan chains. The ECO is proved equivalent to the frozen RTL, and its share of disturbed cells
is reported.

``odtu_ready`` is the exception to that margin. Its register also feeds read control and reaches the
pin through two buffers, so in run eco-1 it kept +0.138 ns at 50%, against +0.870 ns at 40%.

The ECO is a stage on the base revision's final routed database (``make eco``, scripts in ``eco/``),
written as a variant of its own. The RTL, the testbench and the base revision's scripts do not change,
so ``eco/`` holds no patch and the revision is proved equivalent to the same RTL. The stage reads the
parasitics that sign-off extracted from the base, moves the pins, and repairs slew, capacitance, setup
and hold with the margins of the base's post-route repair. Clock nets are dont_touch, so repair never
changes the tree. Only new and resized cells are legalized, with every other cell locked, and only their
nets and the 144 port nets are routed again. The fill is then put back.

.. list-table:: ECO exit pins
   :header-rows: 1

   * - Pins
     - Edge
     - Layer and size
     - Centre of ``egr_out[i]``
   * - ``egr_out[0]`` to ``egr_out[143]``
     - south
     - Metal2, 0.20 x 0.72 um
     - x = 15.08 + 0.96 i um, on the nearest 0.48 um track

The pins span the same 140 um as the second pass-through stage above them, whose registers stay in
place. The disturbed share counts every standard cell that the revision adds, moves or resizes against
the base's standard cells. Fill, decap, taps and antenna diodes are left out of both counts, because fill
is put back in every round and diodes are placed by the router beside the gates they protect.

Internal boundaries
===================

The RTL falls into three groups: the SDH side (``pim_sdh`` with ``pim_ptr``, two ``pim_extract`` and
``pim_wrctl``), the read side (``pim_core`` with ``pim_rdctl``, ``pim_gmp`` and ``pim_cm``, and
``pim_store`` with its ``pim_sram`` instances), and the infrastructure (``pim``, ``pim_apb``,
``pim_map_core``, ``pim_rst_sync``, ``pim_sync``, ``pim_clock_gate`` and ``pim_passthru``). The top ``pim``
holds only instances: three ``pim_rst_sync``, ``pim_sdh``, ``pim_core``, ``pim_store``, ``pim_apb``,
``pim_map_core``, ``pim_passthru`` and the reset-status synchronizers. ``pim_sync`` is a one-bit two-flop
synchronizer and is placed once per bit. Buses between the groups are flat, bit 0 first.

.. list-table:: Signals between the groups
   :header-rows: 1
   :widths: 26 8 22 44

   * - Signal
     - Width
     - From, to
     - Meaning
   * - ``sdh_rst_n_int``, ``core_rst_n_int``, ``prst_n_int``
     - 1
     - ``pim_rst_sync``, domain
     - internal resets
   * - ``core_sdh_in_reset``
     - 1
     - top, read side and ``pim_map_core``
     - sdh reset level through a two-flop synchronizer in core_clk, both edges
   * - ``store_a_write``
     - 16
     - ``pim_wrctl``, ``pim_store``
     - bit ``4k+m`` set when macro m of bank k is written in this cycle
   * - ``store_a_addr``
     - 32
     - ``pim_wrctl``, ``pim_store``
     - 8 bits per bank at ``[8k+7:8k]``
   * - ``store_a_data``
     - 128
     - ``pim_wrctl``, ``pim_store``
     - 32 bits per bank at ``[32k+31:32k]``. Port A signals come from falling-edge sdh_clk registers.
   * - ``store_b_read``, ``store_b_addr``
     - 4, 32
     - ``pim_rdctl``, ``pim_store``
     - read enable and 8-bit address per bank, from core_clk registers at edge 2
   * - ``store_b_data``
     - 512
     - ``pim_store``, ``pim_gmp``
     - 128 bits per bank at ``[128k+127:128k]``, word m at ``[128k+127-32m -: 32]`` (word 0, bytes 0 to
       3 of the row, in the top bits), from the capture flops at edge 4
   * - ``wp_gray``
     - 80
     - ``pim_wrctl``, ``pim_rdctl``
     - Gray write pointer of tributary t at ``[10t+9:10t]``
   * - ``sdh_lop``, ``sdh_ais``
     - 32 each
     - ``pim_ptr``, ``pim_apb``
     - alarm levels
   * - ``snap_req``, ``snap_ack``
     - 1, 1
     - ``pim_apb``, SDH side and back
     - four-phase snapshot handshake
   * - ``snap_data``
     - 256
     - SDH side, ``pim_apb``
     - ``{neg, pos}`` of tributary t at ``[32t+31:32t]``, stable while ``snap_ack`` is high
   * - ``map_req``, ``map_ack``, ``map_data``
     - 1, 1, 10
     - ``pim_apb``, ``pim_map_core``
     - four-phase, ``map_data = {enable[7:0], mode[1:0]}`` in a register without reset
   * - ``map_loaded``
     - 1
     - ``pim_map_core``, ``pim_apb`` and read side
     - the core holds a map sent from pclk. Cleared by the core reset, set when a map is applied.
   * - ``fetch_req``, ``fetch_ack``, ``map_echo``
     - 1, 1, 10
     - ``pim_apb``, ``pim_map_core`` and back
     - four-phase read-back of the core map after presetn, ``map_echo`` stable while ``fetch_ack`` is
       high
   * - ``core_map``
     - 10
     - ``pim_map_core``, read side
     - map applied in the core domain
   * - ``sdh_map_req``, ``sdh_map_ack``, ``sdh_map_data``
     - 1, 1, 10
     - ``pim_map_core``, SDH side
     - four-phase forward, applied on the synchronized rising edge of the request
   * - ``trib_state_gray``
     - 16
     - ``pim_rdctl``, ``pim_apb``
     - 2-bit Gray state per tributary
   * - ``underflow_toggle``, ``overflow_toggle``
     - 8 each
     - ``pim_rdctl``, ``pim_apb``
     - one toggle per event and tributary
