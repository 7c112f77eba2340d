==========================================================
T5: carpinus_det rebuilt with strip taps and a new grid
==========================================================

The top of run T4 rebuilt from its grid stage on commit bcd82ff, with the
partition of run P3. What changed since T4:

* Clock trees: eight taps along each strip, one a window of equal width, on
  an equal-arm trunk, each with a tree of its own, in place of one tap a
  strip. The tree stage balances the taps and the partitions to a fixed
  target with delay buffers (commit d972646).
* Grid: the M5 to M8 joins are ladders (an M6 pad and an M7 stub) instead of
  pdngen's stacked via, an M5 feeder of each net every 5.4 um in the strips,
  dense feeders in the short rows beside the channels, and the partitions'
  stub pair straddling their middle (commits b69ebe3, bcd82ff).
* Taps: the L tap cell, the one that the partition uses (commit 0834b25).
* Scan ports buffered after stitching, and slew repaired with 25% margin at
  global routing (commits 4d580c5, 5ef65ff).

Stages at 4 threads, detailed routing at 8.

Routing
=======

Placement and the tree gave the same slack as the trial of the new tree:
-47.2 ps of setup before repair and +11.7 ps setup, +10.1 ps hold after it.
Global routing used 9.1% of the resources with no overflow, and its repair
ended at +11.2 ps setup and +10.0 ps hold. Detailed routing ended with no
violation in 55 minutes. The flow's own slew report then showed 2 pins over
the limit (323 ps against 320), against 63 in T4.

The routed clock
================

The flow's final report read -55.7 ps of hold at the slow corner, all on the
sample inputs into ``u_dispatch``. The register groups, which the tree stage
had put within 57 ps of one another on its estimates, came out apart once
routed (mean arrival at the slow corner, SPEF of the routed database):

=========================  =================
Group                      Mean arrival
=========================  =================
north strip taps           747 to 769 ps
south strip taps           677 to 702 ps
west block tap             740 ps
partitions' registers      708 to 729 ps
=========================  =================

Global routing's parasitics had shown a smaller difference. The channel wire
that feeds the south strip read 29.6 fF there and 13.9 fF once routed, and
the south trunk's arms were faster than estimated too. The sample inputs'
budget counts from the mean, which the south strip's 3,169 registers set,
while the dispatcher sits in the north strip, so its registers were clocked
about 70 ps late. The fix is a balance stage on the routed database, in run
T6.

Sign-off, in part
=================

A whole ``signoff run`` on this database was stopped in the deck, since the
top was being built again with the balance stage (T6). Before that it passed
lock, size, structure, design, equiv, bench, placement, coverage, crossings,
gatesim (18 of 18), power, rtl, parasitics, corners, grid, macros,
constrained, exceptions, sdc and routing. ``lvs`` and ``ir`` failed only
because their pending rows no longer covered a failure: the well check found
every n-well tapped, and the drop was within 1.6% on every net.

A trial of hold buffers
=======================

A scripted trial on this database, after the balance and the threshold swaps,
let the resizer insert 204 hold buffers (the fast corner's hold went from
-28.6 ps to +8.1 ps on its estimates), legalized them with 100 neighbours
moved by 1.8 um at most, and routed the 423 touched nets again. The router
took every worker of the die in its first pass (30% done after 9 minutes),
and the trial was stopped to leave the cores to run T6's sign-off. It is not
part of the flow.
