Design review
=============

The Bologna-ABE plan was reviewed against the requirements before design
work, in three passes (ordinary operation, limits and mode changes, and
budgets). No requirement was eased. Each finding is listed with its failing
case, its severity, the fix that the specification now carries, and the test
or run that covers it.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Claims A (word 0x25, weight 100), B (word 0x0D) and C (word 0x25,
       weight 60) are read in three successive cycles of one bank. C's read
       precedes A's write, and at C's add the stage ahead holds B, so C writes
       60 and A's weight is lost.
     - serious
     - The bypass compares against every older claim in flight to the same
       word and takes the youngest sum.
     - Bank unit test (``make unit-tests``), with same-word claims at
       distances of 1, 2 and 3 grants from every rasterizer and every weight
       in the final sum. Bench run ``test=cases``, whose meeting events take
       both bypass paths in every bank (verification plan, Claim bank
       bypass). ``test=workload`` never reaches the bypass.
   * - R2
     - Two tracks of weight 200 cross. Their claim sum saturates at 255, and
       one hit gives each track 200/255, 1.57 photons in all, with no flag.
     - serious
     - A track's overflow bit is set when one of its signal-band hits reads a
       claim sum of 255. The specification states that sharing is exact only
       while the weights on a pixel sum to at most 254.
     - Bench run ``test=cases`` (crossing heavy tracks), model and RTL agree
       on the overflow bits.
   * - R3
     - The core raises its acknowledge, and ``rst_core_n`` asserts 20 ns later
       between the two ``clk_cfg`` synchronizer stages. ``cfg_ack`` rises into
       the reset with cleared read data, and a write is acknowledged after the
       reset erased it.
     - serious
     - A core-in-reset flag on the ``clk_cfg`` side, set at once by
       ``rst_core_n`` and released through a synchronizer, holds back
       ``cfg_ack`` and the read-data capture. A pending request is served once
       after the reset. The minimum reset length is given in ``clk_cfg``
       cycles too.
     - Bench run ``test=resets`` (core reset in each phase of a register
       transfer, and an access in the first cycle after the reset).
   * - R4
     - Event N+1 starts 10 cycles early, and only its start-of-event words are
       dropped, so its later words join event N. Separately, with track starts
       drifting 2 cycles ahead of hit starts, a whole event's tracks are lost.
     - serious
     - A second start-of-event on a bus inside the slot drops that bus's words
       until the slot closes. The two buses of one event must start within 64
       cycles. An event that lost words flags its results late. Event spacing
       is stated between first start-of-event words.
     - Bench run ``test=framing`` (early event on each bus, doubled
       start-of-event, skew of 0, 63 and 64 cycles, missing start on each bus,
       17 tracks).
   * - R5
     - With full scan, a registered ``rst_core_n`` or ``test_mode`` at the
       partition boundary carries pattern bits during shift and resets the
       sector mid-shift. A registered reset also asserts two cycles late.
     - serious
     - Only the data buses are registered at the boundary. Clock, reset,
       ``scan_en`` and ``test_mode`` are buffered only.
     - Scan shift simulation through every chain of the top with both resets
       inactive (``make scan-top``). Bench run ``test=resets``.
   * - R6
     - The platform's track script puts Metal5 at 0.48 um, so mirrored
       sectors put their reserved tracks 1.2 um off the die's. Even at
       0.42 um, an 808 um sector and a 260 um spine are off the 18.9 um grid.
     - serious
     - The project's own track script at the LEF pitches, sector 812.7 um,
       spine 264.6 um, north and south channels 18.9 um, die 1,927.8 um high.
     - Rule report on the routed databases of both levels, and the floorplan
       check in CI.
   * - R7
     - Metal1 rails reach TopMetal1 through full via stacks. With rails every
       3.78 um and reservations every 2.1 um, every fifth rail's stacks sit on
       a reserved track, about 500 per sector.
     - serious
     - Vertical Metal4 straps are joined to the rails below Metal5, Metal5
       straps lie between reserved tracks, and TopMetal1 joins Metal5 only.
     - Rule report, and the sign-off grid check at both levels.
   * - R8
     - 16 tracks that each touch four sectors make 64 records. At one record a
       cycle at the end of the slot they fill S - 64 to S - 1, and a 14-stage
       divider then makes results 14 and 15 late.
     - minor
     - Records are sent as each track ends. The divider is radix 4, and all
       results are finished by S - 40.
     - Bench run ``test=cases`` (16 tracks centred near the middle, each
       touching four sectors, every result at T0 + 2S + k).
   * - R9
     - Column 50 with radius 22, sent to sector 1 as column -14, wraps to 114
       in an unsigned 7-bit field.
     - minor
     - Sector-local centres are 8-bit signed (-64 to 127).
     - Bench run ``test=cases`` (rings across every sector boundary and
       corner, centres at columns and rows 0 and 127).
   * - R10
     - A write shrinks the sideband width in the cycle before the slot start.
       The top dispatches with the new width and a sector uses the old one.
     - minor
     - One snapshot at the slot start, used for dispatch and sent to the
       sectors on the slot bus.
     - Bench run ``test=registers`` (BANDS written in the last cycles of an
       input slot, checked with the snapshot rule).
   * - R11
     - Radius 0 with signal half-width 1 gives an inner bound of 1, which
       excludes the centre pixel.
     - minor
     - Inner bounds are max(R - w, 0).
     - Bench run ``test=cases`` (radii 0 to 3, half-widths 1 to 3).
   * - R12
     - At RASTERIZERS = 3 the slot is 1,365 cycles and the busiest sector
       needs about 1,270 for a bank-bound claim pass. Clock, scan-enable and
       hold repair add about 5,000 cells after synthesis.
     - minor
     - First-touch flags make a claim on an untouched tile a single write and
       remove the clear sweep. RASTERIZERS is set from the cell count, and is 1.
     - Bench run ``test=workload`` (late_tracks, slot_cycles and
       latency_cycles). Cell counts at synthesis and placement are in run
       record 01 (RASTERIZERS from the first synthesis).

   * - R13
     - With the top segment ahead of the sector, as first planned, the
       routed top drives each sector's scan input from a top flop, while the
       RTL drives it from the scan port. Sign-off compares a hardened block's
       input pins and finds 8 of 372 different.
     - minor
     - Chain k runs through the sector first and then through the top
       segment, so the sector's scan inputs keep the RTL's nets.
     - Sign-off ``equiv`` and ``rtl`` at the top, and the scan shift
       simulation of the top (``make scan-top``).

