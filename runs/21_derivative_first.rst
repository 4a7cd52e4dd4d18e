Two-rasterizer derivative: first synthesis and first full pass
==============================================================

The derivative is release 2.1's RTL with ``RASTERIZERS`` = 2 (slot S =
2,048 cycles at 140 MHz), built by ``flow/r2.mk`` in ``build/r2`` from a
copy of ``rtl/`` with the capture ECO's patch. This record holds the
release 2.1 netlist sums that CI compares, the first synthesis, the
outline and the first pass of both levels to GDS and sign-off.

Release 2.1's netlists
----------------------

``make released-netlists`` synthesizes the one-rasterizer netlists again,
each with the sources, constraints and thread count of release 2.1's
build: the sector from ``rtl/`` (the base of release 2.0's layouts), the
sector from the capture ECO's copy (release 2.1's signed-off sector
netlist), and the top from each with the sector as a black box. ``make
released-sums`` compares them with the sums below on every landing.
``rtl/``, the capture patch, the synthesis script and both constraint
files are unchanged since the release commit ``20fb03b``. The sector
netlists equal those of run record 20's build (``build/abe_sector/synth``)
and of ``make capture-synth`` on it, byte for byte, and two runs gave the
same sums::

    b4bb3653f0f1678116b97572b2692977a54d89829d2c14f206d7c6322c14cca7  sector_base/abe_sector.v
    a58cb5ff530d773a0af7e81dd6b943311ebeac07dacfbdb09bd6259c021b64d3  top_base/abe.v
    44c32bb4d46f09878c309104b3b113baf69f7a7fa30b46d8a6270e66cf8946bd  sector_capture/abe_sector.v
    809f80cdf3515c8f24b06d8f1d0c96c48e5cc2d54aec4c361fecded3ef307bef  top_capture/abe.v

The full tops, synthesized on the sector's timing view of run record 20's
build, are not part of CI. Their sums, for the release's rebuild::

    fc1f8b55f823e2d0dea0b3f3fe7608d8b966a1ae33cc6d5226518faac168d66a  abe/synth/abe.v
    94b0441f55b1d3e893df53acd5e97cd1c840f6a221177ee98c5070df0f7da994  capture/synth/top/abe.v

First synthesis
---------------

``make r2-sector-synth`` and ``make r2-top-synth`` at ``77bdf93``. The
sector gave 22,367 cells (4,331 registers) and 674,961 um2, of which the
five SRAMs take 294,221 um2, against 14,768 cells and 562,851 um2 at one
rasterizer. Its worst estimated path before any repair, by ideal clocks
and fan-out wires, was -0.796 ns (-0.597 ns at one rasterizer), from a
classifier stage of the second rasterizer. The top's own logic gave
11,203 cells (4,655 registers) on the derivative's sector view, about 100
fewer than at one rasterizer, because the slot counters are a bit
narrower. The specification (Two-rasterizer derivative) derives the
outline from these figures: a sector of 1,523.76 x 888.3 um whose core
starts at 52.2%, and a die of 3,117.52 x 2,079 um.

Sector
------

``make r2-sector`` with 6 threads: floorplan and placement in 33 s,
clock tree and global route in 57 s, detailed route, the ECO stage, GDS
and views in 104 s.

* Placement, with scan flip-flops, clock gates, OCV and uncertainty in,
  before timing repair and with ideal clocks: worst setup -0.42 ns at
  7.142 ns (5.9% of the period). The worst register path is a claim
  bank's address compare into its forward mux (``memory_address`` to
  ``memory_data``), with one under-sized gate taking 1.22 ns of it. The
  reset's recovery into the hit map came next. The flow repairs neither
  before the clock tree.
* After the tree and its repair, at global route: slack +0.076 ns at
  7.142 ns on the router's estimates. 24 gcell edges exceed the adjusted
  capacity by 34 tracks, all with free tracks, fewer than at one
  rasterizer (70 edges, 72 tracks), so detailed routing was started.
