Bologna-ABE specification
=========================

Bologna-ABE estimates, for every track seed of a RICH event, how many photons
belong to the track's ring and how much background lies under it. Photons that
fall in several rings are shared in proportion to the tracks' weights. Hit
bitmaps and track seeds arrive from the west, and one 40-bit result per track
leaves to the east, exactly two slots after the event's first word.

The block is built on IHP SG13G2 at 140 MHz as a top level (``abe``) that holds
four copies of one hardened sector partition (``abe_sector``). Each sector
serves one 64 x 64-pixel quarter of the 128 x 128-pixel plane. What is seen at
the ports and registers, and the order of requests that meet, is in the
interface notes (Ports, Registers, Requests that meet).

Clocks and sizing
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``clk_core``
     - all processing: 6.666 ns (150 MHz) in the 150 MHz grade, and 7.142 ns
       (140 MHz) in the specification's part; one layout of each level meets
       both (see Speed grades)
   * - ``clk_cfg``
     - 40 ns (25 MHz), register-port front end only, asynchronous to ``clk_core``
   * - Scan shift
     - every clock at 50 ns (20 MHz)
   * - ``RASTERIZERS``
     - 1 (package ``abe_pkg``), and 1 to 3 are accepted
   * - Slot length S
     - floor(4096 / RASTERIZERS) = 4,096 cycles of ``clk_core``

Modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1). Timing is closed at the slow corner
(1.08 V, 125 C) with 5% OCV for setup, and at the fast corner (1.32 V, -40 C)
for hold.

The top reads each sector's minimum period from the sector's timing view at
the sector's clock pin. The view takes it as the period less the sector's
worst register-to-register setup slack, with uncertainty and derates, on the
flow's extraction with capacitance scaled as sign-off scales it (1.12 at the
slow corner). Port paths and recovery checks do not enter it. The sector is
therefore closed on that timing. Its routed repair aims at 0.5 ns of setup
slack on one unscaled extraction, because slow edges on long nets lose up to
0.44 ns to the scaling. Its ECO stage repairs to 0.1 ns on the scaled
extraction wherever a path still fails, since the min period that the top
reads lies about 0.09 ns under the sector's own setup slack. Hold is closed to 0.05 ns at the
fast corner on the same extraction scaled by 0.88.

Speed grades
~~~~~~~~~~~~

Release 2.0 is one layout of each level, closed at 150 MHz and signed off
under two sets of limits: the 150 MHz grade's (``clk_core`` at 6.666 ns) and
the specification's 140 MHz (7.142 ns). Every other limit is the same in both:
uncertainty, scan shift at 50 ns, ``clk_cfg`` at 40 ns, the port budgets,
IR drop, routing layers, cells, the outline and the bench's goals. Function
is the same cycle for cycle at every ``clk_core`` port. Slots, deadlines
and the late flag count ``clk_core`` cycles, so a slot lasts 29.25 us at
140 MHz and 27.30 us at 150 MHz, and results still leave 8,192 cycles after
the event's first word. The register port is asynchronous at 25 MHz, so its
latency in ``clk_core`` cycles varies with phase in both grades (see
Register-port crossing under reset). Each period is the longest that its
limits allow, truncated to the picosecond and never rounded up, so that
each grade's frequency is met or exceeded. The constraints take
it from the variable ``CORE_PERIOD_NS``, which the flow (6.666 ns) and each
sign-off configuration's modes set, so that the crossing bounds of one period
and the flat timing follow it.

The kit's SRAMs bound the clock. Their read data leave 5.0 to 5.6 ns after
the clock edge at the slow corner (falling and rising), and the registers
that capture them (``held_word`` in the hit map, ``read_word`` in a claim
bank pair) need about 0.31 ns of setup. With the SRAM and its capture
register clocked at the same instant, the budget is as below. Each term is
the later of the rising and falling edge, and the figures are computed
before rounding.

.. list-table:: SRAM read capture at the slow corner (1.08 V, 125 C), assuming
   a clock-pin slew of 0.2 ns at the SRAM, a read-data load of 0.01 pF, a
   data slew of 0.1 ns at the register, 0.215 ns of setup uncertainty and the
   5% late derate
   :header-rows: 1

   * - SRAM
     - Clock to read data, whole table
     - Worst entry, derated
     - Derated delay and setup at the assumed slew and load
     - Left at 140 MHz
     - Left at 150 MHz
     - Left at 160 MHz
   * - RM_IHPSG13_1P_256x32 (claim banks)
     - 5.02 to 5.44 ns
     - 5.71 ns
     - 5.479 + 0.311 ns
     - 1.137 ns
     - 0.661 ns
     - 0.245 ns
   * - RM_IHPSG13_2P_256x32 (hit map)
     - 5.15 to 5.57 ns
     - 5.85 ns
     - 5.614 + 0.311 ns
     - 1.002 ns
     - 0.526 ns
     - 0.110 ns

"Left" is what remains for the read-data wire, the extra delay that the
wire's load adds, and any clock skew between the SRAM and its capture
register. The table is the output of ``scripts/sram_read_budget.py`` on the
kit's slow Liberty. With the worst derated entry in place of the assumed
point, 0.43 ns is left for the claim banks and 0.29 ns for the hit map at
150 MHz, and 0.02 ns and -0.13 ns at 160 MHz. The hit map binds, so 150 MHz
is the fastest grade. Both capture groups are clock-gated, so their
registers are clocked a gate's delay after their SRAM, a small positive skew
on the read path. That skew is a result of the tree and not a constraint:
sign-off times every SRAM-to-register path at both levels, on its own
extraction. Timed at 6.666 ns on sign-off's extraction, the hit map's read
capture kept 0.41 ns in release 1.2's layouts (Release 1.2 measured at
150 MHz) and 0.63 ns in release 2.0's (Release 2.0 closed at 150 MHz).

Data formats
------------

All coordinates are whole pixels of the 128 x 128 plane. Rows run 0 to 127 and
columns 0 to 127.

.. list-table:: Hit word (``hit_data[40:0]``)
   :header-rows: 1

   * - Bits
     - Field
   * - 40:39
     - sector (0 to 3)
   * - 38:33
     - row within the sector (0 to 63)
   * - 32
     - half-row: 0 for columns 0 to 31 of the sector, 1 for columns 32 to 63
   * - 31:0
     - bitmap, bit i is column 32 x half + i of the sector