Raised and left to the design
-----------------------------

* Zero sideband area (hb = hs, or a ring clipped away) is defined as zero
  background with overflow set. Covered by bench run ``test=cases``.
* The SRAMs' fast view is characterized at -55 C and stands in for the -40 C
  fast corner. Hold figures at the fast corner rest on it, and the run records
  say so.
* Written-flag clearing against the next event's first hit write is covered by
  back-to-back events in bench run ``test=workload``, whose next event's first
  hit word is sampled in cycle T0 + S.
* Row-buffer latency in the busiest sector and street density. Neither was
  recorded at the first placement. The street's cell density on the final
  layout is given by ``make channels`` (run record 09, Channels). Row-buffer
  latency was not measured alone; the busiest sector's finishing cycle in
  the deadline-bound events, which includes it, is in the verification plan
  (Deadline-bound events).

Second review
-------------

A second reading of the plan raised four cases. Each was checked against the
design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - Legal traffic has each event's track start 50 cycles after its hit
       start. A core reset ends between the two. The track start then opens
       the slot, every later hit start falls more than 64 cycles after T0,
       and every later event loses its hits, until the traffic pauses.
     - serious
     - Closed. A quiet window of 64 cycles after reset release and after
       every dropped start-of-event keeps any start from opening an event
       (the specification, Event framing).
     - Bench run ``test=realign`` (50-cycle skew, a core reset ending
       between the starts and in each of the first 70 cycles of a slot), and
       the model unit tests.
   * - S2
     - One track of weight 255 alone gives claim sums of exactly 255, which
       cannot be told from a saturated sum.
     - minor
     - Already handled. The specification sets overflow for any sum of 255
       read, exact or saturated, and says sharing is exact up to 254.
     - Bench run ``test=cases`` (weights 0 and 255, crossing heavy tracks).
   * - S3
     - ``rst_cfg_n`` clears the held address and data while ``clk_core``
       samples them for a crossing write, so the core can write a mixed
       value. In the other direction ``rst_core_n`` clears the held read data
       at a ``clk_cfg`` capture edge, while the core-in-reset flag, itself
       asynchronous there, arrives at the same instant.
     - serious
     - Closed. The held values are flops without reset, loaded only when the
       handshake allows, and each reset's outcome is stated (the
       specification, Register-port crossing under reset).
     - Bench run ``test=reset_race`` for the outcomes. The race itself is
       covered only by the crossing check and the held registers' structure,
       since the bench runs at zero delay.
   * - S4
     - A write already acknowledged, with ``cfg_req`` still high, is served
       again after a core reset.
     - minor
     - Already handled. Once acknowledged, the request level to the core is
       low and ``cfg_ack`` stays high until ``cfg_req`` falls, so the core
       does not see the request again.
     - Bench run ``test=resets`` (core reset in every phase of a transfer,
       with the acknowledge high).

