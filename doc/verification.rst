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
is written from the specification, not from the RTL. The one exception is the
set of deadline-bound events in ``soak``, whose seeds were picked by measuring
the sector's finishing cycle on the RTL.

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
   * - ``cases``, ``framing``, ``deadline``
     - The model's generated cases (arithmetic, framing rules, budget events
       packed into one sector), each result against the case file.
     - Anything the case generator does not produce.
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
       After each reset the next event is checked by its results and the one
       after by the counters.
     - The results of the second event in the sweep, which the next reset
       discards to keep each step to three slots.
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

The twelve runs take 65 to 76 s of processor time in Verilator, as the
machine's load varies, of which ``realign`` takes about 23 s and ``soak``
about 26 s. Both are bound by the slot length, since the design costs the
same per cycle with or without traffic. ``soak`` needs at least 256 slots to
set bit 8 of EVENTS. Sign-off notes that runs over 40 s in all make its gate
simulation and mutants slow. They still end within its time limits.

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
that much fails here first, and the seeds must be picked again.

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

Mutants
-------

Sign-off's mutation check catches 26 of 30 mutants in all logic and 17 of 20
in control logic, against bars of 85% (26 of 30) and 70% (14 of 20).
``soak`` catches the span-stage bubble and EVENTS bit 8, which survived
before. The four survivors in all logic cannot be told apart from the design
at the ports:

* The classifier's ``held_column`` and the finalize stage's
  ``scaled_divisor`` without reset. Both load from a register that is reset
  at the first ``clk_core`` edge of any reset, and a reset lasts at least 22
  edges with the clocks running.
* The square root's ``remainder1[2]`` stuck at 0. That bit is set only for a
  radicand of 32,768 or more, and a valid radicand is at most 142 x 142 =
  20,164. Stages holding no valid radicand are never read.
* The track store loading the band widths on the inverse of its slot-start
  strobe. The widths change only in that cycle, so the mutant holds the same
  value one cycle late, and in that cycle the rasterizers are flushed and
  the sector's control waits for 30 cycles without reading them.

The three control survivors (the track store's entry gate enable, the hit
map's port B enable and the claim bank's read condition stuck at 1) only
cost power or repeat a read whose result is not used. They were not argued
in full.