.. list-table:: Track seed (``trk_data[36:0]``)
   :header-rows: 1

   * - Bits
     - Field
   * - 36:29
     - ID
   * - 28:21
     - weight w (0 to 255)
   * - 20:14
     - radius R (0 to 127)
   * - 13:7
     - centre row
   * - 6:0
     - centre column

.. list-table:: Result (``res_data[39:0]``)
   :header-rows: 1

   * - Bits
     - Field
   * - 39:32
     - ID of the seed
   * - 31:16
     - signal, unsigned 10.6
   * - 15:2
     - background, unsigned 10.4
   * - 1
     - late
   * - 0
     - overflow

Sector s covers rows 64 x (s / 2) to 64 x (s / 2) + 63 and columns
64 x (s mod 2) to 64 x (s mod 2) + 63. A hit word therefore names the global
pixel row 64 x (s / 2) + row and column 64 x (s mod 2) + 32 x half + i.

Function
--------

Bands
~~~~~

Two band half-widths come from the BANDS register: the signal half-width hs and
the sideband half-width hb, each 0 to 15. For a track with centre (cr, cc) and
radius R, a pixel at row y and column x has the squared distance
d2 = (x - cc)^2 + (y - cr)^2. The pixel is

* in the signal band when max(R - hs, 0)^2 <= d2 <= (R + hs)^2;
* in the sideband when max(R - hb, 0)^2 <= d2 <= (R + hb)^2 and it is not in the
  signal band;
* outside otherwise.

With hb <= hs the sideband is empty. Only pixels of the plane count.

Claim sums
~~~~~~~~~~

Every accepted track of the event claims every pixel of its signal band. The
claim sum of a pixel is C = min(255, sum of the weights of the tracks whose
signal band holds it). Because every weight is non-negative, the saturated sum
does not depend on the order in which claims are added.

Sharing
~~~~~~~

The reciprocal table holds, for c = 1 to 255, recip(c) = floor((1024 +
floor(c / 2)) / c), and recip(0) = 0. A track with weight w collects

  Q = sum over the hit pixels p of its signal band of w x recip(C(p))

in units of 2^-10 photons. Then, with A_sig the number of pixels in its signal
band, A_sb the number of pixels in its sideband and N_sb the number of hit
pixels in its sideband (all counted over the whole plane):

* signal = min(65535, floor((Q + 8) / 16)), which is Q rounded to 10.6.
* background = min(16383, floor(16 x N_sb x A_sig / A_sb)), which is
  N_sb x A_sig / A_sb truncated to 10.4. Background is 0 when A_sb = 0.
* overflow = 1 when a hit pixel of the signal band has C = 255, when the
  value of signal or background before the minimum exceeds its maximum, or
  when A_sb = 0.

Sharing is exact only while the weights on a pixel sum to at most 254. A claim
sum that reached 255 flags every track that read it.

Late results
~~~~~~~~~~~~

A result is either exact, equal to the reference model, or flagged late with
signal, background and overflow at 0 and the ID kept. A result is late when its
event lost words (see below), or when the partial sums of some sector that its
annulus box touches did not reach the top by the deadline.

A sector always ends in time when 51 + aN + 2(Y + Y_s) + T + 2T_s + P/2 +
bW <= S - 69, with a = 45 and b = 0 at one rasterizer and a = 55 and b = 1
at two. N counts the tracks sent to the sector, T and T_s the tiles of
their whole and signal bands that lie in it, and Y and Y_s the tile rows of
those bands' boxes, each counted per track. P counts the sector's
signal-band hit pixels per track, and W the hit words written into the
sector during its passes. An event above the bound may be late. Of the
constant, 43 cycles come from the RTL (slot start, dispatch, barrier and
last record). The other 8 and the drain of each track's pipeline, which is
part of a, are the largest seen in the sector unit test, where one
rasterizer came within 0.5 cycles of the bound. The bound is checked at
hs = 1 and hb = 3 (``make sector-bound``, run record 22).

Event framing
-------------

The cycle numbers below count rising edges of ``clk_core`` at which the ports
are sampled. An event opens at the first word with start-of-event, on either
bus, that is sampled while no input slot is open and outside a quiet window.
That cycle is T0 and the input slot is the S cycles T0 to T0 + S - 1.

