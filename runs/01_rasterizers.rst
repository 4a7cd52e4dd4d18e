RASTERIZERS from the first synthesis
====================================

The sector was synthesized at the slow corner with one, two and three
rasterizers, all else equal, to set the sizing parameter from the cell count
as the plan asks.

.. list-table::
   :header-rows: 1

   * - RASTERIZERS
     - Sector cells
     - Slot S
     - Busiest sector of the workload
   * - 1
     - 14,956
     - 4,096
     - about 1,680 cycles of about 3,990
   * - 2
     - 22,348
     - 2,048
     - 960 to 1,170 of about 1,950
   * - 3
     - 29,934
     - 1,365
     - 820 to 1,000 of about 1,269

The top's own logic synthesized to 10,934 cells. With two rasterizers the
first placement reached 62% utilization, against the planned 52%, and four
sectors and the top would have placed near 120,000 cells. One rasterizer puts
the synthesized sector at 51.6% of the core and the whole design near its
planned size, so RASTERIZERS was set to 1 (commit ``ab646ae``). Every bench
run passed at the new slot length, with ``late_tracks`` 0 and
``latency_cycles`` 8,192.

The cycle figures come from the sector's own smoke test, not from sign-off.
