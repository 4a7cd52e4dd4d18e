First sign-off of the routed sector
===================================

The first routed sector with one rasterizer was signed off as a whole.
Twenty-five checks passed, among them slack, electrical, routing, LVS, IR drop
and gate-level simulation. Four failed::

    FAIL  drc   fail rule/NW.b1: 132 of '5.1.NW.b1 : Min. PWell width between
                NWell regions (different net) is 1.8 um' at (1087.18, 470.00) ...
    FAIL  sdc   fail input_delay/func: hit_addr[0] ... no [[timing.port]] gives input_ns
    FAIL  mutants  fail control: 65 % (at least 70), 13 of 20 caught
    ERROR record   runs/signoff.csv has no row for abe_sector

Causes and fixes:

* NW.b1: rows ran under the edge of bank 0, so cell n-wells sat closer than
  1.8 um to the SRAM's. The rows are now cut back to the SRAMs' 4 um halo
  (``dba9832``).
* sdc: the sector's limits carry only its clocks; the port budgets of its
  constraints (2.0 ns each way, the top's driver and load) were added to its
  configuration (``9fef507``).
* mutants: a deadline run of budget events packed into one sector was added
  to the bench (``df060de``). It catches two control mutants that only slow a
  sector down; control then reached 15 of 20.

.. image:: sector_s1.png

Clock skew read 0.57 ns here. The post-route hook that evens out the routed
tree brought it to 0.37 ns in the next run.
