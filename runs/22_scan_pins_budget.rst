Scan data pins on the south edge, and the budget measured at the top
====================================================================

The specification's floorplan puts the hit and track buses on the west
edge, the results on the east edge and every other pin on the south edge.
Release 2.0's top, and with it release 2.1's and the derivative's first
pass, placed ``scan_in[8:0]`` on the west edge and ``scan_out[8:0]`` on the
east edge, climbing the edge channels from 3 um above the southern sectors.
The floorplan check held only the sector's pin sides, so nothing failed.
This record holds the scan pin ECO on release 2.1's top (release 2.2), the
derivative's top laid out again with the pins on the south edge, the
floorplan check at the top, and the budget measured at the top level with
a bound on each sector's finish.

Scan pin ECO on release 2.1's top
---------------------------------

``flow/top/pins.tcl`` now places the scan data pins by ``SCAN_DATA_PINS``.
In its south placement ``scan_in`` lands at the foot of the west edge
channel and ``scan_out`` at the foot of the east one, on Metal2, two
vertical tracks apart and clear of the Metal4 straps. Release 2.0's top
keeps the old placement (``sides``), and its layouts rebuilt with the new
script give release 2.1's final DEF files byte for byte (run record 20's
sums, ``bf44490b...`` and ``7e10d429...``).

``eco/scanpins`` (``eco/README.rst``) places the top's pins again on
release 2.1's routed top and routes the 18 nets from the new pins into
their released climbs. The first try removed the nets' wiring and routed
them on Metal2 and Metal3 only. The router then inserted an antenna diode
on ``scan_in[6]``, whose net climbs about 800 um to its port buffer at the
spine, and the splice failed on the new pin. With the wiring kept and
Metal2 to Metal5 open, it extended each climb down to its new pin. The
splice report (``build/abe/scanpins/eco.txt``)::

    scan pin ECO: 18 pins moved, every other pin unchanged
      scan_in[0]: Metal3 (360, 23520) -> Metal2 (4320, 360)
      ...
      scan_out[8]: Metal3 (2889640, 38640) -> Metal2 (2880000, 360)
      scan_in[0]: wiring added: 1 Metal2, 2 Metal3, 1 Metal4, 1 Via2, 2 Via3; removed: 2 Metal3
      ...
      nets rerouted: 18, 113 of their elements on Metal4 and above added or removed
    scan pin ECO: PASS, every moved pin's net routed, no cell added

The first ``[frozen]`` table held Metal4 and above on every net and failed
on the 18 nets (18 changes on Metal4 and Via3, 13 on Metal5 and Via4). It
now names them in ``except``, and every other net is held::

    PASS  frozen       14 of 14 items passed
            pass ports: 0 changes
            pass clock_tree: 0 changes
            pass placement: 0 changes
            pass base_layers: 0 changes
            pass outline: 0 changes
            pass layer/Metal4: 0 changes
            ...
            pass listed: 0 frozen.except names that match no change

Sign-off of the ECO's top with ``--record`` (its rows committed in
``9b679af``), reading the capture ECO's sector runs of the same build, which
passed under the release bars:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``abe_150-capture`` (run record 19)
     - ``abe_150-scanpins``
     - ``abe-capture`` (run record 19)
     - ``abe-scanpins``
   * - Verdict
     - PASS
     - PASS, 31 checks
     - PASS
     - PASS, 31 checks
   * - Setup, slow corner (ns)
     - +0.656
     - +0.656
     - +1.132
     - +1.132
   * - Hold, fast corner (ns)
     - +0.061
     - +0.061
     - +0.061
     - +0.061
   * - Shift setup, slow corner (ns)
     - +15.165
     - +15.165
     - +15.165
     - +15.165
   * - Power (mW)
     - 45.65
     - 45.65
     - 42.62
     - 42.62
   * - Static IR drop
     - 0.063%
     - 0.063%
     - 0.059%
     - 0.059%
   * - Cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0
     - 0, 0, 0, 0; 18
     - 0, 0, 0, 0
     - 0, 0, 0, 0; 18

