=========================================================
T6: carpinus_det balanced on the routes and signed off
=========================================================

The top of run T5's flow, built again from its clock tree on the partition
of run P4 (the partition that the committed flow builds), with the clock
balance stage after detailed routing (commit 0dc61b1). Stages at 4 threads,
detailed routing at 8, beside other runs.

Routing and the balance
=======================

Global routing used 9.1% of the resources with no overflow, and its repair
ended at +10.2 ps setup and +9.7 ps hold. Detailed routing ended with no
violation after 4,705 s. On the extracted routes the balance stage swapped
28 clock buffers to RVT, mostly on the south strip's feed and trunk, and one
driver over the slew limit to LVT:

=========================  ==================  ==================
Group (slow corner)        Before              After
=========================  ==================  ==================
north strip taps           729 to 759 ps       755 to 761 ps
south strip taps           682 to 703 ps       755 to 761 ps
west block tap             722 ps              755 ps
partitions, counted        736 ps              753 ps
=========================  ==================  ==================

The partitions count as their pins' arrival, plus the view's insertion delay
and the 15 ps by which they are held ahead. All groups then lay within 7.6 ps
of one another. The hold stage swapped 38
cells to RVT and left 89 endpoints under its 8 ps margin. The flow's final
report read +66.0 ps setup and +11.0 ps hold at the slow corner, -16.0 ps
hold at the fast corner, and no electrical violation.

Sign-off
========

The whole ``signoff run`` with ``--record`` took 5,006 s at 8 threads and ended
``SIGNOFF FAIL carpinus_det: 23 passed; failed: ir, drc, lvs, clocks,
electrical; open: slack``. The five failed checks passed every item of their
own and failed only because their pending rows, written for run T4, no
longer covered a failure; those rows are removed. The one open check is
slack, by hold at the sample inputs. The levels check passed on the
partition's run P4.

=============================  ==============================
Figure                         Value
=============================  ==============================
Setup slack, worst             +66.0 ps (func, SS)
Hold slack, worst              -12.0 ps (FF, 60 endpoints);
                               -5.8 ps (TT, 4 endpoints)
Clock skew, latency            55.1 ps, 712.6 ps (SS)
Port skew, clock slew          5.5 ps, 49.1 ps
Electrical                     no pin over the slew or
                               capacitance limit
IR drop                        VDD 1.13%, VSS 1.35%,
                               VDD_DET 1.36% (estimate)
Power, workload                341.9 mW (estimate)
DRC, router violations         0, 0 (227,716 stock markers in
                               384 of 1,920 windows not judged)
LVS                            every item, wells included
Lines, branches covered        99.0%, 98.8%
Mutants caught                 86.7%, 95% in control
Cell area, synthesized cells   3,202 um2, 18,122
=============================  ==============================

Own checks
==========

``make signoff-own`` on this build, 2,953 s beside the sign-off run, gave
6 passed and 1 failed:

==============  ==========  ======================================================
Check           Result      Figures
==============  ==========  ======================================================
scan-shift      PASS        18 chains on the final netlists, isolation case too,
                            153 s
xcheck-rtl      PASS        no control output unknown after reset, 72 s
xcheck-netlist  PASS        partitions unknown while off, at both hclk phases,
                            709 s and 632 s
flat-timing     FAIL        setup +66.0 ps at SS; hold +11.0 ps at SS and
                            -5.0 ps at FF (smp_data into ``u_dispatch``), in
                            every mode; across the partition boundary hold
                            +26.5 ps into and +13.9 ps out of the partitions
supply-lvs      PASS        top rails on VDD, partition rails on VDD_DET, no
                            two supplies joined
cell-report     PASS        SLVT 15.78% and 0%, partition utilization 50.83%,
                            channels 10.0 um
well-taps       PASS        no n-well of logic without a tap, at every level
==============  ==========  ======================================================

The hold misses
===============

Every hold miss is a sample input into the dispatcher's spare register. The
input delay counts from the clock pin of a register near the mean
(``-reference_pin``), and a path from such a reference gets no reconvergence
credit, so the 5% derates apply to both whole clock paths, about 43 ps at the
fast corner for 430 ps of insertion. The path from the port is two buffers
and one gate, about 50 ps, all RVT already, so the hold stage's threshold
swaps cannot slow it. Repair at global routing met these paths by 10 ps on
the estimated clock, which the routed tree then changed. The fix is hold
buffers on the routed database (the trial in run T5) or more hold margin on
the sample inputs at global routing.
