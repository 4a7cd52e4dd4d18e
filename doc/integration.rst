Integration notes
=================

Bologna-ABE is delivered as one hard block, ``abe``, which holds four placed
copies of the hardened sector ``abe_sector``. The chip places it between the
hit and track receivers to the west and the ring-likelihood block to the east.
These notes give what the chip team needs to place, feed, clock, reset and
test the block, beyond what the views themselves show. The ports and
registers are described in the interface notes (Ports, Registers), and the
function in the specification (Function).

Views
-----

``make release-handoff`` (and ``make signoff``) writes the views below into
``build/handoff/abe/`` and ``build/handoff/abe_sector/``, from the final
routed database of each level,
and lists them in ``build/handoff/MANIFEST.txt`` with their level, kind,
corner or mode and checksum. The target fails if any file is missing. The
views are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - ``abe``
     - ``abe_sector``
   * - Layout
     - ``abe.gds``, sectors merged
     - ``abe_sector.gds``
   * - Abstract
     - ``abe.lef``
     - ``abe_sector.lef``
   * - Timing
     - ``abe_slow.lib``, ``abe_typ.lib``, ``abe_fast.lib``
     - ``abe_sector_slow.lib``, ``abe_sector_typ.lib``, ``abe_sector_fast.lib``
   * - Netlist
     - ``abe.v``, sectors as instances
     - ``abe_sector.v``
   * - Parasitics
     - ``abe_slow.spef``, ``abe_typ.spef``, ``abe_fast.spef``
     - ``abe_sector_slow.spef``, ``abe_sector_typ.spef``, ``abe_sector_fast.spef``
   * - Constraints
     - ``abe_func.sdc`` (150 MHz), ``abe_func_140.sdc``, ``abe_shift.sdc``
     - ``abe_sector_func.sdc`` (150 MHz), ``abe_sector_func_140.sdc``,
       ``abe_sector_shift.sdc``
   * - Rule report
     - ``abe_rule_report.txt``
     - ``abe_sector_rule_report.txt``

The views come from the final databases of release 2.2: release 2.0's
layouts, with the tie sharing applied to the sector, the capture ECO on
both levels and the scan pin ECO on the top. The capture ECO moved one pin
and rerouted two nets on Metal2 and Metal3 at each level. The scan pin ECO
moved the top's 18 scan data pins to the south edge and routed their nets
again from the new pins into their released climbs. Neither added,
removed, resized or moved a cell, so the figures of release 2.0 below still
describe the layouts. Sign-off's figures of release 2.1 are in run record
18 and those of release 2.2 in run record 22. One layout of each level serves both grades:
the 150 MHz grade (``clk_core`` at 6.666 ns) and the specification's
140 MHz part (7.142 ns). The timing views do not depend on the period, so
the same Liberty files serve both, and only the functional SDC differs.
Release 2.0 changed both layouts against release 1.2 but neither netlist's
function, ports or pins: the sector has 263 fewer placed cells, and the top
has a port buffer on ``scan_in[8]`` and 103 antenna diodes in place of 72.

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C). Each level is extracted once. The slow and fast SPEF files and timing
views scale the capacitance of that extraction by 1.12 and 0.88, as sign-off
does. Each timing view is written in a session of its own, from the SDC
without port drivers. With several corners loaded in one session, every view
would take the slow corner's clock-to-output and hide hold misses above the
block. The views of release 2.0 read as below (``scripts/view_arcs.py`` on
the hand-off set of the record run of run record 17, over every table
entry).

.. list-table::
   :header-rows: 1

   * - View
     - Clock to output
     - Largest setup
     - Largest hold
   * - ``abe_sector`` slow
     - 1.597 to 1.884 ns
     - 2.186 ns (``rst_core_n``)
     - 0.830 ns
   * - ``abe_sector`` typical
     - 1.006 to 1.183 ns
     - 1.326 ns (``rst_core_n``)
     - 0.511 ns
   * - ``abe_sector`` fast
     - 0.671 to 0.788 ns
     - 0.849 ns (``rst_core_n``)
     - 0.343 ns
   * - ``abe`` slow
     - 1.669 to 4.533 ns
     - 1.685 ns
     - 1.618 ns
   * - ``abe`` typical
     - 0.992 to 2.738 ns
     - 0.962 ns
     - 1.007 ns
   * - ``abe`` fast
     - 0.625 to 1.715 ns
     - 0.569 ns
     - 0.652 ns

