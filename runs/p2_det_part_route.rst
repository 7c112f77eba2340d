========================================================
P2: det_part scan chains, clock tree and routing
========================================================

The partition of run P1 taken on through the project's own stages at
8 threads: scan stitching by location, the clock tree with the SRAMs on the
register tree, setup repair at the slow corner and hold repair at the fast
corner, global route on M1 to M6 and detailed route. The stages are in
``flow/det_part/`` and ``flow/scripts/``.

Results
=======

===================================  ==================================================
Figure                               Value
===================================  ==================================================
Scan chains                          2, of 2,341 (output inverted) and 2,342 flip-flops
Clock tree, slow corner              insertion 354.1 ps mean (330.2 to 394.6), skew 64.3 ps
SRAM clock pins, slow corner         +8.0 to +27.2 ps from the registers' mean
Clock slew                           57.1 ps worst at slow, 45.1 ps at fast (limit 60)
After the tree, slow corner          setup WNS +16.9 ps, TNS 0
After the tree, fast corner          hold WNS +8.1 ps
Global route                         0 overflow on every layer, 229,673 um of wire
After global route                   setup WNS +13.7 ps, hold WNS +9.4 ps
Detailed route                       0 violations after 1 h 15 min (DRC count 0)
===================================  ==================================================

The skew and insertion figures come from the project's own clock report,
which reads the arrival at every register clock pin at each corner, because
the tool's skew report is not reliable on this kit.

Diagnosis
=========

Detailed routing converged to 0 violations. Timing held within a few picoseconds from
the tree to global route, so the RTL needs no change for the partition.

Not run
=======

Fill, GDS, the final netlist and parasitics, the timing views for the top and
the whole sign-off run. Slack after detailed routing was not read.
