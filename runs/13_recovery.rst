Power and area recovery, release 1.2
====================================

Run record 12 showed where release 1.1's power and cells go. This record
gives the changes that followed from it, the runs that failed on the way,
the attempts on the placed-cell targets, and the figures of the deciding
run, ``make signoff-record`` of ``932e2d8`` on 15 cores.

Changes
-------

* **Clock gates on the flag groups.** The hit map's 256 written flags and
  each claim bank's 256 first-touch flags load in at most 0.05% of the
  workload's cycles a bit, but took 3.69 mW of the sector's 13.70 mW on the
  free-running clock. Each group now stands in eight blocks of 32 behind an
  ``abe_clock_gate``, block {buffer, row[5:4]} in the hit map and address
  [7:5] in a claim bank, so that one cycle's load opens one or two blocks
  (the specification, Clocks, scan and power). The gates also open from a
  core reset to the first edge after it. 24 gates and three registers were
  added to a sector.
* **Leaf clusters of up to 300 um at both levels**, in place of 50 um in the
  sector and no bound at the top. A bank column with its street is 300 um
  wide, and the leaves now fill towards the fanout limit of 8.
* **Hold in the sector repaired to 0.05 ns** in the flow, as its ECO stage
  does. Sign-off had read 0.097 ns from the flow's margin of 0.1 ns.
* **Repair at global route stops 0.3 ns short of the period in the
  sector.** The estimate there read the claim banks' worst path 1.73 ns
  short, where the extracted sector met it with 0.24 ns to spare.
* **Diodes at the top only where a pin needs one.** Release 1.1 placed a
  diode beside every sector pin and every gate that a sector output drives
  (654 of its 680). The router's own antenna check leaves out the metal that
  the sector's abstract states inside its pins, so an open tool's check now
  lists the pins over a ratio after the top's ECO, and
  ``flow/top/antenna_eco.tcl`` adds a diode beside each and routes those
  nets again.
* **The ECO stage** also repairs pins over the capacitance or slew limits,
  repairs hold only under its margin, keeps 0.03 ns of hold at the top, and
  leaves out the setup of ``scan_en`` at the functional period at the top,
  which sign-off times only in the shift mode.

Runs that failed
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What failed
     - Cause and fix
   * - Recovery build, first sign-off
     - ``6a1d042``
     - sector ``electrical``: ``rebuffer4730`` drove 319 fF against 300 fF
     - A router detour on a scan net after the flow's repairs. The ECO
       stage now repairs pins over the capacitance or slew limits
       (``ae5ff81``).
   * - Recovery build, second sign-off
     - ``10772e4``
     - sector ``goals`` (18,608 placed cells); top ``antenna`` (3 nets at
       sector pins, ratios 228 to 316) and ``gatesim`` (first event of
       every test wrong in the runs from the third random start)
     - Antennas: the diode stage above (``e0acd28``). Gate-level runs: the
       top's runs simulate the sectors as RTL. A register whose reset is
       low from the first instant changes in simulation only at a clock
       edge, and a closed gate gave the flags none, so they kept their
       random start. The gates now open during the reset (``c076c98``).
   * - Release flow, first record run
     - ``c4fa1f2``
     - sector ``slack``: setup -0.700 ns (claim bank, ``memory_address`` to
       ``memory_data``) and recovery -0.131 ns on ``rst_core_n``; stopped
       after the sector's sign-off
     - The reset tree in the 24 gate enables. The reset's own register in
       each unit now gives that term (``ab1e153``).
   * - Release flow, second record run
     - ``ab1e153``
     - passed the sector's timing with 19,363 placed cells; stopped to take
       the change at global route
     - Global route's repair, above (``06ba794``).
   * - Release flow, third record run
     - ``06ba794``
     - top ``slack``: setup -0.044 ns from ``u_core_reset.second_stage`` to
       ``u_sector1/rst_core_n``. The sector passed with 18,721 cells, and
       the top's ``gatesim`` (24 of 24) and ``antenna`` passed
     - The top's ECO chased ``scan_en`` at the functional period (-0.174
       ns) for three rounds, padded hold from 0.048 to 0.099 ns with about
       400 cells, and left the reset's path. The ECO change above
       (``932e2d8``): the same routed top then closed in one round with 24
       cells.

Results
-------

The deciding run is ``make signoff-record`` of ``932e2d8``, which rebuilt
both levels with the changes above and gave SIGNOFF PASS at both levels::

    SIGNOFF PASS abe_sector-ties: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS abe-ties: 31 passed; not applicable: rebuilt, faults, record

