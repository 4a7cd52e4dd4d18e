Two-rasterizer derivative: first synthesis and first full pass
==============================================================

The derivative is release 2.1's RTL with ``RASTERIZERS`` = 2 (slot S =
2,048 cycles at 140 MHz), built by ``flow/r2.mk`` in ``build/r2`` from a
copy of ``rtl/`` with the capture ECO's patch. This record holds the
release 2.1 netlist sums that CI compares, the first synthesis, the
outline and the first pass of both levels to GDS and sign-off.

Release 2.1's netlists
----------------------

``make released-netlists`` synthesizes the one-rasterizer netlists again,
each with the sources, constraints and thread count of release 2.1's
build: the sector from ``rtl/`` (the base of release 2.0's layouts), the
sector from the capture ECO's copy (release 2.1's signed-off sector
netlist), and the top from each with the sector as a black box. ``make
released-sums`` compares them with the sums below on every landing.
``rtl/``, the capture patch, the synthesis script and both constraint
files are unchanged since the release commit ``20fb03b``. The sector
netlists equal those of run record 20's build (``build/abe_sector/synth``)
and of ``make capture-synth`` on it, byte for byte, and two runs gave the
same sums::

    b4bb3653f0f1678116b97572b2692977a54d89829d2c14f206d7c6322c14cca7  sector_base/abe_sector.v
    a58cb5ff530d773a0af7e81dd6b943311ebeac07dacfbdb09bd6259c021b64d3  top_base/abe.v
    44c32bb4d46f09878c309104b3b113baf69f7a7fa30b46d8a6270e66cf8946bd  sector_capture/abe_sector.v
    809f80cdf3515c8f24b06d8f1d0c96c48e5cc2d54aec4c361fecded3ef307bef  top_capture/abe.v

The full tops, synthesized on the sector's timing view of run record 20's
build, are not part of CI. Their sums, for the release's rebuild::

    fc1f8b55f823e2d0dea0b3f3fe7608d8b966a1ae33cc6d5226518faac168d66a  abe/synth/abe.v
    94b0441f55b1d3e893df53acd5e97cd1c840f6a221177ee98c5070df0f7da994  capture/synth/top/abe.v

First synthesis
---------------

``make r2-sector-synth`` and ``make r2-top-synth`` at ``77bdf93``. The
sector gave 22,367 cells (4,331 registers) and 674,961 um2, of which the
five SRAMs take 294,221 um2, against 14,768 cells and 562,851 um2 at one
rasterizer. Its worst estimated path before any repair, by ideal clocks
and fan-out wires, was -0.796 ns (-0.597 ns at one rasterizer), from a
classifier stage of the second rasterizer. The top's own logic gave
11,203 cells (4,655 registers) on the derivative's sector view, about 100
fewer than at one rasterizer, because the slot counters are a bit
narrower. The specification (Two-rasterizer derivative) derives the
outline from these figures: a sector of 1,523.76 x 888.3 um whose core
starts at 52.2%, and a die of 3,117.52 x 2,079 um.

Sector
------

``make r2-sector`` with 6 threads: floorplan and placement in 33 s,
clock tree and global route in 57 s, detailed route, the ECO stage, GDS
and views in 104 s.

* Placement, with scan flip-flops, clock gates, OCV and uncertainty in,
  before timing repair and with ideal clocks: worst setup -0.42 ns at
  7.142 ns (5.9% of the period). The worst register path is a claim
  bank's address compare into its forward mux (``memory_address`` to
  ``memory_data``), with one under-sized gate taking 1.22 ns of it. The
  reset's recovery into the hit map came next. The flow repairs neither
  before the clock tree.
* After the tree and its repair, at global route: slack +0.076 ns at
  7.142 ns on the router's estimates. 24 gcell edges exceed the adjusted
  capacity by 34 tracks, all with free tracks, fewer than at one
  rasterizer (70 edges, 72 tracks), so detailed routing was started.
* Detailed route: 1,160 violations after the first pass, 0 after the
  eighth. The ECO stage found setup +0.448 ns and hold +0.063 ns on the
  scaled extraction and repaired nothing. 27,311 cells without fill.

No path was long enough to need an RTL change, and the far sectors need no
spine register stage.

Top
---

``make r2-top`` with 6 threads in 979 s, 720 s of it the flat timing at
both grades' periods (the derivative's own setting now times 7.142 ns
only). The top was synthesized again on the derivative's sector views. At
global route 33 gcell edges exceed the adjusted capacity by 33 tracks, all
with free tracks, along the spine and in the south channel by the central
pins (6 edges at one rasterizer). Detailed route ended with 0 violations,
the antenna stage added 6 diodes, and the ECO stage found setup +0.621 ns
and hold +0.074 ns and repaired nothing. 15,671 cells without fill.

Flat timing of both levels at 7.142 ns on the flow's extraction
(``make r2-top-timing``)::

    flat timing at 7.142 ns, slow corner, from the flow's extraction:
    setup_slack_ns        0.5472 ok
    hold_slack_ns         0.2877 ok
    clock_latency_ns      2.1709 ok
    clock_skew_ns         0.2317 ok
    flat timing at 7.142 ns, fast corner, from the flow's extraction:
    setup_slack_ns        4.3178 ok
    hold_slack_ns         0.0698 ok
    clock_latency_ns      0.9953 ok
    clock_skew_ns         0.1207 ok

The layout pictures are ``sector_r2_first.png`` and ``top_r2_first.png``
(``flow/common/gds_picture.py`` on each final GDS).

Own checks
----------

``make r2-checks`` at ``889db3b`` on the first pass's layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Rule report
     - PASS at both levels: clock trunk, padding, reserved tracks and
       abstracts without a violation
   * - Channels
     - PASS: 30 um between the columns, 20.16 and 19.84 um at the west and
       east edges, 18.9 um north and south
   * - Scan shift
     - PASS: sector chains of 2,165 and 2,166 flops, top chains of 2,738
       or 2,740 and 67 flops, 21,979 scan flops in all
   * - Scan capture test
     - PASS on the derivative's final netlists: 144 bits in the sector,
       1,710 in the top, held groups kept and enabled ones loaded
   * - Four-state run
     - PASS on RTL and on the final netlists
   * - Reset check
     - PASS on RTL (4,331 sector and 22,006 top register bits) and on the
       final netlists
   * - Metal1 pin grid
     - PASS: every Metal1 pin shape of the top's GDS outside the kit's
       SRAMs is on the 5 nm grid
   * - Cell breakdown
     - 27,311 a sector and 15,671 for the top's own (specification,
       Two-rasterizer derivative)

All passed (``make r2-checks`` ended with exit status 0 after 1,089 s).
