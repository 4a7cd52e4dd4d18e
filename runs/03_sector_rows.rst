Sector with rows cut at the SRAM halo
=====================================

After the fixes of the first run, the sector passed 28 checks. Only the
record check failed, because no figures had been recorded yet::

    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       runs/signoff.csv has no row for abe_sector

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Setup slack, slow
     - +0.387 ns
     - +0.282 ns
   * - Hold slack, fast
     - +0.103 ns
     - +0.083 ns
   * - DRC markers
     - 132
     - 0
   * - Clock skew
     - 0.57 ns
     - 0.37 ns
   * - Control mutants caught
     - 13 of 20
     - 15 of 20

Its views fed the first top-level run.