Review of the changed sections
------------------------------

The sections changed for S1 and S3 (Event framing, Resets and the register
port's crossing under reset) were read once more against the requirements,
with concrete cycles worked through them. The reader saw only the
requirements and those sections. S1 and S3 are now closed by the quiet
window and the held registers.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Case
     - Severity
     - Change
     - Covered by
   * - C1
     - An event that starts in cycles 0 to 63 after a core reset is dropped
       by the quiet window, although the text said words are accepted from
       cycle 0 and legal traffic never drops a start.
     - serious
     - The specification now says that sources start no event before cycle
       64 after a core reset, and that a start before it is dropped and
       counted.
     - Model unit tests, and bench runs ``test=realign`` and
       ``test=resets``.
   * - C2
     - A lost leading start opens a slot out of step, and the next event's
       leading start is dropped inside it, so two events are lost, not one.
     - serious
     - The claim is corrected to two events, and every start dropped for any
       reason opens a window.
     - Generated case ``lost_hit_start_realigns`` (``test=framing``).
   * - C3
     - The text did not say that every word of an event lies in its slot.
     - serious
     - Added to the source rules.
     - Specification only.
   * - C4
     - The DROPPED list left out a start in a quiet window, and the count of
       two words dropped in one cycle.
     - minor
     - Both are in the list now (one count a word).
     - Generated case ``starts_in_quiet_window``.
   * - C5
     - A start that the next event sends early flags the open event late.
     - minor
     - Stated as the rule.
     - Generated cases ``early_on_hit_bus`` and ``early_on_track_bus``.
   * - C6
     - Cycle 0 after a reset can be one edge later when the release meets an
       edge's setup window.
     - minor
     - Stated.
     - Specification only. The bench releases the reset between edges.
   * - C7
     - Whether an access that the core performed before a core reset is
       performed again depends on when the acknowledge crosses.
     - serious
     - The outcomes are stated by phase. An access is performed once after
       the reset unless its acknowledge was captured, and the front end
       keeps its request to the core until then.
     - Bench run ``test=reset_race``.
   * - C8
     - The interface notes said no acknowledge rises while the core is in
       reset, which two-flop synchronizers cannot give.
     - serious
     - The core's reset now reaches the front end as a synchronized level,
       and the notes say that no acknowledge is captured after the second
       ``clk_cfg`` edge that follows the reset's fall.
     - Bench run ``test=reset_race`` and sign-off's crossing check.
   * - C9
     - The master's behaviour under ``rst_cfg_n`` and the meaning of both
       resets together were not given.
     - serious
     - The master is reset with the port and holds ``cfg_req`` low. Both
       resets together means both low at one instant.
     - Bench run ``test=reset_race``.
   * - C10
     - An assertion of ``rst_cfg_n`` at the edge that loads the held request
       could mix its bits.
     - minor
     - Already handled. The held values reload the master's stable values
       at that edge, so no bit changes, and the text says so.
     - Structure of the held registers. A zero-delay bench cannot show it.
   * - C11
     - "Every access is performed exactly once" did not allow for resets.
     - minor
     - Qualified in the interface notes (Register port).
     - Specification only.
   * - C12
     - 160 ns is 22.4 ``clk_core`` periods, not 23 cycles.
     - note
     - Corrected to at least 22 rising edges.
     - Specification only.
   * - C13
     - A start inside an open slot and a quiet window could be read as
       dropped.
     - note
     - An example is given: a start that joins an open slot is taken.
     - Model unit tests.

Review of the clock gates (release 1.2)
---------------------------------------

Release 1.2 clocks the hit map's written flags and the first-touch flags
through clock gates, in blocks of 32. The changed sections (Sector partition
and Clocks, scan and power) were read against the requirements by a reader
who saw only those two texts, with slot edges, the event's first word, each
reset alone, scan, register-port writes and the claim bank's bypass worked
cycle by cycle. The text was then corrected as listed. Every finding
describes a case that the design already handles as the released design did,
except G3 and G6, which stay open.

The equivalence proof against the released RTL (``make recovery-signoff``,
step ``equiv-released``) starts both designs from a core reset, holds
``scan_en`` at 0 and leaves every other input free, the core reset and
``test_mode`` included, so it compares every output of the gated sector with
the ungated release 1.1 RTL in every cycle of every input sequence.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - A hit in the slot-start cycle to a word of the buffer being cleared.
       If the first-write decision read the flag's old value, the hit would
       be ORed into the bitmap of two events earlier (0xFFFF0000 with
       0x0000FFFF read as 0xFFFFFFFF).
     - medium
     - Text. Such a hit counts as a first write and writes the whole bitmap,
       and its flag is set in that cycle. The RTL's first-write term already
       includes the slot start's clear, as released.
     - Equivalence with the released RTL. Bench runs on RTL and netlists in
       sign-off (``bench``), where the next event's first hit word falls in
       the slot-start cycle (``test=workload``).
   * - G2
     - The enables have no reset term. Built with a synchronous reset, a
       closed gate would keep a flag set through a core reset.
     - medium
     - Text. The gated flags take the core reset asynchronously, like every
       other register, so no clock edge is needed. The gates are also open
       from a core reset to the first edge after it. Without that term the
       top's gate-level runs in sign-off, which simulate the sectors as RTL
       from a random start, failed the first event of every test in one of
       their four starts (run record 13), because a register whose reset is
       low from the first instant changes only at a clock edge in
       simulation.
     - Equivalence with the released RTL, whose core reset is free after
       the first cycles. Reset check on RTL and netlist (``make
       reset-assert reset-assert-netlist``). Sign-off ``gatesim`` at the
       top.
   * - G3
     - ``test_mode`` holds every gate open in capture, so a stuck-at fault in
       an enable cone (for example the GATE pin of one block stuck at 0) is
       not seen by scan patterns, while in use that block never loads.
     - medium
     - Fixed in release 2.1 by the capture ECO: the test enable is
       ``scan_en`` alone, so in capture each gate follows its functional
       enable. Release 1.2 and 2.0 left it open. The project generates no
       test patterns.
     - Scan capture test on the final netlists of both levels (``make
       capture-scan-sector capture-scan-top``), which fails on release
       2.0's netlists (``make capture-scan-selftest``).
   * - G4
     - The text granted each bank to one rasterizer a cycle. With per-bank
       round robin, two rasterizers could each hold one bank of a pair and
       neither claim could go ahead.
     - medium
     - Text. The arbiter grants a bank pair, so a claim reaches both words
       of its tile at once. The RTL has one arbiter for each pair, as
       released.
     - Bank unit test (``make unit-tests``) and the bench runs in sign-off.
   * - G5
     - The text did not say which slot a grant in the slot-start cycle
       serves. A late claim could write after the new event's first-touch
       write.
     - low
     - Text. Claims in flight at the slot start are dropped, and the grant
       in that cycle sets no flag. The RTL drops them at every stage, as
       released.
     - Equivalence with the released RTL. Bench run ``test=deadline`` for
       late tracks at the slot boundary.
   * - G6
     - The first-touch gates also open on collect reads, which never load a
       flag.
     - low
     - None. The opened block reloads its values, so the function is
       unchanged, and the power figure of release 1.2 includes these
       cycles. Leaving ``collect`` out of the enable would save a little
       more and is left open.
     - Equivalence with the released RTL. Sign-off power.
   * - G7
     - "No claim sum of the last event is ever read" is not exact, since a
       claim can read a stale word that the bypass then replaces.
     - text
     - Now reads "ever used".
     - Specification only.

Cases that were worked and hold: a hit into the other buffer at the slot
start, a set and a clear in one cycle in each group, enable timing (the gate
latches its enable while the clock is low, so the enable of cycle t gates the
edge that loads the flags), a block that opens without a load, the bypass
with first-touch flags in blocks, a ``rst_cfg_n`` reset alone, register-port
writes (no register address reaches these flags), scan shift with
``scan_en`` and the return from scan.

Review of the 150 MHz grade (release 2.0)
-----------------------------------------

Release 2.0 closes both levels at 150 MHz and signs each layout off at
150 MHz and at 140 MHz. No RTL changed. The changed sections of the
specification (Clocks and sizing with Speed grades, Partition ports with
Partition budgets, and the opening of Resets) were read against the
requirements by a reader who saw only those two texts. Back-to-back claims to
one word at distances of one to five cycles in each bank, each reset alone
and in mid-traffic, the slot edges, scan shift and the arithmetic of the SRAM
budget were worked through. The text was then corrected as listed. P9 found
that no run timed a change of ``scan_en`` or ``test_mode``, which a new own
check now covers.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - Back-to-back claims to one word at one to five cycles, with and
       without contention, across the period change.
     - none
     - No finding. Cycles are unchanged, and the forward loop starts and
       ends at registers.
     - The bench on RTL and on both netlists at 6.666 ns and 7.142 ns in
       sign-off (``bench``, ``gatesim``), cases ``test=stress`` and
       ``test=random``.
   * - P2
     - One rasterizer leaves no second rasterizer to contend for a bank,
       and halves the events per slot against the requirements' plan.
     - unclear
     - None in 2.0. RASTERIZERS = 1 is the choice of the Budget section
       since release 1.0, unchanged here. A bank pair still arbitrates the
       rasterizer's claims against its own blocked write-backs.
     - Bench ``test=stress``; the earlier reviews of this document.
   * - P3
     - SRAM contents after a reset in mid-traffic: how a first claim or an
       unwritten half-row avoids stale data.
     - unclear
     - None. The Resets table states it: every word is written before it is
       read, as the written and first-touch flags tell, and both flag sets
       clear on the core reset.
     - Four-state runs of RTL and netlists (``make xprop``,
       ``xprop-netlist``); bench ``test=resets``.
   * - P4
     - The minimum reset length was given as 160 ns and as "at least 22
       ``clk_core`` edges", which is 146.65 ns at 150 MHz.
     - unclear
     - Text. The rule is 160 ns, with 22 edges at 140 MHz and 24 at
       150 MHz.
     - Bench ``test=resets`` and ``test=reset_race`` hold each reset for at
       least 160 ns.
   * - P5
     - A reset of one domain alone during a register-port transfer, and the
       first cycle after release.
     - unclear
     - None. Register-port crossing under reset and the Resets table give
       both, unchanged since release 1.0.
     - Bench ``test=reset_race`` and ``test=resets``.
   * - P6
     - The reset budget split could not be checked: no reference, recovery
       or uncertainty was stated.
     - unclear
     - Text. The 2.5 ns counts from the mean clock arrival at the sector's
       registers, with the uncertainty taken off and recovery met at every
       register, as for every port budget.
     - Sign-off timing at both levels and frequencies (the top reads the
       sector's reset arc from its view). Flat timing's recovery slack from
       the core reset into the sectors, in the run record.
   * - P7
     - Removal of the reset release was not mentioned.
     - unclear
     - Text. Sign-off times removal at the fast corner at both levels.
     - Sign-off ``slack`` (hold at the fast corner includes removal), flat
       timing's hold.
   * - P8
     - Slots and latency in time, and the asynchronous register port, where
       cycle equality cannot hold.
     - unclear
     - Text. Slots, deadlines and the late flag count ``clk_core`` cycles
       (27.30 us at 150 MHz), and cycle equality is stated for the
       ``clk_core`` ports.
     - Bench ``test=registers`` and ``test=reset_race`` at both periods in
       sign-off.
   * - P9
     - Both modes hold ``scan_en`` and ``test_mode`` constant, so no run
       timed a change of either, and the flow no longer repairs
       ``scan_en``'s setup.
     - medium
     - Text, and a new own check. Flat timing times every path from
       ``scan_en`` and ``test_mode``, the reset bypass included, for setup
       at the 50 ns shift period and for hold at the fast corner. It fails
       at a 3 ns shift period. Capture is not a mode of its own: its paths
       are the functional ones and the bypass.
     - ``make top-timing`` (own checks), item ``scan_control_slack_ns``.
   * - P10
     - The reset path in shift: the text left no room for a test bypass.
     - unclear
     - None. The Resets table lists the bypass with ``test_mode`` high. In
       shift the reset ports must be held high, as the scan shift check
       holds them.
     - Scan shift through every chain (``make scan-sector``,
       ``scan-top``).
   * - P11
     - The hit map's 140 MHz entry did not follow from the rounded terms
       shown (1.01 against 1.00).
     - low
     - Text. The table gives the script's terms and results to the
       picosecond.
     - ``scripts/sram_read_budget.py``.
   * - P12
     - The SRAM budget's assumptions do not bound the path (load, falling
       edge, skew as an expectation).
     - unclear
     - Text. Each term is the later edge; the worst-entry figures are given
       (0.29 ns left for the hit map at 150 MHz, -0.13 ns at 160 MHz); the
       skew is a result, and sign-off times every SRAM-to-register path on
       its own extraction.
     - Sign-off ``slack`` at 6.666 ns; flat timing's class report.
   * - P13
     - The periods are truncated to the picosecond, not "never rounded".
     - low
     - Text. Truncated, never rounded up, so each frequency is met or
       exceeded.
     - The locked limits and the configurations' ``CORE_PERIOD_NS``.
   * - P14
     - A run record was cited by number.
     - low
     - Text. Run records are cited by title.
     - Specification only.

Review of the capture test enable ECO (release 2.1)
---------------------------------------------------

The plan of the capture ECO raised four findings before the work started.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The nets that a moved ``test_mode`` pin would join are full. The
       sector has 3,375 ``scan_en`` pins on a fanout-8 tree, and no buffer
       may be added in a metal-only change.
     - high
     - Synthesis had merged the test-enable ORs into one OR gate a level.
       In the sector the OR's own ``scan_en`` net and its driver's net hold
       8 loads each, so ``_11694_/A`` moves to ``net1002``, the ``scan_en``
       port buffer's output (2 loads, then 3). In the top ``_07061_/B``
       moves to ``net6090``, the OR's other input's net (6 loads, then 7).
       ``eco/capture/find_moves.tcl`` takes the nearest net of the tree
       with room and the same polarity.
     - Sign-off ``electrical`` and ``frozen`` at both levels (run record
       18).
   * - E2
     - An incremental route disturbs Metal4 and above.
     - high
     - Only the two changed nets of each level are routed, in a scratch
       design in which every other net is special wiring. The splice fails
       if a wire or via above Metal3 is added or removed. A first try with
       the router held to Metal2 and Metal3 routed the top's ``net6090``
       anew and took its Metal4 wires away, which the splice refused. The
       layer range now takes in the net's own upper wires, which the
       router then keeps.
     - ``[frozen]`` with Metal4 to TopMetal2 and Via3 to TopVia2 at both
       levels, and the splice's own check (run record 18).
   * - E3
     - The sector's ``test_mode`` becomes an unread input.
     - medium
     - Listed under ``[[allow]]`` as an unread input, with the reason that
       the pin stays for the released abstract and the top's wiring.
     - Sign-off ``structure`` at the sector.
   * - E4
     - A capture test can pass on release 2.0, because flag groups reload
       their own value and read-capture groups load unknown SRAM data.
     - medium
     - The test checks a claim bank's last word and last address (no write,
       data the inverse of the shifted value) and, in the top, the output
       stage's queue and a track-table bank, whose next states come from
       scan registers and differ from the held values in every bit.
     - ``make capture-scan-selftest``: release 2.0 fails with 72 of 144
       bits wrong in the sector and 1,155 of 1,710 in the top.