The largest clock-to-output of the sector is ``sum_valid`` at every corner,
and its largest setup is the recovery of its core reset, which the sector's
budget of 2.5 ns on ``rst_core_n`` bounds (release 1.2's view gave 2.943 ns
for ``scan_en`` at the slow corner, whose setup the flow no longer repairs
at the functional period). The top's largest clock-to-output is
``scan_out[0]``, a shift path.

The SDC of each mode is written from the routed design, with every port
budget resolved against the layout's own clock arrival (``-reference_pin``),
so it needs no script beside it. The rule report checks the clock trunk
layers, the placement padding and the reserved Metal5 tracks of the routed
level, abstracts included.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Pins
   * - ``abe``
     - 2,890 x 1,927.8 um
     - ``hit_`` and ``trk_`` on the west edge, centred on the spine, with the
       hit bus below the track bus. ``res_`` on the east edge, centred on the
       spine. The register port, clocks, resets, ``scan_en``,
       ``test_mode`` and the scan data pins on the south edge.
   * - ``abe_sector``
     - 1,410 x 812.7 um
     - Every pin on the south edge, which faces the spine. Inputs are at the
       west end, ``sum_`` at the east end, and clock, reset and scan controls
       in the middle.

The west and east pins of ``abe`` are on Metal3. The south pins of the
register port, clocks, resets and scan controls sit in a window about 300 um
wide at the centre of the channel between the sector columns, with the
inputs of the register port to the west of the clocks and its outputs to the
east. They alternate between Metal2 and Metal4, and both clock pins are on
Metal4. ``scan_in`` sits at the foot of the west edge channel and
``scan_out`` at the foot of the east one, on Metal2, two vertical tracks
apart and clear of the Metal4 straps. Every signal pin of ``abe_sector`` is on Metal2 except
``clk_core``, which is on Metal4.

The top places sectors 2 and 3 in R0 and sectors 0 and 1 mirrored (MX), with
a 264.6 um spine between the rows. Both outlines are whole multiples of
18.9 um high (five standard-cell rows and nine Metal5 reservation periods),
so a mirrored copy keeps the row, track and reservation grids.

Reserved Metal5 tracks
----------------------

Every fifth Metal5 track is reserved for the chip's timing and slow-control
nets, over the whole outline of both levels. Metal5 runs horizontally at a
pitch of 0.42 um from the block's lower edge, so the reserved tracks lie at
y = 0, 2.1, 4.2 um and so on up to the top edge. That makes 919 tracks in
``abe`` and 388 in ``abe_sector``. Since 1,927.8 um is exactly 918 periods,
the same tracks are reserved whichever way up the block is placed.

