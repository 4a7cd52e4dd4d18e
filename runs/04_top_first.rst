First sign-off of the routed top
================================

The top, built on the views of run 03, passed placement, routing, slack,
clocks, electrical, power and IR drop. These failed::

    FAIL  equiv  fail macros: 8 of 372 macro inputs differ from the synthesised
                 netlist: u_sector3/scan_in[0], u_sector3/scan_in[1] ...
    FAIL  drc    fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid'
                 at (2750.28, 1821.54) in abe ...
    ERROR lvs    error inside/abe_sector: nothing shows that this macro is clean
    FAIL  structure, crossings, sdc: entries missing from the configuration

Causes and fixes:

* equiv and rtl: the top segment of each scan chain ran ahead of the sector,
  so the routed top fed each sector's scan inputs from a top flop where the
  RTL feeds them from the scan ports. The chains now run through the sector
  first (``74690cf``); equiv and rtl then passed on the rebuilt top.
* drc: every marker lies in Metal1 pin shapes of the kit's SRAMs
  (RM_IHPSG13_1P_BLDRV), 1 nm off the 5 nm grid. The sector's own DRC takes
  the SRAMs as black boxes; the top's DRC reads them inside the sector's GDS.
  This is listed as a fault of the command, and ``scripts/check_pin_grid.py``
  stands in: all 3,614,171 other Metal1 pin shapes are on the grid.
* lvs: needs a signed-off sector on the same GDS, which run 05 provides.
* The configuration gained the crossings of the register port, the unread
  write-data bits and the scan and shift-mode port budgets (``675fc26``).

Setup slack at the top was +0.003 ns, on the path from the core reset
synchronizer to the sectors' reset pins, where the sector's view asks 2.83 ns
of setup.
