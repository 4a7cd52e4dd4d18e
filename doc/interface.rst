Interface
=========

Every input port of ``abe`` drives a register inside the block, and every
output comes from one. The ports, buses, register port and registers given
here are enough to verify the block from outside. The function and the
arithmetic are in the specification (Function).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Side
     - Meaning
   * - ``clk_core``
     - 1
     - in
     - 
     - south
     - processing clock, 140 MHz
   * - ``clk_cfg``
     - 1
     - in
     - 
     - south
     - register-port clock, 25 MHz, asynchronous
   * - ``rst_core_n``
     - 1
     - in
     - async
     - south
     - processing reset, active low
   * - ``rst_cfg_n``
     - 1
     - in
     - async
     - south
     - register-port reset, active low
   * - ``hit_valid``
     - 1
     - in
     - ``clk_core``
     - west
     - hit word strobe
   * - ``hit_sof``
     - 1
     - in
     - ``clk_core``
     - west
     - start-of-event on the hit bus
   * - ``hit_data``
     - 41
     - in
     - ``clk_core``
     - west
     - hit word
   * - ``trk_valid``
     - 1
     - in
     - ``clk_core``
     - west
     - seed strobe
   * - ``trk_sof``
     - 1
     - in
     - ``clk_core``
     - west
     - start-of-event on the track bus
   * - ``trk_data``
     - 37
     - in
     - ``clk_core``
     - west
     - track seed
   * - ``res_valid``
     - 1
     - out
     - ``clk_core``
     - east
     - result strobe
   * - ``res_sof``
     - 1
     - out
     - ``clk_core``
     - east
     - first result of an event
   * - ``res_data``
     - 40
     - out
     - ``clk_core``
     - east
     - result
   * - ``cfg_req``
     - 1
     - in
     - ``clk_cfg``
     - south
     - register request
   * - ``cfg_we``
     - 1
     - in
     - ``clk_cfg``
     - south
     - 1 for a write
   * - ``cfg_addr``
     - 16
     - in
     - ``clk_cfg``
     - south
     - register address (word address)
   * - ``cfg_wdata``
     - 32
     - in
     - ``clk_cfg``
     - south
     - write data
   * - ``cfg_ack``
     - 1
     - out
     - ``clk_cfg``
     - south
     - acknowledge
   * - ``cfg_rdata``
     - 32
     - out
     - ``clk_cfg``
     - south
     - read data, valid while ``cfg_ack`` is high
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - test only
     - south
     - 0 in functional mode. In test they change 3 to 30 ns after a rising
       ``clk_core`` edge (integration notes, Scan). ``scan_en`` high shifts the chains and holds
       every clock gate open. ``test_mode`` high bypasses the reset
       synchronizers. In capture (``scan_en`` low, ``test_mode`` high) each
       gate follows its functional enable (since release 2.1)
   * - ``scan_in``, ``scan_out``
     - 9
     - in, out
     - shift
     - south
     - scan chains 0 to 8

Port timing budgets are 2.5 ns of input delay on the west buses, 3.2 ns of
output delay on the east bus and 16 ns both ways on the register port, counted
from the clock's mean arrival at the registers.

Buses
-----

A word is transferred in each cycle in which its valid is high at a rising edge
of ``clk_core``. There is no back-pressure. ``hit_sof`` and ``trk_sof`` are read
only with their valid. The formats of hit words, seeds and results, and the
rules by which words open events or are dropped, are in the specification
(Data formats, Event framing).

Results of one event leave on consecutive cycles in seed order. Result k is on
the bus at T0 + 2S + k, where T0 is the cycle in which the event's first word
was sampled, and only the first carries ``res_sof``. Between results
``res_valid`` is low and ``res_sof`` and ``res_data`` are 0.

Register port
-------------

The register port is a four-phase handshake in the ``clk_cfg`` domain:

#. The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
   ``cfg_wdata`` stable.
#. The block performs the access in ``clk_core`` and raises ``cfg_ack``. For a
   read, ``cfg_rdata`` is valid while ``cfg_ack`` is high.
#. The master lowers ``cfg_req``.
#. The block lowers ``cfg_ack``. The master may raise the next request in the
   cycle after it sees ``cfg_ack`` low.

Address, write enable and data must stay stable from the rise of ``cfg_req``
until ``cfg_ack`` rises. Counting the first ``clk_cfg`` edge that samples
``cfg_req`` high as edge 1, the block raises ``cfg_ack`` at edge 5, at
140 MHz and at 150 MHz. Counting likewise from the first edge that samples
``cfg_req`` low, it lowers ``cfg_ack`` at the second edge, or at the third
when that first edge is edge 6 (``cfg_req`` lowered in the cycle in which
``cfg_ack`` rose). Every access is performed exactly once, except across a
reset (the specification, Resets). ``cfg_rdata`` is 0 while ``cfg_ack`` is
low. ``clk_cfg`` may stop while no access is open (``cfg_req`` and
``cfg_ack`` low), since processing does not use it. An access then waits
until it runs again, and ``rst_cfg_n`` is released only by its edges.
For a write, ``cfg_rdata`` returns the register's value before the write.