The changed sections (Clocks, scan and power and Resets in the
specification, the scan controls in the interface notes, Scan in the
integration notes and the capture ECO's notes) were then read against the
requirements by a reader who saw only those texts, with shift to capture and
back, a core reset in test, a gate whose enable comes from a register in the
same chain and functional use after scan worked cycle by cycle. The text
was corrected as listed. No finding needed a change of the design.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - ``scan_en`` now reaches the gates' SCE pins, and the text called it
       static. A change at a clock edge could make gated registers miss the
       last shift or the first unload shift.
     - high
     - Text. The controls change 3 ns to 30 ns after a rising ``clk_core``
       edge at the pin, with both clocks in phase, which is the window that
       flat timing checks.
     - Flat timing's scan-control check (setup at 50 ns, hold at the fast
       corner, every path from ``scan_en`` and ``test_mode``).
   * - C2
     - After scan a core reset alone leaves the register port's front end
       with a random request, which the core would serve once after it.
     - high
     - Text. Both resets are asserted together with both clocks running,
       the scan controls fall while they are low, and the resets are held
       for 160 ns.
     - Not simulated. The reset bench covers resets asserted in every cycle
       of a transfer from functional states only.
   * - C3
     - The gate model did not say whether SCE is ORed before or after the
       latch.
     - medium
     - Text. The cell latches ``GATE | SCE`` while its clock is low.
     - The project's gate model in the scan and capture runs.
   * - C4
     - Resets in test: a low reset with the bypass on stops the chains, and
       a reset released through the bypass has no timing check.
     - medium
     - Text. The resets stay high through shift and capture, so scan does
       not cover the reset network.
     - Not covered by scan (stated).
   * - C5
     - The gated-groups table listed 24 gates a sector while the RTL has 85
       a sector and 23 in the top.
     - medium
     - Text. The table lists release 1.2's gates, and the other gates are
       named with their groups.
     - Specification only.
   * - C6
     - ``scan_en`` high with ``test_mode`` low shifts through the reset
       synchronizers and resets their domains.
     - medium
     - Text. The combination is not allowed, and ``test_mode`` rises
       before ``scan_en``.
     - Specification and integration notes only.
   * - C7
     - No capture period was given.
     - low
     - Text. Capture runs at the 50 ns shift period, not at speed.
     - Flat timing at 6.666 ns covers the functional paths that capture
       uses, with the synchronizers in use.
   * - C8
     - Every register that loads SRAM data captures an unknown, not only
       gated ones, and a gate enable from SRAM data would make its group
       unknown.
     - low
     - Text. No gate enable depends on SRAM read data: at both levels of
       release 2.1 the fan-in of every gate's enable ends at registers
       alone (85 gates a sector, 23 in the top). The integration notes say
       so.
     - A trace of the final netlists from each gate's enable, run by hand
       and seen to fail on a gate fed from SRAM read data (run record 20).
       It is not part of ``make signoff``.
   * - C9
     - The block's ``test_mode`` is still needed, and the sector's pin has
       no timing arc.
     - low
     - Text, in the integration notes.
     - Sign-off ``structure`` at the sector (E3).
   * - C10
     - Chain lengths were given for release 2.0 only.
     - low
     - Text. Release 2.1 keeps the chains, since no flop moved.
     - Scan shift in ``make signoff``.
   * - C11
     - The capture test runs one pattern in zero-delay simulation, so it
       shows no race at a change of ``scan_en``, and it does not exercise
       the gates' reset-open term, a reset in capture or the exit sequence.
     - low
     - None in this release. The race is covered by timing (C1).
     - Listed as not covered in run record 18.