Its figures are in ``runs/signoff.csv`` (``1b66e89``). It took 86 min of
wall time beside other runs, and make ended with exit status 2: the
recovery's goals at the sector and the design's cells were open as listed,
but the top's goals run stopped with an error on three locked goals that
read the bench's figures, which that run did not measure. With the bench
added to the goals runs (``44cf68b``), the top's goals run on the same build
gave power met (41.19 mW) and the placed cells open (15,623). The release run of
release 1.2, from a clean checkout with the release bars, is run record 14.
Release 1.1's figures are run record 12's.

.. list-table:: Power of the sustained workload by group, typical corner (mW)
   :header-rows: 1

   * - Group
     - Sector, 1.1
     - Sector, 1.2
     - Top's own, 1.1
     - Top's own, 1.2
   * - Clock buffers and inverters
     - 4.916
     - 2.746
     - 3.502
     - 3.313
   * - Clock gates
     - 0.158
     - 0.208
     - 0.049
     - 0.048
   * - Register clock pins
     - 7.229
     - 3.572
     - 5.779
     - 5.777
   * - Register data
     - 0.611
     - 0.629
     - 0.325
     - 0.320
   * - Combinational logic and repair buffers
     - 0.632
     - 0.580
     - 0.191
     - 0.180
   * - SRAMs
     - 0.155
     - 0.155
     - 
     - 
   * - Total
     - 13.701
     - 7.889
     - 9.846
     - 9.638

The whole design takes 9.638 + 4 x 7.889 = 41.19 mW (sign-off's
``power_mw`` at the top), against 64.65 mW, 36% less. The sector takes 42%
less. Of a sector's 3,290 registers, 391 are now on the free clock, with
1.98 mW at their clock pins, against 1,156 and 5.65 mW. The 24 new gates open
in 0.43 to 1.0% of the workload's cycles. The top was not changed in its
logic, and its ungated registers still take about 5.7 mW.

.. list-table:: Placed cells by cause (``make cell-breakdown``, tie sharing applied)
   :header-rows: 1

   * - Cause
     - Sector, 1.1
     - Sector, 1.2
     - Top, 1.1
     - Top, 1.2
   * - Registers and clock gates
     - 3,348
     - 3,375
     - 4,680
     - 4,680
   * - Synthesized logic
     - 10,364
     - 10,116
     - 5,894
     - 6,045
   * - Setup repair
     - 3,223
     - 3,179
     - 3,075
     - 3,121
   * - Clock tree
     - 1,416
     - 665
     - 954
     - 808
   * - Design repair
     - 1,010
     - 464
     - 502
     - 497
   * - Hold buffers
     - 584
     - 635
     - 345
     - 175
   * - Antenna diodes
     - 10
     - 2
     - 680
     - 72
   * - Port buffers, ties, scan-out buffers, macros
     - 286
     - 290
     - 234
     - 229
   * - Placed cells
     - 20,241
     - 18,726
     - 16,364
     - 15,627

The design has 4 x 18,726 + 15,627 = 90,531 placed cells, against 97,328,
7% fewer. Sign-off counts 18,721 and 15,623, leaving out a few cells that
the breakdown counts (``placed_cells``).

.. list-table:: Timing and clocks, slow corner unless stated
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Sector setup, hold (fast)
     - +0.387, +0.097 ns
     - +0.331, +0.071 ns
   * - Top setup, hold (fast)
     - +0.464, +0.080 ns
     - +0.172, +0.048 ns
   * - Min period at the sectors' clock pins
     - +0.271 ns
     - +0.244 ns
   * - Flat timing over both levels, setup and hold (fast)
     - +0.561, +0.107 ns
     - +0.208, +0.082 ns
   * - Clock insertion delay and skew, flat, every register
     - 2.28, 0.306 ns
     - 2.555, 0.349 ns
   * - Sector alone, clock latency and skew
     - 1.38, 0.31 ns
     - 1.51, 0.323 ns
   * - Sector clock tree: buffers, leaves, sinks a leaf
     - 1,416, 1,113, 2.96
     - 665, 506, 6.51
   * - Top clock tree: buffers, leaves, sinks a leaf
     - 958, 722, 6.46
     - 814, 612, 7.62
   * - Static IR drop, sector and top
     - 0.062%, 0.047%
     - 0.068%, 0.051%
   * - Coverage, lines and branches (sector; top)
     - 99.3, 97.6%; 99.5, 98.1%
     - 99.3, 97.6%; 99.5, 98.1%
   * - Mutants, all and control (sector; top)
     - 90.0, 80.0%; 86.7, 85.0%
     - 90.0, 80.0%; 86.7, 80.0%

