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

No RTL or testbench change belongs to it, so there is no patch. ``make
signoff`` builds the released databases, applies this ECO and signs off its
result (run record 09).
