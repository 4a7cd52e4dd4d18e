Verification
============

The top level is verified by one self-checking testbench (``tb/abe_tb.sv``).
It drives both input buses and the register port, and its own reference
(``tb/abe_tb_pkg.sv``) frames the events, computes every result and follows
the registers, counters and resets as the specification and the interface
notes give them. Each result is compared in the cycle in which it is due, and
every register read is compared with the reference. A run prints
``BENCH PASS`` only when nothing differed.

A run is chosen with ``+test=NAME`` (and ``+seed=N``). The sign-off runs all
twelve in Verilator, and each also runs in the project's simulator. Stimulus
is written from the specification, not from the RTL. The exceptions are the
deadline-bound events of ``soak`` and the edge events of ``deadline``, which
were picked by measuring the sector's finishing cycle on the RTL, and the
claim meetings of ``cases``, whose grant cycles were measured in the claim
banks (see Claim bank bypass).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Checks
     - Cannot show
   * - ``workload``
     - Twelve budget events back to back, all exact and on time.
     - Loads beyond the budget.
   * - ``cases``, ``framing``
     - The model's generated cases (arithmetic, framing rules), each result
       against the case file. ``cases`` then has four events in which two
       claims meet on one word of every claim bank, one or two cycles apart.
     - Anything the case generator does not produce.
   * - ``deadline``
     - The model's five budget events packed into one sector, against the
       case file. Then three events that overrun their slot in every sector,
       each followed by an event on the same ring that must be exact. Then in
       each sector an edge event whose last record is sampled in the last
       cycle that counts, which must be exact, and the same event with one
       hit pixel more, whose track 15 must be late (see below).
     - Throughput on other loads. The edge events hold each sector's timing
       to the cycle on their own loads only.
   * - ``registers``
     - Reset values, full address decoding, counter clear and saturation,
       BANDS written near the slot start.
     - Counter bits above the counts it reaches (see ``soak``).
   * - ``resets``
     - Core reset in each phase of a register transfer, register-port reset
       during writes with traffic running, both resets, a random start state.
     - The race between the clocks (see below).
   * - ``random``, ``stress``
     - Random events, faults and register traffic, and in ``stress`` loads
       beyond the budget, where late results are allowed.
     - Exact timing of late results.
   * - ``realign``
     - Full-rate traffic with the track start 50 cycles after the hit start,
       cut by a minimum-length core reset between the two starts. Every later
       event must be exact, and only the cut event may be lost. Then a sweep
       in which the first cycle that takes words after the reset runs from
       three cycles before the cut event's hit start to 69 cycles after it.
       Both events after each reset are checked by their results, and the
       counters are read once the second slot has closed. The next reset
       waits for the second event's results, so a step takes four slots.
     - Skews of 64 cycles or more, where the trailing start of a cut event
       outlives the quiet window (``framing`` has a lost leading start
       without a reset).
   * - ``soak``
     - 257 events at full rate. BANDS writes raised from T0 + S - 30 to
       T0 + S + 10, one per event, each checked against the rule for requests
       that meet. Four deadline-bound events. EVENTS read after event 256.
     - A write landing exactly on the snapshot edge, which the bench cannot
       see from the ports (both outcomes are allowed there).
   * - ``reset_race``
     - Register-port reset alone, core reset alone and both together, each
       160 ns long, asserted in each of 56 ``clk_core`` cycles from the rise
       of ``cfg_req`` over a write and over a read, then an access in the
       first cycle allowed after the reset. The start state is made random by
       traffic, writes and an access to a random address before each step.
     - The race itself (see below).

The twelve runs took 108 s of processor time in Verilator on a busy machine,
of which ``realign`` took 42 s, ``soak`` 37 s and ``deadline`` 3 s. The same
runs without the fourth slot of each ``realign`` step and without the
overrun and edge events took 97 s there, so these cost about 10 s and 2 s.
Most runs are bound by the slot length, since the design costs the same per
cycle with or without traffic. ``soak`` needs at least 256 slots to set bit 8
of EVENTS, and the ``realign`` sweep takes 73 steps of four slots. Sign-off
notes that runs over 40 s in all make its gate simulation and mutants slow.
They still end within its time limits: with four jobs its bench check took
102 s at the top and 40 s at the sector, and its mutants check 919 s and
284 s.

Sign-off of the sector runs the first nine, which took 25 s of processor
time. ``realign``, ``soak`` and ``reset_race`` would add about 83 s to every
pass of the bench, also to each surviving mutant, which is about 12 minutes
of processor time in the sector's mutants check. We leave them out, because
they add nothing that the sector needs: none of the nine sector mutants that
survived release 1.0's sign-off run failed any of them, their resets and band writes
exercise the top's input stage and register port, and ``deadline`` now holds
each sector's throughput to the cycle, which is what the deadline-bound
events of ``soak`` do for the sector.

