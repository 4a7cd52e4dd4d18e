Release 2.1
===========

Release 2.1 is release 2.0's design with the capture ECO of run record 18:
the clock gates' test enable is ``scan_en`` alone, as a metal-only change on
release 2.0's routed databases after tie sharing. We cloned ``20fb03b`` into
an empty folder beside the project's lock, with an empty build folder, and
ran ``make signoff`` there once. That rebuilt both levels of release 2.0
from their sources to GDS at 6.666 ns, applied the tie sharing, applied the
RTL patch to a copy of ``rtl/`` and synthesized it again, ran the capture
ECO at both levels, ran the sign-off command with the release bars
(``--release``) on the four ``-capture`` configurations, two at a time with
each top after its sector, and then the project's own checks. It ended with
exit status 0 after 98 min 10 s (16:46:18 to 18:24:28 UTC, 5,890 s) of wall
time on 15 cores. Nothing else ran beside it but the kit's extra rules on
the record run's GDS, one thread each for most of the run. The machine was
shut down before their results were recorded, and run record 20 repeats
them on a rebuild of the same layouts. The closing lines of the four
sign-offs::

    SIGNOFF PASS abe_sector_150-capture: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS abe_sector-capture: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS abe-capture: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS abe_150-capture: 32 passed; not applicable: rebuilt, faults

The clone stood beside the lock, so ``lock`` compared it and passed in all
four. ``record`` compared every main figure with ``runs/signoff.csv`` (run
record 18) and passed, 18 of 18 items at each sector and 21 of 21 at each
top. ``frozen`` passed 15 of 15 items in each, against release 2.0's
databases of the same run, and ``goals`` passed at all four (5 and 7 items
at the sectors, 9 and 11 at the tops, the zero-cell goals among them). The make target's last line was ``make signoff: every step passed``.

Layouts
-------

The final DEF files of the ECO at both levels are equal byte for byte to
those of the record run (run record 18), and the tie-sharing DEF files under
them to release 2.0's (run record 17). The final GDS files differ from the
record run's only in the dates of the library and cell headers: a record by
record comparison that leaves out those dates finds 3,325,739 records equal
at the sector and 6,410,604 at the top. The layout picture drawn from this
run's merged top GDS by ``flow/common/gds_picture.py`` is equal byte for
byte to run record 18's ``top_release_2_1.png`` and is now
``doc/layout.png``. The hand-off set (``make handoff``, 26 files) holds the
ECO's GDS at both levels (same SHA-256 as the final GDS).

The ECO's pin moves and wiring, as the run printed them::

    capture ECO: 1 pin move(s)
      _11694_/A: test_mode -> net1002
      test_mode: wiring removed: 3 Metal2, 1 Via1
      net1002: wiring added: 2 Metal2, 1 Metal2 patch, 1 Metal3, 1 Via1, 2 Via2; removed: none
      nets rerouted: 2 (net1002 test_mode)
    capture ECO: PASS, Metal4 and above unchanged on the changed nets
    capture ECO: 1 pin move(s)
      _07061_/B: test_mode -> net6090
      test_mode: wiring removed: 3 Metal2, 1 Via1, 1 Via2
      net6090: wiring added: 2 Metal2, 1 Via1; removed: none
      nets rerouted: 2 (net6090 test_mode)
    capture ECO: PASS, Metal4 and above unchanged on the changed nets

Figures
-------

