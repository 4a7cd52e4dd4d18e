Sign-off of both levels at f1d8cf5
==================================

Both levels were built from commit ``f1d8cf5`` and signed off with
``--record``. The sector passed::

    SIGNOFF PASS abe_sector: 28 passed; not applicable: frozen, rebuilt, levels,
    goals, faults, record

The top did not::

    FAIL  slack   fail min_period/func/slow_1p08V_125C: -0.13719 ns (at least 0),
                  u_sector0/clk_core; 4 of 4 endpoints miss, by 0.5488 ns in all
    ERROR lvs     error inside/abe_sector: nothing shows that this macro is clean
    FAIL  levels  fail abe_sector: no run of its own has judged this GDS
    OPEN  mutants fail all: 80 % (at least 85), 24 of 30 caught
    OPEN  drc     fail rule/metal1_pin_Offgrid: 8192 of ...

The two levels ran side by side, so the top judged lvs and levels before the
sector's run had ended. Both levels were then rebuilt from the committed flow
(the sector's and the top's DEF came out byte for byte the same; the GDS
differs only in its time stamp), the sector was signed off again (SIGNOFF
PASS, same figures), and the top's two checks were run again::

    PASS  lvs     10 of 10 items passed
          note: black boxes, not checked inside: abe_sector (passed in
          build/signoff/abe_sector/report.json)
    PASS  levels  1 of 1 items passed

So the top's remaining misses are slack (min period), mutants and DRC inside
the kit's SRAMs, all listed in signoff/pending. A whole run of the top with
that list was not repeated.

The min-period miss comes from the sector's timing view. That view takes the
sector's worst internal path, which is now the recovery path from
``rst_core_n``: the reset reaches the flops through a chain of 22 buffers
grown by timing repair, and the sector's own setup slack fell from +0.282 ns
(run 03) to +0.028 ns when the scan-out buffers' supply fix changed the
placement. Flat timing of both levels, which reads each level's netlist and
parasitics, shows +0.297 ns of setup at the slow corner and +0.100 ns of hold
at the fast one, 2.58 ns of insertion delay and 0.448 ns of skew.

Own checks on the same layouts: scan shift through both sector chains and all
nine top chains passed; the rule report found no padding breach and no shape
on a reserved track at either level, but 2 clock nets in the sector and 3 in
the top with a Metal3 jog beyond pin access.

.. image:: sector_final.png

.. image:: top_final.png
