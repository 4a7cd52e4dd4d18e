Release 1.2 measured at 150 MHz
===============================

Before any change for the 150 MHz grade we timed release 1.2's routed
layouts at 6.666 ns and rebuilt its flow with only the period changed, to
see which paths bind and where setup repair goes. The layouts are those of
release 1.2's clean-checkout sign-off (Release 1.2, ``1b66e89``). Commands:

* sign-off's timing checks alone under the grade's configurations, each with
  its own output folder (``signoff run signoff/abe_sector_150_ties.toml
  --only timing`` and ``abe_150_ties.toml``), with constraints that differed
  from release 1.2's only in taking the period from ``CORE_PERIOD_NS``;
* flat timing of both levels at 6.666 ns (``scripts/flat_timing.tcl``), on
  the flow's extraction and on sign-off's, with the slack of each class of
  path;
* release 1.2 (``6c8ca67``) with the period in both SDCs set to 6.666 ns,
  built through the top's global route (``make top-grt``, which builds the
  sector to its views first), and the setup-repair cells of each global-route
  database counted by path class (``scripts/repair_classes.tcl``) against
  release 1.2's own.

The SRAM budget in the specification (Speed grades) was checked first
against the kit's tables with ``scripts/sram_read_budget.py``. It agrees
with the figures that the job started from: 0.661 ns left for the claim
banks' read capture and 0.526 ns for the hit map's at 150 MHz, 0.245 ns and
0.110 ns at 160 MHz.

Sign-off at 6.666 ns
--------------------

::

  abe_sector_150-ties  FAIL  slack
    fail setup/func/slow_1p08V_125C: -0.14528 ns (at least 0),
      g_pair[0].u_claim_bank.memory_address[3]$_DFF_PN0_/Q to
      g_pair[0].u_claim_bank.memory_data[27]$_DFF_PN0_/D; 3 of 6907 endpoints miss, by 0.2319 ns in all
    hold 0.070938 ns; recovery 0.34387 ns; removal (fast) 0.14335 ns
  abe_150-ties  FAIL  slack
    fail setup/func/slow_1p08V_125C: -0.30386 ns (at least 0),
      u_core_reset.second_stage$_DFF_PN0_/Q to u_sector1/rst_core_n; 51 of 9692 endpoints miss, by 6.795 ns in all
    fail min_period/func/slow_1p08V_125C: -0.23172 ns (at least 0), u_sector0/clk_core; 4 of 4 endpoints miss
    output_setup 0.92191 ns; hold 0.04799 ns

Every other timing check passed at both levels. At the top, the next misses
after the reset are in the divider of ``u_finalize`` (-0.285 to -0.218 ns,
``track_sideband_hits`` to ``scaled_product`` and ``first_product`` to
``second_remainder``). The reset path spends 2.07 ns from the synchronizer's
output through the bypass mux and five repair buffers to the sector's pin,
where the sector's view asks for 2.68 ns of setup before its clock pin.

Slack by class
--------------

Flat timing at the slow corner, worst setup or recovery slack from each kind
of start to each kind of end, on sign-off's extraction (capacitance times
1.12) and on the flow's nominal one:

.. list-table::
   :header-rows: 1

   * - Class
     - Sign-off extraction (ns)
     - Flow extraction (ns)
     - Worst path
   * - SRAM read capture
     - +0.409
     - +0.432
     - ``u_hit_memory`` to ``u_hit_map.g_data[0].held_word[7]``
   * - Claim-bank forward loop
     - -0.145
     - +0.091
     - ``memory_address[3]`` to ``memory_data[27]``
   * - Core reset into the sectors
     - -0.285
     - -0.035
     - ``u_core_reset.second_stage`` to a claim bank's ``memory_data[42]``
       (recovery)
   * - Core reset at the top
     - +0.656
     - +0.832
     - to ``u_accumulate.g_lane[2].record``
   * - Hit steering and the spine (top to sector)
     - +3.156
     - +3.344
     - ``u_hit_steer.west_hit_bitmap[18]`` to ``hit_bitmap_q[18]``
   * - Sector to top
     - +4.009
     - +4.147
     - ``u_sum_output.sum_signal[2]`` to ``u_accumulate``
   * - Top's own logic
     - -0.285
     - -0.268
     - ``u_finalize`` divider
   * - Sector's other logic
     - +0.143
     - +0.367
     - ``stage3_modify`` to ``u_collect.second_sum[3]``
   * - Flat, all register paths
     - -0.285
     - -0.268
     -