* Detailed route: 1,160 violations after the first pass, 0 after the
  eighth. The ECO stage found setup +0.448 ns and hold +0.063 ns on the
  scaled extraction and repaired nothing. 27,311 cells without fill.

No path was long enough to need an RTL change, and the far sectors need no
spine register stage.

Top
---

``make r2-top`` with 6 threads in 979 s, 720 s of it the flat timing at
both grades' periods (the derivative's own setting now times 7.142 ns
only). The top was synthesized again on the derivative's sector views. At
global route 33 gcell edges exceed the adjusted capacity by 33 tracks, all
with free tracks, along the spine and in the south channel by the central
pins (6 edges at one rasterizer). Detailed route ended with 0 violations,
the antenna stage added 6 diodes, and the ECO stage found setup +0.621 ns
and hold +0.074 ns and repaired nothing. 15,671 cells without fill.

Flat timing of both levels at 7.142 ns on the flow's extraction
(``make r2-top-timing``)::

    flat timing at 7.142 ns, slow corner, from the flow's extraction:
    setup_slack_ns        0.5472 ok
    hold_slack_ns         0.2877 ok
    clock_latency_ns      2.1709 ok
    clock_skew_ns         0.2317 ok
    flat timing at 7.142 ns, fast corner, from the flow's extraction:
    setup_slack_ns        4.3178 ok
    hold_slack_ns         0.0698 ok
    clock_latency_ns      0.9953 ok
    clock_skew_ns         0.1207 ok

The layout pictures are ``sector_r2_first.png`` and ``top_r2_first.png``
(``flow/common/gds_picture.py`` on each final GDS).

Own checks
----------

``make r2-checks`` at ``889db3b`` on the first pass's layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Rule report
     - PASS at both levels: clock trunk, padding, reserved tracks and
       abstracts without a violation
   * - Channels
     - PASS: 30 um between the columns, 20.16 and 19.84 um at the west and
       east edges, 18.9 um north and south
   * - Scan shift
     - PASS: sector chains of 2,165 and 2,166 flops, top chains of 2,738
       or 2,740 and 67 flops, 21,979 scan flops in all
   * - Scan capture test
     - PASS on the derivative's final netlists: 144 bits in the sector,
       1,710 in the top, held groups kept and enabled ones loaded
   * - Four-state run
     - PASS on RTL and on the final netlists
   * - Reset check
     - PASS on RTL (4,331 sector and 22,006 top register bits) and on the
       final netlists
   * - Metal1 pin grid
     - PASS: every Metal1 pin shape of the top's GDS outside the kit's
       SRAMs is on the 5 nm grid
   * - Cell breakdown
     - 27,311 a sector and 15,671 for the top's own (specification,
       Two-rasterizer derivative)

All passed (``make r2-checks`` ended with exit status 0 after 1,089 s).

Sign-off
--------

The sign-off command on both levels in both modes (``func`` and
``shift``), first on the layout's checks alone, then in full with
``--record`` once the testbench passed at two rasterizers (testbench and
design files as at ``f619394``, layouts as above). Both full runs give
SIGNOFF PASS, the sector's in 1,820 s and the top's in 2,054 s with 6 jobs::

    SIGNOFF PASS abe_sector_r2: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS abe_r2: 30 passed; not applicable: frozen, rebuilt, faults, record
    slack | setup/func/slow_1p08V_125C | pass | 0.47199 ns, g_rasterizer[0].u_rasterizer.u_collect.request_pair to g_pair[1].u_claim_bank.memory_data[45]
    slack | setup/func/slow_1p08V_125C | pass | 0.68585 ns, u_event_timer.finalize_count[4] to u_accumulate.g_track[4].entry[84]
    slack | min_period/func/slow_1p08V_125C | pass | 0.44747 ns, u_sector0/clk_core
    goals | bench_rasterizers/min | pass | 2 (at least 2)
    goals | bench_slot_cycles | pass | 2048 (at most 2048)
    ir | drop/VDD | pass | 0.08475 % (at most 2), sector
    ir | drop/VDD | pass | 0.07525 % (at most 1), top

