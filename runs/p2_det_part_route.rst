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

Detailed routing converged to 0 violations after global-route adjustments of 0.55 on M2 and 0.45 on M3 moved wire up to M4 and M5; with 0.25 on every layer the first pass had 8,422 violations and was stopped. Timing held within a few picoseconds from
the tree to global route, so the RTL needs no change for the partition.

Final database and sign-off
===========================

A post-route hold fix swapped 15 cells on hold paths to a slower flavour, with
no new wires. The final database, GDS (commit c6e1807) and the partition's
LEF and Liberty views for the top (one corner per session, from an SDC
without a driving cell) were then written. ``signoff run signoff/det_part.toml
--only timing,layout,decks`` on that database gave:

===================================  ==================================================
Figure                               Value
===================================  ==================================================
Setup slack, all modes and corners   +55.5 ps (func, slow corner)
Hold slack                           +7.8 ps (fast corner)
Clock skew                           66.9 ps
Utilization                          50.8% of the core (target 53%)
Router violations                    0
Power, workload                      41.25 mW
IR drop                              0.59% (limit 0.8%)
DRC, LVS                             pass (the SRAM cells are empty in the GDS,
                                     since the kit ships no fakeram layout)
===================================  ==================================================

Setup, clock slew, electrical, sdc, constrained, exceptions, placement,
macros, grid, routing, power and ir passed. The run failed only because two
rows of the pending list covered drc and lvs, which had passed; they were
removed. The project's own timing read about 23 ps less setup slack than
sign-off's, for a reason not found. 3,838 hold buffers went in after the
tree, 2,033 of them on scan paths.

Not run
=======

The function and logic groups of sign-off, and the scan shift simulation.