The chip may route a net of minimum width (0.20 um) along the centre line of
any reserved track, from edge to edge. The block keeps every shape of its own
(wires, straps, pins, fill and the sectors' abstracts) at least the Metal5
spacing away from such a wire, which the rule report checks for both levels.
Such a net must change layer outside the outline, because the abstract closes
Metal4 and TopMetal1 over the whole block. The abstract leaves the
reserved tracks open, and gives the Metal5 shapes of the block unbloated.

To use the tracks, place the block with its lower edge on one of the chip's
Metal5 tracks at the same 0.42 um pitch.

Power
-----

``abe`` is fed at its TopMetal2 pins, VDD and VSS, which are horizontal straps
4.0 um wide in pairs every 18.9 um. They run over the whole width of the block
and reach its west and east edges, where the chip's grid joins them on
TopMetal2. There is no ring. The abstract's supply pins are on TopMetal2
only. The ends of the Metal1 rails and Metal5 straps at the west edge are
obstructions in it, so the chip must not join them there.

Inside, the grid has Metal1 rails, Metal4 straps, Metal5 straps that each lie
between two reserved tracks, and TopMetal1 straps. The sectors' TopMetal1 pins
join the top's TopMetal2 straps that pass over them.

The static IR-drop budget is 3% of the supply per rail, measured from the
TopMetal2 pins of the block, of which 2% is inside a sector and 1% in the
top. At the nominal 1.20 V that is 36 mV per rail, 24 mV in a sector and
12 mV in the top. The drop in the grid of the chip, up to the pins of the
block, is outside this budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``abe_sector``
     - ``abe`` own
     - Source
   * - Static IR drop, typical corner, 150 MHz
     - 0.061%
     - 0.063%
     - release 2.0 (run record 17)
   * - Static IR drop, typical corner, 140 MHz
     - 0.057%
     - 0.059%
     - release 2.0 (run record 17)
   * - Power, sustained workload, typical corner, 150 MHz
     - 8.85 mW each
     - 10.25 mW
     - release 2.0, as sign-off gave it (run record 17)
   * - Power, sustained workload, typical corner, 140 MHz
     - 8.26 mW each
     - 9.57 mW
     - release 2.0, as sign-off gave it (run record 17)

With four sectors, the whole block takes 45.6 mW at 150 MHz and 42.6 mW at
140 MHz under the sustained workload of the specification (Budget), which
has 16 tracks of radius 12 to 32, hs = 1, hb = 3 and 512 hit words in every
slot. Power follows the clock: the workload takes the same cycles, 7% faster
at 150 MHz. Release 1.2 took 41.2 mW at 140 MHz (7.89 mW a sector), and
release 1.1 64.7 mW. Of a sector's 8.26 mW at 140 MHz, the clock tree takes
3.33 mW and the registers 4.21 mW, their clock pins included.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Uncertainty
     - Insertion delay and skew
   * - ``clk_core``
     - 6.666 ns (150 MHz grade) or 7.142 ns (140 MHz)
     - 50 ns (20 MHz)
     - 0.215 ns setup, 0.05 ns hold
     - At most 5.1 ns and 0.6 ns over every register of both levels.
       Flat timing on sign-off's extraction gives 2.478 ns and 0.396 ns at
       the slow corner, and the sector alone 1.29 ns and 0.219 ns from its
       clock pin (release 2.0, run record 17; 2.555, 0.349, 1.51 and
       0.323 ns at release 1.2 on the flow's extraction). The top's tree
       reaches the four sectors' clock pins 0.948 to 0.988 ns after the
       block's clock pin (late arrival at the slow corner, 0.857 to
       0.894 ns early), so that the sectors' registers, 1.29 ns further in,
       line up with the top's.
   * - ``clk_cfg``
     - 40 ns (25 MHz)
     - 50 ns (20 MHz)
     - 0.215 ns setup, 0.05 ns hold
     - 0.56 ns mean arrival at the slow corner (release 1.1). It serves only
       the register-port front end.

The two clocks are asynchronous. Every crossing between them is inside the
block, through two-flop synchronizers. Setup is closed at the slow corner and
hold at the fast corner, with a 5% derate on cell and net delays.

Port budgets count from the mean arrival of the clock at the registers of
the block, not from the clock pin. The clock tree of the chip must therefore
be balanced to the insertion delay of the block, as the top is balanced to
the sector.

Port budgets
------------

Every input of ``abe`` drives a register, and every output comes from one.
Each input is driven by an ``sg13g2_buf_4`` and each output sees 20 fF. The
budgets below are input or output delays, with a minimum of 0 ns in every
case.

.. list-table:: ``abe``
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func``
     - ``shift``
   * - West buses
     - ``hit_*``, ``trk_*``
     - ``clk_core``
     - 2.5 ns in
     - 2.5 ns in
   * - East bus
     - ``res_*``
     - ``clk_core``
     - 3.2 ns out
     - 3.2 ns out
   * - Register port
     - ``cfg_*``
     - ``clk_cfg``
     - 16 ns in, 16 ns out
     - 16 ns in, 16 ns out
   * - Scan chains 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_core``
     - 2.0 ns in, 2.0 ns out
     - 2.0 ns in, 2.0 ns out
   * - Scan chain 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_cfg``
     - 2.0 ns in, 2.0 ns out
     - 2.0 ns in, 2.0 ns out
   * - Resets
     - ``rst_core_n``, ``rst_cfg_n``
     - none
     - at most 5 ns from the pin
     - at most 20 ns from the pin
   * - Scan controls
     - ``scan_en``, ``test_mode``
     - static
     - held at 0
     - held at 1

Both modes hold the scan controls constant. They may change only with every
clock at the 50 ns shift period. Every path from them meets setup at that
period from a 2.0 ns input delay, and hold at the fast corner from 0 ns, on
the layouts' extraction (flat timing, ``scan_control_slack_ns``).

The resets are not timed against a clock, and have no hold check. Their bound
is wider in shift because the reset synchronizers are bypassed there, so each
reset pin reaches every register.

Inside the block, the sector's buses are registered on both sides of its edge.
The sector is timed with the budgets below in both modes, which leaves the
top about 4.4 ns of the 6.666 ns period (4.9 ns of 7.142 ns) for its own
register and the wire across the spine. The core reset is split the other
way: the sector's own tree must meet recovery within the period less 2.5 ns,
and the top's path from its synchronizer to the sectors' pins gets the rest
(the specification, Partition budgets).

.. list-table:: ``abe_sector``
   :header-rows: 1

   * - Ports
     - Budget
   * - ``hit_*``, ``trk_*``, ``slot_*``, ``scan_in*``, ``scan_en``,
       ``test_mode``
     - 2.0 ns in
   * - ``rst_core_n``
     - 2.5 ns in
   * - ``sum_*``, ``scan_out*``
     - 2.0 ns out

Resets
------

Both resets are asynchronous and active low. Each asserts at once and is
released through a two-flop synchronizer in its own clock. Each must be held
low for at least 160 ns with both clocks running, which is four ``clk_cfg``
cycles and at least 22 rising edges of ``clk_core``. That length clears the
register-port handshake on both sides of the crossing. The chip may reset
either domain alone.

* ``rst_core_n`` clears all of the processing. Open events and events in
  flight are discarded and send no results, the counters clear and BANDS
  returns to its reset value. Words are sampled from the third rising edge of
  ``clk_core`` after ``rst_core_n`` rises (cycle 0), provided the release comes
  at least a setup time before an edge. The sources must start no event
  before cycle 64. While the core is in reset the register port gives no
  acknowledge.
* ``rst_cfg_n`` clears the register-port front end only, and processing goes
  on. ``cfg_ack`` falls at once. A request is taken from the third rising edge
  of ``clk_cfg`` after ``rst_cfg_n`` rises.

With ``test_mode`` high the synchronizers pass the reset pins straight
through, so that scan controls every reset.

Register-port crossing under reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request (write enable, address and data) and the read data cross between
the clocks in registers without reset. They are loaded only when the
handshake allows, so no reset of one domain can change a value while the
other domain samples it. Their values are undefined after power-up and are
never used before they are loaded. Note that a chip-level simulation shows
them as unknown until the first access, while ``cfg_rdata`` stays 0 as long as
``cfg_ack`` is low.

The chip's register master must be reset with the register port. It holds
``cfg_req`` low while ``rst_cfg_n`` is low, and a ``cfg_req`` that is high after
the third edge of ``clk_cfg`` is a new request. Its address, write enable and
data must be stable from the rise of ``cfg_req`` until ``cfg_ack`` rises. The
two resets count as together when both are low at one instant.

.. list-table::
   :header-rows: 1

   * - Reset during an access
     - Outcome
   * - ``rst_cfg_n`` alone, during a write
     - The write is done whole, with the address and data of the master, or
       not at all. Either may happen, and the master repeats the write after the
       reset.
   * - ``rst_cfg_n`` alone, during a read
     - The read is abandoned and changes no state.
   * - ``rst_core_n`` alone, while ``cfg_ack`` is low
     - The access is performed once after the reset, on the registers' reset
       values, and ``cfg_ack`` then rises. This holds even if the core had
       performed it before the reset.
   * - ``rst_core_n`` alone, at the edge that captures the acknowledge
     - The access either completes with the acknowledge and read data from
       before the reset, or is performed once after the reset as above. A
       write that completes is cleared by the reset with everything else.
   * - ``rst_core_n`` alone, with ``cfg_ack`` already high
     - ``cfg_ack`` and ``cfg_rdata`` stay until ``cfg_req`` falls, and the
       access is not performed again.
   * - Both resets together
     - The access is abandoned and no register keeps a value from it. The
       master may have seen an acknowledge before the later of the two
       assertions.

Scan
----

The block is full scan in nine chains of the kit's scan flops, shifted at
20 MHz (50 ns on both clocks) with ``scan_en`` and ``test_mode`` at 1. With
``scan_en`` high every clock gate is held open, and with ``test_mode`` high
the reset synchronizers are bypassed. The SRAMs are in no chain, and their BIST pins are tied off.

* Chain k (0 to 7) runs from ``scan_in[k]`` through chain k mod 2 of sector
  k / 2 and then through a segment of ``clk_core`` flops in the spine to
  ``scan_out[k]``. The sector comes first so that its scan inputs keep the
  nets of the RTL.
* Chain 8 holds the ``clk_cfg`` flops, from ``scan_in[8]`` to ``scan_out[8]``.
* Each sector has two chains, which split its scan flops into two groups
  of nearly equal size.

Chains are stitched by location after global placement, so their order
changes with every layout. Patterns must be generated from the delivered
netlist. In release 2.0 the top's chains 0 to 7 hold 2,218 or 2,219
flops each and chain 8 holds 67, and each of the sector's two chains 1,645
(``make scan-top`` and ``make scan-sector``, which also shift every chain
in simulation).

Capture is one edge, or more, of ``clk_core`` and ``clk_cfg`` at 50 ns with
``scan_en`` low and ``test_mode`` high. It is not at speed. Since release
2.1 a clock gate's test enable is ``scan_en`` alone:

.. list-table::
   :header-rows: 1

   * - ``scan_en``
     - ``test_mode``
     - Clock gates
     - Reset synchronizers
   * - 0
     - 0
     - functional enable (functional mode)
     - in use
   * - 1
     - 1
     - open (shift)
     - bypassed
   * - 0
     - 1
     - functional enable (capture)
     - bypassed
   * - 1
     - 0
     - not allowed: shifting through the synchronizers resets their domains
     -

* The gate cell (sg13g2_slgcp_1) latches ``GATE | SCE`` while its clock is
  low and gives ``GCLK = CLK & latch``, with SCE driven from ``scan_en``. The
  enable for an edge is therefore the value just before that edge reaches
  the gate, and a change while the clock is high takes effect one edge
  later.
* ``scan_en`` and ``test_mode`` change only between 3 ns and 30 ns after a
  rising ``clk_core`` edge at the pin, with both clocks in phase. Flat timing
  checks every path from them, clock-gate enables included, for setup at
  50 ns and for hold at the fast corner (about 2.5 ns of clock insertion at
  the pins, a change from 0 to 2.0 ns after the clock's arrival at the
  registers).
* Scan is entered with both resets high and ``test_mode`` raised before
  ``scan_en``. Patterns keep the resets high through shift and capture, so
  the reset network and the asynchronous clears are not covered by scan. A
  reset pulsed while ``test_mode`` is high, at the 50 ns period, acts at once
  and releases at edge 1, and the register port's first request reaches the
  core at edge 3 (specification, Resets).
* In capture a gated register keeps its shifted value unless its gate's
  enable, computed from the shifted state, is high, so patterns observe the
  enable cones. Pattern generation must model the gates as above.
* Every register that loads SRAM read data captures an unknown, since the
  SRAMs are in no chain. No gate enable depends on SRAM read data: the
  fan-in of every gate's enable ends at scan registers at both levels, so
  each gate opens or holds in capture by values that were shifted in (run
  record 20).
* The block's ``test_mode`` is still needed for the reset bypass. The
  sector's ``test_mode`` pin is read by nothing since release 2.1 and has no
  timing arc in the sector's views. Each level keeps its test-enable OR, now
  with both inputs on ``scan_en``.
* Release 2.1 keeps release 2.0's chains and their lengths, since the ECO
  moved no flop. A pattern set generated for release 2.0 or earlier, in
  which every gate was open in capture, is not valid for release 2.1.
* After scan, assert both resets together with both clocks running, lower
  ``scan_en`` and ``test_mode`` while the resets are low, and release the
  resets after at least 160 ns. A core reset alone is not enough, because
  the chains leave the register port's front end with a random request,
  which the core would serve after its reset.

The scan capture test (``make capture-scan-sector capture-scan-top``) shifts
a pattern in, gives one capture edge and shifts it out, and checks a held
and a loaded gated group at each level (run record 18).

Registers
---------

The register map, with addresses, access, reset values and fields, is in the
interface notes (Registers). ID reads a fixed block identifier, and SLOT
gives the built slot length and RASTERIZERS, so the software of the chip can
check which build it talks to.

Hold at the fast corner
-----------------------

The kit characterizes its SRAMs' fast view at 1.32 V and -55 C only, and that
view stands in for the -40 C fast corner at both levels and in flat timing.
Hold on paths into and out of the SRAMs at -40 C therefore rests on -55 C
figures. Every SRAM output goes straight into a register and every SRAM input
comes from one, so these are the register-to-SRAM and SRAM-to-register paths
of the sectors. Repair aims at 0.05 ns of hold slack in the sector and
0.1 ns in the top (``HOLD_SLACK_MARGIN`` in the layout configuration), and
the ECO stage repairs to 0.05 ns in the sector and 0.03 ns in the top where
hold still fails. Hold slack at the fast corner is +0.074 ns in the sector,
+0.061 ns in the top and +0.061 ns by flat timing (release 2.0). A chip sign-off that needs a true -40 C SRAM view will have to
obtain one, since the kit has none.

Two-rasterizer derivative
-------------------------

The derivative (specification, Two-rasterizer derivative) keeps release
2.1's ports, pin order, clocks, modes and port budgets, so it is wired
like the released block. Its outline is larger: the sector is 1,523.76 x
888.3 um and the block 3,117.52 x 2,079 um. The SLOT register reads
0x00020800. ``make r2-handoff`` writes its views into ``build/r2/handoff``
in the same set as above. Both functional SDC files of the derivative are
at 140 MHz, since it has no 150 MHz grade. Its first pass gives the views
below (``scripts/view_arcs.py`` on that set, over every table entry). They
are a first pass and not signed off (run record 21).

.. list-table::
   :header-rows: 1

   * - View
     - Clock to output
     - Largest setup
     - Largest hold
   * - ``abe_sector`` slow
     - 1.633 to 1.991 ns
     - 2.250 ns (``rst_core_n``)
     - 0.809 ns
   * - ``abe_sector`` typical
     - 1.031 to 1.240 ns
     - 1.378 ns (``rst_core_n``)
     - 0.509 ns
   * - ``abe_sector`` fast
     - 0.688 to 0.822 ns
     - 0.876 ns (``rst_core_n``)
     - 0.352 ns
   * - ``abe`` slow
     - 1.391 to 4.910 ns
     - 3.029 ns
     - 1.629 ns
   * - ``abe`` typical
     - 0.854 to 2.942 ns
     - 1.665 ns
     - 1.007 ns
   * - ``abe`` fast
     - 0.562 to 1.824 ns
     - 0.935 ns
     - 0.648 ns

The top's largest clock-to-output is ``scan_out[1]``, a shift path, and
its largest setup is ``cfg_addr[8]``, a register-port input with a 16 ns
budget. A full scan load takes 2,740 shift cycles, 137 us at 20 MHz.

Open items
----------

Both levels give SIGNOFF PASS under the release bars at 150 MHz and at
140 MHz in the release runs of releases 2.0, 2.1 and 2.2 (run records 17,
19 and 22), and ``signoff/pending`` is empty. What the checks left out is
written down here:

* The block carries no metal or active fill. Without it the sector fails the
  kit's density rules (AFil.g, M1.j to M5.j, M2Fil.h to M5Fil.h, TM1.c,
  TM2.c), so the chip must fill the block and check density after fill.