A quiet window is 64 cycles long. One opens at the first cycle in which words
are sampled after a core reset (cycles 0 to 63 after the reset, see Resets),
and one opens in the cycle after each start-of-event word that is dropped for
any reason, inside or outside a slot (cycles t + 1 to t + 64 for a word dropped
in cycle t), replacing a window that is still open. A start-of-event word
sampled in a quiet window while no slot is open is dropped, and so opens the
next window. The window only keeps events from opening: a start-of-event that
joins an open slot (the other bus's start in T0 to T0 + 63) is taken even
inside a window.

After a core reset the sources start no event before cycle 64. Legal traffic
then never drops a start-of-event word, and the rule costs it nothing. Its
purpose is realignment (design review, second review S1). When a core reset
ends between an event's two start-of-event words, the second start is dropped
and the next event opens in step. When a source loses an event's leading
start, the trailing start opens a slot out of step, and the next event's
leading start is then dropped inside it. That event is lost too, and the one
after opens in step. So at most two events lose their results.

* A bus's part of the event starts at its start-of-event word, in T0 for the
  bus that opened it. The other bus's part starts at its start-of-event word if
  that is sampled in T0 to T0 + 63.
* Every start-of-event word carries data. A hit word that repeats a half-row
  ORs its bitmap into it.
* Up to 16 seeds are accepted in arrival order. They are results 0 to 15 of the
  event.

The sources must start events at least S cycles apart, counted between the
first start-of-event words, and send every word of an event within its slot
(T0 to T0 + S - 1). Words are dropped, and counted in the DROPPED register
(one count a word, so two when both buses drop a word in one cycle), in these
cases:

* a word without start-of-event on a bus whose part has not started, inside or
  outside a slot;
* a start-of-event word on the other bus later than T0 + 63, and every later
  word of that bus until the slot closes;
* a second start-of-event word on a bus inside the slot (an early event, also
  counted in EARLY), and every later word of that bus until the slot closes;
* the 17th and later seeds of an event;
* a start-of-event word in a quiet window while no slot is open.

A word dropped while a slot is open makes the open event lose words, and every
result of that event is then late, also where the word belonged to the next
event (an early start). A word dropped with no slot open touches no
event. Two events are never merged.

Timing of an event
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - T0 to T0 + S - 1
     - hits are written into the sectors' hit maps and seeds into one bank of
       the track table
   * - T0 + S
     - slot start, at which the hit-map and track-table buffers swap, the
       band widths are snapshotted and the sectors' first-touch flags clear
   * - T0 + S to T0 + S + 31
     - each seed is sent, with the band snapshot, to every sector that its
       outer annulus box touches, in sector-local coordinates
   * - from T0 + S + 32
     - in each sector, the claim pass over its tracks, a barrier until every
       claim write has landed, then the collect pass. A sector sends one
       partial-sum record per track as the track ends.
   * - T0 + 2S - 64
     - deadline. Records that have not reached the top by then make their
       tracks late.
   * - T0 + 2S - 64 to T0 + 2S - 40
     - the top finishes each track. It forms the background in a radix-4
       pipelined divider, then rounds, saturates and formats the result. The
       results, IDs included, are held in the output stage.
   * - T0 + 2S + k
     - result k of the event is on ``res_data`` with ``res_valid``; result 0
       also has ``res_sof``

An event without seeds sends nothing. The latency from the event's first word
to its first result is therefore exactly 2S cycles.

The band snapshot is taken from the BANDS register at T0 + S, and the same
values are used for dispatch and in the sectors. A write acknowledged at or
before cycle T0 + S applies to the event. A write whose request rises after
cycle T0 + S applies to the next one. For a write in between, either outcome
is allowed.

Budget
~~~~~~

The sustained workload is 16 tracks of radius 12 to 32 with centres spread
over the plane, hs = 1, hb = 3 and 512 hit words with any bitmaps, in every
slot. A track of radius 22 touches about 80 tiles of its signal band and 150
of its whole band. The claim pass takes one tile a cycle on each rasterizer,
and a claim waits a cycle where the write of an earlier claim holds its bank
pair. At two rasterizers both share the banks. The collect pass takes two
signal-band hit pixels a cycle on each rasterizer, and at least one cycle
for every tile of the band, sideband tiles and tiles without hits included.

RASTERIZERS sets both the size and the slot. The first synthesis of the
sector gave 14,956 cells with one rasterizer, 22,348 with two and 29,934 with
three, and the top's own logic 10,934 in that first synthesis. With clock trees, scan and repair
added, one rasterizer brings the placed design nearest to the planned 83,000
cells, so RASTERIZERS is 1 and S is 4,096. A sector's records count up to
S - 69 cycles after the slot start. On twelve workload events in the sector
unit test, the busiest sector sends its last record 1,116 to 1,615 cycles
after the slot start, against 4,027 available. At 2, S is 2,048 and it takes
727 to 1,087 cycles of 1,979, and at 3, S is 1,365 and it takes 580 to
936 of 1,296 (run record 22). Over the 384 workload events of ``make
sector-bound`` the last record came at most 2,539 cycles after the slot
start at one rasterizer and 1,487 at two, and with every pixel hit at most
2,303 and 1,437. Every accepted setting therefore holds the workload.

Sixteen workload tracks all centred in rows and columns 16 to 48 of one
sector overload it. Measured at the top level in back-to-back events whose
hit words reach that sector over the next slot, while it runs the previous
event's passes (``make top-budget``, 120 events a case, run record 22):

.. list-table::
   :header-rows: 1

   * - Hit words of each event
     - Late results an event, two rasterizers
     - One rasterizer
   * - 256 on the rings and 256 anywhere, random bitmaps
     - 4 to 10 (mean 7.4)
     - 0 to 5 (mean 1.6)
   * - All 512 in the busy sector, every bitmap bit set
     - 6 to 12 (mean 9.0)
     - 0 to 6 (mean 3.4)

Every other result is exact. With each next event cut to one hit word, the
late count of an event changed by one in at most 6 of the 120 events, so the
sector's own load makes these results late, not the next event's hit
writes. Five events with the centres spread over the whole of one sector
finish 2,988 to 3,235 cycles after the slot start at one rasterizer, which
the bench's ``deadline`` run checks.

Top level (``abe``)
-------------------

* Input stage at the west end: port registers of both buses, event framing,
  the slot timer and the error counters.
* Track table: two banks of 16 seeds of 37 bits in flops, one written during
  the input slot while the other is dispatched.
* Dispatch: in cycles 0 to 31 of the slot, seed k goes to every sector whose
  rows and columns meet the box cr - (R + h) to cr + (R + h) and
  cc - (R + h) to cc + (R + h), with h = max(hs, hb). The larger width is
  taken because with hb < hs the signal band reaches past the sideband. The sector receives the weight, the radius
  and the centre in sector-local coordinates, 8-bit signed (-64 to 127).
* Hit steering: each hit word goes to its sector over a pipeline with a
  register stage at each pair of partition windows. Hit words reach a sector
  no earlier than the slot bus, so a hit-map buffer's written flags are always
  cleared before the first hit of the event that writes it.
* Accumulation: a table of 16 track sums. Records come from the four sectors'
  lanes, one record a cycle taken in turn. A sector sends at most one record
  every four cycles, so no lane is ever overrun. Each track keeps a mask of the
  sectors it was sent to and of those whose record arrived before the
  deadline. A record counts when the top's boundary register samples it at
  or before T0 + 2S - 68, so that it is summed by T0 + 2S - 64.
* Finalize: a radix-4 pipelined divider, one track a cycle, then rounding,
  saturation and formatting, done by T0 + 2S - 40.
* Output stage at the east end, which sends result k at T0 + 2S + k.
* Register block in ``clk_core`` at the spine's centre, and the register-port
  front end in ``clk_cfg`` beside it.

Sector partition (``abe_sector``)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Hit map
     - one RM_IHPSG13_2P_256x32_c2_bm_bist, address {buffer, row, half}. Port
       A writes arriving hits. The first write of a word in an event writes
       the whole bitmap and later ones OR into it by the bit mask. 256 written
       flags in flops make an unwritten word read as zero. The flags of a
       buffer clear at the slot start that makes it the write buffer. They
       stand in eight clock-gated blocks of 32, block {buffer, row[5:4]}.
       Port B, and port A when idle, fill the rasterizers' row buffers.
   * - Ownership
     - four RM_IHPSG13_1P_256x32_c2_bm_bist banks of 8-bit claim sums. Pixel
       (x, y) in sector coordinates is in bank {y[0], x[2]}, at address
       {y[5:1], x[5:3]}, byte x[1:0]. A 4 x 2 tile is two words in two banks at
       one address.
   * - First-touch flags
     - 512 flops, one per tile, cleared in one cycle at the slot start. A claim
       on an untouched tile writes both of its words without reading them, so
       no claim sum of the last event is ever used and no clear sweep is
       needed. Each bank pair holds 256 of them in eight clock-gated blocks
       of 32, block address[7:5] (y[5:3]).
   * - Rasterizers
     - RASTERIZERS copies. Each walks the tile rows of its track's annulus box
       inside the sector, takes the column spans between the inner and outer
       circles from an integer square root, and classifies the 8 pixels of one
       tile a cycle as signal band, sideband or outside by squared distance.
   * - Bank arbiter
     - grants each bank pair to one rasterizer a cycle, round robin, so a
       claim reaches both words of its tile at once. A claim on a
       touched tile is a read-modify-write: request, grant, read, registered
       read data, saturating add, write, at most five cycles without
       contention. A claim whose read came before the write of an older claim
       to the same word takes the youngest such sum through the bypass, which
       compares its address with every claim in flight. Writes own the port in
       their cycle.
   * - Collect
     - two lanes per rasterizer. Each signal-band hit pixel adds
       w x recip(C) from the 256-entry table to its track. Sideband hits,
       signal-band pixels and sideband pixels are counted.
   * - Track store
     - up to 16 seeds in flops with the band snapshot, written in cycles 0 to
       31 of the slot.
   * - Control
     - claim pass over all tracks, barrier, collect pass, and one record per
       track to the top as the track ends, at most one every four cycles.

Every SRAM output goes straight into a register, since a read takes about
5.2 ns of the 7.142 ns period at the slow corner. SRAM inputs are driven from
registers. The delay pins are tied high and the BIST pins tied off inside the
SRAM wrappers.

Partition ports
~~~~~~~~~~~~~~~

The buses are registered on both sides of the boundary. Clock, reset,
``scan_en`` and ``test_mode`` are only buffered, so that the reset asserts at
once and scan never shifts through a control.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk_core``
     - 1
     - in
     - clock
   * - ``rst_core_n``
     - 1
     - in
     - the top's synchronized core reset, active low
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - scan controls. Since release 2.1 the sector reads no ``test_mode``,
       and the pin stays for the abstract and the top's wiring
   * - ``scan_in``, ``scan_out``
     - 2
     - in, out
     - the two scan chains
   * - ``hit_valid``
     - 1
     - in
     - hit word strobe
   * - ``hit_buffer``
     - 1
     - in
     - hit-map buffer of the open event
   * - ``hit_addr``
     - 7
     - in
     - {row[5:0], half}
   * - ``hit_bitmap``
     - 32
     - in
     - bitmap of the half-row
   * - ``trk_valid``
     - 1
     - in
     - seed strobe
   * - ``trk_index``
     - 4
     - in
     - seed index k in the event
   * - ``trk_seed``
     - 31
     - in
     - weight [30:23], radius [22:16], centre row [15:8] and column [7:0],
       sector-local and signed
   * - ``slot_start``
     - 1
     - in
     - one-cycle pulse at the slot start
   * - ``slot_buffer``
     - 1
     - in
     - hit-map buffer of the event that the slot processes
   * - ``slot_signal_width``, ``slot_sideband_width``
     - 4 each
     - in
     - band snapshot hs and hb
   * - ``sum_valid``
     - 1
     - out
     - record strobe
   * - ``sum_index``
     - 4
     - out
     - seed index
   * - ``sum_signal``
     - 23
     - out
     - partial Q of the sector
   * - ``sum_sideband_hits``, ``sum_signal_area``, ``sum_sideband_area``
     - 13 each
     - out
     - partial N_sb, A_sig and A_sb of the sector
   * - ``sum_overflow``
     - 1
     - out
     - a signal-band hit of the track read a claim sum of 255

Partition budgets
~~~~~~~~~~~~~~~~~

Each bus that crosses the sector's edge is registered on both sides, and
each way gets 2.0 ns of the period for the top's register and the wire
across the spine. Like every port budget, it counts from the mean clock
arrival at the sector's registers, and the sector meets it with the setup
uncertainty (0.215 ns) taken off the period.

The core reset is the exception. The sector's constraints give
``rst_core_n`` an input delay of 2.5 ns, so that its own reset tree must meet
recovery (about 0.3 ns at the slow corner) at every register within the
period less 2.5 ns and the uncertainty. The top's path from its synchronizer
to the four sectors' pins, which crosses the die, gets the other 2.5 ns. In
release 1.2 the sector's tree had 2.0 ns against it, and at 6.666 ns the
top's path read 0.30 ns short against that sector's view (Release 1.2
measured at 150 MHz). Release 2.0 meets it at both levels, and flat timing
gives the core reset 0.79 ns of recovery slack into the sectors' registers
(Release 2.0 closed at 150 MHz).

Both modes hold ``scan_en`` and ``test_mode`` constant, so sign-off times no
change of either. They change only in test, with every clock at 50 ns, and
flat timing checks every path from them, the reset bypass included, for
setup at that period and for hold at the fast corner. The flow leaves
``scan_en`` free for hold repair and does not repair its setup at the
functional period. Capture (``scan_en`` low, ``test_mode`` high) is not a
mode of its own: its paths are the functional ones at 50 ns and the reset
bypass. Since release 2.1 the clock gates' test enable is ``scan_en`` alone,
so in capture the gates follow their functional enables and the gated
registers' paths are functional paths too. The check times a change of
either control from 0 to 2.0 ns after the clock's mean arrival at the
registers (about 2.5 ns after the edge at the pin), so a tester changes them
between 3 ns and 30 ns after a rising ``clk_core`` edge at the pin.

Resets
------

Both resets assert asynchronously and are released through a two-flop
synchronizer in their own clock. Each must be held low for at least 160 ns
(four ``clk_cfg`` cycles, and at least 22 ``clk_core`` rising edges at
140 MHz or 24 at 150 MHz) with both clocks running. The rule is the 160 ns. That length clears the register-port handshake on both sides
of the crossing.

Every register with a reset takes it straight from the synchronizer of its
own clock, with nothing but buffers and pairs of inverters between. It
therefore clears at once, in the cycle in which its reset port falls and
without a clock edge. The synchronized core reset is buffered only at the
partition boundary and then spread by the layout's repair, and sign-off
times its release as a recovery check against the period at every register
at the slow corner, and as a removal check at the fast corner.
The registers without reset are the register port's held values (see below)
and the SRAMs' contents, which are never read before they are written.

In the table, edges are rising edges of the group's own clock, counted from
the rise of its reset port.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Cleared by
     - Clears to
     - Latency from assertion
     - Latency from release to first use
   * - Reset synchronizers (``u_core_reset``, ``u_cfg_reset``)
     - its own
     - its reset port, directly
     - 0
     - at once
     - the first stage loads 1 at edge 1, and the synchronized reset rises at
       edge 2
   * - Input stage: port registers, framing, slot timer, quiet-window count
     - ``clk_core``
     - ``rst_core_n`` through ``u_core_reset``
     - 0, except the quiet-window count at 65 and the band snapshot at
       hs = 1, hb = 3
     - at once
     - words sampled from edge 3 (cycle 0), the first event from cycle 64
   * - Track table
     - ``clk_core``
     - ``rst_core_n`` through ``u_core_reset``
     - 0
     - at once
     - edge 3, first seed written at T0
   * - Hit steering and dispatch
     - ``clk_core``
     - ``rst_core_n`` through ``u_core_reset``
     - 0, except the band copies at hs = 1, hb = 3 and the sign flags of the
       dispatched centre at 1
     - at once
     - edge 3, first hit word at T0
   * - Event timer
     - ``clk_core``
     - ``rst_core_n`` through ``u_core_reset``
     - the timer at rest (S - 1), the finalize count idle (16), the rest 0
     - at once
     - edge 3, first slot start at T0 + S
   * - Accumulation
     - ``clk_core``
     - ``rst_core_n`` through ``u_core_reset``
     - 0
     - at once
     - edge 3, record window open from T0 + S
   * - Finalize and divider
     - ``clk_core``
     - ``rst_core_n`` through ``u_core_reset``
     - 0
     - at once
     - edge 3, first finalize pass after the deadline
   * - Output stage
     - ``clk_core``
     - ``rst_core_n`` through ``u_core_reset``
     - 0
     - at once
     - edge 3, first result at T0 + 2S
   * - Register block: BANDS, acknowledge, request synchronizer
     - ``clk_core``
     - ``rst_core_n`` through ``u_core_reset``
     - BANDS at hs = 1, hb = 3, the rest 0
     - at once
     - edge 3, the request seen two edges after it arrives
   * - Counters EVENTS, DROPPED, EARLY and LATE
     - ``clk_core``
     - ``rst_core_n`` through ``u_core_reset``
     - 0
     - at once
     - count from cycle 0
   * - Registers of each of the four sectors
     - ``clk_core``
     - ``rst_core_n`` through ``u_core_reset``, at the sector's
       ``rst_core_n`` pin
     - 0, except the track store's band widths at hs = 1, hb = 3
     - at once
     - edge 3, first hit word of the first event
   * - Register-port front end: port register, ready flag, request,
       ``cfg_ack``, ``cfg_rdata``, core-ready and acknowledge synchronizers
     - ``clk_cfg``
     - ``rst_cfg_n`` through ``u_cfg_reset``
     - 0
     - at once for ``rst_cfg_n``. A fall of ``rst_core_n`` changes nothing
       at once, and the core-ready flag takes it at the second edge after.
     - ``cfg_req`` sampled from edge 3, the ready flag set at edge 3, the
       request to the core from edge 5
   * - Held crossing registers: request write enable, address and data
       (``clk_cfg``), read data (``clk_core``)
     - as listed
     - none
     - not defined after power-up
     - unchanged by either reset
     - the request values load from edge 4 while the transfer is idle, the
       read data in the core's access cycle
   * - SRAM contents of the hit maps and claim banks
     - ``clk_core``
     - none
     - not defined after power-up
     - unchanged by either reset
     - every word is written before it is read, as the written and
       first-touch flags (sector registers) tell
   * - Every group above with ``test_mode`` high
     - as above
     - its reset port, through the synchronizer's bypass
     - as above
     - at once
     - edge 1, since no synchronizer stage is passed. The register port's
       core-ready flag keeps its two stages, so its first request reaches
       the core at edge 3.

* ``rst_core_n`` clears all of the processing: open events and events in
  flight are discarded and send no results, the counters clear and BANDS
  returns to hs = 1, hb = 3. Words are sampled from the third rising edge of
  ``clk_core`` after ``rst_core_n`` rises (cycle 0), for a release at least a
  setup time before an edge; otherwise cycle 0 may be one edge later. Events
  open from cycle 64 (see Event framing). While the core is in reset the
  register port gives no acknowledge, and a request that is pending through a
  core reset is served once, after it.
* ``rst_cfg_n`` clears the register-port front end only. ``cfg_ack`` falls at
  once, and a request in flight is abandoned; whether its write was done is
  free, and the master repeats it. A request is taken from the third rising
  edge of ``clk_cfg`` after ``rst_cfg_n`` rises. Processing goes on.

Register-port crossing under reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The values that cross between the clocks are held in registers without reset
(design review, second review S3), so that no reset of one domain can change
a value while the other domain samples it:

* the request's write enable, address and data, held in ``clk_cfg``: loaded
  only while the front end is out of reset, no request is open, ``cfg_ack`` is
  low and the core's acknowledge is seen low; they stay fixed from then until
  the core's acknowledge is seen low again after the access;
* the read data, held in ``clk_core``: loaded only in the cycle in which the
  core performs an access, and fixed until the next access.

The held request values take the master's values at each edge while no
request is open. The master holds them stable from the rise of ``cfg_req``,
so they hold the same value at the edge at which the request to the core
rises, and an assertion of ``rst_cfg_n`` at that edge cannot mix them. The
core samples them only after its two-flop synchronizer has seen the request,
and the ``clk_cfg`` side samples the read data only after its synchronizer
has seen the acknowledge.

The master is reset with the register port: it holds ``cfg_req`` low while
``rst_cfg_n`` is low, and a ``cfg_req`` that is high after the third edge of
``clk_cfg`` is a new request. The two resets are together when both are low
at one instant. Each reset then does this to an access that crosses:

* ``rst_cfg_n`` alone, during a write: the write is done whole, with the
  address and data that the master gave, or not done at all. Which of the two
  is free, and the master repeats the write after the reset.
* ``rst_cfg_n`` alone, during a read: the read is abandoned; it changes no
  state.
* ``rst_core_n`` alone, while ``cfg_ack`` is low: the access is performed once
  after the reset, on the registers' reset values, and ``cfg_ack`` rises after
  it. This holds even if the core had performed the access before the reset,
  since the front end keeps its request to the core until it captures the
  acknowledge. The front end sees the core's reset as a level through a
  two-flop synchronizer, so it captures no acknowledge after the second
  ``clk_cfg`` edge that follows the fall of ``rst_core_n``, until two edges
  after it rises.
* ``rst_core_n`` alone, while the acknowledge of an access that the core
  performed before the reset crosses: the access either completes, with
  ``cfg_ack`` and the read data of that access, or is performed once after
  the reset as above. Every term of the capture is synchronous in
  ``clk_cfg``, so ``cfg_ack``, the request and ``cfg_rdata`` change together.
  A write that completes so is cleared by the reset with everything else.
* ``rst_core_n`` alone, with ``cfg_ack`` already high: ``cfg_ack`` and
  ``cfg_rdata`` stay until ``cfg_req`` falls, as in the handshake, and the
  access is not performed again.
* Both resets together: the access is abandoned; no register keeps a value
  from it, though the master may have seen an acknowledge before the later of
  the two assertions.

The held registers' values are not defined after power-up, and are never
used before they are loaded. The register values that a reset restores are
given in the interface notes. A zero-delay simulation cannot show the race
that the held registers remove; the bench's reset tests show the outcomes
above for resets asserted in every cycle of a transfer, and the crossing
check and the held registers' structure (no reset pin driven, load enable
from the handshake) show the rest.

