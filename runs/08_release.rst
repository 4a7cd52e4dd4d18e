Release 1.0
===========

Release 1.0 is commit ``f851419``. We cloned it into an empty folder, with an
empty build folder, and ran ``make signoff`` there. That built both levels
from their sources to GDS, ECO stages included, ran the sign-off command on
``abe_sector`` and then on ``abe`` with ``--record``, and ran the project's
own checks and the hand-off set. It took 33 min 39 s of wall time on 15
cores (06:15 to 06:49 UTC), and make ended with exit status 0.

Both levels give SIGNOFF PASS::

    SIGNOFF PASS abe_sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS abe: 30 passed; not applicable: frozen, rebuilt, faults, record

At the top, the DRC reads the sector as a black box, because the sector
passed in the same run. The Metal1 pin shapes of the kit's SRAMs that were
off the 5 nm grid at run 05 are therefore not checked again, and the open
item for them was taken off the list after this run. The project's pin-grid
check still covers every other Metal1 pin shape::

    PASS  drc          3 of 3 items passed, 706 s
            note: black boxes, not checked inside: abe_sector (passed in .../signoff/abe_sector/report.json)
            note: nothing fails under the pending row abe:drc:rule/metal1_pin_Offgrid in signoff 1.6d: remove the row if its fault is mended

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``abe_sector``
     - ``abe``
   * - Setup slack, func, slow
     - +0.387 ns
     - +0.463 ns
   * - Hold slack, func, fast
     - +0.097 ns
     - +0.080 ns
   * - Setup slack, shift, slow
     - +43.245 ns
     - +14.723 ns
   * - Min period at the sectors' clock pins, slow
     - 
     - +0.270 ns
   * - Clock latency and skew (sign-off)
     - 1.38 ns, 0.31 ns
     - 2.16 ns, 0.24 ns
   * - Static IR drop
     - 0.061%
     - 0.047%
   * - Power, sustained workload
     - 13.70 mW
     - 64.65 mW, sectors included
   * - Placed cells (sign-off's count)
     - 20,785
     - 16,360 own
   * - Utilization
     - 60.9%
     - 89.9%, sectors counted as macros
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - Lines and branches covered
     - 99.3%, 97.6%
     - 99.5%, 98.1%
   * - Mutants, all and control
     - 86.7%, 75.0%
     - 86.7%, 85.0%

Flat timing over both levels (``make top-timing``) reads +0.561 ns setup and
+0.308 ns hold at the slow corner and +0.107 ns hold at the fast one, with an
insertion delay of 2.28 ns and a skew of 0.306 ns over every register. The
limits are 5.1 ns and 0.6 ns.

Own checks
----------

::

    flat timing: ok at slow
    flat timing: ok at fast
    rule report abe_sector: clock trunk 0, padding 0, reserved tracks 0, abstracts 0 violations, PASS
    rule report abe: clock trunk 0, padding 0, reserved tracks 0, abstracts 0 violations, PASS
    scan chains: PASS, abe_sector has 2 chains of 1643, 1644 flops, 3287 scan flops in all
    scan chains: PASS, abe has 9 chains of 2216, 2218, 2216, 2218, 2217, 2218, 2217, 2218, 67 flops, 17805 scan flops in all
    XPROP PASS: 9 result cycles and 24 acknowledge cycles, no unknown output
    reset assertion: PASS, 3290 register bits in 256 variables of abe_sector reset from rst_core_n, 1 unread temporaries left out, 0 problems
    PASS pin grid: all 3601593 Metal1 pin shapes outside the kit's macros are on the 5 nm grid
    handoff: 24 files in .../build/handoff, listed in .../build/handoff/MANIFEST.txt

The lint of both levels passed with no warning. The scan shift used the
final netlists of both levels, and the four-state run the RTL. After the
release, the four-state run was also made on the final netlists of both
levels (``make xprop-netlist``, added after the release, on netlists
identical to the release's by checksum)::

    XPROP PASS: 9 result cycles and 24 acknowledge cycles, no unknown output

Rule report excerpt
-------------------

The rule reports of both routed levels are in the hand-off set::

    Rule report for abe from 6_final.def
    Clock trunk layers: 0 violations
      983 clock nets, 265 trunk nets with 21176 shapes, 718 leaf nets
    Padding: 0 violations
      6401 padded cells checked
    Reserved tracks: 0 violations
      42780 Metal5 shapes checked, 0 Metal5 routing blockages not counted
    Reserved tracks in the abstracts: 0 violations

    Rule report for abe_sector from 6_final.def
    Clock trunk layers: 0 violations
      1478 clock nets, 365 trunk nets with 29409 shapes, 1113 leaf nets
    Padding: 0 violations
      6153 padded cells checked
    Reserved tracks: 0 violations
      20141 Metal5 shapes checked, 0 Metal5 routing blockages not counted

Hand-off set
------------

``build/handoff/MANIFEST.txt`` of the run, one file a line (level, kind,
corner or mode, start of the SHA-256, path)::

    abe gds - c8b004e410710f95 abe/abe.gds
    abe lef - 2b304ea967ada123 abe/abe.lef
    abe v - 81bb8deec5d7b5ce abe/abe.v
    abe lib slow 8a48b965c92819d0 abe/abe_slow.lib
    abe spef slow 15bcb32649ed30e0 abe/abe_slow.spef
    abe lib typ d8333f2993fec59f abe/abe_typ.lib
    abe spef typ d924c079c6f721e4 abe/abe_typ.spef
    abe lib fast 398afb404d9c0717 abe/abe_fast.lib
    abe spef fast ac071c5b92bd4e54 abe/abe_fast.spef
    abe sdc func 36b1219e9832f2e4 abe/abe_func.sdc
    abe sdc shift 11614e2f4ece8c7e abe/abe_shift.sdc
    abe txt rule_report 89342034ead3de60 abe/abe_rule_report.txt
    abe_sector gds - b13317e6bcbb493a abe_sector/abe_sector.gds
    abe_sector lef - f1cdeb3bef0c93b6 abe_sector/abe_sector.lef
    abe_sector v - 22e892e32bcad375 abe_sector/abe_sector.v
    abe_sector lib slow 4b4be18db5d33a74 abe_sector/abe_sector_slow.lib
    abe_sector spef slow f4d25b60d96a1ca4 abe_sector/abe_sector_slow.spef
    abe_sector lib typ dd0636a283bb41a4 abe_sector/abe_sector_typ.lib
    abe_sector spef typ 44066c63116502fb abe_sector/abe_sector_typ.spef
    abe_sector lib fast 450b98ca3ff8e25c abe_sector/abe_sector_fast.lib
    abe_sector spef fast d41447efda078eb5 abe_sector/abe_sector_fast.spef
    abe_sector sdc func 799ca2b6a4e51033 abe_sector/abe_sector_func.sdc
    abe_sector sdc shift 062f7e98f027fcff abe_sector/abe_sector_shift.sdc
    abe_sector txt rule_report 200fc0305e36d7d6 abe_sector/abe_sector_rule_report.txt

Layouts
-------

.. image:: top_release.png

.. image:: sector_release.png

Not run
-------

The kit's extra DRC rules and the density check were not run at either
level (``decks.extra_rules = false`` in a design of over 10,000 cells). The
stricter antenna deck of the kit was not run on the top's GDS. Hold at the
fast corner rests on the SRAMs' fast view, which is characterized at -55 C,
not -40 C.
