Reset tree before repair (undone)
=================================

To shorten the sector's reset recovery path of run 05, a hook built the
``rst_core_n`` fan-out as a tree after global placement: the 3,287 sinks were
halved along the longer side of their box into groups of at most eight, with
a buffer at each group's centre, in four levels of 585 buffers.

The resizer's design repair, which runs after the hook, took the tree apart
again. The placed sector had 745 reset buffers 18 deep, and the routed one 792
buffers 26 deep, against 707 and 22 before. The hook was removed and the
sector rebuilt from the committed flow. Keeping the tree would need its nets
held from design repair, with their slew and capacitance checked by hand;
that was not tried.