With ``test_mode`` high the reset synchronizers pass the reset ports straight
through, so that scan controls every reset.

Clocks, scan and power
----------------------

* ``clk_core`` enters at the south edge in the central channel, runs north on
  Metal4 to the spine centre, then west and east on Metal5 to the four
  partition clock pins and the spine's register groups. Insertion delay is at
  most 5.1 ns and skew at most 0.6 ns over every register of both levels,
  measured by flat timing. The top's tree is balanced to the sector's latency.
* ``clk_cfg`` enters beside it and serves only the register-port front end.
* Above the leaf buffers, clock nets route on Metal4 and Metal5 only. The
  clock pins of both levels are on Metal4.
* A register group that keeps its value in most cycles is clocked through
  ``abe_clock_gate``. Its enable is the OR of the group's load terms, taken
  from the same signals as the registers' own set and clear conditions, so
  the gate opens in every cycle in which any register of the group may
  change. A gated register holds exactly the value that it would hold
  ungated in every cycle, and a cycle in which the gate opens without a load
  reloads the same value. The gated groups that release 1.2 added are:

  .. list-table::
     :header-rows: 1

     * - Group
       - Registers
       - Enable
     * - Hit map written flags
       - 8 blocks of 32, block {buffer, row[5:4]}
       - the core reset up to the first edge after it, a hit write into the
         block, or the slot start that clears the block's buffer
     * - First-touch flags
       - 8 blocks of 32 per bank pair, block address[7:5]
       - the core reset up to the first edge after it, the slot start, or a
         grant in the pair whose address is in the block

  Where a set and a clear meet in one cycle the register's own priority
  decides, as ungated. A hit at the slot start into the buffer that is
  being cleared counts as a first write, so it writes the whole bitmap, and
  its flag is set in that cycle. A grant at the slot start leaves its flag
  clear, and claims still in flight at the slot start are dropped. The
  gated registers take the core reset asynchronously, like every other
  register, and their gates are also open from a core reset to the first
  clock edge after it, so that they are clocked through a reset as ungated
  registers are. A register in each unit, cleared by the reset and set at
  every edge, gives that term, since the reset tree itself arrives too late
  for the gates. A gate's enable is sampled in the cycle of the load, from the same
  decision and grant signals that drive the registers. Every gate is open
  while ``scan_en`` is high, so shift clocks every register. In capture
  (``scan_en`` low) a gate opens only on its functional enable, so a gated
  register keeps its shifted value unless its enable is high, and scan
  patterns observe the enable cones. ``test_mode`` plays no part in the
  gates since release 2.1 (it held them open in capture until release 2.0).
  The other gates of the RTL (61 a sector and 23 in the top) each clock a
  group that loads only under its enable, such as a claim bank's last word
  or the output stage's queue. Every ``abe_clock_gate`` instance names its
  group and enable.
