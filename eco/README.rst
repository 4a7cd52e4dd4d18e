ECOs after release
==================

Release 1.0 froze the RTL and the flow scripts of both levels. A later change
to the released design is made as an ECO, so that ``make`` still rebuilds the
released databases unchanged.

* The released RTL, constraints and flow scripts stay as they are.
* An RTL or testbench change is kept here as a patch, which the ECO's make
  target applies to a copy of the sources.
* The ECO itself is a script on the released routed database, in OpenROAD's
  commands, like the ECO stage of the flow (``flow/common/eco.tcl``).
* Each ECO has its own sign-off configuration, which includes the same
  locked limits, lists in ``[frozen]`` what must not change against the
  released database, and states its own targets.

Tie sharing
-----------

The flow gave every tied SRAM pin a tie cell of its own, 670 in each sector.
The ECO ``eco/ties`` lets the tied data and control pins of one SRAM and one
constant share a tie cell, in groups of up to eight neighbours within 40 um
along the pin edge, under the library's fanout limit of 8. The tie cell
nearest each group's middle stays and the others are removed. The BIST clock
pins keep their own tie cells, because they are clock pins in the SRAM's
Liberty and belong to the released clock tree.

* ``share_ties.tcl`` runs on the released sector's routed database, regroups
  the pins, removes 549 tie cells, routes the changed nets again and writes
  a flow variant of its own (``ties``), from which the final stages run.
* ``ties.mk`` builds it, writes the sector's views from it, runs the top's
  final stages again on those views (the top's database does not change)
  and reruns the own checks on the result.
* ``signoff/abe_sector_ties.toml`` holds the sector to its released database
  (logic, pins, outline and clock tree) and sets the target of at most 20,300
  placed cells. ``signoff/abe_ties.toml`` holds the top to its released
  netlist.

No RTL or testbench change belongs to it, so there is no patch. Releases 1.0
to 2.0 signed off its result (run records 09 to 17), and release 2.1 builds
on it.

Capture test enable
-------------------

Release 2.0 opened every clock gate while ``scan_en`` or ``test_mode`` was
high, so in capture no scan pattern could observe a fault in a gate's enable
cone (design review G3). The ECO ``eco/capture`` makes the test enable
``scan_en`` alone. Shift still opens every gate, in capture a gated register
loads only when its functional enable is high, and functional mode does not
change. In the top ``test_mode`` keeps the reset bypass. In the sector it is
then read by nothing, and its pin stays for the released abstract and the
top's wiring.

Synthesis had merged the 85 wrappers' ORs of a sector into one OR gate, and
the top's 23 into one, each driving a buffer tree to the gates' SCE pins. So
one pin moves at each level:

.. list-table::
   :header-rows: 1

   * - Level
     - Pin
     - From
     - To
     - Why that net
   * - sector
     - ``_11694_/A`` (sg13g2_or2_1)
     - ``test_mode``
     - ``net1002``, the ``scan_en`` port buffer's output (2 loads, then 3)
     - the OR's own ``scan_en`` net and its driver's net already carry 8 loads
   * - top
     - ``_07061_/B`` (sg13g2_or2_2)
     - ``test_mode``
     - ``net6090``, the net of the OR's other input (6 loads, then 7)
     - the OR then passes ``scan_en`` alone

* ``find_moves.tcl`` finds the pins in release 2.0's database: every load of
  ``test_mode`` whose cell feeds clock-gate SCE pins alone, through buffers,
  inverters and ORs, moves to the nearest ``scan_en`` net of the same
  polarity with room under the fanout limit of 8, the OR's own input first.
* ``def_eco.py scratch`` writes a scratch DEF in which every other net is
  special wiring, so that the router can move nothing else, and prunes the
  wire that led only to the moved pin. ``route_scratch.tcl`` routes the nets
  that gained a pin. The router keeps their sound wires and adds the missing
  connection.
* ``def_eco.py splice`` takes the new wiring and fails if any wire or via on
  Metal4 or above, or Via3 and above, was added or removed.
  ``apply_wiring.tcl`` makes the same pin moves in release 2.0's database and
  gives the changed nets that wiring, so that every other object of the
  database (obstructions and blockages, which the DEF lacks) stays as it was.
* ``capture.mk`` runs the sector, writes its views, runs the top on them and
  signs off the four ``-capture`` configurations. ``rtl.mk`` applies
  ``test_enable.patch`` to a copy of ``rtl/`` and synthesizes it again for
  the design, bench, ``rtl`` and ``equiv`` checks.

``make signoff`` builds release 2.0's databases, the tie sharing and this ECO,
and signs off the result (run record 18).

Scan pins
---------

Release 2.0's top placed ``scan_in[8:0]`` on the west edge and
``scan_out[8:0]`` on the east edge, climbing the edge channels, while the
specification's floorplan puts every pin but the buses' on the south edge.
The ECO ``eco/scanpins`` moves those 18 pins to the south edge of release
2.1's routed top. The sector does not change.

* ``move_pins.tcl`` places the top's pins again with the layout's own pin
  script (``flow/top/pins.tcl``) in its south placement. ``scan_in`` lands
  at the foot of the west edge channel and ``scan_out`` at the foot of the
  east one, on Metal2, two vertical tracks apart and clear of the Metal4
  straps. Every other pin keeps its place.
* ``scanpins.py scratch`` fails unless only scan data pins moved, and
  writes a scratch DEF in which every other net is special wiring. The 18
  nets keep their wiring, and ``eco/capture/route_scratch.tcl`` routes them
  on Metal2 to Metal5, which extends their climbs down to the new pins.
* ``scanpins.py splice`` fails if a routed net gained or lost a pin (an
  antenna diode, say) or is left without wiring, and writes the wiring for
  ``eco/capture/apply_wiring.tcl``, which gives it to the 18 nets in the
  moved database.
* ``scanpins.mk`` builds the flow variant ``scanpins`` from it and signs off
  ``abe-scanpins`` and ``abe_150-scanpins``. Their ``[frozen]`` table holds
  the ports, clock tree, placement, base layers and outline, and Metal4 and
  above of every net but the 18, against release 2.1's top.

``make top-check`` holds the top's pin sides on its routed database, and
``make scanpins-check-selftest`` shows it failing on release 2.1's top on
the 18 pins. New layouts (the two-rasterizer derivative) place the pins on
the south edge from the start (``SCAN_DATA_PINS`` in the top's
configuration).
