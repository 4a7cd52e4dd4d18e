Sign-off of the final commit
============================

After release 1.1 the top testbench gained the claim meetings of ``cases``
(verification plan, Claim bank bypass). The design, the flow and the ECO did
not change. We cloned commit ``a45d4f2`` into an empty folder, with an empty
build folder, and ran ``make signoff`` there, as for release 1.1. It took
35 min 39 s of wall time on 15 cores (09:35 to 10:11 UTC), beside a CI run
and two deck runs, and make ended with exit status 0::

    SIGNOFF PASS abe_sector-ties: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS abe-ties: 32 passed; not applicable: rebuilt, faults

Every figure of run record 09 came out the same: setup +0.387 ns and
+0.464 ns, hold +0.097 ns and +0.080 ns, placed cells 20,236 and 16,360,
coverage 99.3% and 97.6% (sector), 99.5% and 98.1% (top), mutants 90.0% and
80.0% (sector), 86.7% and 85.0% (top), power 13.70 mW and 64.65 mW. The
survivors are those that the verification plan argues (Mutants). Every own
check passed, with the same result lines as in run record 09.

CI from a fresh clone of the same commit, with an empty home folder, gave
``13 passed, 0 failed`` in 12 min 52 s of wall time.

Kit deck probes on release 1.1
------------------------------

The probes of run record 09 ran on release 1.0's GDS. We ran them again on
the GDS of release 1.1, whose layouts this run rebuilt unchanged (the DEF
files are equal byte for byte):

.. list-table::
   :header-rows: 1

   * - GDS
     - Deck
     - Time
     - Markers
   * - sector
     - main, extra rules, density, flat (``--mp=4``)
     - 57 min
     - 2,048 ``metal1_pin_Offgrid``, all inside the SRAMs, and the same 32
       density markers as before. None from the extra rules.
   * - top with its sectors
     - main, flat, no density, no extra rules (``--mp=4``)
     - 24 min
     - 8,192 ``metal1_pin_Offgrid``, all inside the 20 SRAMs' outlines
   * - top with its sectors
     - stricter antenna deck
     - 12 min
     - 0

Not checked
-----------

* The kit's extra rules on the top, and the density rules after fill.
* The reset bench's 190 register variables that never leave their reset
  value, and the ``test_mode`` bypass, as in run record 09.
