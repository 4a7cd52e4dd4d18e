Capture ECO, release 2.1 candidate
==================================

Release 2.0 held every clock gate open while ``test_mode`` was high, so in
capture no scan pattern could observe a fault in a gate's enable (design
review G3). The capture ECO makes the test enable ``scan_en`` alone, as a
metal-only change on release 2.0's routed databases after tie sharing. The
RTL change is ``eco/capture/test_enable.patch`` on a copy of ``rtl/``, which
is synthesized again for the design, bench and equivalence checks. Release
2.0's RTL, constraints and flow scripts did not change, and ``make`` still
builds its databases.

Structure found
---------------

Synthesis had merged the wrappers' ``scan_en | test_mode`` into one OR gate
a level, whose output drives a buffer tree to every gate's SCE pin (85 a
sector, 23 in the top). So one pin moves at each level
(``eco/capture/find_moves.tcl`` on release 2.0's final databases)::

    candidate net3353: 8 loads, full
    move _11694_/A (sg13g2_or2_1) from test_mode to net1002, 2 loads before, driven by input1002
    move _07061_/B (sg13g2_or2_2) from test_mode to net6090, 6 loads before, driven by fanout6174

In the sector the OR's own ``scan_en`` net is full at 8 loads (E1), so its
``test_mode`` pin joins the ``scan_en`` port buffer's output, 6 um away. In
the top it joins the net of the OR's other input, so the OR passes
``scan_en`` alone. The top's ``test_mode`` keeps the reset bypass muxes, the
antenna diode and the four sectors' pins. The sector's ``test_mode`` net is
left with its port alone.

Routing
-------

Only the changed nets were routed, in a scratch design in which every other
net was special wiring. The splice compares each changed net's wiring with
release 2.0's and fails if a wire or via above Metal3 was added or removed::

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

What failed on the way:

* The first scratch route held the router to Metal2 and Metal3. It routed
  the top's ``net6090`` anew and took away its two Metal4 wires and three
  Via3, which the splice refused (``capture ECO: FAIL``, five lines of
  ``Metal4 or above changes``). With the layer range up to Metal5 the router
  kept the net's sound wires and added only the jumper to the new pin. The
  splice's check is what holds the new wire to Metal2 and Metal3.
* Special wiring takes no patch whose two sides are both odd, so the
  scratch design grows such patches by one database unit. The router then
  reports some hundred off-grid markers on those held shapes, none on a
  routed net. The markers belong to the scratch design only.
* Written back as DEF, the database lost the sector's 388 reserved-track
  obstructions (the DEF carries none), and the views' abstract stopped on
  it. The new wiring is now written into release 2.0's database itself.

Sign-off
--------

``make signoff-record SIGNOFF_RECORD_PARALLEL=2`` of ``2ba42e9`` ran on the
build folder of release 2.0's release run (run record 17), from 14:19 to
15:59 UTC (1 h 40 min), with the sign-off runs two at a time. It rebuilt
the ECO at both levels, signed off the four configurations, ran the own
checks and ended with ``make signoff: every step passed``. It wrote
``runs/signoff.csv``, which was emptied first. The file now holds exactly the four ``-capture``
configurations' rows, 16 each for the sectors and 19 each for the tops::

    SIGNOFF PASS abe_sector-capture: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS abe_sector_150-capture: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS abe-capture: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS abe_150-capture: 31 passed; not applicable: rebuilt, faults, record

``[frozen]`` against release 2.0's final DEF held ports, clock tree,
placement, base layers, pins, pin order, outline and Metal4 to TopMetal2
with Via3 to TopVia2 at both levels, with 0 changes each, and the goals
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
read 0 with 2 nets rerouted at each level. ``structure`` passed with the
sector's ``test_mode`` listed as an unread input (E3).

.. list-table:: Release 2.0 (run record 17) against the capture ECO, sign-off's figures
   :header-rows: 1

   * - Figure
     - 2.0, 150 / 140 MHz
     - 2.1, 150 / 140 MHz
   * - Sector setup, slow
     - +0.339 / +0.815 ns
     - +0.339 / +0.815 ns
   * - Sector hold, fast
     - +0.074 ns
     - +0.074 ns
   * - Sector power
     - 8.851 / 8.262 mW
     - 8.851 / 8.262 mW
   * - Sector IR drop
     - 0.061 / 0.057 %
     - 0.061 / 0.057 %
   * - Top setup, slow
     - +0.656 / +1.132 ns
     - +0.656 / +1.132 ns
   * - Top hold, fast
     - +0.061 ns
     - +0.061 ns
   * - Design power, with the sectors
     - 45.648 / 42.620 mW
     - 45.648 / 42.620 mW
   * - Top IR drop
     - 0.063 / 0.059 %
     - 0.063 / 0.059 %
   * - Placed cells, sector and top
     - 18,458 and 15,395
     - 18,458 and 15,395
   * - Mutants, top, all and control
     - 86.7 %, 80.0 %
     - 86.7 %, 85.0 %

Timing, power and IR drop are unchanged to the last figure at both levels,
because no cell moved and the rerouted nets are held constant in both timed
modes. Coverage on the patched RTL (sector 99.3% lines and 97.6% branches,
top 99.5% and 98.1%) and the sector's mutants (90.0%, 80.0% control) equal
release 2.0's. The top's control mutants read 85.0% against 80.0%, from the
patched RTL's mutant draw.

Capture test
------------

``make capture-scan-selftest`` on release 2.0's netlists fails at both
levels, as it must::

    SCAN CAPTURE FAIL: 72 of 144 bits wrong after one capture edge with scan_en low and test_mode high: held g_pair[0].u_claim_bank last_word and last_address (72 bits), loaded g_pair[1].u_claim_bank last_word and last_address (72 bits)
    SCAN CAPTURE FAIL: 1155 of 1710 bits wrong after one capture edge with scan_en low and test_mode high: held u_output_stage queue[0:14] (600 bits), held u_track_table g_bank[0] entries[0:14] (555 bits), loaded u_track_table g_bank[1] entries[0:14] (555 bits)
    scan capture self-check: PASS, release 2.0's sector and top both fail with their held groups loaded

On the ECO's final netlists both levels pass::

    SCAN CAPTURE PASS: 144 bits after one capture edge with scan_en low and test_mode high: held g_pair[0].u_claim_bank last_word and last_address (72 bits), loaded g_pair[1].u_claim_bank last_word and last_address (72 bits)
    SCAN CAPTURE PASS: 1710 bits after one capture edge with scan_en low and test_mode high: held u_output_stage queue[0:14] (600 bits), held u_track_table g_bank[0] entries[0:14] (555 bits), loaded u_track_table g_bank[1] entries[0:14] (555 bits)

Each checked register is loaded with the inverse of its next state, which
comes from other scan registers (the bank's memory data and address, the
next queue entry), so an open gate changes every held bit. The pattern
generator checks from the cells' functions that the enables come out as
intended and that no reset or scan enable of a checked register is active
in capture.

Layouts
-------

.. image:: top_release_2_1.png

The top and the sector (``sector_release_2_1.png``), drawn by
``flow/common/gds_picture.py`` from the GDS of the record run. The change is
a few microns of Metal2 and Metal3 at each level and does not show at this
scale.

Proof against release 1.1
-------------------------

``make equiv-released`` proves the ECO's final sector netlist equal to
release 1.1's RTL with the recovery's patch taken out and the test-enable
patch put in, with ``scan_en`` held at 0 and ``test_mode`` free::

    equivalence abe_sector against the released RTL: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset, 2 ticks of clk_core: rst_core_n=0; coarse_cells: true

Release 2.0's sector netlist against the same reference is not equivalent,
and with the one pin moved by hand it is.

Own checks
----------

The own checks of release 2.0 ran again on the ECO's databases and views,
with the patched RTL (``make capture-checks``), and all passed:

.. code-block:: text

   flat timing at 6.666 ns and 7.142 ns, slow and fast corners: ok
   SCAN SHIFT PASS: 2 chains, the pattern arrived intact after exactly each chain's length
   SCAN SHIFT PASS: 9 chains, the pattern arrived intact after exactly each chain's length
   PASS pin grid: all 3581489 Metal1 pin shapes outside the kit's macros are on the 5 nm grid
   rule report abe: clock trunk 0, padding 0, reserved tracks 0, abstracts 0 violations, PASS
   rule report abe_sector: clock trunk 0, padding 0, reserved tracks 0, abstracts 0 violations, PASS
   handoff: 26 files in build/handoff, listed in build/handoff/MANIFEST.txt
   cell goals: PASS design (4 sectors and the top): 89251 placed cells, at most 95000
   capture designs: PASS, designs/*_capture.json match the generator

Flat timing on sign-off's extraction gave +0.340 ns setup at 6.666 ns,
+0.816 ns at 7.142 ns and +0.061 ns hold, with 2.478 ns of insertion and
0.396 ns of skew, as in release 2.0. The scan-control check, which times
every path from ``scan_en`` and ``test_mode``, moved from +34.199 to
+34.173 ns of setup at 50 ns, the only figure that the new wire on
``scan_en``'s net changed; its hold stayed at +0.313 ns. The four-state
runs, the reset checks, the lint and the unit tests passed on the patched
RTL and the final netlists.

Not checked
-----------

* The capture test is one pattern in zero-delay simulation. It shows no
  race at a change of ``scan_en``, which flat timing's scan-control check
  covers, and it does not exercise the gates' reset-open term, a reset in
  capture or the sequence that ends scan (design review C11).
* No release run from a clean checkout was made in this session, so
  release 2.1 is not yet released (README).
* The kit's decks by hand on the GDS of this run: the stricter antenna deck
  gave no marker on the top (23 min) or the sector (10 min). The sector's
  main deck gave 2,048 ``metal1_pin_Offgrid`` markers, all inside the
  kit's SRAMs, and the 32 density markers of a block without fill, the same
  as release 1.1. The sector's extra rules and the top's were still running
  when this record was written, so their result is not recorded.
* CI was not timed alone on this commit. It now runs the testbench's
  sign-off step beside the other steps, and the time that gains is not yet
  measured.