Deadline edge and overruns
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each edge event packs 16 budget tracks into one sector at hs = 1 and hb = 3,
with the sector's 128 half-rows hit at a density of 152 to 203 in 256. Its
seeds and hits are drawn from its own pattern number, so that they do not
move with the stimulus before it. Hit pixels were added on the RTL until the
sector's last record (track 15) was sampled at T0 + 2S - 68, the last cycle
that counts. With one pixel more it is sampled a cycle later, and the run
requires track 15 of that event to be late. Each pair therefore holds one
sector's throughput on that load to the cycle in both directions, and the
top's deadline to the cycle. The events go through the four sectors in turn,
so that no event's hits take cycles from the hit-map port of a sector that
is working on an edge event. A change that moves the sector's timing by one
cycle fails the run, and the pixels must then be counted again.

In each of three pairs, the first event puts 16 tracks on one ring around the
plane's centre (radius 40, 43 and 46, weights 40 to 220) at hs = 4 and
hb = 6, with every pixel hit. Every sector is then still in its collect pass
at the next slot start, and the event's results may be late. The second
event has four tracks of weight 20 on the same ring and must be exact, so a
tile, claim or sum that outlives the flush and adds an overrun track's weight
to a claim sum shows in its signal. At the three slot starts each sector's
classifier is stalled with all three stages full at least once.

Claim bank bypass
~~~~~~~~~~~~~~~~~

With one rasterizer, the claims reach the claim banks in the order of the
tile walk, and a track claims each tile at most once, because its rows go
down the sector and the span stage starts the right segment after the left
one. Two claims on one word in the bypass window (granted one or two cycles
apart, the older one a read-modify-write) can therefore only be the last
claim of one track and the first claim of the next. That takes three things:

* The next track's rows must queue behind the last group of the track before
  it, so that its first tile follows that track's last tile on the next
  cycle. The front end takes the next track as soon as it has handed over
  the last row of the one before, if its other context is free. At hs = 1 a
  ring of radius 13 or more still has enough tiles in flight then, and a
  smaller one leaves a gap.
* The lowest row of the one track must end on the tile where the top row of
  the next starts.
* An earlier track must have claimed that tile, so that the first of the
  two claims reads and writes the word.

The bench's random, workload and stacked-ring events do not meet all three.
A counter on both bypass paths, in a copy of the RTL outside the repository,
saw none in the twelve runs before these events were added. ``cases`` now ends with four
events of twelve tracks, three per sector: a dot on the tile, a ring whose
lowest row is one pixel on it, and a small ring below. When the small ring's
top pixel is on the tile, its claim is granted one cycle after the ring's and
takes the bypass from the write stage. When its top row starts one tile to the
left, the claim comes two cycles after and takes the bypass from the last
write. Each sector takes both layouts on both pairs, one per event, and only
the half-rows of the tiles are hit.

.. list-table::
   :header-rows: 1

   * - Copy of the RTL
     - ``cases``
     - Other eleven runs
   * - As released, with the counter
     - pass, 8 bypasses from the write stage and 8 from the last write
     - pass, no bypass
   * - Without the bypass from the write stage
     - fail, 16 mismatches
     - not run
   * - Without the bypass from the last write
     - fail, 16 mismatches
     - not run
   * - Without either
     - fail, 32 mismatches
     - pass

Every claim bank of every sector takes each path once, so each path of each
bank is held by two results. The events add 150 us of simulated time to
``cases`` (837 us), which is about 0.3 s in Verilator. Their grant cycles
were measured on the RTL, so a change in the rasterizer's setup or pipeline
can move the claims out of the window without failing any run, and the count
must then be repeated. The bank unit test (``make unit-tests``) drives both
paths directly.

Band writes at the slot edge
----------------------------

In ``soak`` each event's band write is raised at a falling edge of
``clk_cfg`` that falls in the chosen cycle, so the raise is exact to the
cycle. On the RTL the write reaches the core 10 or 11 cycles after the
raise. Writes raised up to T0 + S - 13 gave the event the new value, and
later ones the old value. Both lie inside the rule. The run fails if no write of the sweep
reaches its own event, since the sweep would then not straddle the edge.

Deadline-bound events
---------------------