* Scan is entered with both resets high, ``test_mode`` raised before
  ``scan_en``, and both clocks at 50 ns and in phase. ``scan_en`` high with
  ``test_mode`` low is not allowed, because the reset synchronizers are in
  the chains. Capture uses the same 50 ns period and is not at speed.
  Patterns keep the resets high through shift and capture, so scan does
  not cover the reset network.
* After scan, both resets are asserted together with both clocks running,
  ``scan_en`` and ``test_mode`` fall while they are low, and the resets are
  released after at least 160 ns. A core reset alone is not enough, because
  the chains leave the register port's front end with a random request.
* Full scan, with clock gates of the kit's test-enable type (sg13g2_slgcp_1).
  Each sector has two chains. Top chain k (0 to 7) is chain k mod 2 of sector
  k / 2 followed by a top segment, so that a sector's scan inputs keep the
  nets that the RTL gives them and the block's pins stay equivalent to the
  RTL. Chain 8 holds the ``clk_cfg`` registers.
  Chains are stitched by location after global placement and never end on a
  synchronizer's first stage.
* Static IR drop: 2% inside a sector and 1% in the top, 3% in all per rail.

Manufacturability rules
-----------------------

These are product-line yield rules, applied by a build step to a copy of the
installed platform. They only tighten it.