Review of the two-rasterizer derivative (release 3.0)
-----------------------------------------------------

The derivative's plan was worked through by reading, with the requirements,
the plan, the derivative's limits and the released project. The outline,
cell ceilings, IR drop and insertion delay were recomputed and found sound.
Four findings were raised before the work started.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - The testbench cannot pass at two rasterizers. The deadline run's edge
       events were tuned on the one-rasterizer RTL until the last record
       came 4,028 cycles after the slot start, and the soak's
       deadline-bound events end 3,894 to 3,960 cycles after it. At S =
       2,048 records count only to 1,984 cycles, so events that must be
       exact come out late.
     - high
     - The testbench leaves the lock and gains a second set of edge and
       bound events, chosen by ``RASTERIZERS`` and tuned on the
       two-rasterizer RTL, with the one-rasterizer constants and every check
       unchanged. The model's load estimate is calibrated at two before it
       writes the derivative's case files (``tests/cases/r2_*.txt``). The new
       testbench is locked before closure.
     - The bench at both settings, and the testbench's diff against
       release 2.1 (run record 21).
   * - D2
     - Built from ``rtl/``, the derivative would lose release 2.1's test
       enable, and every clock gate would be open in capture again.
     - medium
     - The derivative is built from ``rtl/`` with the capture ECO's patch,
       in a copy with ``RASTERIZERS`` = 2 (``flow/r2.mk``).
     - The scan capture test on the derivative's final netlists, and
       sign-off ``structure`` at the sector with ``test_mode`` listed (run
       record 21).
   * - D3
     - Release 2.1's rebuild command fails beside the new lock, because its
       tree lacks the derivative's limits files, and its rows would leave
       ``runs/signoff.csv``.
     - medium
     - Release 2.1's four configurations and their rows stay at HEAD.
       ``make signoff`` signs off release 2.2, which takes release 2.1's
       sector runs and its top with the scan pin ECO. The derivative has
       ``make signoff-r2``.
     - Release 2.1's layouts rebuilt at HEAD with ``make ties capture``
       give the final DEF sums of run record 20 (run records 21 and 22),
       and ``make signoff`` of release 2.2 from a clean checkout (run
       record 22).
   * - D4
     - Nothing would check on each landing that the one-rasterizer netlists
       stay as released, so a change under the parameter could rename a
       one-rasterizer instance unseen.
     - medium
     - CI synthesizes the one-rasterizer netlists as release 2.1 built them
       and compares their SHA-256 sums with those in run record 21
       (``make released-sums``), and runs the requirements' checks on the
       derivative.
     - ``make released-sums-selftest``, in which a changed netlist fails,
       and CI's time alone, 837 s (run record 21).