.. list-table::
   :header-rows: 1

   * - Figure
     - ``abe_sector_r2``
     - ``abe_r2``
   * - Setup, slow corner
     - +0.472 ns
     - +0.686 ns
   * - Hold, fast corner
     - +0.060 ns
     - +0.074 ns
   * - Scan shift setup, slow corner
     - +43.330 ns
     - +14.840 ns
   * - Clock latency, skew
     - 1.294 ns, 0.204 ns
     - 2.129 ns, 0.178 ns
   * - Static IR drop
     - 0.085%
     - 0.075%
   * - Power, sustained workload (typical)
     - 13.52 mW
     - 64.48 mW with the sectors
   * - Placed cells (sign-off's count)
     - 27,306
     - 15,667 own, 97,082 in all levels' logic
   * - Coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.6%
   * - Mutants, all and control
     - 93.3%, 90.0%
     - 90.0%, 90.0%
   * - Workload
     - 2 rasterizers, S = 2,048, latency 4,096, 0 late
     - the same
   * - DRC, LVS
     - 0, clean
     - 0, clean

The derivative's rows of ``runs/signoff.csv`` come from these runs. The
sector's ``test_mode`` is listed as an unread input with its reason, and
sign-off's ``structure`` check passes on it. The first sector run, before
the rows existed, failed only its ``record`` check. Sign-off's equivalence
rests on random cycles for 20 of 13,985 compare points in the sector (the
classifier's ``row_square``) and 23 of 14,412 in the top (the divider's
``scaled_product``), as at release 2.1.

Testbench against release 2.1
-----------------------------

The testbench gained a second set of edge and bound events and a hole event
for two rasterizers, and a fixed ``reset_race`` watchdog. The
one-rasterizer constants and checks are unchanged, and the one-rasterizer
bench passes on it (16 of 16 items). Its whole diff against ``20fb03b``::

    diff --git a/tb/abe_tb.sv b/tb/abe_tb.sv
    index 9c578f5..cf59497 100644
    --- a/tb/abe_tb.sv
    +++ b/tb/abe_tb.sv
    @@ -39,6 +39,40 @@ module abe_tb;
       localparam int EDGE_EVENTS [4][4] = '{'{72, 0, 182, 32}, '{117, 1, 182, 41}, '{98, 2, 152, 15}, '{55, 3, 203, 5}};
       localparam int OVERRUN_PAIRS = 3;
     
    +  // TWO RASTERIZERS
    +  // The events above end late in the slot of 2,048 cycles, so a second set was measured on the
    +  // two-rasterizer RTL in the same way. The bound events (hs = 2, hb = 4, centres in sectors 3, 2,
    +  // 3, 3) had their last record sampled 1,875, 1,866, 1,855 and 1,896 cycles after the slot start,
    +  // 84 to 125 cycles before the last cycle that counts. Sixteen packed tracks of radius 12 to 32
    +  // leave 2 to 6 tracks late there at any density, because the claim pass does not speed up, so
    +  // the edge events draw radii of 12 to 14. One pixel more takes their last record (track 15) one to four cycles
    +  // past T0 + 2S - 68.
    +  localparam bit TWO_RASTERIZERS = abe_pkg::RASTERIZERS == 2;
    +  localparam logic [36:0] BOUND_SEEDS_R2 [4][16] = '{
    +    '{37'h00114e2064, 37'h00256ebb4b, 37'h0045ce6c5f, 37'h00796c61d7, 37'h009d73627b, 37'h00bdd1f8c0,
    +      37'h00c232e3d7, 37'h00f531b769, 37'h0110542265, 37'h0123b3ab55, 37'h0155913bde, 37'h016871f05e,
    +      37'h01886aae7f, 37'h01b2712cc6, 37'h01c4f3abe9, 37'h01f9f0e17f},
    +    '{37'h000a6d7815, 37'h00310eb8b6, 37'h004f2ef187, 37'h0074cc6726, 37'h0098316b07, 37'h00bd2aa13d,
    +      37'h00c66cf40d, 37'h00f2edf69b, 37'h010e4cfe1c, 37'h0125aef1b3, 37'h014fb07ea1, 37'h016f8db58b,
    +      37'h01870c3986, 37'h01b94af8a3, 37'h01dc11af01, 37'h01f98df7b9},
    +    '{37'h000131a66f, 37'h003e90377d, 37'h004c133f41, 37'h007635e6c0, 37'h008bd636df, 37'h00a6d637e6,
    +      37'h00c61463e8, 37'h00e1cde7ec, 37'h0112f0ede0, 37'h012cedfb6f, 37'h0142d2f24c, 37'h016aad2e60,
    +      37'h019a4ef453, 37'h01a1f47264, 37'h01d40de372, 37'h01f48ce8eb},
    +    '{37'h0013ccba62, 37'h002ab1b37a, 37'h004dcd37fb, 37'h00762d2c4b, 37'h0087f4625b, 37'h00a155e9d1,
    +      37'h00df75f24b, 37'h00e031fc6c, 37'h01098f6543, 37'h013fcdf2d4, 37'h0142756df3, 37'h01602eef6f,
    +      37'h018a312e55, 37'h01b5153ded, 37'h01da936dd7, 37'h01e52e686d}
    +  };
    +  localparam int EDGE_EVENTS_R2 [4][4] = '{'{72, 0, 185, 61}, '{117, 1, 191, 65}, '{98, 2, 188, 19}, '{55, 3, 206, 67}};
    +  localparam int EDGE_RADIUS_R2 = 14;
    +
    +  // Track 1 of a packed event in sector 0, which the second rasterizer takes, is replaced by a
    +  // ring of radius 127 centred at row 32, column 127, so that the edge of its hole crosses the
    +  // sector and the hole's span reads a radicand of 8,192 or more. The event ends at 1,809 on the
    +  // RTL. Clearing bit 13 of the second rasterizer's radicand (sector mutant 17) narrows the hole,
    +  // walks about 200 more tiles and makes tracks 14 and 15 late.
    +  localparam int HOLE_EVENT [4] = '{72, 0, 150, 0};
    +  localparam logic [36:0] HOLE_SEED = 37'h002c9fd07f;
    +
       // Claims that meet in a claim bank (tile row, tile column, radius, far), each sector taking each
       // in turn. Measured on the RTL at hs = 1: without far the second claim on the tile is granted one
       // cycle after the first and takes the bypass from the write stage, with far two cycles after and
    @@ -637,8 +671,19 @@ module abe_tb;
           start = first + longint'(e) * slot;
           sector = e % 4;
           if (e >= 4) model.late_expected[start] = 16'h8000;
    -      stimulus.plan_packed_event(start, EDGE_EVENTS[sector][0], EDGE_EVENTS[sector][1], EDGE_EVENTS[sector][2],
    -                                 EDGE_EVENTS[sector][3] + e / 4, cycle);
    +      if (TWO_RASTERIZERS)
    +        stimulus.plan_packed_event(start, EDGE_EVENTS_R2[sector][0], EDGE_EVENTS_R2[sector][1],
    +                                   EDGE_EVENTS_R2[sector][2], EDGE_EVENTS_R2[sector][3] + e / 4, cycle, EDGE_RADIUS_R2);
    +      else
    +        stimulus.plan_packed_event(start, EDGE_EVENTS[sector][0], EDGE_EVENTS[sector][1], EDGE_EVENTS[sector][2],
    +                                   EDGE_EVENTS[sector][3] + e / 4, cycle);
    +    end
    +    if (TWO_RASTERIZERS) begin
    +      longint start;
    +      start = first + 8 * longint'(slot);
    +      stimulus.plan_packed_event(start, HOLE_EVENT[0], HOLE_EVENT[1], HOLE_EVENT[2], HOLE_EVENT[3], cycle,
    +                                 EDGE_RADIUS_R2);
    +      stimulus.plan_word(1'b1, start + 3, 1'b0, {4'd0, HOLE_SEED}, cycle);
         end
       endtask
     
    @@ -1250,7 +1295,7 @@ module abe_tb;
         write_register(ADDRESS_BANDS, 32'h0000_0402);
         if (next_start < cycle + 20) next_start = cycle + 20;
         for (int e = 0; e < 4; e++) begin
    -      for (int k = 0; k < TRACKS; k++) seeds[k] = BOUND_SEEDS[e][k];
    +      for (int k = 0; k < TRACKS; k++) seeds[k] = TWO_RASTERIZERS ? BOUND_SEEDS_R2[e][k] : BOUND_SEEDS[e][k];
           stimulus.plan_given_event(next_start, seeds, TRACKS, cycle);
           next_start += slot;
           planned++;
    @@ -1473,7 +1518,8 @@ module abe_tb;
         else if (test_name == "resets") watchdog = 30 * slot;
         else if (test_name == "realign") watchdog = (16 + 5 * REALIGN_OFFSETS) * slot;
         else if (test_name == "soak") watchdog = (SOAK_EVENTS + 10) * slot;
    -    else if (test_name == "reset_race") watchdog = 40 * slot;
    +    // Its register accesses take the same time whatever the slot, about 87,500 cycles.
    +    else if (test_name == "reset_race") watchdog = 40 * 4096;
         else watchdog = 20 * slot;
         fork
           begin
    diff --git a/tb/abe_tb_pkg.sv b/tb/abe_tb_pkg.sv
    index 6bca01e..6a4c425 100644
    --- a/tb/abe_tb_pkg.sv
    +++ b/tb/abe_tb_pkg.sv
    @@ -1068,11 +1068,11 @@ package abe_tb_pkg;
         endfunction
     
         // Sixteen budget tracks packed into one sector, drawn from their own pattern number so that they
    -    // do not depend on the stimulus before them: radius 12 to 32, centres in rows and columns 16 to
    -    // 48 of the sector, three cycles apart, and the sector's 128 half-rows on consecutive cycles at
    -    // the given density. The first extra half-rows that are not full get their lowest clear pixel.
    +    // do not depend on the stimulus before them: radius 12 to radius_high, centres in rows and columns
    +    // 16 to 48 of the sector, three cycles apart, and the sector's 128 half-rows on consecutive cycles
    +    // at the given density. The first extra half-rows that are not full get their lowest clear pixel.
         function void plan_packed_event(input longint start, input int pattern, input int sector, input int density,
    -                                    input int extra, input longint cycle);
    +                                    input int extra, input longint cycle, input int radius_high = 32);
           longint unsigned saved;
           int more;
           saved = state;
    @@ -1087,7 +1087,7 @@ package abe_tb_pkg;
             int col;
             col = 64 * (sector % 2) + pick(16, 48);
             row = 64 * (sector / 2) + pick(16, 48);
    -        radius = pick(12, 32);
    +        radius = pick(12, radius_high);
             weight = pick(1, 254);
             plan_word(1'b1, start + 3 * k, k == 0, {4'd0, seed_word(k, weight, radius, row, col)}, cycle);
           end

The two-rasterizer edge events use radii of 12 to 14, where the released
ones use the workload's 12 to 32. Sixteen packed tracks of radius 12 to 32
leave 2 to 6 tracks late in a slot of 2,048 cycles at every density tried,
because the claim pass is bound by the banks.

Release 2.1's layouts at HEAD
-----------------------------

The sector's pin script now places its pins from the die's width. After
that change (the tree of ``889db3b``), ``make ties capture`` rebuilt
release 2.1's layouts in run record 20's build folder from the floorplan
on, in 504 s, and gave its final DEF files byte for byte::

    bf44490b025e4c14391c18638e09f097cf0d91b8f9b2bb59376c24e433466eb8  abe_sector capture/6_final.def
    7e10d42998b02ae2d5f4d626043af0eff3d3d4fd7492398a353f119a158d8b49  abe capture/6_final.def

No input of those stages has changed since.

The kit's stricter antenna deck
-------------------------------

The kit's antenna rules, changed as the sign-off notes give so that a driver
joined only on a higher metal does not count, were run by hand on the
derivative's final GDS of each level: no marker in the sector (892 s) or in
the merged top (1,911 s), 31 rule categories reported in each. The kit's
extra rules and main deck were not run on the derivative.

Release 2.1's top: the kit's extra rules in parts
-------------------------------------------------

Run as one process, the kit's maximal rule set had not ended on release
2.1's merged top after 5 h 5 min (run record 20). Its latch-up rule LU.a
grows every NWell tie 20 um inside NWell in 0.1 um steps over the whole
die. ``flow/common/kit_extra_rules_split.py`` splits the deck, and was
started at the beginning of this session on the top's GDS of run record
20's build (the same final DEF as the rebuild at HEAD):

* six region tiles (3 x 2) of the die, each clipped with a 30 um halo and
  without Metal2 and above and their vias, with every rule of the deck,
  of which only the latch-up group counts (its largest distance is
  20 um, and the path inside NWell is no shorter than the straight line);
* the whole die with every rule except the latch-up group.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
     - Wall time
   * - Six tiles, latch-up rules (LU.a, LU.c, LU.c1, LU.d, LU.d1)
     - 0 markers in every tile, halo included
     - 7,379 to 7,884 s each, side by side
   * - Whole die, every other rule
     - 45 of 287 rules ended, all with 0 markers (NW, PWB, NBL, NBLB, Act,
       AFil, TGO, Gat, GFil, pSD.a to pSD.d1); stopped after 4 h 18 min
     - not ended

The tiles' report files were lost, because the deck resolves a relative
report path against the layout's folder; the script now gives absolute
paths. Their counts come from the deck's own line for each rule, which
every tile printed for all 292 rules. With no latch-up marker anywhere in
a tile, no marker needs its place to be told from the halo's. The other
rules gave markers in the tiles (for example NW.c and Act.c), all of the
kind that a clip leaves at a tile's edge, and are not counted from tiles.
Removing the upper layers and clipping can only add latch-up markers (a
tie cut off at a tile's edge), never hide one, so the latch-up group is
clean on release 2.1's top.

The whole-die part ran as one process at one core and got through 45
rules in 4 h 18 min, so the other rules need the same split: tiles with
every layer, a halo of at least 50 um (the largest distance of those
rules), and markers counted only where they touch the tile's own region.
We stopped it to time CI alone on the machine. The top's extra rules
other than latch-up therefore still have no full result on release 2.1.
The script was seen to fail on a bad input: a P+ active 106 um inside
NWell from its only tie gives LU.a in its tile and exit status 2.

CI
--

CI now runs the requirements' checks on the derivative and compares
release 2.1's netlists with the sums above. ``.ci/run`` with an empty
``HOME`` in a fresh clone of ``6663433``, alone on the machine, ended
``15 passed, 0 failed, 837 s`` (13 min 58 s in all, 635% of a core on
average, 9.2 GB at most), within the aim of 20 minutes. The testbench's
sign-off step with mutants on the derivative's top, which runs beside the
other steps, is the longest. An earlier run of the same steps at
``aa36a1c``, with one DRC process beside it, took 1,066 s. In the fresh
clone the four release 2.1 netlists matched their sums and the self-check
failed on the changed netlist, as it must.

Not run or open
---------------

* The derivative's outline has not yet joined the locked limits, and its
  testbench is not locked again. Both come before its closure.
* The sector's capture of hit-map port A, the second rasterizer's place
  beside the first and the absence of a spine stage were judged from the
  timing reports and the picture, not by a check of their own.
* Placement before the tree's repair was 5.9% short of the period, and the
  first timing figure within it came at global route.
* The busiest-sector figures rest on the sector unit test, not on a
  top-level simulation (verification plan, Budget at two rasterizers).
* The kit's extra rules and main deck were not run on the derivative, and
  on release 2.1's top 242 rules of the maximal set have no result (above).
* ``make measure`` was not run on the derivative.