The four events of ``soak`` pack 16 tracks of radius 45 to 90 into one
sector at hs = 2 and hb = 4. On the RTL the busiest sector sends its last
record 3,960, 3,924, 3,894 and 3,902 cycles after the slot start, and records
count up to cycle 4,026. A loss of 1.7% of the
sector's throughput therefore makes a result of the first event late, and
the run fails. A mutant that adds a bubble in the span stage slows these
events by about 3% and makes two of them late. This is tighter
than the budget in the specification, so a change that slows the sector by
that much fails, and the seeds must be picked again. The edge events of
``deadline`` are tighter still and fail first (Deadline edge and overruns).

Resets at zero delay
--------------------

The testbench runs at zero delay. It shows, for a reset asserted in each
cycle of a transfer, that the outcome is one that the specification allows:
a write done whole or not at all with BANDS reading the old or the new value,
a read that changes nothing, a request pending through a core reset served
once after it on the reset values, an acknowledge captured in the reset only
at the first two ``clk_cfg`` edges and never twice, ``cfg_ack`` held until
``cfg_req`` falls, and nothing left of an access under both resets. Every
outcome class occurs in the run, and it prints their counts.

It cannot show the race that the held registers remove. A zero-delay
simulator never samples a value while a reset changes it, so the RTL as it
was before its held values lost their reset also passes ``reset_race``. That the held
values have no reset pin, load only when the handshake allows and are read
only after a two-flop synchronizer has seen the request or the acknowledge is
shown by sign-off's crossing check and by the structure of those registers.

Reset check
-----------

``make reset-assert`` lists every register of the elaborated RTL of each level
with its clock domain and reset value, and checks each reset against the
synchronizers. A testbench then asserts the resets in mid-traffic, just after
a ``clk_core`` edge, and reads every register just before the next one. Every
register of the reset's domain must be at its reset value and every other one
unchanged. ``make reset-assert-netlist`` runs the same testbenches on the final
netlists, where each flop is listed as a variable of its own.

A register that is at its reset value when its reset is asserted shows
nothing. The 36 trials of the top saw 1003 of its 1190 register variables away
from reset, and most of the others were valid, requester and phase flags that
are set for one cycle at a time. The sector's four trials pull the reset
within 400 cycles of a slot's start, before most of its pipeline has run.

Both testbenches now end with hunts, placed after the existing trials so that
those keep their seeds and results. A hunt follows the traffic from the last
release and asserts its reset at the first ``clk_core`` edge where a variable
never yet seen away from reset is away. At the top the edge must also have no
``clk_cfg`` edge before the check, as in the trials, and the three kinds of
trial take turns. A hunt gives up after two events at the top and two slots
in the sector. The traffic after a core reset repeats its timing, so each hunt
starts looking 64 cycles (32 in the sector) before the cycle at which the last
one asserted, and one that gives up sends the next back to the start. A kind
of hunt is dropped when it gives up from the start or has nothing left to
find. On the RTL the ``rst_cfg_n`` hunts are dropped at once, because every
``clk_cfg`` register was already seen away. Hunting also ends after 240 hunts
have asserted a reset (1000 in the sector), after 600,000 cycles of hunting
(400,000 in the sector) or at the first failed trial. Only the top's netlist
run reaches one of these limits.

Each run prints the count of variables seen away and then one line
``never away from reset: NAME`` for each of the others, with ``(no reset)``
after the held registers. The count does not decide the result. The self-checks
still flag every fault. Hunting stops at the first failed trial, so no hunt
runs in them.

The netlist figures below are from the final netlists of run record 10. On commit
``f94ef0b`` only the top printed its count, so the other counts of that column
were taken with the new testbenches and hunting turned off, which repeats the
same trials. Times are the simulator's alone, on four cores. The list and the
elaboration add about 5 s on the RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Variables seen away
     - Bits away
     - Trials (hunts)
     - Time
   * - ``abe_sector`` RTL
     - trials only (``f94ef0b``)
     - 181 of 256
     - 4,173
     - 4
     - 0.2 s
   * - ``abe_sector`` RTL
     - with hunts (run record 11)
     - 241 of 256
     - 21,241
     - 24 (20)
     - 1.2 s
   * - ``abe`` RTL
     - trials only (``f94ef0b``)
     - 1003 of 1190
     - 95,279
     - 36
     - 6.7 s
   * - ``abe`` RTL
     - with hunts (run record 11)
     - 1126 of 1190
     - 315,693
     - 122 (86)
     - 20.4 s
   * - ``abe_sector`` netlist
     - trials only (``f94ef0b``)
     - 2110 of 3287
     - 4,173
     - 4
     - 0.5 s
   * - ``abe_sector`` netlist
     - with hunts (run record 11)
     - 3006 of 3287
     - 148,647
     - 274 (270)
     - 18.0 s
   * - ``abe`` netlist
     - trials only (``f94ef0b``)
     - 14781 of 17805
     - 95,263
     - 36
     - 26.4 s
   * - ``abe`` netlist
     - with hunts (run record 11)
     - 15504 of 17805
     - 362,770
     - 184 (148)
     - 233 s

