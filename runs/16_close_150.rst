Release 2.0 closed at 150 MHz
=============================

Release 1.2 measured at 150 MHz showed three misses at 6.666 ns: the claim
banks' forward loop in the sector (-0.145 ns), the core reset's path from
the top's synchronizer to the sectors' pins (-0.304 ns) and the sector's
min period at its clock pins (-0.232 ns), with the top's divider in
``u_finalize`` next (-0.285 ns). The SRAM read captures kept 0.41 ns. This
record gives the changes, the two runs that decided them, and the figures
before and after. Both runs built both levels in the working build on 15
cores, 8 threads a flow step, each to GDS in about 20 minutes, and were
judged by sign-off's timing checks under both grades' configurations, each
with its own output folder. No RTL changed, so no equivalence proof against
release 1.2's RTL was needed.

Changes
-------

* **The flow builds at 6.666 ns.** The constraints take ``clk_core``'s
  period from ``CORE_PERIOD_NS``. The make files set 6.666 ns for the flow,
  and each sign-off configuration's modes set their own.
* **``scan_en``'s setup is not repaired.** Both sign-off modes hold
  ``scan_en`` constant, and it changes only in test at the 50 ns shift
  period, while the flow timed it at the functional period. The flow mode of
  both SDCs now has a false path for its setup and keeps its hold. The
  sector's flow mode also holds ``test_mode`` low, as the top's did. Flat
  timing checks every path from ``scan_en`` and ``test_mode`` at the shift
  period (design review, P9).
* **The sector's reset tree gets 2.5 ns less of the period** (an input delay
  of 2.5 ns on ``rst_core_n`` in place of the buses' 2.0 ns), so that the
  top's reset path to the sectors' pins gets 0.5 ns more.
* **The sector's ECO repairs setup to 0.1 ns**, since the top reads the
  sector's min period about 0.09 ns under the sector's own slack.
* **``scan_in[8]`` gets a port buffer** in the top's scan stitching (run 2).

The likely causes in the job's list that were not acted on: the SRAM
read captures' clock gates were not moved, since those paths kept 0.41 ns;
the claim banks' equality flags were not registered early, since the flow at
6.666 ns met the forward loop with 0.34 ns to spare; and no register stage
was added to the core reset, since the budget split met it without a cycle.

Run 1
-----

The first four changes. The sector's repair at global route started at
-0.447 ns (release 1.2 at 6.666 ns: -0.870 ns) and ended at +0.111 ns. At the
top, the tree step's repair found one endpoint short, ``u_sector1/rst_core_n``
at -0.034 ns, and global route started at +0.552 ns with nothing to repair
(release 1.2 at 6.666 ns: +0.132 ns, worst endpoint ``u_sector1/scan_en``).
The ECO stages read::

  sector  before   setup 0.137 ns, hold 0.076 ns, 19012 cells without fill
          round 1  setup 0.270 ns, hold 0.076 ns, 19012 cells without fill
  ties    after    setup 0.270 ns, hold 0.076 ns, 18463 cells without fill
  top     before   setup 0.603 ns, hold 0.057 ns, 15493 cells without fill

Sign-off's timing passed every slack item at both levels and both grades.
At the top one electrical item failed in both::

  FAIL  electrical   18 of 19 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[8]

``scan_in[8]`` reads nothing in the RTL, so the flow's port buffering gave
it none, and the scan stitching hangs chain 8 on the port. At release 1.2 a
setup-repair buffer stood on that net by chance; at 150 MHz with no
repair there, the port met the first flop's scan input.

Run 2
-----

The top's scan stitching now places a buffer of its own at ``scan_in[8]``.
Only the top was built again::

  top     before   setup 0.576 ns, hold 0.023 ns, 15398 cells without fill
          met, but under the margins (0.05, 0.03 ns)

Sign-off's timing then passed every item at both levels and both grades.
The whole sector sign-off at both grades passed every check but the record
(whose figures were release 1.2's), and the top's goals passed at 140 MHz.
The record run (``make signoff-record`` of ``f8d4e45`` in a clean clone)
rebuilt both layouts equal, DEF for DEF, to run 2's.

Before and after
----------------

Sign-off's figures at the slow corner for setup and the fast corner for
hold, flat timing on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 at 6.666 ns
     - Release 2.0 at 6.666 ns
     - Release 2.0 at 7.142 ns
   * - Sector setup
     - -0.145 ns
     - +0.339 ns
     - +0.815 ns
   * - Sector hold
     - +0.071 ns
     - +0.074 ns
     - +0.074 ns
   * - Top setup
     - -0.304 ns
     - +0.656 ns
     - +1.132 ns
   * - Top hold
     - +0.048 ns
     - +0.061 ns
     - +0.061 ns
   * - Sector min period at its pins
     - -0.232 ns
     - +0.270 ns (view 6.396 ns)
     - +0.746 ns
   * - Flat setup (slow), hold (fast)
     - -0.285 ns, not timed
     - +0.340 ns, +0.061 ns
     - +0.816 ns, +0.061 ns
   * - Flat insertion, skew
     - 2.735 ns, 0.418 ns
     - 2.478 ns, 0.396 ns
     - 
   * - Placed cells, sector and top
     - 18,721 and 15,623
     - 18,458 and 15,395
     - 
   * - Power, sector and design
     - 7.89 and 41.19 mW at 140 MHz
     - 8.85 mW a sector
     - 8.26 and 42.62 mW

Setup-repair cells at global route by class (run 1's build), against
release 1.2 rebuilt at 6.666 ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Sector, 1.2 at 6.666 ns
     - Sector, 2.0
     - Top, 1.2 at 6.666 ns
     - Top, 2.0
   * - ``scan_en`` (tree floor)
     - 546 (483)
     - 542 (483)
     - 837 (673)
     - 759 (673)
   * - Core reset (tree floor)
     - 540 (472)
     - 569 (472)
     - 761 (669)
     - 695 (669)
   * - Claim-bank forward loop
     - 483
     - 321
     - \-
     - \-
   * - All
     - 2,895
     - 2,652
     - 2,749
     - 2,798

The sector's tighter reset budget costs about 30 cells on its reset tree and
the scan enable's trees are at most 86 cells above the fanout floor. The
power at 140 MHz rose by 4.7% in the sector and 3.5% for the design, inside
the goals of release 1.2 plus 5% (8.3 and 43.3 mW). Most of it is drive
strength: the tree step's repair at the top resized 2,560 cells for the
shorter period, and the sector's cells cover 0.6% more area with 263 fewer
cells.

Not checked here
----------------

Run 1 and run 2 were judged by sign-off's timing checks and, for the sector
and the top's goals, by whole runs; DRC, LVS and the other checks of the
top, and the own checks, were left to the record and release runs.