The timing, power and cell figures equal release 2.1's to the last digit
printed, since no cell changed and the 18 nets gained only a few um each.
DRC, LVS and the antenna check pass, and the mutants and coverage figures
(86.7% and 85.0%; 99.5% and 98.1%) are release 2.1's.

Floorplan check at the top
--------------------------

``scripts/check_floorplan.tcl`` takes ``CHECK_LEVEL``. At the top it holds
the outline and that ``hit_`` and ``trk_`` pins lie on the west edge,
``res_`` pins on the east edge and every other pin on the south edge, with
both clocks on Metal4. ``make scanpins-check-selftest`` runs it on release
2.1's top, where it fails as it should::

    FAIL pin-sides: 18 problems: scan_in[0] off the south edge at 0.000 23.420; scan_in[1] off the south edge at 0.000 24.680; ...
    top floorplan self-check: PASS, release 2.1's top fails on its 18 scan data pins

On the ECO's top and on the derivative's new top::

    PASS outline: die 2890.0 x 1927.8 um (planned 2890 x 1927.8 um)
    PASS pin-sides: 82 west, 42 east, 107 south, clocks on Metal4

CI builds no top layout, so ``ci-top-pins`` runs the top's own
``floorplan.tcl`` and ``pins.tcl`` on the black-box netlist of its early
check and an abstract of the sector it placed, and then the check. Run by
hand on the derivative's build, the planned pins equal the routed top's
(231 of 231 signal pins), the check passes, and with ``SCAN_DATA_PINS=sides``
it fails on the same 18 pins.

The derivative's top, second pass
---------------------------------

``make r2-top`` laid the derivative's top out again with the pins on the
south edge, on the unchanged sector (its sign-off figures equal run record
21's). Sign-off with ``--record`` (rows committed in ``9b679af``):

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (run record 21)
     - Second pass
   * - Verdict
     - PASS
     - PASS, 30 checks
   * - Setup, slow corner; hold, fast corner (ns)
     - +0.686; +0.074
     - +0.885; +0.080
   * - Shift setup, slow corner (ns)
     - +14.840
     - +15.186
   * - Flat timing, flow's extraction: setup, hold (ns)
     - +0.547, +0.070
     - +0.547, +0.070
   * - Clock latency, skew, flat (ns)
     - 2.171, 0.232
     - 2.143, 0.232
   * - Placed cells, top's own
     - 15,667
     - 15,587
   * - Wire length (um)
     - 1,439,410
     - 1,417,274
   * - Global route overflow, last incremental pass (edges short of raw
       tracks)
     - 33
     - 105 (0)
   * - Power (mW); static IR drop
     - 64.48; 0.075%
     - 64.55; 0.056%
   * - Mutants, all and control; coverage, lines and branches
     - 90.0%, 90.0%; 100%, 99.6%
     - 90.0%, 90.0%; 100%, 99.6%

The flat figures are set by the sector's own paths and did not move. The
overflow sits at the south edge around the register port's pins (62 of
its 65 gcell edges, every one with free tracks), and detailed routing
closed with no violation. The
ECO stage found nothing to repair (setup +0.835 ns, hold +0.080 ns on its
extraction), and the antenna step added 6 diodes at the sectors' pins.
``make r2-checks`` passed every step: lint, unit tests, the new
``top-check``, flat timing, both rule reports, channels (widest 30.00 um),
cell breakdown, scan shift through 2 and 9 chains, the scan capture test
(144 and 1,710 bits), the four-state runs, the reset checks and the pin
grid. ``make r2-handoff`` wrote the derivative's 26 views again from the new
top.

Budget at the top level
-----------------------

The specification gave the sixteen-centred case from the sector unit test,
which has no hit words of a next event. ``tests/top_budget`` (``make
top-budget``, 105 s) runs 120 back-to-back events a case at the top level,
with sixteen tracks of radius 12 to 32 and weight 1 to 255 centred in rows
and columns 16 to 48 of sector 0, and each event's hit words reaching that
sector over the next slot. Every result that is not late equals the
reference model at its cycle (``EXACT ... PASS``), no word is dropped and
the counters agree. At ``5bdf959``:

