Integration notes
=================

Bologna-ABE is delivered as one hard block, ``abe``, which holds four placed
copies of the hardened sector ``abe_sector``. The chip places it between the
hit and track receivers to the west and the ring-likelihood block to the east.
This page lists what the chip team needs to place, feed, clock and test it.

Views
-----

``make handoff`` writes the views below into ``build/handoff/``. They are built
from the committed sources and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - ``abe``
     - ``abe_sector``
   * - Layout
     - ``abe.gds`` (sectors merged)
     - ``abe_sector.gds``
   * - Abstract
     - ``abe.lef``
     - ``abe_sector.lef``
   * - Timing
     - ``abe_<corner>.lib`` for slow, typical and fast
     - ``abe_sector_<corner>.lib``
   * - Netlist
     - ``abe.v`` (sectors as instances)
     - ``abe_sector.v``
   * - Parasitics
     - ``abe_<corner>.spef``
     - ``abe_sector_<corner>.spef``
   * - Constraints
     - ``abe_func.sdc``, ``abe_shift.sdc``
     - ``abe_sector_func.sdc``, ``abe_sector_shift.sdc``

Placement and pins
------------------

The block is 2,890 x 1,927.8 um. The west edge carries ``hit_`` and ``trk_``,
the east edge ``res_``, and the south edge the register port, clocks, resets,
``scan_en`` and ``test_mode`` in a window about 300 um wide at its centre.
The scan data pins are on the west (inputs) and east (outputs) edges near the
south corners. Signal pins are on Metal2 to Metal4; clock pins are on Metal4.

Every fifth Metal5 track of the block's grid, counted from its lower edge at a
pitch of 0.42 um, is reserved for the chip's timing and slow-control nets that
cross the block. The block leaves those tracks empty, and its LEF shows no
obstruction on them.

Power
-----

The block is fed at its TopMetal2 pins (VDD and VSS), which run west to east
over its whole width. The static IR-drop budget is 3% of the supply per rail,
shared as 1% in the top level and 2% inside a sector. The chip's grid must
therefore keep its own drop to the block's pins within what is left of the
chip's budget.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``clk_core``
     - 7.142 ns
     - insertion delay at most 5.1 ns, skew at most 0.6 ns over both levels
   * - ``clk_cfg``
     - 40 ns
     - asynchronous to ``clk_core``; serves the register-port front end only

Both resets are asynchronous, active low, and synchronized inside the block.
Each must be held low for at least 160 ns with both clocks running. The chip
may reset either domain alone.

Port budgets
------------

Input delays are 2.5 ns on the west buses, output delay 3.2 ns on the east bus
and 16 ns both ways on the register port, counted from the clock's mean
arrival at the block's registers. Each input drives a register, and each
output comes from one, so the block's part of a boundary path is the port
buffer, the wire to the register and the register itself.

Inside the block, the sector's buses are registered on both sides of its edge.
The sector is timed with 2.0 ns of input delay and 2.0 ns of output delay at
its pins, which leaves the top about 4.9 ns for the clock-to-output of its
register and the wire across the spine.

Test
----

Scan is full scan with nine chains of the kit's scan flops. Chains 0 to 7 run
through one chain of sector k / 2 and then through a segment in the top; chain
8 holds the ``clk_cfg`` registers. Shift at 20 MHz with ``scan_en`` = 1 and
``test_mode`` = 1. With ``test_mode`` high the reset synchronizers pass the
reset pins straight through, and the clock gates are held open. The SRAMs are
not in a chain; their BIST pins are tied off.

The tools that the project uses, and how they are invoked, are listed in
``tools/README.rst``.