The classes lie within 0.45 ns of each other, as expected from release
1.2's figures. The flow's nominal extraction reads the claim banks 0.24 ns
and the reset into the sectors 0.25 ns better than sign-off's, so only
sign-off's extraction ranks them. Flat timing on sign-off's extraction also
read insertion 2.735 ns and skew 0.418 ns, against 2.555 ns and 0.349 ns on
the flow's. Port paths: the top's outputs keep 0.922 ns and the sector's
3.585 ns.

Setup repair by class
---------------------

Cells that repair inserted under setup repair's names (rebuffer, split,
clone and remap) in the global-route database, by the class of the paths
through them. A cell counts as reset or ``scan_en`` only if every path
through it is one; a cell that also carries data counts with the data.

.. list-table::
   :header-rows: 1

   * - Class
     - Sector, 1.2 at 7.142 ns
     - Sector, 1.2 at 6.666 ns
     - Top, 1.2 at 7.142 ns
     - Top, 1.2 at 6.666 ns
   * - ``scan_en`` (tree floor)
     - 680 (483)
     - 546 (483)
     - 816 (673)
     - 837 (673)
   * - Core reset (tree floor)
     - 517 (472)
     - 540 (472)
     - 758 (669)
     - 761 (669)
   * - Claim-bank forward loop
     - 556
     - 483
     - \-
     - \-
   * - SRAM read capture
     - 1
     - 3
     - \-
     - \-
   * - Spine
     - \-
     - \-
     - 215
     - 223
   * - Other ports
     - \-
     - \-
     - 48
     - 49
   * - Other logic
     - 1,422
     - 1,323
     - 1,284
     - 879
   * - All
     - 3,176
     - 2,895
     - 3,121
     - 2,749

The floor is the smallest tree of fanout 8 over the net's pins (3,375 scan
enable and 3,290 reset pins in the sector, 4,680 and 4,657 at the top, the
sectors' pins included). Most of the ``scan_en`` and reset cells are that
tree, which the kit's fanout limit forces, and the rest, about 60 to 160 a
net, are the flow's timing of them at the functional period. The counts at
6.666 ns are no higher than at 7.142 ns because repair at global route in
the sector stops 0.3 ns short of the period (the sector started it at
-0.870 ns at 6.666 ns, release 1.2 at -1.731 ns). The top's worst endpoint at
global route was ``u_sector1/scan_en`` in both builds, a path that no mode
has: sign-off holds ``scan_en`` at 0 in the functional mode and at 1 in
shift, while the flow left it free at the functional period for the sake of
hold repair.

Conclusions
-----------

* The top's core reset path to the sector pins binds (-0.304 ns), through
  the sector's reset arc. Its cause is the sector's reset tree, which
  release 1.2's budget of 2.0 ns let grow to 2.68 ns of setup at the pin,
  together with the top's chain of repair buffers that the same net shares
  with the top's 4,657 registers.
* The sector's min period at its pins (-0.232 ns) and its own setup
  (-0.145 ns) are the claim banks' forward loop, 0.24 ns worse on sign-off's
  extraction than the flow's.
* The SRAM read captures keep 0.41 ns and are not the binding class, so
  the clock-gate placement proposed for them is not needed.
* ``scan_en``'s trees hold 546 cells in the sector and 837 at the top, of
  which about 60 and 160 lie above the fanout floor. The flow timed
  ``scan_en`` at the functional period, which no sign-off mode does, and it
  was the top's worst endpoint at global route.

What was not measured: hold at 6.666 ns is the same as at 7.142 ns, since
the period does not enter it, and power at 150 MHz was left to the closing
runs.
