Release 1.1 measured: where the power and the cells go
======================================================

Before any change for release 1.2 we rebuilt release 1.1 from a clean clone
of ``10772e4`` (``make signoff``, the released RTL, flow and tie sharing, with
the build folder, RTL folder and settings as variables whose defaults are
the released ones) and read where its power and its cells go. The rebuild
gave SIGNOFF PASS at ``abe_sector-ties`` and ``abe-ties`` again, with the
released figures and 20,241 and 16,364 cells, and every own check passed, in
72 min of wall time beside other runs. This also shows that release 1.1
still rebuilds from main. The tables below come from ``make measure``
(``flow/measure.mk``, added in ``a02e6b5``) run on that build. It reads
sign-off's own instance power and activity of the sustained workload
(``test=workload``), the routed databases and the flow's repair logs.

Power by group
--------------

Internal, switching and leakage power of every cell are sign-off's, at the
typical corner. The split of a register's internal power into its clock pin
and its data is our estimate (the router's own power computation, with the
data pins at rest, gives each register's clock share). The totals match
sign-off's ``power_mw`` to 0.000%.

.. list-table:: Sector, 13.70 mW
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - Clock buffers and inverters
     - 1,415
     - 2.377
     - 2.539
     - 0.000
     - 4.916
   * - Clock gates
     - 61
     - 0.158
     - 0.000
     - 0.000
     - 0.158
   * - Register clock pins
     - 3,287
     - 7.229
     - 0.000
     - 0.000
     - 7.229
   * - Register data
     - 3,287
     - 0.488
     - 0.121
     - 0.002
     - 0.611
   * - Combinational logic and repair buffers
     - 15,473
     - 0.189
     - 0.441
     - 0.002
     - 0.632
   * - SRAMs
     - 5
     - 0.152
     - 0.002
     - 0.001
     - 0.155

.. list-table:: Top's own cells, 9.85 mW (whole design 9.85 + 4 x 13.70 = 64.65 mW)
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - Clock buffers and inverters
     - 958
     - 1.625
     - 1.877
     - 0.000
     - 3.502
   * - Clock gates
     - 23
     - 0.049
     - 0.000
     - 0.000
     - 0.049
   * - Register clock pins
     - 4,657
     - 5.779
     - 0.000
     - 0.000
     - 5.779
   * - Register data
     - 4,657
     - 0.255
     - 0.067
     - 0.003
     - 0.325
   * - Combinational logic and repair buffers
     - 10,722
     - 0.039
     - 0.151
     - 0.001
     - 0.191

Clocking is 12.3 of the sector's 13.70 mW. The register groups that no gate
serves decide it:

.. list-table:: Register clock pins by gating
   :header-rows: 1

   * - Level
     - Gated registers
     - Their clock pins (mW)
     - Ungated registers
     - Their clock pins (mW)
   * - Sector
     - 2,131 behind 61 gates
     - 1.57
     - 1,156
     - 5.65
   * - Top
     - 3,484 behind 23 gates
     - 0.05
     - 1,173
     - 5.73

Load shares
-----------

For each gate, the share of the workload's cycles in which it opens, and for
each ungated group the output toggle rate per cycle of its busiest bit and
of all its bits together, a lower bound of the share of cycles in which the
group loads. The largest ungated groups of the sector:

.. code-block:: text

   register                           bits      max      sum   clock pin mW
   g_pair[0].u_claim_bank.touched      256   0.0004   0.0434         1.2317
   g_pair[1].u_claim_bank.touched      256   0.0004   0.0429         1.2290
   u_hit_map.written                   256   0.0002   0.0546         1.2282
   trk_seed_q                           31   0.0020   0.0475         0.1495
   hit_bitmap_q                         32   0.0585   1.0000         0.1443

In each of the three flag groups, 768 registers, no bit toggles in more
than 0.04% of the cycles, and the 256 bits of a group toggle 0.04 to 0.05
times a cycle in all, yet the three take 3.69 mW, more than a quarter of the
sector's power. The next group takes 0.15 mW. The sector's gates open in 0.0 to 7.9% of
the cycles, except the square root's (0.91) and the classifier's (0.98),
whose pipelines run in every cycle of a claim pass, and the collect
request's (0.995). At the top the gates open in 0.06 to 0.7% of the cycles,
and no ungated group takes more than 0.34 mW (``u_accumulate.take_record``).
The top's ungated registers are spread over the input stage, the finalize
stage, the divider and the counters.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers and inverters
     - Leaf buffers
     - Sinks a leaf (mean)
     - Leaves with 8 sinks
     - Levels below the port
   * - Sector
     - 1,416
     - 1,113
     - 2.96
     - 5
     - 9
   * - Top
     - 958
     - 722
     - 6.46
     - 367
     - 16

In the sector 878 of the 1,113 leaves drive three sinks or fewer, against a
fanout limit of 8. The leaf clusters were capped at a diameter of 50 um, and
the registers of one gate spread over up to 1,335 x 27 um (a claim bank's
access gate) or 711 x 170 um (the hit map's data gate), so each gate's
registers were split into many small clusters. Most gates sit within 25 um
of their registers' centre; the hit map's data gates and the sum output's
product gate sit 110 to 157 um off it.

Repairs
-------

.. list-table:: Placed cells by cause (``make cell-breakdown``)
   :header-rows: 1

   * - Cause
     - Sector
     - Top
   * - Registers and clock gates
     - 3,348
     - 4,680
   * - Synthesized logic
     - 10,364
     - 5,894
   * - Setup repair
     - 3,223
     - 3,075
   * - Clock tree
     - 1,416
     - 954
   * - Design repair
     - 1,010
     - 502
   * - Hold buffers
     - 584
     - 345
   * - Antenna diodes
     - 10
     - 680
   * - Port buffers, ties, scan-out buffers, macros
     - 286
     - 234
   * - Placed cells
     - 20,241
     - 16,364

Setup-repair cells by cause, from the final database (a buffer whose nets
span more than 200 um is a long wire, one that splits a net of more than 8
sinks is fanout, remap cells are logic depth):

.. list-table::
   :header-rows: 1

   * - Cause
     - Sector
     - Top
   * - Long wire
     - 655
     - 726
   * - Fanout
     - 1,448
     - 1,611
   * - Logic depth
     - 501
     - 444
   * - Other (isolating a critical sink)
     - 619
     - 294

The weak-driver cause is not told apart per cell, since the final database
keeps no earlier size. The logs give 1,206 and 1,411 cells resized up in the
sector's setup repairs after the tree and at global route, 1,005 and 685 at
the top. By unit, 1,623 of the sector's setup-repair cells have no unit in their
own or their neighbours' names (the reset and scan-enable trees among
them), then the claim banks (437 and 223), the rasterizer (419) and
the hit map (186). Design repair buffers by rule: fanout 744, slew 222,
capacitance 44 in the sector, and 491, 8, 3 at the top.

The synthesized sector netlist has two nets of 3,287 sinks, ``rst_core_n``
and ``scan_en``. With 8 sinks a driver, each needs at least 469 buffers.
The 85 nets over 8 sinks need at least 1,370 buffers in all, the clock
included.

Top antenna diodes
------------------

654 of the top's 680 diodes were placed beside every sector pin and every
gate that a sector output drives, before global routing, whatever the net
(``flow/top/antenna_cells.tcl`` at release 1.1). The router's repair added
the other 26. The 680 stand on 528 nets, one or two a net, such as:

.. code-block:: text

   net                         diodes    Metal2    Metal3    Metal4    Metal5
   _00327_                          2      15.3     112.6     260.0     263.1
   _00329_                          2      17.0      16.5     250.3     525.4
   net4236                          2      30.5     295.1     244.0     311.7

Such nets run most of their length on Metal4 and Metal5. The diodes were
placed by rule, not for a net that was seen to need one.

What this decides
-----------------

* Gate the hit map's written flags and the claim banks' first-touch flags,
  in blocks that one cycle's load touches (run record 13).
* Let leaf clusters span the width of a bank column, so that leaves fill
  towards 8 sinks.
* Put diodes at the top only where a net needs one.
* The reset and scan-enable trees and the SRAM inputs' hold buffers are a
  floor that these changes leave as they are.
