==================================================
T3: carpinus_det scan chains and clock trees
==================================================

First clock trees of the top, on the partition's routed views (LEF, and
Liberty at the slow and fast corners) from run P2. The top's flops are scan
flops, stitched by clock after global placement: chain 16 holds the 4,019
clk_det flops (about 14.3 mm of wire), chain 17 the 149 hclk flops. All runs
are at 4 threads. Slacks are the flow's own, from placement estimates at the
slow corner for setup and the fast corner for hold.

One tree for clk_det
====================

The tree builder, given every clk_det register and the partitions taken off
the net, built one H-tree of 12 levels over the die. Its nodes fell over the
partition row, where there are no rows, and the legalizer and the long-wire
repair pushed the north strip's leaves late::

  south  3170 registers   638 to 760 ps, mean 691
  north   730 registers   765 to 872 ps, mean 833
  west    119 registers   750 to 807 ps, mean 768

The 235 ps of skew cost 3,763 hold buffers, and setup stayed at -77.2 ps
after repair, on the sample inputs through hold buffers into the
dispatcher's north-strip registers.

Regional trees, balanced to the partitions
==========================================

``flow/carpinus_det/cts.tcl`` now gives the west block, the north strip and
the south strip a tap each at the middle of their registers, fed from a
buffer beside the port (the south tap across the row above the middle
channel), and builds one tree a tap. The partitions get a trunk of equal arms
along the north strip. Delay buffers at the head of each branch then bring
every group's mean register arrival to the partitions' own, which is the
trunk's delay plus the 310 ps of insertion in the partition's view::

  before balancing   west 524, north 415, south 567, partitions 704 ps
  after 23 buffers   west 700, north 697, south 696, partitions 700 ps

==============================  ==============  ===================
                                One tree        Regional, balanced
==============================  ==============  ===================
clk_det register arrivals       638 to 872 ps   680 to 748 ps (south),
                                                637 to 774 ps (north)
Hold buffers after the tree     3,763           2,606
Setup after repair              -77.2 ps        +19.4 ps
Hold after repair               +10.0 ps        +10.0 ps
==============================  ==============  ===================

The last column is the run on commit 3e97f08. Most remaining hold buffers
serve scan shift paths, which the flow times with ``scan_en`` free.

Pin access
==========

Global routing first stopped in pin access::

  [ERROR DRT-0073] No access point for u_part_0/busy (det_part).

The row started at x = 50 um, which put every partition pin 0.032 um off the
top's M5 tracks (0.012 + 0.048k um). The row now starts at 50.016 um, and the
floorplan check fails a partition whose origin is off the M5 grid. Global
routing then finished with no overflow (9.2% of the resources used, 400 mm of
wire). Setup read -93.3 ps and hold -18.1 ps against the routes' estimates,
and +10.1 ps and +3.2 ps after repair at global routing, which took about
35 minutes.

On the frozen RTL
=================

The same flow on the RTL of commit aa2a39b (the sequencer's reset change) and
the diagonal bump map of run I2 gave +11.7 ps and +9.3 ps after the tree's
repair, no overflow at global routing (9.2% of the resources), -129.4 ps and
-30.1 ps against the routes' estimates, and +14.3 ps and +9.3 ps after repair
at global routing. The north strip's registers now spread from 612 to 854 ps:
the latest leaves are repair buffers in series on long leaf wires, which the
tree builder added after clustering.

Not checked here
================

Detailed routing and sign-off on this grid: the bump map changed (run I2)
before they ran, so the routed top is run T4.
