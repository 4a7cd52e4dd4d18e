Sector min period, ECO stage and clock trunks
=============================================

Run 05 left the top's ``slack:min_period`` at -0.137 ns on the four sector
clock pins. We had put it down to the sector's reset recovery path. That
was wrong.

How the view forms the min period
---------------------------------

We timed the routed sector in the router's timer as ``flow/sector/views.tcl``
does (slow libraries, the SDC without drivers, the flow's SPEF with its
capacitance scaled by 1.12) and wrote the view three times:

.. list-table::
   :header-rows: 1

   * - Setting
     - ``report_clock_min_period``
     - View's ``minimum_period``
   * - As the flow writes it
     - 7.28 ns
     - 7.279 ns
   * - Setup uncertainty 0
     - 7.06 ns
     - 7.064 ns
   * - Late derates 1.0 as well
     - 6.73 ns
     - 6.731 ns

The view's minimum period is the period less the worst register-to-register
setup slack, with uncertainty and derates, on the scaled extraction. Port
paths and recovery checks do not enter it. The reset recovery path had
+0.47 ns there. The worst path was a claim-bank read-modify-write::

    g_pair[0].u_claim_bank.memory_address[4] -> memory_data[25]
      _15038_/Y (sg13g2_o21ai_1)   0.13 pF  slew 1.90  delay 1.52
      remap5216/Y (sg13g2_a21oi_2) 0.10 pF  slew 0.78  delay 1.12
      slack -0.14 (scaled), +0.30 (unscaled), +0.028 (sign-off's extraction)

The path has two weak drivers on long nets, so its delay grows far faster
with the wire capacitance than the rest. The routed repair had aimed at
0.5 ns on the unscaled extraction and stopped at +0.27 ns there.

ECO stage
---------

``flow/common/eco.tcl`` now runs after detailed routing at both levels, at
the level's pinned thread count. It extracts once, reads the SPEF for each
corner scaled as sign-off scales it, and repairs only where a path fails.
Tries on the run-05 sector:

.. list-table::
   :header-rows: 1

   * - Try
     - Setup after
     - Cells added
   * - Sizing and buffering alone, 2 rounds
     - -0.028 ns
     - 38
   * - Slew cleanup at 1.0 ns, then sizing, 1 round
     - +0.241 ns
     - 162

The slew cleanup found 168 nets over 1.0 ns at the slow corner, buffered 104
and resized 68 drivers. It is part of the stage.

Clock trunks
------------

Run 05 left 2 trunk nets in the sector and 3 in the top with a Metal3 jog
beyond pin access. Every jog lay beside a Metal4 supply strap. A clock
buffer or gate whose pin sits under a strap reaches the trunk's Metal4 only
by going round the strap on Metal3.

The flow's trunk list also differed from the rule report's. A leaf net that
also fed a clock gate counted as a leaf in the flow and as a trunk in the
report. ``flow/rules/clock_layers.tcl`` now uses the report's definition.

* We first moved the clock cells sideways and legalized. The legalizer put
  238 of 324 back, setup fell to -0.464 ns before the ECO, and there were 10
  jogs. We undid this.
* ``flow/rules/clock_cells.tcl`` now moves each clock cell whose clock pin
  lies within 1 um of a strap by whole sites, holds it FIRM while the rows
  are legalized round it, and runs before repair after the tree. This moved
  326 cells in the sector and 245 in the top.
* The routed repair of the clock tree then left one top net,
  ``clknet_12_25__f_clk_core``, with its pin under the VDD strap at x =
  2881.8 um. The ECO stage finds trunk jogs as the rule report defines them,
  moves the cell at each jog and routes again. Here it moved one cell.

A padded flip-flop of the input stage also sat in the top's first site, at
the die edge. The top now keeps the first and last site of each row empty.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05 (``f1d8cf5``)
     - This run (``da82efa``)
   * - Sector view minimum period
     - 7.279 ns
     - 6.872 ns
   * - Sector setup in the view's timing (ECO stage)
     - -0.137 ns
     - +0.270 ns, no ECO change
   * - Sector setup, sign-off, slow
     - +0.028 ns
     - +0.387 ns
   * - Sector hold, sign-off, fast
     - +0.105 ns
     - +0.097 ns
   * - Rule report, trunk nets with jogs
     - 2 sector, 3 top
     - 0, 0
   * - Placed cells, sector and top's own
     - 20,562 and 16,223
     - 20,790 and 16,364

The sector's sign-off figures come from ``signoff run signoff/abe_sector.toml
--only logic,timing,layout,decks,project``. The bench, coverage and mutants
were left out, because the testbench was being changed at the same time::

    PASS  slack        42 of 42 items passed, 31 s
    PASS  lvs          11 of 11 items passed, 208 s
    PASS  drc          3 of 3 items passed, 208 s
    PASS  goals        1 of 1 items passed, 0 s
    FAIL  record       11 of 13 items passed, 0 s
            fail setup_slack_ns: 0.38655, recorded as 0.027999 (within 0.143)

``record`` compares with the figures recorded at run 05, which the release
run records again. The top's figures are in the release run's record.
