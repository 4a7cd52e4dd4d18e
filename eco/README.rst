ECOs after release
==================

Release 1.0 froze the RTL and the flow scripts of both levels. A later change
to the released design is made as an ECO, so that ``make`` still rebuilds the
released databases unchanged.

* The released RTL, constraints and flow scripts stay as they are.
* An RTL or testbench change is kept here as a patch, which the ECO's make
  target applies to a copy of the sources.
* The ECO itself is a script on the released routed database, in OpenROAD's
  commands, like the ECO stage of the flow (``flow/common/eco.tcl``).
* Each ECO has its own sign-off configuration, which includes the same
  locked limits, lists in ``[frozen]`` what must not change against the
  released database, and states its own targets.

No ECO has been made since the release.