The 15 variables left in the sector are also the 15 left in each of the
top's four sectors. With the four held registers of the top, they make its
64. None of them can leave its reset value in this design:

* The register port's held registers (``u_cfg_port.request_write``,
  ``request_address``, ``request_data`` and ``u_regs.read_data``) have no
  reset. The check requires them to keep their value through either reset.
* With ``RASTERIZERS = 1`` the only requester is number 0, so
  ``u_hit_map.pointer``, ``read_requester`` and ``output_requester``, and
  ``pointer``, ``stage1_requester``, ``stage2_requester`` and
  ``stage3_requester`` of both claim banks (``g_pair[0]`` and ``g_pair[1]``),
  are constant. So is ``g_rasterizer[0].u_rasterizer.load_requester``, which
  is the hit map's ``data_requester`` named by the port that it drives. The
  pointers reload 0 because the only requester is also the last.
* Port A of the hit map reads only for a second rasterizer that fetches in
  the same cycle, so ``u_hit_map.a_read`` never rises. Neither does
  ``u_hit_map.g_data[0].u_gate.enable``, which is port A's ``output_valid``
  named by the clock gate input that it drives, and ``g_data[0].held_word``
  never loads because its gated clock never runs.

With ``RASTERIZERS = 2`` none of these is constant. Both pointers advance,
every requester stage carries either rasterizer, and port A reads whenever
both rasterizers fetch in a cycle without a hit write. ``make
r2-reset-assert-sector`` saw all 405 variables of the two-rasterizer sector
away from reset (41,525 bits over 34 trials, 30 of them hunts), against 241
of 256 for the one-rasterizer sector in run record 11. The checks that hold
these registers at two rasterizers are the bank and sector unit tests
(Two-rasterizer derivative) and the derivative's mutants. The top's reset
check was not run at two rasterizers.

On the netlists each flop counts alone, and 281 flops of the sector and 2301
of the top (57 of them held) are left. Their lists are in each run's log.
Besides the flops above, most are high bits of sums, squares, counts and seed
fields that the traffic's values do not reach. The sector testbench draws
radii of 8 to 32 and signal widths of 0 to 3, for example. At the top the
hunts ran into the 600,000-cycle limit, and some valid flags of the sectors'
hit maps, claim banks and collect lanes that the RTL run saw are among the
flops left. That limit holds the top's netlist run to about four minutes,
where it took under half a minute before.

Mutants
-------

The sign-off mutants check of release 1.2 (run record 13), with the overrun
and edge events in ``deadline`` and four-slot ``realign`` steps, gave these
figures, against bars of 85% (26 of 30) in all logic and 70% (14 of 20) in
control logic. The top's runs also reached 99.5% of the lines and 98.1% of
the branches. The check draws its mutants from the RTL, so their numbers
differ from release 1.1's (run record 09). The survivors are release
1.1's, renumbered, except that the two on the first-touch flags are new and
release 1.1's sector survivor 110 is not among them.

.. list-table::
   :header-rows: 1

   * - Level
     - All logic
     - Control logic
     - Survivors
   * - ``abe_sector``
     - 27 of 30 (90%)
     - 16 of 20 (80%)
     - 7, 8, 31; 90, 93, 98, 107
   * - ``abe``
     - 26 of 30 (86.7%)
     - 16 of 20 (80%)
     - 1, 9, 11, 25; 90, 104, 105, 111

``deadline`` catches two mutants that survived release 1.0's sign-off run
(numbers of release 1.1). Sector mutant 27 keeps the classifier's middle stage clocked only when it can move,
so a flush does not empty it while the stage after it stalls. The stale tile
then reaches the collect lane after the slot start, while the sector waits
to begin its claim pass, and the lane sends it as a claim with the old
track's weight. The next event's claim sums on that tile come out too high. Sector mutant 90 stops the
classifier's first stage from taking a tile while the stage after it stalls.
That only costs cycles, 10 to 16 on the edge events, all of which are then
late.

Every survivor left is one that no input sequence can tell apart from the
design at the ports. The arguments follow, in the order of the table.

Sector
~~~~~~

* 7, the rasterizer's ``held_column`` of context 1 without reset. It loads
  only in the LOAD state of context 1. It is read as the centre column of
  that context by the classifier's first stage, which loads every cycle but
  carries the tile's valid bit with it, and by the span stage's edge
  registers, which load only with a valid root. A tile or root of context 1
  exists only after a LOAD of context 1: a reset or a slot start sets the
  front end to context 0, and it reaches context 1 only by a hand-over,
  which passes through LOAD before the first row is issued. Values loaded
  without the valid bit are dropped, since every request and count of the
  collect lanes needs it. So no value from before a reset is ever used.