Three lesser points were fixed in the plan. The old budget of 500 to 700
cycles at two rasterizers gave way to the measured figures (Budget). The
model takes ``RASTERIZERS`` as an argument instead of reading the package's
text. A spine register stage for the far sectors would have to go on every
input bus of that sector alike, or an event's first hit would reach the
sector before the slot start clears its flags. The first pass needs no such
stage (run record 21).

Review of the scan pins and the budget (release 2.2)
----------------------------------------------------

Release 2.1's top and documents were read against the requirements'
floorplan and against the design's behaviour at its ports. Four findings
were raised.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - The top's 18 scan data pins sit on the west and east edges, while
       the floorplan puts every pin but the buses' on the south edge. The
       floorplan check held only the sector's pin sides.
     - medium
     - The scan pin ECO moves them to the south edge of release 2.1's top
       (``eco/scanpins``), and new layouts place them there. The floorplan
       check holds the top's pin sides.
     - ``make top-check`` and its self-check on release 2.1's top, CI's
       ``ci-top-pins``, and the sign-off of ``abe-scanpins``,
       ``abe_150-scanpins`` and ``abe_r2`` (run record 22).
   * - B2
     - The sixteen-centred figure came from the sector unit test, which has
       no hit words of a next event, and understated the late results at
       two rasterizers.
     - low
     - The specification gives the figure measured at the top level with
       the next event's words arriving, at two densities and both
       settings.
     - ``make top-budget`` and its self-check (run record 22).
   * - B3
     - The Budget gave the collect pass one tile a cycle, the claim pass
       two tiles a cycle at one rasterizer, and busiest-sector figures of
       an earlier RTL, and Late results gave no bound seen at the ports.
     - low
     - The rates are restated from the RTL, the figures are measured
       again, and Late results gives a bound on each sector's finish.
     - ``make sector-bound`` at both settings with its self-check, ``make
       sector-budget``, ``make r2-sector-budget`` and ``make
       sector-budget-r3`` (run record 22).
   * - B4
     - The interface notes gave no bound for an access, no timing for the
       counters and nothing on ``clk_cfg`` stopping, and the Resets table's
       ``test_mode`` row missed the register port's synchronizer.
     - low
     - The interface notes and the Resets table give the figures.
     - Short simulations outside the repository (run record 22). No
       committed test repeats them.