.. list-table::
   :header-rows: 1

   * - Case
     - Two rasterizers, late an event
     - More than 8
     - One rasterizer
   * - 256 words on the rings, 256 anywhere
     - 4 to 10, mean 7.38
     - 23 of 120
     - 0 to 5, mean 1.63
   * - the same, next event cut to one word
     - 4 to 10, mean 7.38
     - 21 of 120
     - the same as above
   * - 512 words in sector 0, every bit set
     - 6 to 12, mean 9.03
     - 84 of 120
     - 0 to 6, mean 3.44
   * - the same, next event cut to one word
     - 6 to 12, mean 9.01
     - 84 of 120
     - the same as above

At two rasterizers port A refused 15 to 49 row fetches an event (27 to 64
with every bit set) while it wrote the next event's hits. Cutting the next
event to one word changed an event's late count by one in 6 (ring) and 5
(full) of the 120 events, in both directions, and moved the last record by
-31 to +24 cycles. The busy sector sends only 5 to 13 of its 16 records
before the next slot start. The sector's own load makes these results late,
and the next event's hit writes add little. At one rasterizer no fetch is
refused and the cut streams give the same figures. ``make
top-budget-selftest`` plants a wrong expected value::

    EXACT r2 ring FAIL: MISMATCH at cycle 4448: event 0 result 3: got id 03 signal 2630 background 0b9c late 0 overflow 1, expected id 03 signal 2631 background 0b9c late 0 overflow 1 or late
    top budget self-check: PASS, a wrong expected value fails the exactness check

A run with Verilator as the simulator (``TOP_BUDGET_SIM=``) gave the same
lines. Weak points:
which results are late is not checked against a timing model, the busy
sector is always sector 0 (sectors 1 and 3 see the slot start a cycle
later), the next event's words are spread evenly over its slot rather than
bunched into the collect pass, and each case is one fixed seed.

Rates and the finish bound
--------------------------

The collect pass was described as one tile a cycle. ``abe_collect`` sends a
tile's signal-band hit pixels to the banks two at a time, one read each,
and the tile walker advances one tile a cycle, so a tile takes the larger
of one cycle and half its signal-band hit pixels, sideband tiles and tiles
without hits included. A probe of the sector unit test matched that on
every tile at one rasterizer (a tile with 3 pixels waits one cycle more at
two rasterizers when the other holds its bank pair). The claim pass takes
one claim a cycle per rasterizer, and the banks bind only where two
rasterizers share them.

``tests/sector_bound`` (``make sector-bound``) checks every sector's last
record against 43 + aN + 2(Y + Ys) + T + 2Ts + P/2 + bW, the RTL's fixed
cycles (spine 3, dispatch 32, barrier 1, last record 7) and the per-track
and per-tile costs, over five modes, six seeds and 64 events in each of
the four sectors. At one rasterizer 9 of 7,575 rows finished after it::

    centred seed 22 sector 0 event 11  Ts 1 T 2 Ys 6 Y 7 P 1 W 28 F 125 B 118.5 margin -6.5
    centred-dense seed 34 sector 1 event 26  Ts 1 T 2 Ys 6 Y 7 P 1 W 82 F 126 B 118.5 margin -7.5

Each is one track centred in the sector below whose arc grazes this
sector's last tile row. The walk ends on the track's only group, so the
whole pipeline after the front end drains in both passes (13 and 24
cycles in a trace, against 7 and 18 inside a). The drain is paid once a
pass, so the offset is 51:

.. list-table::
   :header-rows: 1

   * - Setting
     - Rows
     - Violations
     - Smallest margin
     - Run time
   * - One rasterizer, offset 43
     - 7,575
     - 9
     - -7.5
     - 55 s
   * - One rasterizer, offset 51
     - 7,575
     - 0
     - +0.5
     - 49 s
   * - Two rasterizers, offset 51
     - 7,575
     - 0
     - +39.5
     - 54 s