* 8, the sum bus's ``sum_index`` without reset. It loads only in the cycle
  that takes a record, and ``sum_valid`` rises eight cycles later, with
  ``busy`` holding further loads off in between. A reset clears ``busy`` and
  ``sum_valid``, so every ``sum_valid`` follows a load of ``sum_index``. The
  top's lane register, behind a clock gate enabled by ``sum_valid``, is the
  only reader.
* 31, the claim bank's ``busy`` without stage 3. ``busy`` is read only in
  the control's BARRIER state. BARRIER is entered the cycle after
  ``finished``, which needs both track contexts FREE. A context leaves DRAIN
  for FREE only in a cycle in which it is not busy, and that includes the
  claim bank's pending bits of stages 1 to 3 for it, and the request
  register. No tile of a FREE context is in flight and no track is dealt in
  BARRIER, so stage 3 is never valid there. Only the write that follows
  stage 3 can still be in flight, and ``busy`` keeps it.
* 90, the first-touch flags of block 7 set without the block test, so on
  any first-touch grant while the block's gate is open. The gate opens on
  the core reset's first edge, the slot start or a grant into the block.
  In the first edge after a reset no claim is in flight, at a slot start
  the clear wins, and a grant into block 7 is the design's own set. So the
  flags hold the design's values in every cycle.
* 93, the track store loading hb in every cycle except the slot start. The
  input stage loads the band snapshot in the edge that raises the slot
  start, and the spine and the sector's port registers carry both in step,
  so at the track store the width changes only in the cycle in which
  ``slot_start`` is high. The design takes it at the end of that cycle and
  the mutant one cycle later. In that one cycle the rasterizers have just
  been flushed (IDLE, both contexts FREE) and the control waits about 30
  more cycles before it deals a track, while the width is read only in the SQUARE
  and RANGE states. After a reset the mutant copies the port register's 0
  for one cycle, at least 64 + S cycles before the first slot start.
* 98, the classifier's middle-stage ``held_context`` without reset. During a
  reset the stage is empty, so its clock gate is enabled and it loads the
  first stage's context, which the reset holds at 0, at the first
  ``clk_core`` edge. A reset lasts at least 22 edges with the clocks
  running. Besides, the value is read only together with a valid bit.
* 107, claim-bank stage 3 not stopped by the slot start. The slot start
  still stops stages 1 and 2, so the only change is that an access in stage
  2 at a slot start, which needs a sector that overruns its slot, goes on
  into stage 3. A claim then writes its modified word two cycles after the
  slot start. That write sets no first-touch flag, and the slot start has
  cleared them all, so the next claim on that word is a first touch, which
  writes both words whole without reading them. The collect pass reads only
  words that its own claim pass wrote. The bypass holds the stale word for
  one cycle, when no claim can be in stage 3, since the control deals no
  track for about 30 cycles. A collect read instead adds a share to the signal sum
  of its context, and each context's sums are cleared when its first track
  of the new event is dealt. The pending bit it raises for a cycle only
  delays DRAIN, and both contexts are FREE after the flush.

Top
~~~

