Release 2.0
===========

Release 2.0 is the design and flow of run record 16 with the figures of its
record run in ``runs/signoff.csv``. We cloned ``6b5ac64`` into an empty
folder beside the project's lock, with an empty build folder, and ran
``make signoff`` there once. That rebuilt both levels from their sources to
GDS at 6.666 ns, applied the tie sharing, ran the sign-off command with the
release bars (``--release``) on the four configurations, two at a time with
each top after its sector, then the project's own checks on the final
databases, the proof against release 1.1's RTL and the design's placed-cell
goal. It ended with exit status 0 after 102 min 13 s (06:09 to 07:51 UTC) of
wall time on 15 cores, with CI running beside it for its first 30 minutes.
The closing lines of the four sign-offs::

    SIGNOFF PASS abe_sector_150-ties: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS abe_sector-ties: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS abe_150-ties: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS abe-ties: 32 passed; not applicable: rebuilt, faults

The clone stood beside the lock, so ``lock`` compared it and passed in all
four, and ``record`` found every main figure within 2% of the recorded
ones. The make target's last line was ``make signoff: every step passed``.

Record run
----------

``runs/signoff.csv`` was written by ``make signoff-record`` of ``f8d4e45``
in another clean clone (04:10 to 06:09 UTC, sign-offs one at a time), which
passed every step. The file was emptied before that run, so it holds exactly
the rows of the four configurations that ``make signoff`` runs. The commits
between ``f8d4e45`` and ``6b5ac64`` changed documents, the tools notes and
the repair count by class, none of which the build reads. The final DEF
files of both levels in the release run are equal byte for byte to the
record run's, and to those of run 2 of run record 16.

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
   scan_control_slack_ns   34.1994 ok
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
   RESET ASSERT PASS: 17817 register bits, 364786 away from reset over 184 trials (84 rst_core_n,
     16 rst_cfg_n, 84 both, 148 of them hunts), all cleared at once, none changed without its reset
   PASS pin grid: all 3581489 Metal1 pin shapes outside the kit's macros are on the 5 nm grid
   handoff: 26 files in build/handoff, listed in build/handoff/MANIFEST.txt
   equivalence self-check: PASS, a gate enable without its clear was found not equivalent
   cell goals: PASS sector: 18463 placed cells, at most 19650
   cell goals: PASS top (own cells): 15399 placed cells, at most 16400
   cell goals: PASS design (4 sectors and the top): 89251 placed cells, at most 95000

The lint passed, the four-state run and the reset check passed on the RTL
and on the final netlists of both levels, and the placed sector was proved
equivalent to release 1.1's RTL again. The cell breakdown counts five cells
more in the sector and four more at the top than sign-off's
``placed_cells`` (18,458 and 15,395), as in earlier releases.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``abe_sector``, 150 MHz
     - ``abe_sector``, 140 MHz
     - ``abe``, 150 MHz
     - ``abe``, 140 MHz
   * - Setup, slow corner
     - +0.339 ns
     - +0.815 ns
     - +0.656 ns
     - +1.132 ns
   * - Hold, fast corner
     - +0.074 ns
     - +0.074 ns
     - +0.061 ns
     - +0.061 ns
   * - Sector min period at its pins
     - 
     - 
     - +0.270 ns
     - +0.746 ns
   * - Power, sustained workload
     - 8.851 mW
     - 8.262 mW
     - 45.648 mW
     - 42.620 mW
   * - IR drop
     - 0.061%
     - 0.057%
     - 0.063%
     - 0.059%
   * - Placed cells
     - 18,458
     - 18,458
     - 15,395
     - 15,395
   * - Coverage, lines and branches
     - 99.3%, 97.6%
     - 99.3%, 97.6%
     - 99.5%, 98.1%
     - 99.5%, 98.1%
   * - Mutants, all and control
     - 90.0%, 80.0%
     - 90.0%, 80.0%
     - 86.7%, 80.0%
     - 86.7%, 80.0%

CI (``.ci/run`` with an empty ``HOME``, in a fresh clone of ``6b5ac64``)
ended ``13 passed, 0 failed`` after 1,804 s.

Not run
-------

The kit's extra DRC rules and its stricter antenna deck were not run on
release 2.0's GDS. ``make measure`` was not run on this build.
