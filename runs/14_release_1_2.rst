Release 1.2
===========

Release 1.2 is the design and flow of run record 13. We cloned ``1b66e89``
into an empty folder, with an empty build folder, and ran ``make signoff``
there. That rebuilt both levels from their sources to GDS, applied the tie
sharing, ran the sign-off command with the release bars (``--release``) on
``abe_sector-ties`` and then on ``abe-ties``, ran the project's own checks
on the final databases, the proof against release 1.1's RTL and the
recovery's goals. It took 84 min 51 s (00:49 to 02:14 UTC) of wall time on 15 cores, beside other
runs. The closing lines of the two sign-offs::

    SIGNOFF PASS abe_sector-ties: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS abe-ties: 31 passed; not applicable: lock, rebuilt, faults

The clone has no copy of the lock beside it, so ``lock`` had nothing to
compare there. CI compares it, and it passed in run record 13's run.

Own checks
----------

.. code-block:: text

   unit test bank: PASS
   unit test sector: PASS
   unit test top_smoke: PASS
   setup_slack_ns        0.2077 ok
   hold_slack_ns         0.2216 ok
   clock_latency_ns      2.5547 ok
   clock_skew_ns         0.3491 ok
   flat timing: ok at slow
   setup_slack_ns        4.1228 ok
   hold_slack_ns         0.0818 ok
   clock_latency_ns      1.1943 ok
   clock_skew_ns         0.2202 ok
   flat timing: ok at fast
   rule report abe_sector: clock trunk 0, padding 0, reserved tracks 0, abstracts 0 violations, PASS
   rule report abe: clock trunk 0, padding 0, reserved tracks 0, abstracts 0 violations, PASS
   channels: abe_sector 15 gaps, 0 failed
   channels: abe 12 gaps, 0 failed
   SCAN SHIFT PASS: 2 chains, the pattern arrived intact after exactly each chain's length
   SCAN SHIFT PASS: 9 chains, the pattern arrived intact after exactly each chain's length
   XPROP PASS: 9 result cycles and 24 acknowledge cycles, no unknown output
   RESET ASSERT PASS: 3290 register bits, 149469 away from reset over 274 trials (270 of them hunts), all cleared at once
   RESET ASSERT PASS: 17817 register bits, 364786 away from reset over 184 trials (84 rst_core_n,
     16 rst_cfg_n, 84 both, 148 of them hunts), all cleared at once, none changed without its reset
   PASS pin grid: all 3602774 Metal1 pin shapes outside the kit's macros are on the 5 nm grid
   handoff: 24 files in build/handoff, listed in build/handoff/MANIFEST.txt
   equivalence self-check: PASS, a gate enable without its clear was found not equivalent

The lint passed, the four-state run and the reset check passed on the RTL
and on the final netlists of both levels, and the placed sector was proved
equivalent to release 1.1's RTL (the checker's line is in
``tools/README.rst``). The DEF files of both final layouts are equal byte
for byte to run record 13's.

Recovery goals
--------------

At ``1b66e89`` the goals step ended the run with exit status 2, as in run
record 13: the sector's goals run gave SIGNOFF PARTIAL with its placed-cell
goal open, and the top's stopped on the locked goals that read the bench's
figures (``SIGNOFF FAIL abe-recovery``, ``failed: goals``). After
``44cf68b`` added the bench to the goals runs, ``make recovery-goals`` in
the same build, with no stage rebuilt, ended with exit status 0::

    SIGNOFF PARTIAL abe_sector-recovery (not signed off): 4 passed; open: goals; ...
    SIGNOFF PARTIAL abe-recovery (not signed off): 4 passed; open: goals; ...
    recovery targets: FAIL sector: 18726 placed cells, at most 18200
    recovery targets: FAIL top (own cells): 15627 placed cells, at most 14700
    recovery targets: FAIL design (4 sectors and the top): 90531 placed cells, at most 87500
    === recovery-targets is open in signoff/pending

Power met its goals at both levels. The placed cells are the three open
rows of ``signoff/pending``.

Figures
-------

The sign-off figures equal run record 13's, which the release bars compare
with ``runs/signoff.csv`` (the ``record`` check passed at both levels), and
the cell breakdown counts 18,726 cells a sector and 15,627 at the top, as
there. The layouts are those of run record 13's pictures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``abe_sector``
     - ``abe``
   * - Setup and hold slack (slow, fast)
     - +0.331, +0.071 ns
     - +0.172, +0.048 ns
   * - Power, sustained workload
     - 7.889 mW
     - 41.194 mW with the sectors
   * - Placed cells (sign-off)
     - 18,721
     - 15,623
   * - Clock latency and skew (sign-off)
     - 1.51, 0.323 ns
     - 2.46, 0.183 ns
   * - Coverage, lines and branches
     - 99.3%, 97.6%
     - 99.5%, 98.1%
   * - Mutants, all and control
     - 90.0%, 80.0%
     - 86.7%, 80.0%

CI passed on ``1b66e89`` in a fresh clone with an empty ``HOME``
(``.ci/run``): ``13 passed, 0 failed`` in 27 min 46 s beside other runs.

Not checked
-----------

* The kit's extra rules and the density rules after fill, as in run record
  11, and not on release 1.2's GDS.
* The recovery's placed-cell goals, which stay open (run record 13).
