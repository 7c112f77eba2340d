=====================================================
T7: carpinus_det with hold buffers on the routes
=====================================================

Run T6's top, carried on from its hold stage's database by the new hold
buffer stage (commit a071ad0), then the final, GDS and view stages again.
Partition of run P4. The hold buffer stage ran at 8 threads, beside another
detailed routing run.

The hold buffer stage
=====================

On the routed database and the detailed routing's extracted parasitics, with
both corners loaded, the stage found 89 endpoints under its 8 ps hold margin,
the worst at -16.0 ps at the fast corner. It held the 470 clock tree drivers
in place, and ``repair_timing -hold`` inserted 122 buffers. Legalization moved
36 other cells by 1.3 um at most, and 260 nets that meet a new or moved cell
were routed again. Detailed routing ended with no violation; the stage took
3,484 s, most of it in the router's whole-die first pass. On parasitics
extracted from the new routes the flow read:

=========  ===============  ===============
Corner     Setup            Hold
=========  ===============  ===============
slow       +66.0 ps         +28.0 ps
fast       +364.1 ps        +5.7 ps
=========  ===============  ===============

with five endpoints still under the 8 ps margin, and no electrical violation
in the final report.

Sign-off
========

The whole ``signoff run`` with ``--record`` took 5,896 s at 8 threads and
ended ``SIGNOFF FAIL carpinus_det: 28 passed; failed: slack``. Slack met all
of its own 45 items and failed only because the pending row written for run
T6's hold miss no longer covered a failure. The row, and the flat timing row,
are removed.

=============================  ==============================
Figure                         Value
=============================  ==============================
Setup slack, worst             +66.0 ps (SS, func and det_off)
Hold slack, worst              +8.2 ps (FF), +15.8 ps (TT),
                               +28.6 ps (SS)
Clock skew, latency            55.2 ps, 712.6 ps (SS)
Port skew, clock slew          5.6 ps, 49.1 ps
Electrical                     no pin over the slew or
                               capacitance limit
IR drop                        VDD 1.13%, VSS 1.35%,
                               VDD_DET 1.36% (estimate)
Power, workload                341.9 mW (estimate)
DRC, router violations         0, 0 (227,708 stock markers in
                               384 of 1,920 windows not judged)
LVS                            every item, wells included
Lines, branches covered        99.0%, 98.8%
Mutants caught                 86.7%, 95% in control
Cell area, placed cells        3,211.2 um2, 22,171
=============================  ==============================

Own checks
==========

Only ``make flat-timing`` ran on this build (about 16 minutes at 4 threads): PASS, with
setup +66.0 ps at SS and hold +24.6 ps at SS and +8.2 ps at FF in every mode;
across the partition boundary hold is +26.5 ps into and +13.9 ps out of the
partitions at FF. The other own checks were not run on T7; the run from a
clean checkout runs them all.