* 1, the classifier's middle-stage ``held_column`` without reset, and 25,
  the finalize stage's ``scaled_divisor`` without reset. Each loads at the
  first ``clk_core`` edge of any reset from a register that the reset holds
  at 0 (the classifier's stage is empty, so its gate is open), and a reset
  lasts at least 22 edges with the clocks running. Both are also read only
  with their valid bits.
* 9, the track store loading hs in every cycle except the slot start. This
  is sector mutant 91 for the other width, and the same argument holds.
* 11, the square root's ``remainder1[2]`` stuck at 0. The first two root
  bits leave a remainder of 4 or more only when the radicand's top four bits
  are 8, 13, 14 or 15, that is from 32,768 up. A valid radicand is a squared
  bound less the square of a row that lies inside it, so at most
  (127 + 15)^2 = 20,164. Stages holding no valid radicand are never read.
* 90, entry 14 of sector 3's track store loading whenever the index bus is
  14, also without ``trk_valid``. The index and seed buses come from the
  dispatch registers through the spine in step. The index is the dispatch
  position (step plus n, with n seeds in the event) in every cycle, and
  rests at n mod 16 between dispatches. Index 14 appears without a valid
  seed for sector 3 when n = 14 (at rest), at position 14 before the first
  seed when n is at most 14, and at seed 14 when that seed misses sector 3.
  In each case sector 3 has no seed 14 in that event, so ``received[14]``,
  set only by a valid write and cleared at the slot start, stays low and the
  entry is never dealt. When seed 14 reaches sector 3 (n of 15 or 16), index
  14 does not return after its write before the next slot start.
* 104, a first-touch flag of sector 2 set whenever its block's gate is
  open, whether or not the grant is a first touch into that block. Opened
  by a grant into the block, the mutant also sets the flag of a touched
  tile, which is set already, and of a collect read, and collect reads do
  not consult the flags, while no claim follows the collect pass before
  the next slot start clears them. Opened in the first edge after a core
  reset, it sets one flag in each block, and the first slot start clears
  them before the first track is dealt. At a slot start the clear wins.
* 105, sector 2's hit-map port B enabled in every cycle. Port B only reads.
  An extra read changes only the SRAM's output, which the hit map samples
  only in the cycle after a requested read, and that read went to the same
  address in both designs. A read while port A writes the same word is not
  sampled either.
* 111, sector 1's claim-bank read enable without ``!blocked && found``. With
  the enable low the SRAM does nothing. With it high and no grant, the port
  is writing a modified word, and the SRAM then also passes the written word
  to its output. The read register samples that output only after a granted
  read, and a modify write takes the port in a cycle in which nothing is
  granted.

Clock gates of release 1.2
--------------------------

The clock gates on the written and first-touch flags must change no output.
``make equiv-released`` proves the placed sector netlist equal to release
1.1's RTL, which it makes by taking the recovery's patch out of a copy of
``rtl/``. Both designs start from a core reset, ``scan_en`` is held at 0 and
every other input is free, the core reset and ``test_mode`` included, and
the registers need not pair. ``make equiv-released-selftest`` takes the
slot start's clear out of one hit-map gate's enable and must find the
result not equivalent. Both run in ``make signoff``.

Sign-off's gate-level runs of the top simulate the sectors as RTL from four
random starts. They found that flags behind a closed gate keep their random
start through a reset that is low from the first instant, since a register
changes in simulation only at a reset edge or a clock edge. The gates now
open from a core reset to the first edge after it (design review, G2), and
the runs pass. The testbench is locked and was not changed.


The 150 MHz grade
-----------------

Release 2.0 changes no RTL, testbench, case file or model against release
1.2, so coverage and the mutants' survivors above still stand, and sign-off
measures them again in every configuration. Each level's one layout is
signed off twice, and each sign-off runs the bench, the gate-level runs of
the synthesized and final netlists and the power workload with
``+period_ns`` from its own design file: 6.666 ns in ``abe_sector_150-ties``
and ``abe_150-ties``, 7.142 ns in ``abe_sector-ties`` and ``abe-ties``.

Flat timing (``make top-timing``) now runs at both periods, on the netlists
and the slow and fast parasitics that sign-off extracted in its 150 MHz
runs, in place of the flow's nominal extraction, which read the claim banks
0.24 ns better (Release 1.2 measured at 150 MHz). It also times the scan
controls (design review, P9). Both modes hold ``scan_en`` and ``test_mode``
constant, and the flow no longer repairs ``scan_en``'s setup, so flat timing
releases both, gives them the port budget's input delay, and requires every
path from them, the reset bypass included, to meet setup at the 50 ns shift
period and hold at the fast corner. With ``FLAT_SHIFT_PERIOD=3`` the check
failed, as it must (-10.53 ns at 3 ns against +36.47 ns at 50 ns on run 2's
layouts, with the delay then counted from the clock's source; +34.20 ns once
counted from the mean arrival, as the final check does).


Two-rasterizer derivative
-------------------------

The derivative runs the same testbench on its RTL copy (``build/r2/rtl``,
``RASTERIZERS = 2``, S = 2,048). Its design files list the released runs,
with case files written for the shorter slot and passed with ``+cases``.
``abe_pkg::RASTERIZERS`` chooses the edge events of ``deadline``, adds its
hole event and chooses the bound events of ``soak``. Every other constant
and check is the one-rasterizer bench's.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Runs
     - Case files
   * - ``abe_r2``
     - the twelve runs above
     - ``tests/cases/r2_arith.txt``, ``r2_framing.txt``, ``r2_deadline.txt``
   * - ``abe_sector_r2``
     - the first nine
     - the same

Case files
~~~~~~~~~~

``python3 model/abe_model.py cases tests/cases --rasterizers 2`` writes the
three files, and the model tests regenerate them and the released ones. We
calibrated the model's load estimate on 40 deadline events at two
rasterizers. The busiest sector took 1.04 to 1.15 times the estimate there,
against about 1.23 at one, so the deadline window moves up to 0.70 to 0.76
of S - 100. The five deadline events then send their last record 1,458 to
1,547 cycles after the slot start, 433 to 522 cycles before the last cycle
that counts (1,980). Ordinary cases stay under 0.6 of S - 100, as released.

Edge and bound events
~~~~~~~~~~~~~~~~~~~~~

Sixteen packed tracks of radius 12 to 32 do not fit the shorter slot, since
the claim pass is bound by the banks and does not speed up. At every density
tried (0 to 203) such events left 2 to 6 tracks late. The two-rasterizer
edge events keep sixteen tracks and draw radii of 12 to 14. With two
rasterizers a hit pixel can cost more than one cycle at the end, so density
and pixel count were searched for each sector until the last record came
exactly at 1,980.

.. list-table::
   :header-rows: 1

   * - Sector
     - Pattern
     - Density
     - Added pixels
     - Last record
     - With one pixel more
   * - 0
     - 72
     - 185
     - 61
     - 1,980
     - 1,981, track 15 late
   * - 1
     - 117
     - 191
     - 65
     - 1,980
     - 1,984, track 15 late
   * - 2
     - 98
     - 188
     - 19
     - 1,980
     - 1,982, track 15 late
   * - 3
     - 55
     - 206
     - 67
     - 1,980
     - 1,981, track 15 late

The four bound events of ``soak`` keep 16 tracks at hs = 2 and hb = 4, with
radii of 40 to 90. In the ``soak`` run their last records come 1,875, 1,866,
1,855 and 1,896 cycles after the slot start, 84 to 125 cycles before the
last cycle that counts. The same seeds ended up to 39 cycles earlier or 10
later after other events, so they were measured in the run itself.

All cycles in this section are those at which the top's lane registers
sample the record. They were read by a probe on the sectors' sum buses in a
copy of the testbench outside the repository. On the one-rasterizer RTL the
probe reads the released edge events at 4,028 (T0 + 2S - 68), as measured
for them, and one pixel more at 4,029.

After the edge events, ``deadline`` at two rasterizers has one more event
in sector 0. It is a packed event (pattern 72, density 150, radii 12 to 14)
whose track 1, which the second rasterizer takes, is replaced by a ring of
radius 127 centred at row 32, column 127. The edge of that ring's hole
crosses the sector, so the hole's span is taken from radicands of 8,192 and
more, which no other run reaches with a checked deadline. The event ends at
1,809 and must be exact. With bit 13 of the second rasterizer's radicand
cleared (sector mutant 17 below) the hole narrows, the walk takes about 200
more tiles and tracks 14 and 15 are late.

The ``reset_race`` watchdog is 163,840 cycles at both settings, because its
register accesses take about 87,500 cycles whatever the slot. At 40 slots
of 2,048 the run was stopped before its end.

Unit tests
~~~~~~~~~~

The bank and sector unit tests take ``RASTERIZERS`` from the RTL that they
are given, so ``make r2-unit-tests`` runs them at two rasterizers.

* Bank: in every cycle the pair must grant the first requesting rasterizer
  at or after the one that follows its last grant, and nothing while a
  modify owns the next cycle. Every read-modify-write must write within five
  cycles of its grant. At two rasterizers eight pairs of claims from
  different rasterizers meet on one touched word, granted one and two cycles
  apart, and must take the bypass from the write stage or the last write.
  Then each rasterizer sends 5,000 claims to one pair, half of them on four
  words.
* Sector: every row fetched from the hit map is compared with the event in
  the buffer that it reads. When both rasterizers fetch in a cycle without a
  hit write, both must be granted, one on each port. The default run has 702
  such cycles.

The specification states no longest wait for a grant under contention, only
the round-robin order and five cycles from request to write without
contention. The bank test prints the longest wait it saw: 4 cycles at two
rasterizers and 3 at one, where the write of a read-modify-write holds the
pair.

Each new check failed on a copy of the two-rasterizer RTL with one fault.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - claim bank uses the read word in place of the write-stage bypass
     - the four one-cycle meetings read back wrong sums
   * - claim bank uses the read word in place of the last-write bypass
     - the four two-cycle meetings read back wrong sums
   * - arbiter pointer held at 0
     - 13,003 grants out of order, one request waits 9,744 cycles
   * - five-cycle bound lowered to four in a copy of the bank test
     - 28,041 writes flagged late
   * - hit map port A reads port B's row
     - rows differ from the event
   * - hit map port A never granted
     - both rasterizers fetch and one is granted

Budget
~~~~~~

Three measurements give the figures of the specification's Budget and
Late results, with fixed seeds so that runs repeat exactly:

* ``tests/sector/measure.sh`` (``make sector-budget``, ``make
  r2-sector-budget`` and ``make sector-budget-r3``) runs twelve workload
  events in each of sectors 0 to 3 of the sector unit test and prints the
  cycle, counted from the top's slot start, at which the busiest sector
  sends its last record. Its twenty centred events have no hit words of a
  next event, and the top-level measurement below gives that case instead. The cycles rest on the spine's delays of the slot
  start (2 cycles to sectors 0 and 2, 3 cycles to 1 and 3) and the top's
  sampling window, as read from the RTL.
* ``tests/top_budget`` (``make top-budget``) runs 120 back-to-back events a
  case at the top level at two rasterizers and at one, with sixteen tracks
  centred in rows and columns 16 to 48 of sector 0 and each event's hit
  words reaching that sector over the next slot. It counts the late results
  of each event and fails unless every other result equals the reference
  model at its cycle and no word is dropped. The same streams with each next
  event cut to one hit word separate the next event's hit writes from the
  sector's own load. ``make top-budget-selftest`` plants a wrong expected
  value and must fail on it.
* ``tests/sector_bound`` (``make sector-bound``, ``make r2-sector-bound``)
  computes the bound of Late results for every event and sector of the
  sector unit test from the seeds, band widths and hit words it drives, and
  fails if a sector's last record comes after it. ``make
  sector-bound-selftest`` tightens a constant and must fail.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

At two rasterizers the second rasterizer, the requester stages and hit-map
port A are live, so sign-off's coverage and mutants checks were run on the
derivative (``signoff run signoff/abe_r2.toml --only
lock,design,bench,coverage,mutants -j 6``, and the same for
``abe_sector_r2``). The bars are 90% of lines and branches, 85% (26 of 30)
of all mutants and 70% (14 of 20) of those in control logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - All logic
     - Control logic
     - Survivors
   * - ``abe_sector_r2``
     - 100% (958)
     - 99.7% (378 of 379)
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 27, 28; 91, 96
   * - ``abe_r2``
     - 100% (1,467)
     - 99.6% (532 of 534)
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 10, 17, 25; 90, 97

The branches not reached are the ``test_mode`` arm of the reset
synchronizer at the top and the else arm of ``if (!banks_busy)`` in the
control's BARRIER state. The first sector run caught 27 of 30 and left mutant 17 alive, a stuck
bit 13 in the second rasterizer's inner-span radicand. It only costs
cycles, and the hole event of ``deadline`` (Edge and bound events) now
catches it. The top gave the same figures and survivors with and without
that event. The other
survivors are the kinds argued for release 1.2 above, which no input
sequence can tell apart at the ports:

* Sector 27 (context 1's ``held_column`` without reset) and 28
  (``sum_index`` without reset) are sector mutants 7 and 8.
* Sector 91 (first-touch flags of block 7 set without the block test) is
  sector mutant 90.
* Sector 96 and top 10 (track store loading hb or hs in every cycle except
  the slot start) are sector mutant 93 and top mutant 9.
* Top 25 (finalize's ``scaled_divisor`` without reset) and 90 (entry 14 of
  sector 3's track store written whenever the index bus is 14) are top
  mutants 25 and 90.
* Top 17, the hit map's ``read_requester`` without reset, is new because the
  register now varies. It loads at every ``clk_core`` edge from the port
  arbiter, which a reset holds at requester 0 with no fetch, so it is at its
  reset value from the first edge of a reset of at least 22 edges, and it is
  read only together with ``read_valid``.
* Top 97 keeps the collect stage of sector 3's second rasterizer from
  dropping a read delivered in the slot-start cycle. The read then adds a
  share to its context's signal sum, which is cleared when the context's
  first track of the new event is dealt, about 30 cycles later. The busy
  bit it raises for a cycle only delays DRAIN, and both contexts are FREE
  after the flush. This is sector mutant 107's argument.

Not covered
~~~~~~~~~~~

* The claim meetings of ``cases`` were placed by their grant cycles at one
  rasterizer. At two, a probe saw no bypass in those four events, although
  the arithmetic cases before them took 10 from the write stage and 19 from
  the last write. The bank unit test drives both paths from two
  rasterizers directly.
* In two of the three overrun pairs of ``deadline`` no sector sent a record
  before the flush at two rasterizers, so the flush may fall in the claim
  pass rather than in the collect pass that the pairs were made for.
* The cycles of the edge and bound events above were read by a probe in a
  copy of the testbench outside the repository. The bench checks the
  events' results, not those cycles.
* The derivative's gate-level runs, power workload and scan capture test
  need its netlists and were not run with this testbench. The testbench is
  to be locked again before the derivative's closure.