* Every cell with five or more signal pins gets one site of padding on each
  side, in every placement and legalization.
* Every fifth Metal5 track of the die's grid is kept free of every shape of
  the block, the partitions and their LEF abstracts included. Power straps and
  pins avoid it.
* Clock nets above the leaf buffers use Metal4 and Metal5 only.
* A rule report, written by the project's own script from the routed
  databases, lists clock trunk layers, padding and reserved tracks at both
  levels.

Floorplan
---------

.. code-block:: text

    north  +-----------------------+--+-----------------------+
           | sector 2 (R0)         |  | sector 3 (R0)         |
           |  banks 1-3, pins down |  |                       |
           |  street: arbiter      |  |                       |
           |  hit map + bank 0 up  |  |                       |
           |  rasterizers, collect |  |                       |
    west   +-----------------------+--+-----------------------+  east
    hit_,  | spine: inputs, track table -> hit steering -> sums, divider, output | res_
    trk_   +-----------------------+--+-----------------------+
           | sector 0 (MX)         |  | sector 1 (MX)         |
           +-----------------------+--+-----------------------+
    south            cfg_, clocks, resets, scan_en, test_mode

Metal1 to Metal5 are re-tracked at both levels by the project's own script at
the LEF pitches, 0.48 um for vertical layers and 0.42 um for horizontal ones,
offset 0. A Metal5 reservation period is then 5 x 0.42 = 2.1 um. A standard
cell row is 3.78 um, so 18.9 um is five rows and nine reservation periods. All
heights and y offsets of partitions, spine and channels are multiples of
18.9 um, so that mirrored copies keep the row, track and reservation grids.