The top's worst setup path is now the core reset's path to a sector pin,
which the ECO took from -0.124 to +0.108 ns in the flow's view. The top's
own checks passed in this run: flat timing at both corners, both rule
reports, channels (15 gaps in the sector and 12 at the top, none failed),
scan shift through both sector chains (1,645 flops each) and all nine top
chains (2,218 or 2,219 flops, and 67), the four-state runs and the reset
checks on the RTL and the final netlists, the unit tests and the lint.

The proof against release 1.1's RTL (``equiv-released``) found the placed
sector equivalent, from a core reset of two cycles, with ``scan_en`` at 0
and the registers unpaired (the checker's line is in ``tools/README.rst``),
and its self-check found the gate enable without its clear not equivalent.
The kit's stricter antenna deck (a copy of its antenna rules that does not
let a driver joined only on a higher metal count) found no marker in the
merged top of this run, in 22 min, and none in the top of the second
recovery sign-off, whose three nets sign-off had failed. It was run by hand
and is not part of ``make signoff``.

.. image:: top_release_1_2.png

.. image:: sector_release_1_2.png

The routed top with its four sectors and the routed sector of this run,
drawn from the merged GDS by ``make pictures``.

Placed-cell targets
-------------------

The recovery's goals are at most 18,200 cells a sector, 14,700 for the
top's own and 87,500 in all. Power met its goals (7.89 against 11.6 mW, and
41.19 against 55.0 mW). The cells did not:

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Best
     - Where
   * - Sector
     - 18,200
     - 18,608 (a design without the gates' reset term, which failed the
       top's gate-level runs); 18,726 released
     - second recovery sign-off; this run
   * - Top's own
     - 14,700
     - 15,627
     - this run
   * - Design
     - 87,500
     - 90,531
     - this run

Attempts, each judged at global route on the sector unless stated, with
the cells counted before the tie sharing (release 1.1's settings gave
20,609). They were given on make's command line before ``6a1d042``; their
logs were on a machine that was lost, so only the figures noted then stand
here.

#. Leaf cluster diameter: 150 um gave 19,203 cells, 300 um 19,048 (the tree
   from 1,486 to 689 buffers, 124 ps of skew at the tree) and 500 um 19,013.
   300 um was kept, the width of a bank column.
#. No buffers on the input ports: 19,276, because hold buffers rose from
   570 to 943. Not kept.
#. Useful skew in the tree builder up to 0.3 ns: 18,921, but the skew over
   the registers reached about 0.59 ns against the limit of 0.6 ns. 0.15
   and 0.2 ns gained nothing. Not kept.
#. The SRAMs clocked earlier, to relieve the hold buffers at their inputs:
   19,886. Not kept.
#. Placement without timing, or with its repairs discarded: 19,732 and
   19,520. Not kept.
#. Synthesis at a higher effort gained nothing, and an own buffer tree for
   ``rst_core_n`` (470 buffers against 560) was undone by the later repairs.
   Neither was kept.
#. Hold in the flow to 0.05 ns (kept, a small gain), and global route's
   repair margin (this run's sector build): -0.3 ns saved 637 cells with the
   same routed slack of +0.239 ns, and -0.8 ns another 80 cells but left
   -0.588 ns for the ECO to repair. -0.3 ns was kept.
#. At the top: the diodes only where needed (608 fewer), clusters of 300
   um, and the ECO kept to the paths that sign-off times (about 410 fewer).
   A buffer of its own for each sector's ``scan_en`` gained nothing, since
   the ECO then added 135 cells.

What limits them is the part of each count that these settings do not
reach. The sector's ``rst_core_n`` and ``scan_en`` each drive 3,290
registers, so with 8 sinks a driver they need at least 938 buffers between
them, and the top's two nets over 4,657 registers at least 1,330. The hold
buffers of the sector sit mostly at the SRAMs' data and mask inputs, whose
hold at the fast corner (0.33 ns) exceeds a register's clock-to-output
(0.16 ns). The sector's count also moved by up to 755 cells between builds
with the same settings and nearly equal RTL (18,608 at ``10772e4``, 19,148
with the reset in the enables, 19,363 with the reset's register, before the
change at global route), as setup repair of the claim banks' ``memory_address`` to
``memory_data`` path, 1.4 to 1.9 ns short before repair, lands differently.
The three misses stand in ``signoff/pending`` with these figures.

Not checked
-----------

* The cell-count attempts before ``6a1d042`` were not rerun on the
  released flow, and their logs are lost.
* ``test_mode`` holds every gate open in capture, so the new enables are
  not tested by scan patterns (design review, G3). No test patterns are
  generated.
* ``runs/signoff.csv`` still holds rows under ``abe_sector-recovery`` and
  ``abe-recovery`` from the second recovery sign-off (``10772e4``). The
  recovery's configurations now run only their goals and write no record.
