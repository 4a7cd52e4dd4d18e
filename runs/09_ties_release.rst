Tie sharing ECO and release 1.1
===============================

Release 1.1 is commit ``d34f460``: the design of release 1.0 with the tie
sharing ECO on the sector. We cloned it into an empty folder, with an empty
build folder, and ran ``make signoff`` there. That rebuilt the released
databases of both levels from their sources, applied the ECO, ran the
sign-off command with the release bars (``--release``) on ``abe_sector-ties``
and then on ``abe-ties``, and reran the project's own checks on the ECO's
databases. It took 31 min 31 s (08:40 to 09:12 UTC) of wall time on 15 cores, and make ended with
exit status 0::

    SIGNOFF PASS abe_sector-ties: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS abe-ties: 32 passed; not applicable: rebuilt, faults

Release 1.0 was signed off without the release bars, and its commit still
listed a pending row under which nothing failed (run record 08). Release 1.1
has nothing pending and passes the bars.

Cause
-----

A read of release 1.0 against its targets and the hand-off list found these
faults. Each was fixed at its cause.

* The flow gave every tied SRAM pin a tie cell of its own, 670 in a sector.
  The specification asked for what is not needed to be recovered.
* The top's LEF abstract had supply pin shapes on Metal5 (102 a net) and
  Metal1 (254 a net), the rail and strap ends on the west edge, besides
  TopMetal2.
* Channel widths were not measured on the final layouts.
* The reset check covered only the sector's RTL.
* Two of the three unit tests failed and no target ran them. The bank test
  lost its stimulus to a simulator fault with one rasterizer, and the top
  smoke test expected the SLOT value of two rasterizers.
* Nine sector mutants survived without an argument.

Fix
---

* The tie sharing ECO (ECOs after release, Tie sharing) regroups the tied
  data and control pins of each SRAM in groups of up to eight within 40 um
  and removes the other tie cells. Its first run also shared the tied BIST
  clock pins, and sign-off's ``[frozen]`` check failed on the released clock
  tree::

      FAIL  frozen       3 of 4 items passed, 85 s
              fail clock_tree: 4 changes: u_bank0.u_memory (was on u_bank0.u_memory_49.L_LO ..., is on u_bank0.u_memory_83.L_LO ...), ...

  Those pins are clock pins in the SRAM's Liberty, so they keep their own
  tie cells now. The ECO's report in the release run::

      before setup 0.270 ns, hold 0.079 ns, 20790 cells without fill
      ties: 10 groups of SRAM pins, 549 pins moved to a shared tie cell, 549 tie cells removed
      antenna violations after routing: 0
      after  setup 0.271 ns, hold 0.079 ns, 20241 cells without fill

  Sign-off's ``[frozen]`` check then held the sector to its released
  database (4 of 4 items passed: logic, pins, outline, clock tree), with
  549 cells removed, none added, moved or resized, and 652 nets rerouted.
  The top's check held its final layout to the released netlist (4 of 4).

* The released flow's own ECO stage reported, as in release 1.0::

      sector:  before   setup 0.270 ns, hold 0.079 ns, setup TNS 0.000 ns, 20790 cells without fill
      top:     before   setup 0.276 ns, hold 0.076 ns, setup TNS 0.000 ns, 16364 cells without fill
      top:     clock cells: 1 moved clear of the Metal4 straps
      top:     moved    setup 0.276 ns, hold 0.076 ns, setup TNS 0.000 ns, 16364 cells without fill

  These slacks are the flow's own, on one extraction scaled as sign-off
  scales it. The sector's repair rounds did not run, since nothing failed.

* The abstract keeps the supply pins on the top supply layer and moves the
  other pin shapes to the obstructions of their layers. The sector's
  abstract is unchanged byte for byte. The abstract check now fails on a
  supply pin below TopMetal, and did so on release 1.0's top abstract::

      FAIL supply pins: not on one top supply layer: {'VDD': ['Metal1', 'Metal5', 'TopMetal2'], 'VSS': ['Metal1', 'Metal5', 'TopMetal2']}