``make sector-bound-selftest`` lowers the constants and fails 927 rows.
The bound rests on measurement in its offset of 51 and in the per-track
drains within a, and it is checked at hs = 1 and hb = 3 only. Over its
384 workload events the last record came at most 2,539 cycles after the
slot start at one rasterizer (1,487 at two), and with every pixel hit at
most 2,303 (1,437), so the workload holds with any bitmaps.

``make sector-budget-r3`` measures the busiest workload sector at three
rasterizers: ``FIGURE busiest_sector_cycles 580 936`` against 1,296. The
unit test's fetch check, written for two rasterizers, fails there on two of
three requesters granted, and the script accepts a run only when that is
its one error and every record matches the model.

Register port, counters and resets
----------------------------------

The interface notes now give the register port's edges, the counters'
steps and read, and that ``clk_cfg`` may stop while idle, and the
specification's Resets table the register port's edge 3 with ``test_mode``
high. These were checked by reading the RTL and by short simulations
outside the repository, and no committed test repeats them: 6,000 accesses
at 6.666 and 7.142 ns with random clock phases (``cfg_ack`` rose at edge 5
every time, and fell at the third edge only when ``cfg_req`` was first
seen low at edge 6), counters stepping under reads, two events with
``clk_cfg`` stopped that gave the same results cycle for cycle, and resets
pulsed with ``test_mode`` high at 50 ns.

CI
--

``.ci/run`` in a fresh clone of ``9717111`` with an empty ``HOME``, beside
the release run below::

    === ci-top-pins
    PASS outline: die 3117.52 x 2079.0 um (planned 3117.52 x 2079 um)
    PASS pin-sides: 82 west, 42 east, 107 south, clocks on Metal4
    ...
    16 passed, 0 failed, 1016 s

Release run
-----------

``make signoff`` in a fresh clone of ``9b679af`` with an empty build folder
ended with exit status 0 after 5,004 s (83 min 24 s), beside the CI run
above for part of it. It builds release 2.0's layouts, the tie sharing, the
capture ECO and the scan pin ECO, signs off the four configurations under
the release bars, and runs the own checks::

    SIGNOFF PASS abe_sector_150-capture: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS abe_sector-capture: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS abe_150-scanpins: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS abe-scanpins: 32 passed; not applicable: rebuilt, faults
    SCAN SHIFT PASS: 9 chains, the pattern arrived intact after exactly each chain's length
    handoff: 26 files in /work/rel22/build/handoff, listed in /work/rel22/build/handoff/MANIFEST.txt
    PASS pin-sides: 82 west, 42 east, 107 south, clocks on Metal4
    SCAN CAPTURE PASS: 1710 bits after one capture edge with scan_en low and test_mode high: ...
    top floorplan self-check: PASS, release 2.1's top fails on its 18 scan data pins
    equivalence self-check: PASS, a gate enable without its clear was found not equivalent
    cell goals: PASS design (4 sectors and the top): 89251 placed cells, at most 95000
    scan capture self-check: PASS, release 2.0's sector and top both fail with their held groups loaded
    make signoff: every step passed

Flat timing on sign-off's extraction gave +0.340 and +0.816 ns of setup at
6.666 and 7.142 ns, +0.061 ns of hold, and the scan controls +34.173 ns and
+0.313 ns, as at release 2.1. Its final DEF files equal those of the build
above (top ``04363418...``, sector ``bf44490b...``, release 2.1's).
``top_release_2_2.png`` and ``doc/layout.png`` are drawn from its merged
GDS.

Pictures
--------

``top_2_2_scan_west.png`` and ``top_2_2_scan_east.png`` show the south
corners of the ECO's top, 60 x 40 um each, with the new pins at the foot of
the edge channels. ``top_r2_second.png`` is the derivative's new top. All
are drawn by ``flow/common/gds_picture.py`` from the final GDS files.

Not run or open
---------------

* The kit's extra rules and main deck were not run on the ECO's top or on
  the derivative's new top.
* The register-port and reset figures of the interface notes rest on
  simulations outside the repository.
* The model's load estimate for its deadline cases still counts one band
  tile a cycle per rasterizer, and so does the design review's estimate
  under R12. Neither sets a figure of the specification.
