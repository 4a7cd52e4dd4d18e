Timing views by corner, reset hunts and the top's extra rules
=============================================================

The sign-off command's notes on closing now say that a partition's timing
view must be written in a session with one corner loaded, since with several
corners the fast view takes the slow clock-to-output and hides hold misses
at the level above. We checked the flow against that note and the others for
IHP and partitions, strengthened the reset check, ran the kit's extra rules
on the top and signed off the final commit again. The design, the flow and
the ECO did not change.

Timing views
------------

Every timing view is written by its own run of the router's shell with one
corner's Liberty files loaded: the sector's views for the top (``sector-views``,
one target a corner) and both levels' hand-off views. ``scripts/view_arcs.py``
reads the first entry of every table of the views of run record 10:

.. list-table::
   :header-rows: 1

   * - View
     - Clock to output
     - Largest hold
   * - ``abe_sector`` slow
     - 1.733 to 2.064 ns
     - 0.918 ns
   * - ``abe_sector`` typical
     - 1.079 to 1.274 ns
     - 0.574 ns
   * - ``abe_sector`` fast
     - 0.711 to 0.825 ns
     - 0.381 ns

The fast view's clock-to-output is 0.41 times the slow one's, as the cells'
delays are (sign-off's corners check reads 2.27 times from fast to slow), so
the top's hold at the fast corner was judged on fast delays. The sector views
that the top signs off with are the same files as the hand-off's (equal byte
for byte). The integration notes give both levels' figures.

The other notes for IHP and partitions were already met by the flow: both
corners in repair with a hold margin of 0.1 ns, the tree's repair in our own
hook, sink clusters of at most 8, no decap in the fill list, Metal5 straps
over the SRAMs, the SRAMs' delay pins tied high, antenna diodes at the
sector's pins in the top, scan ports in the RTL, views from an SDC without
port drivers, parasitics read a corner at a time in the ECO stages and in
flat timing, and no scan chain that ends on a synchronizer. No pending row
has a 'tool:' reason, so none was tried again.

Reset check
-----------

The reset check's benches now hunt for registers that the trials never saw
away from reset (verification plan, Reset check). On the RTL the top saw
1126 of its 1190 register variables away from reset, against 1003, and the
sector 241 of 256, against 181. The 64 left at the top are the held
registers without reset and, in each sector, registers that are constant
with one rasterizer. The netlist run takes about four minutes now.

Sign-off of the final commit
----------------------------

We cloned commit ``3ea8203`` into an empty folder, with an empty build folder,
and ran ``make signoff``. It took 39 min 10 s of wall time on 15 cores
(15:54:00 to 16:33:10 UTC), beside a kit deck run on six threads, and make
ended with exit status 0::

    SIGNOFF PASS abe_sector-ties: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS abe-ties: 32 passed; not applicable: rebuilt, faults

The layout pictures of release 1.1 (``runs/top_release_1_1.png``,
``runs/sector_release_1_1.png``) still show these layouts. The layouts were rebuilt equal to run record 10's (the DEF files of both
levels and of the sector's ECO are equal byte for byte), and every sign-off
figure came out the same but the simulation times. The own checks passed::

    reset assertion: PASS, 17844 register bits in 1190 variables of abe ...
    RESET ASSERT PASS: 17844 register bits, 315693 away from reset over 122 trials (55 rst_core_n, 12 rst_cfg_n, 55 both, 86 of them hunts) ...
    RESET ASSERT PASS: 17805 register bits, 362770 away from reset over 184 trials (84 rst_core_n, 16 rst_cfg_n, 84 both, 148 of them hunts) ...
    SCAN SHIFT PASS: 9 chains, the pattern arrived intact after exactly each chain's length
    flat timing: ok at slow    (setup +0.5608, hold +0.3100, latency 2.2794, skew 0.3055)
    flat timing: ok at fast    (setup +4.2768, hold +0.1074, latency 1.0780, skew 0.2071)
    channels: abe 12 gaps, 0 failed
    handoff: 24 files in build/handoff, listed in build/handoff/MANIFEST.txt

CI from a fresh clone of the same commit, with an empty home folder, gave
``13 passed, 0 failed`` in 11 min 49 s of wall time.

Kit extra rules on the top
--------------------------

The kit's extra rules (its maximal deck) ran on the merged top GDS of run
record 10, the same layout, in deep mode on six threads. It took 2 h 24 min
of wall time, mostly on one core, and gave two markers:

.. list-table::
   :header-rows: 1

   * - Rule
     - Cell
     - Marker, in the cell's own coordinates
   * - M2.c1, Metal2 endcap enclosure of Via1
     - ``RM_IHPSG13_2P_ROWDEC6`` (variant m0)
     - 9.99, 5.14 to 10.18, 5.33 um
   * - M2.c1
     - ``RM_IHPSG13_2P_ROWDEC6`` (variant r0)
     - 9.99, 5.14 to 10.18, 5.33 um

``RM_IHPSG13_2P_ROWDEC6`` is the row decoder inside the kit's two-port
SRAM. No marker lies outside the kit's cells. Each of the eight row decoders
of the top holds the same Via1 at a corner of its Metal2, with 0.050 um on
one side and 0.035 um on the other. No SRAM marker layer covers it. The
sector's own run of the same deck (run record 10) gave no marker, and its
two row decoders sit in the orientations of the top's upper sectors.

To settle whose the markers are, we placed the kit's two-port SRAM alone, as
the kit ships it, four times (r0, m0, r180 and m90) and ran the same deck on
it (291 s). It gave four M2.c1 markers, all in ``RM_IHPSG13_2P_ROWDEC6`` at
the same two vias. The marker therefore comes from the kit's SRAM cell, and
whether it shows depends on the SRAM's orientation and surroundings in the
deck's hierarchical mode. Sign-off's DRC reads the kit's SRAMs as black
boxes and does not see it.

Not checked
-----------

* The density rules after fill, since fill is left to the chip.
* The ``test_mode`` bypass of the reset synchronizers, which only the
  structural check holds.