* The kit's extra DRC rules were run by hand, and the release bars leave
  them out of sign-off. The sector's GDS of releases 1.0, 1.1 and 2.1 gave
  no marker. On the merged top of release 2.1 the maximal set run as one
  process had not finished after 5 h 5 min (run record 20). Split into
  region tiles, its latch-up rules gave no marker, and 45 of its other
  rules gave none on the whole die before that part was stopped; the
  remaining 242 have no result on the top (run record 21). The merged top of release 1.1 gave two M2.c1 markers (Metal2
  endcap enclosure of Via1), both inside ``RM_IHPSG13_2P_ROWDEC6``, the row
  decoder of the kit's two-port SRAM. The kit's SRAM placed alone in four
  orientations gives the same markers, so the chip's deck will report them
  wherever the SRAM is placed so (run record 11).
* Sign-off's DRC reads the kit's SRAMs and, at the top, the signed-off
  sector as black boxes. Read flat, the merged top gives 8,192 markers, all
  Metal1 pin shapes of the kit's SRAMs 1 nm off the 5 nm grid and all inside
  the SRAMs' outlines. ``make pin-grid`` checks every other Metal1 pin shape
  of the top's GDS, and finds them on the grid.
* The stricter antenna deck of the kit, run by hand, found no marker in the
  merged top of release 1.2 (run record 13) and at both levels of release
  2.1 (run record 20). None of the kit's decks was run on release 2.2's
  top, whose change is the wiring of the 18 scan nets at the south
  corners. The top's diodes stand only where the open tool's
  antenna check, which counts the metal inside the sectors' pins, finds a
  pin over a ratio (one in release 2.0), besides the router's own repairs.
* Hold into and out of the SRAMs at -40 C rests on their -55 C view, as
  above.
* Sixteen workload tracks all centred in the middle of one sector finish
  past the deadline and go late (the specification, Budget).
