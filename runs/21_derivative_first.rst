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