Sizes
~~~~~

The RTL is frozen at commit ``ab646ae``. A later RTL change needs a reason from
a report, a review or a failing test. The outline was fixed from the first
synthesized areas. With one rasterizer, 14,956 sector cells and the five SRAMs
fill 51.6% of the 1,407.8 x 774.9 um core, and the top's own 11,146 cells (its
synthesis at RTL freeze, against 10,934 at the first synthesis) take
31% of the spine and channels after placement.

* Sector macros: the hit map is 702.83 x 136.97 um and a bank 416.64 x
  118.78 um, 294,200 um2 in all.
* Sector outline: 1,410 x 812.7 um (43 x 18.9 um high). With about 300,000 um2
  of cells at 52% utilization, counted as cells plus macros over the core.
* Spine: 264.6 um (14 x 18.9 um). North and south channels 18.9 um, channels
  between the sector columns 30 um, west and east edge channels 20 um.
* Die: 20 + 1,410 + 30 + 1,410 + 20 = 2,890 um wide and
  2 x 18.9 + 2 x 812.7 + 264.6 = 1,927.8 um high, 3:2.

The plan's 83,000 cells counted registers, clock gates and synthesized logic
with a share for the layout's additions. The layout added more than that
share, mostly in setup repair and the clock trees, so the planned size is
corrected here to the measured one. Release 1.1 had 97,328 cells without
fill, release 1.2 90,531. Release 2.0, closed at 150 MHz, has 89,251:
18,463 in each sector and 15,399 of the top's own. The counts below come
from the final layouts of release 2.0 (``make cell-breakdown``, which sorts
cells by the step that made them).

.. list-table::
   :header-rows: 1

   * - Cause
     - Sector
     - Top's own
     - Design (4 sectors and top)
   * - Registers (scan flip-flops)
     - 3,290
     - 4,657
     - 17,817
   * - Clock gates
     - 85
     - 23
     - 363
   * - Synthesized logic
     - 10,364
     - 6,174
     - 47,630
   * - Setup repair (buffers and rebuilt logic)
     - 2,656
     - 2,798
     - 13,422
   * - Design repair and port buffers
     - 834
     - 681
     - 4,017
   * - Hold buffers
     - 457
     - 89
     - 1,917
   * - Clock tree buffers
     - 642
     - 843
     - 3,411
   * - Tie cells
     - 123
     - 26
     - 518
   * - Antenna diodes
     - 5
     - 103
     - 123
   * - Scan-out buffers
     - 2
     - 1
     - 9
   * - SRAMs and partitions
     - 5
     - 4
     - 24
   * - Total
     - 18,463
     - 15,399
     - 89,251

Registers, clock gates and synthesized logic make 65,810 cells. The flow
gives each tied test pin of the kit's SRAMs a tie cell of its own, about
670 in a sector. The tie sharing ECO lets up to eight neighbouring pins of
one SRAM and one constant share a tie cell. The flow's own ECO stage resizes
cells in the sector and adds none at either level. Release 2.0's goals of at
most 19,650 placed cells a sector, 16,400 for the top's own and 95,000 in all
(release 1.2 plus 5%) are met. No logic is added to reach a size, and no
function is cut.

Sector floorplan
~~~~~~~~~~~~~~~~

The three banks of the outer row face inward (R0 in sectors 2 and 3) and the
hit map and bank 0 of the inner row face outward, so all five macros face a
street about 100 um high that holds the bank arbiter, read-modify-write
pipelines and hit-map ports. The inner row is about 1,140 um long. It starts
50 um in from the west edge, because no vertical layer crosses an SRAM and the
clock and signals need a way into the street above the hit map, and it leaves
a passage about 220 um wide at its east end to the main region. The
main region holds the rasterizers, collect lanes, track store and control,
and the partition pins on the spine edge: inputs at the west end, ``sum_`` at
the east end, the clock in the middle.

Top floorplan
~~~~~~~~~~~~~

Sectors 2 and 3 are placed R0 and sectors 0 and 1 mirrored (MX), so that every
SRAM strip is on the die edge and every pin edge faces the spine. The spine
holds the input stage and track table in its west quarter, the hit steering
along it, and accumulation, divider and output stage in its east quarter.
South pins sit in a window about 300 um wide centred on the central channel,
which carries the register port, clocks, resets, ``scan_en`` and
``test_mode``. The 18 scan data pins are on the south edge too, at the foot
of the west edge channel (``scan_in``) and of the east one (``scan_out``),
and their chains climb those channels.