* ``make channels`` measures the gaps between facing blocks on the final
  layouts (Channels below).
* ``make reset-assert`` and ``make reset-assert-netlist`` check every
  register of both levels, on the RTL and on the final netlists.
* The unit tests are mended and run by ``make unit-tests``, in CI too.
* The deadline run gained overrun, deadline-edge and one-pixel-past events,
  which catch sector mutants 27 and 90. Every other survivor is argued in
  the verification plan (Mutants).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 sector
     - Release 1.1 sector
     - Release 1.0 top
     - Release 1.1 top
   * - Setup slack, func, slow
     - +0.387 ns
     - +0.387 ns
     - +0.463 ns
     - +0.464 ns
   * - Hold slack, func, fast
     - +0.097 ns
     - +0.097 ns
     - +0.080 ns
     - +0.080 ns
   * - Setup slack, shift, slow
     - +43.245 ns
     - +43.246 ns
     - +14.723 ns
     - +14.724 ns
   * - Min period at the sectors' clock pins, slow
     - view 6.872 ns
     - view 6.871 ns
     - +0.270 ns
     - +0.271 ns
   * - Worst register-to-register path, slow
     - +0.387 ns, ``memory_address[3]`` to ``memory_data[31]`` of bank pair 0
     - the same
     - 
     - 
   * - Clock latency and skew (sign-off)
     - 1.38 ns, 0.31 ns
     - 1.38 ns, 0.31 ns
     - 2.16 ns, 0.24 ns
     - 2.16 ns, 0.24 ns
   * - Static IR drop
     - 0.061%
     - 0.062%
     - 0.047%
     - 0.047%
   * - Power, sustained workload
     - 13.70 mW
     - 13.70 mW
     - 64.65 mW
     - 64.65 mW
   * - Placed cells (sign-off's count)
     - 20,785
     - 20,236
     - 16,360 own
     - 16,360 own
   * - Cells of the whole design (``make cell-breakdown``)
     - 
     - 
     - 99,524
     - 97,328
   * - Utilization
     - 60.9%
     - 60.5%
     - 89.9%
     - 89.9%
   * - Wire length
     - 1,353,678 um
     - 1,347,128 um
     - 1,342,210 um
     - 1,342,210 um
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Lines and branches covered
     - 99.3%, 97.6%
     - 99.3%, 97.6%
     - 99.5%, 98.1%
     - 99.5%, 98.1%
   * - Mutants, all and control
     - 86.7%, 75.0%
     - 90.0%, 80.0%
     - 86.7%, 85.0%
     - 86.7%, 85.0%

Flat timing over both levels reads +0.561 ns setup and +0.310 ns hold at the
slow corner and +0.107 ns hold at the fast one, with an insertion delay of
2.28 ns and a skew of 0.306 ns over every register. Release 1.0 read the
same but +0.308 ns of hold at the slow corner. The
worst register-to-register path of the sector and the view's min period are
those of run record 07, after its fix. The recovery of ``rst_core_n`` in the
sector has +0.492 ns of slack at the slow corner.

Own checks
----------

::

    unit test bank: PASS
    unit test sector: PASS
    unit test top_smoke: PASS
    flat timing: ok at slow
    flat timing: ok at fast
    rule report abe_sector: clock trunk 0, padding 0, reserved tracks 0, abstracts 0 violations, PASS
    rule report abe: clock trunk 0, padding 0, reserved tracks 0, abstracts 0 violations, PASS
    channels: abe_sector 15 gaps, 0 failed
    channels: abe 12 gaps, 0 failed
    20241  placed cells without fill
    16364  placed cells without fill
    scan chains: PASS, abe_sector has 2 chains of 1643, 1644 flops, 3287 scan flops in all
    SCAN SHIFT PASS: 2 chains, the pattern arrived intact after exactly each chain's length
    scan chains: PASS, abe has 9 chains of 2216, 2218, 2216, 2218, 2217, 2218, 2217, 2218, 67 flops, 17805 scan flops in all
    SCAN SHIFT PASS: 9 chains, the pattern arrived intact after exactly each chain's length
    XPROP PASS: 9 result cycles and 24 acknowledge cycles, no unknown output          (RTL)
    XPROP PASS: 9 result cycles and 24 acknowledge cycles, no unknown output          (final netlists)
    RESET ASSERT PASS: 3290 register bits, 4173 away from reset over 4 trials, all cleared at once
    RESET ASSERT PASS: 17844 register bits, 95279 away from reset over 36 trials (12 rst_core_n, 12 rst_cfg_n, 12 both), all cleared at once, none changed without its reset
    RESET ASSERT PASS: 3287 register bits, 4173 away from reset over 4 trials, all cleared at once          (sector netlist)
    RESET ASSERT PASS: 17805 register bits, 95263 away from reset over 36 trials (12 rst_core_n, 12 rst_cfg_n, 12 both), all cleared at once, none changed without its reset          (top netlist)
    PASS pin grid: all 3605201 Metal1 pin shapes outside the kit's macros are on the 5 nm grid
    handoff: 24 files in .../build/handoff, listed in .../build/handoff/MANIFEST.txt

The lint of both levels passed with no warning. CI from a fresh clone with
an empty home folder gave ``13 passed, 0 failed`` in 12 min 52 s at the same
commit.

Sign-off report excerpt
-----------------------

::

    abe_sector-ties:
    PASS  frozen       4 of 4 items passed, 79 s
    PASS  lvs          11 of 11 items passed, 294 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 336 s
    PASS  record       18 of 18 items passed, 0 s
    abe-ties:
    PASS  frozen       4 of 4 items passed, 17 s
    PASS  lvs          10 of 10 items passed, 327 s
            note: black boxes, not checked inside: abe_sector (passed in build/signoff/abe_sector-ties/report.json)
    PASS  drc          3 of 3 items passed, 466 s
            note: black boxes, not checked inside: abe_sector (passed in build/signoff/abe_sector-ties/report.json)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

The rule reports of both levels, written into the hand-off set, read as at
release 1.0::

    Rule report for abe from 6_final.def
    Clock trunk layers: 0 violations
      983 clock nets, 265 trunk nets with 21176 shapes, 718 leaf nets
    Rule report for abe_sector from 6_final.def
    Clock trunk layers: 0 violations
      1478 clock nets, 365 trunk nets with 29409 shapes, 1113 leaf nets

Pictures
--------

The final layouts of release 1.1, drawn from their GDS (``make pictures``
with the ECO's databases):

.. image:: top_release_1_1.png

.. image:: sector_release_1_1.png

Channels
--------

``make channels`` on the final layouts. At the top every gap between the
sectors and the die's edge is a channel within the 30 um limit, and the
spine is a placement region (52% of its area in cells). Inside the sector
the gaps between SRAMs are figures. The locked outline leaves 157.9 um of
the outer row free beside its three banks, so at least one gap there must be
wider than 30 um. The street between the rows holds 42% to 65% cells.

::

    u_bank0.u_memory         west  of u_hit_memory.u_memory       20.53 um wide,   118.78 um long, cells  54.4%  figure
    u_bank0.u_memory         east  of die edge                   218.64 um wide,   118.78 um long, cells  21.9%  figure
    u_bank0.u_memory         south of die edge                   470.90 um wide,   416.64 um long, cells  44.8%  figure
    u_bank0.u_memory         north of u_bank2.u_memory           102.06 um wide,    99.84 um long, cells  64.6%  figure
    u_bank1.u_memory         west  of die edge                     0.96 um wide,   118.78 um long, cells   0.0%  figure
    u_bank1.u_memory         east  of u_bank2.u_memory            40.32 um wide,   118.78 um long, cells  13.3%  figure
    u_bank1.u_memory         south of u_hit_memory.u_memory      102.06 um wide,   366.24 um long, cells  42.1%  figure
    u_bank1.u_memory         north of die edge                     2.18 um wide,   416.64 um long, cells   0.0%  figure
    u_bank2.u_memory         east  of u_bank3.u_memory            40.32 um wide,   118.78 um long, cells  22.6%  figure
    u_bank2.u_memory         north of die edge                     2.18 um wide,   416.64 um long, cells   0.0%  figure
    u_bank3.u_memory         east  of die edge                    78.48 um wide,   118.78 um long, cells   0.9%  figure
    u_bank3.u_memory         south of u_bank0.u_memory           102.06 um wide,   276.48 um long, cells  59.1%  figure
    u_bank3.u_memory         north of die edge                     2.18 um wide,   416.64 um long, cells   0.0%  figure
    u_hit_memory.u_memory    west  of die edge                    51.36 um wide,   136.97 um long, cells   2.1%  figure
    u_hit_memory.u_memory    south of die edge                   452.71 um wide,   702.83 um long, cells  47.5%  figure
    abe_sector 15 gaps, 0 failed
    u_sector0                west  of die edge                    20.16 um wide,   812.70 um long, cells   0.1%  channel
    u_sector0                east  of u_sector1                   30.00 um wide,   812.70 um long, cells   6.0%  channel
    u_sector0                south of die edge                    18.90 um wide,  1410.00 um long, cells   0.8%  channel
    u_sector0                north of u_sector2                  264.60 um wide,  1410.00 um long, cells  52.1%  placement region
    u_sector1                east  of die edge                    19.84 um wide,   812.70 um long, cells   0.1%  channel
    u_sector1                south of die edge                    18.90 um wide,  1410.00 um long, cells   0.3%  channel
    u_sector1                north of u_sector3                  264.60 um wide,  1410.00 um long, cells  52.5%  placement region
    u_sector2                west  of die edge                    20.16 um wide,   812.70 um long, cells   0.0%  channel
    u_sector2                east  of u_sector3                   30.00 um wide,   812.70 um long, cells   0.1%  channel
    u_sector2                north of die edge                    18.90 um wide,  1410.00 um long, cells   0.0%  channel
    u_sector3                east  of die edge                    19.84 um wide,   812.70 um long, cells   0.0%  channel
    u_sector3                north of die edge                    18.90 um wide,  1410.00 um long, cells   0.0%  channel
    abe 12 gaps, 0 failed

Kit deck probes
---------------

Sign-off's DRC reads the kit's SRAMs and the signed-off sector as black
boxes, and the release bars leave the kit's extra rules out. We ran the
kit's own deck script and the stricter antenna deck of the sign-off notes
once on the hand-off GDS, by hand, with these results:

.. list-table::
   :header-rows: 1

   * - GDS
     - Deck
     - Time
     - Markers
   * - sector, release 1.0
     - main, extra rules, density, flat
     - 57 min
     - 2,048 ``metal1_pin_Offgrid``, every one inside an SRAM's outline. 32
       density markers (AFil.g, M1.j to M5.j, M2Fil.h to M5Fil.h, TM1.c,
       TM2.c), since the block carries no fill. None from the extra rules.
   * - top with its sectors, release 1.0
     - main, flat, no density, no extra rules
     - 35 min
     - 8,192 ``metal1_pin_Offgrid``, every one inside one of the 20 SRAMs'
       outlines
   * - top with its sectors, release 1.0
     - stricter antenna deck
     - 12 min
     - 0
   * - top with its sectors, release 1.1 layouts
     - stricter antenna deck
     - 12 min
     - 0

The commands were the kit's ``run_drc.py --mp=4`` (sector) and
``--mp=2 --disable_extra_rules --no_density`` (top), and for the antenna deck
the command given in the sign-off notes for IHP. Fill is left to the chip,
which must add it and pass the density rules. The extra rules were not run
on the top.

Not checked
-----------

* The kit's extra rules on the top, and the density rules after fill.
* The claim bank's bypass was reached by the bank unit test, but not by the
  sector or top testbench with one rasterizer. The bench reaches it since
  run record 10.
* The reset bench never saw about 190 of the top's 1,190 register variables
  away from their reset value. They are held by the structural check only,
  as is the ``test_mode`` bypass of the reset synchronizers.