Registers
---------

Addresses are word addresses, and all 16 bits are decoded. An address that is
not listed reads 0 and ignores writes. Writes to read-only registers are
ignored. Counters are 16 bits and stop at 65,535. A write of any value to a
counter clears it. An event counted in the same cycle is kept, so the counter
then reads 1 (or 2, for two dropped words). EVENTS, DROPPED and EARLY step
at the ``clk_core`` edge after the one that samples the word, and LATE at
the edge at which the late result is on the bus. A read returns the counts
as they stood at one ``clk_core`` edge between the rise of ``cfg_req`` and
the rise of ``cfg_ack``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x0ABE0100
     - block identifier
   * - 0x0001
     - BANDS
     - RW
     - 0x00000301
     - [3:0] signal half-width hs, [11:8] sideband half-width hb. Other bits
       read 0.
   * - 0x0002
     - SLOT
     - RO
     - 0x00011000 (one rasterizer), 0x00020800 (two)
     - [15:0] slot length S in cycles, [19:16] RASTERIZERS. Release 2.1 reads
       S = 4,096 with one rasterizer, the two-rasterizer derivative S = 2,048
       with two.
   * - 0x0003
     - EVENTS
     - RO, write clears
     - 0
     - [15:0] events opened
   * - 0x0004
     - DROPPED
     - RO, write clears
     - 0
     - [15:0] words dropped on both buses
   * - 0x0005
     - EARLY
     - RO, write clears
     - 0
     - [15:0] early events. An early event is a second start-of-event inside
       a slot, counted once for each bus whose part it ends (2 when both buses
       have one in the same cycle).
   * - 0x0006
     - LATE
     - RO, write clears
     - 0
     - [15:0] results sent with the late flag

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - BANDS written near a slot start
     - A write acknowledged at or before cycle T0 + S applies to the event. A
       request that rises after T0 + S applies to the next one. In between,
       the order is free.
   * - A counter written while it counts
     - The counter holds the counts of that cycle, and none is lost.
   * - Hit words that repeat a half-row in one event
     - Their bitmaps are ORed, in any order.
   * - Claims of several tracks on one pixel
     - The adds saturate at 255 and no weight is negative, so the claim sum
       does not depend on the order in which the claims are granted, for any
       number of rasterizers. The order is free.
   * - Claims of several rasterizers on one claim bank in one cycle
     - The four claim banks of a sector work as two pairs, and a claim takes
       one tile, which is one word of one pair. With RASTERIZERS = 2 or 3,
       each pair grants one request a cycle, round robin. The first
       requesting rasterizer at or after the one that follows the pair's last
       grant wins, and the others hold their requests. Two rasterizers are
       granted in one cycle only on different pairs. No request is granted
       while a read-modify-write forms its sum, because the write of that sum
       takes the pair in the next cycle. With RASTERIZERS = 1, the built
       setting, the one rasterizer is granted whenever its pair is free.
   * - Back-to-back claims on one claim-bank word
     - The first claim on a tile in a slot writes its weights without a read.
       A later claim reads the word, adds its weight and writes the sum.
       Claims granted one and two cycles earlier on the same pair write after
       a claim has read. When either is to the same word, the claim adds to
       the younger one's sum through the bypass instead of to the read data.
       Every weight is therefore added once, whichever rasterizer sent it.
   * - Collect pass and claim sums
     - A sector starts its collect pass only when every rasterizer has
       finished its claims and neither pair has a claim in flight, its write
       included. Every collect read therefore returns the final claim sum.
       Collect reads are granted as claims are but write nothing, so their
       order is free.
   * - Start-of-event on both buses in one cycle
     - One event, opened by both.
   * - ``rst_core_n`` during a register access
     - No acknowledge is captured after the second ``clk_cfg`` edge that
       follows the reset's fall. A request not yet acknowledged is served
       once after the reset, also if the core performed it before. An
       acknowledge that is already high stays high until ``cfg_req`` falls.
   * - ``rst_cfg_n`` during a register access
     - ``cfg_ack`` falls at once. A write in flight is done whole or not at
       all, and which of the two is free. A read in flight changes nothing.
   * - Both resets during a register access
     - The access is abandoned and nothing of it remains.
   * - A counter read while it counts
     - The read returns the count as it stood before that cycle's step.
   * - Start-of-event after a core reset, or after a dropped start-of-event
     - No event opens in the quiet window of 64 cycles. The word is dropped,
       counted in DROPPED, and opens the next window. A start that joins an
       open slot is taken.
   * - Register access during processing
     - The order is free, and accesses do not disturb events.

Resets
------

Each reset must be held low for at least 160 ns with both clocks running. Words
are accepted from the third rising edge of ``clk_core`` after ``rst_core_n``
rises, and a register request from the third rising edge of ``clk_cfg`` after
``rst_cfg_n`` rises. What each reset clears is in the specification
(Resets).