Sign-off's figures of this run. They equal the record run's to the last
digit printed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``abe_sector`` 150 MHz, 140 MHz
     - ``abe`` 150 MHz, 140 MHz
   * - Setup slack, slow corner
     - +0.339 ns, +0.815 ns
     - +0.656 ns, +1.132 ns
   * - Hold slack, fast corner
     - +0.074 ns
     - +0.061 ns
   * - Power, sustained workload
     - 8.851 mW, 8.262 mW
     - 45.648 mW, 42.620 mW
   * - Static IR drop
     - 0.061%, 0.057%
     - 0.063%, 0.059%
   * - Placed cells (sign-off's count)
     - 18,458
     - 15,395
   * - Cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 2
     - 0, 0, 0, 0; 2
   * - Mutants, all and control
     - 90.0%, 80.0%
     - 86.7%, 85.0%
   * - DRC markers (sign-off's deck)
     - 0
     - 0

Own checks
----------

.. code-block:: text

   unit test bank: PASS
   unit test sector: PASS
   unit test top_smoke: PASS
   flat timing at 6.666 ns, slow corner, from the signoff's extraction:
   setup_slack_ns        0.3395 ok
   hold_slack_ns         0.2152 ok
   clock_latency_ns      2.4780 ok
   clock_skew_ns         0.3955 ok
   scan_control_slack_ns   34.1729 ok
   flat timing at 6.666 ns, fast corner, from the signoff's extraction:
   setup_slack_ns        4.0742 ok
   hold_slack_ns         0.0611 ok
   scan_control_slack_ns    0.3126 ok
   flat timing at 7.142 ns, slow corner, from the signoff's extraction:
   setup_slack_ns        0.8155 ok
   flat timing at 7.142 ns, fast corner, from the signoff's extraction:
   hold_slack_ns         0.0611 ok
   rule report abe_sector: clock trunk 0, padding 0, reserved tracks 0, abstracts 0 violations, PASS
   rule report abe: clock trunk 0, padding 0, reserved tracks 0, abstracts 0 violations, PASS
   channels: abe_sector 15 gaps, 0 failed
   channels: abe 12 gaps, 0 failed
   SCAN SHIFT PASS: 2 chains, the pattern arrived intact after exactly each chain's length
   SCAN SHIFT PASS: 9 chains, the pattern arrived intact after exactly each chain's length
   XPROP PASS: 9 result cycles and 24 acknowledge cycles, no unknown output
   RESET ASSERT PASS: 3290 register bits, 149469 away from reset over 274 trials (270 of them hunts), all cleared at once
   RESET ASSERT PASS: 17817 register bits, 364786 away from reset over 184 trials (84 rst_core_n, 16 rst_cfg_n, 84 both, 148 of them hunts), all cleared at once, none changed without its reset
   PASS pin grid: all 3581489 Metal1 pin shapes outside the kit's macros are on the 5 nm grid
   handoff: 26 files in build/handoff, listed in build/handoff/MANIFEST.txt
   equivalence abe_sector against the released RTL: EQUIVALENT (exit 0)
   equivalence self-check: PASS, a gate enable without its clear was found not equivalent
   cell goals: PASS sector: 18463 placed cells, at most 19650
   cell goals: PASS top (own cells): 15399 placed cells, at most 16400
   cell goals: PASS design (4 sectors and the top): 89251 placed cells, at most 95000
   SCAN CAPTURE PASS: 144 bits after one capture edge with scan_en low and test_mode high: held g_pair[0].u_claim_bank last_word and last_address (72 bits), loaded g_pair[1].u_claim_bank last_word and last_address (72 bits)
   SCAN CAPTURE PASS: 1710 bits after one capture edge with scan_en low and test_mode high: held u_output_stage queue[0:14] (600 bits), held u_track_table g_bank[0] entries[0:14] (555 bits), loaded u_track_table g_bank[1] entries[0:14] (555 bits)
   SCAN CAPTURE FAIL: 72 of 144 bits wrong after one capture edge with scan_en low and test_mode high (release 2.0's sector)
   SCAN CAPTURE FAIL: 1155 of 1710 bits wrong after one capture edge with scan_en low and test_mode high (release 2.0's top)
   scan capture self-check: PASS, release 2.0's sector and top both fail with their held groups loaded
   capture designs: PASS, designs/*_capture.json match the generator
   make signoff: every step passed

The equivalence proof is the ECO's placed sector against release 1.1's RTL
with the same test-enable patch, ``scan_en`` held at 0. The cell goals count
the SRAMs, and at the top the four sectors, as placed cells, which
sign-off's count leaves out (the specification, Sizes). The two capture
failures are the self-check on release 2.0's netlists, which the check
requires to fail.

CI
--

CI (``.ci/run`` with an empty ``HOME``, in a fresh clone of ``20fb03b``),
run alone on the machine before the release run, ended ``13 passed, 0
failed, 1116 s`` (18 min 36 s, 678% of a core on average, 4.9 GB at most).
That is within the aim of 20 minutes, so CI was not shortened. Beside
release 2.0's run the same steps, then one after another, had taken
1,804 s; since run record 18 the testbench's sign-off step runs beside the
other steps.

Not run
-------

``make measure`` was not run on this build. The capture test is one
zero-delay pattern (design review C11). The kit's decks by hand are in run
record 20.