Power grid
~~~~~~~~~~

* Sector: Metal1 rails, and vertical Metal4 straps joined to the rails by
  Via1 to Via3 stacks. Metal5 straps run over the SRAMs and logic, each
  between two reserved tracks, and are joined to Metal4 and to the SRAMs'
  Metal4 supply pins. TopMetal1 straps and pins are joined to Metal5 only.
  No stack passes through
  Metal5 except under a Metal5 strap, because a rail's stack to TopMetal1
  would otherwise land on a reserved track one rail in five.
* Top: the same in the spine and channels, with TopMetal2 straps over
  everything joining the sectors' TopMetal1 pins. The top is fed at its
  TopMetal2 pins.

Two-rasterizer derivative
-------------------------

The derivative has two rasterizers in each sector, as the plan first
intended, so the slot is S = floor(4096 / 2) = 2,048 cycles at 140 MHz and
the event rate doubles. Only here do two rasterizers contend for the four
claim banks and for the hit map's two ports. Release 2.1 stays the released
one-rasterizer product. The derivative keeps its module names, ports, pin
order, clocks, modes, port budgets and manufacturability rules, so chip
integration wires both alike. Only the SLOT register reads differently
(interface notes, Registers). It is signed off under ``abe_sector_r2`` and
``abe_r2``, the 140 MHz limits with the same cell ceilings, a workload of
exactly two rasterizers and a slot of at most 2,048 cycles.

RTL
~~~

The derivative is release 2.1's RTL, that is ``rtl/`` with the capture
ECO's patch, with ``RASTERIZERS`` set to 2 in a copy at build time
(``flow/r2.mk``). Its clock gates' test enable is therefore ``scan_en``
alone, and the sector's ``test_mode`` is an unread input, listed with its
reason as at release 2.1. A change that the derivative's timing calls for
is made under the parameter, so that the one-rasterizer netlists stay as
released. CI compares them with release 2.1's by their SHA-256 sums.

The derivative's RTL is frozen at commit ``0c1ecc7``: ``rtl/`` and the
capture patch as released in 2.1, and ``RASTERIZERS`` = 2 as
``flow/r2.mk`` sets it. Its first pass met timing at both levels without
an RTL change. A later change needs a reason from a report, a review or a
failing test.

Slot and budget
~~~~~~~~~~~~~~~

At S = 2,048 the deadline falls 1,984 cycles after the slot start, and a
sector's records count up to 1,979 cycles after it. Both rasterizers share
the claim banks, and each takes two signal-band hit pixels a cycle in the
collect pass. The Budget gives the busiest workload sector and the centred
case at both settings.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Sector
     - Top's own
   * - Cells, first synthesis
     - 22,367 (4,331 registers)
     - 11,203 (4,655 registers)
   * - Cell area, first synthesis
     - 380,740 um2
     - \-
   * - SRAM area
     - 294,221 um2
     - \-
   * - Placed cells without fill
     - 27,311
     - 15,591

The placed design has 4 x 27,311 + 15,591 = 124,835 cells, against the
plan's estimate of about 126,000. The limits allow 34,000 a sector and
30,000 for the top's own. By cause (``make r2-cell-breakdown`` on the final
layouts, the sector of run record 21 and the top of run record 22):

.. list-table::
   :header-rows: 1

   * - Cause
     - Sector
     - Top's own
   * - Registers (scan flip-flops)
     - 4,331
     - 4,655
   * - Clock gates
     - 117
     - 23
   * - Synthesized logic
     - 16,285
     - 5,991
   * - Setup repair (buffers and rebuilt logic)
     - 3,601
     - 2,988
   * - Design repair and port buffers
     - 777
     - 699
   * - Hold buffers
     - 624
     - 70
   * - Clock tree buffers
     - 893
     - 930
   * - Tie cells
     - 670
     - 33
   * - Antenna diodes
     - 6
     - 197
   * - Scan-out buffers
     - 2
     - 1
   * - SRAMs and partitions
     - 5
     - 4
   * - Total
     - 27,311
     - 15,591

The tie sharing of release 2.0 is not applied to the derivative, whose
sector is well under its ceiling.

Outline
~~~~~~~

The sector's core must hold its synthesized cells and SRAMs, 674,961 um2,
at 52% starting utilization, so it needs about 1,298,000 um2. Heights stay
multiples of 18.9 um and the core keeps the released margins (18.9 um at
the north and south edges, 0.96 um at the west edge and 1.2 um at the east
edge).

* A sector 47 x 18.9 = 888.3 um high has a core 850.5 um high. 46 units
  would put the core at 54% with the die at 3:2, and 48 units at 50%.
* The die is 20.16 + 2 x 1,523.76 + 30 + 19.84 = 3,117.52 um wide and
  2 x 18.9 + 2 x 888.3 + 264.6 = 2,079 um high, 3:2 within 0.1%. The
  channels and the spine are the released ones. The spine's 264.6 um hold
  the top's own logic, which is about as large as at release 2.1.
* The sector is then 1,523.76 x 888.3 um, and its core of 1,521.6 x
  850.5 um = 1,294,121 um2 starts at 52.2%.

The floorplan check (``scripts/check_floorplan.tcl``) holds the sector to
this outline until it joins the locked limits.

Floorplan
~~~~~~~~~

The arrangement is release 2.1's. The SRAM rows keep their places from the
west edge, so the inner row ends at 1,191 um and leaves a passage about
330 um wide at its east end. The placer puts the second rasterizer and its
collect lanes beside the first in the main region. Hit-map port A now
reads, and its capture registers are moved to the hit map's pin edge with
those of port B. The clock pin lands on the first vertical track at or
east of the sector's middle (762.24 um), and the other pins keep their
offsets from it and from the east edge.

Scan chains
~~~~~~~~~~~

Each sector's two chains hold 2,165 and 2,166 flops. Top chains 0 to 7 are
573 or 574 top flops followed by a sector chain, up to 2,740 flops, and
chain 8 holds the 67 ``clk_cfg`` flops. A full load at 20 MHz takes
137 us.
