Runs
====

Each row is one run that decided something. Slack is sign-off's, at the slow
corner for setup and the fast corner for hold, in ns, at 7.142 ns up to run
14 and at the 150 MHz grade's 6.666 ns from run 15 to run 20 and for
release 2.2's row of run 22, and at 7.142 ns again for the two-rasterizer
derivative from run 21 on. TNS is the sum of
negative setup slack over endpoints. Overflow is the global router's. Up to
run 05 it is the count of gcell edges short of tracks after the first pass.
From run 07 on it is the tracks over the adjusted capacity after the last
incremental pass, with the edges short of raw tracks in brackets, which run
13 does not give. DRC counts
the kit's deck markers as sign-off reads them. A dash marks a figure that
the run did not reach. Area is the placed
standard-cell area, macros aside. ``runs/signoff.csv`` holds the figures of
the last recorded sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`01_rasterizers`
     - ``9fef507``
     - sector
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`02_sector_first`
     - ``b2c1433``
     - sector
     - sign-off
     - +0.387
     - 0
     - +0.103
     - 0
     - 132
     - 372,329
   * - :doc:`03_sector_rows`
     - ``ebe8254``
     - sector
     - sign-off
     - +0.282
     - 0
     - +0.083
     - 0
     - 0
     - 376,958
   * - :doc:`04_top_first`
     - ``ebe8254``
     - top
     - sign-off
     - +0.003
     - 0
     - +0.078
     - 0
     - 8,192
     - 401,603
   * - :doc:`05_signoff`
     - ``f1d8cf5``
     - sector
     - sign-off, PASS
     - +0.028
     - 0
     - +0.105
     - 0
     - 0
     - 366,329
   * - :doc:`05_signoff`
     - ``f1d8cf5``
     - top
     - sign-off
     - +1.010 (min period -0.137)
     - 0 (min period -0.549)
     - +0.084
     - 0
     - 8,192
     - 401,474
   * - :doc:`06_reset_tree`
     - not committed
     - sector
     - placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`07_min_period`
     - ``da82efa``
     - sector
     - sign-off, layout checks only
     - +0.387
     - 0
     - +0.097
     - 111 (0)
     - 0
     - 370,170
   * - :doc:`08_release`
     - ``f851419``
     - sector
     - release 1.0, PASS
     - +0.387
     - 0
     - +0.097
     - 111 (0)
     - 0
     - 370,170
   * - :doc:`08_release`
     - ``f851419``
     - top
     - release 1.0, PASS
     - +0.463
     - 0
     - +0.080
     - 22 (0)
     - 0
     - 402,427
   * - :doc:`09_ties_release`
     - ``@@COMMIT@@``
     - sector
     - release 1.1, tie sharing ECO, PASS
     - +0.387
     - 0
     - +0.097
     - 111 (0)
     - 0
     - 366,186
   * - :doc:`09_ties_release`
     - ``@@COMMIT@@``
     - top
     - release 1.1, PASS
     - +0.464
     - 0
     - +0.080
     - 22 (0)
     - 0
     - 402,427
   * - :doc:`10_final_signoff`
     - ``a45d4f2``
     - sector
     - final commit, PASS
     - +0.387
     - 0
     - +0.097
     - 111 (0)
     - 0
     - 366,186
   * - :doc:`10_final_signoff`
     - ``a45d4f2``
     - top
     - final commit, PASS
     - +0.464
     - 0
     - +0.080
     - 22 (0)
     - 0
     - 402,427
   * - :doc:`11_views_resets`
     - ``3ea8203``
     - sector
     - final commit, PASS
     - +0.387
     - 0
     - +0.097
     - 111 (0)
     - 0
     - 366,186
   * - :doc:`11_views_resets`
     - ``3ea8203``
     - top
     - final commit, PASS
     - +0.464
     - 0
     - +0.080
     - 22 (0)
     - 0
     - 402,427
   * - :doc:`12_measure_first`
     - ``10772e4``
     - sector
     - release 1.1 rebuilt, PASS
     - +0.387
     - 0
     - +0.097
     - \-
     - 0
     - 366,186
   * - :doc:`12_measure_first`
     - ``10772e4``
     - top
     - release 1.1 rebuilt, PASS
     - +0.464
     - 0
     - +0.080
     - \-
     - 0
     - 402,427
   * - :doc:`13_recovery`
     - ``10772e4``
     - sector
     - recovery build, sign-off, goals fail
     - +0.279
     - 0
     - +0.099
     - \-
     - 0
     - 353,770
   * - :doc:`13_recovery`
     - ``10772e4``
     - top
     - recovery build, sign-off, antenna and gatesim fail
     - +0.210
     - 0
     - +0.101
     - \-
     - 0
     - 396,920
   * - :doc:`13_recovery`
     - ``c4fa1f2``
     - sector
     - sign-off, setup fails
     - -0.700
     - -5.543
     - \-
     - \-
     - \-
     - \-
   * - :doc:`13_recovery`
     - ``06ba794``
     - top
     - sign-off, setup fails
     - -0.044
     - -0.044
     - \-
     - \-
     - \-
     - \-
   * - :doc:`13_recovery`
     - ``932e2d8``
     - sector
     - record run, PASS
     - +0.331
     - 0
     - +0.071
     - 109
     - 0
     - 354,058
   * - :doc:`13_recovery`
     - ``932e2d8``
     - top
     - record run, PASS
     - +0.172
     - 0
     - +0.048
     - 6
     - 0
     - 397,138
   * - :doc:`14_release_1_2`
     - ``1b66e89``
     - sector
     - release 1.2, clean checkout, PASS
     - +0.331
     - 0
     - +0.071
     - 109
     - 0
     - 354,058
   * - :doc:`14_release_1_2`
     - ``1b66e89``
     - top
     - release 1.2, clean checkout, PASS
     - +0.172
     - 0
     - +0.048
     - 6
     - 0
     - 397,138
   * - :doc:`15_measure_150`
     - ``1b66e89``
     - sector
     - release 1.2's layout timed at 6.666 ns, setup fails
     - -0.145
     - -0.232
     - +0.071
     - \-
     - \-
     - 354,058
   * - :doc:`15_measure_150`
     - ``1b66e89``
     - top
     - release 1.2's layout timed at 6.666 ns, setup and min period fail
     - -0.304
     - -6.795
     - +0.048
     - \-
     - \-
     - 397,138
   * - :doc:`15_measure_150`
     - ``6c8ca67``
     - sector
     - release 1.2's flow at 6.666 ns, global route
     - \-
     - \-
     - \-
     - 194
     - \-
     - \-
   * - :doc:`15_measure_150`
     - ``6c8ca67``
     - top
     - release 1.2's flow at 6.666 ns, global route
     - \-
     - \-
     - \-
     - 130
     - \-
     - \-
   * - :doc:`16_close_150`
     - before ``bd4e683``
     - sector
     - run 1, timing at 6.666 ns, PASS
     - +0.339
     - 0
     - +0.074
     - 72
     - \-
     - 356,306
   * - :doc:`16_close_150`
     - before ``bd4e683``
     - top
     - run 1, timing at 6.666 ns, port buffer fails
     - met
     - 0
     - \-
     - \-
     - \-
     - \-
   * - :doc:`16_close_150`
     - ``bd4e683``
     - top
     - run 2, timing at 6.666 ns, PASS
     - +0.656
     - 0
     - +0.061
     - 14
     - \-
     - 397,746
   * - :doc:`16_close_150`
     - ``f8d4e45``
     - sector
     - record run, both grades, PASS
     - +0.339
     - 0
     - +0.074
     - 72
     - 0
     - 356,306
   * - :doc:`16_close_150`
     - ``f8d4e45``
     - top
     - record run, both grades, PASS
     - +0.656
     - 0
     - +0.061
     - 14
     - 0
     - 397,746
   * - :doc:`17_release_2_0`
     - ``6b5ac64``
     - sector
     - release 2.0, clean checkout, PASS at 150 and 140 MHz
     - +0.339
     - 0
     - +0.074
     - 72
     - 0
     - 356,306
   * - :doc:`17_release_2_0`
     - ``6b5ac64``
     - top
     - release 2.0, clean checkout, PASS at 150 and 140 MHz
     - +0.656
     - 0
     - +0.061
     - 14
     - 0
     - 397,746
   * - :doc:`18_capture_eco`
     - ``2ba42e9``
     - sector
     - capture ECO, record run, PASS at 150 and 140 MHz
     - +0.339
     - 0
     - +0.074
     - 72
     - 0
     - 356,306
   * - :doc:`18_capture_eco`
     - ``2ba42e9``
     - top
     - capture ECO, record run, PASS at 150 and 140 MHz
     - +0.656
     - 0
     - +0.061
     - 14
     - 0
     - 397,746
   * - :doc:`19_release_2_1`
     - ``20fb03b``
     - sector
     - release 2.1, clean checkout, PASS at 150 and 140 MHz
     - +0.339
     - 0
     - +0.074
     - 72
     - 0
     - 356,306
   * - :doc:`19_release_2_1`
     - ``20fb03b``
     - top
     - release 2.1, clean checkout, PASS at 150 and 140 MHz
     - +0.656
     - 0
     - +0.061
     - 14
     - 0
     - 397,746
   * - :doc:`20_by_hand_2_1`
     - ``2adadca``
     - both
     - release 2.1's layouts rebuilt; the kit's decks and the gate-enable
       trace by hand
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`21_derivative_first`
     - ``889db3b``
     - sector
     - two rasterizers, first pass to GDS and sign-off at 7.142 ns
     - +0.472
     - 0
     - +0.060
     - 34
     - 0
     - 495,170
   * - :doc:`21_derivative_first`
     - ``889db3b``
     - top
     - two rasterizers, first pass to GDS and sign-off at 7.142 ns
     - +0.686
     - 0
     - +0.074
     - 33
     - 0
     - 398,570
   * - :doc:`22_scan_pins_budget`
     - ``9b679af``
     - top
     - release 2.2: scan pin ECO on release 2.1's top, sign-off
     - +0.656
     - 0
     - +0.061
     - \-
     - 0
     - 397,746
   * - :doc:`22_scan_pins_budget`
     - ``9b679af``
     - top
     - two rasterizers, top laid out again with the scan data pins south
     - +0.885
     - 0
     - +0.080
     - 105 (0)
     - 0
     - 397,854
