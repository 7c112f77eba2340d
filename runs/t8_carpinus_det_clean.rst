==============================================================
T8: both levels built by make from a clean checkout
==============================================================

``make`` and the sign-off targets in one clone of the repository, which
began empty and was brought forward by ``git pull`` between invocations.
Every stage that a pull left with the same inputs was kept, by its content
stamp. Before the first pull and before the last, the figures file that a
``--record`` had rewritten was restored from the commit; no other file of the clone was
edited, except two stamps, below.

==============================  ==========  ==============================================
Invocation                      Commit      What it built or ran
==============================  ==========  ==============================================
``make signoff``                eb6e2c5     the partition, synthesis to views, and its
                                            whole sign-off: run P4, SIGNOFF PASS. The
                                            top's stages then ran as far as detailed
                                            routing, which was stopped, since the top's
                                            flow was changed after that commit
``make`` to the hold stage      ba2b790     the top again from the tap stage (synthesis
                                            and floorplan kept), through the clock
                                            balance and hold stages
``make``                        a071ad0     the hold buffer stage, the final database,
                                            GDS, views, hand-off and pictures, the
                                            partition's pictures too
``make signoff-carpinus_det``   f848781     the top's whole sign-off, with ``--record``
``make signoff-own``            ec00117     the seven own checks, beside the top's
                                            sign-off
``make signoff-det_part``       9ca9e39     the partition's whole sign-off again, with
                                            ``--record``: SIGNOFF PASS
==============================  ==========  ==============================================

Apart from the partition's synthesis, which the race below ran again with a
byte-identical netlist, no partition stage ran after eb6e2c5. The
partition's sign-off, run again last, gave SIGNOFF PASS with 27 checks in
about 1,330 s and the same recorded figures as run P4 (setup +48.7 ps, hold
+8.2 ps, IR drop 0.59%, 41.25 mW, estimates as in P4). ``make signoff`` itself runs
the partition's sign-off, the top's and the own checks one after another;
here the top's and the own checks ran side by side to fit the session, and
the partition's ran after them.

The first ``make signoff-own``, started at f848781 beside the top's sign-off,
read the partition's synthesis stamp and the top's detailed routing stamp
as changed: both makes had written the same stamp files at once. It ran
the partition's synthesis again, which gave the same netlist, byte for
byte, so that no later partition stage ran, and it started the top's
detailed routing, which was stopped before it wrote a database (its log
was overwritten; the routing figures below are from the make's own
output). The two stamps were written back by hand with the hashes of their
unchanged inputs, and commit ec00117 makes each make write its stamp in a
file of its own. The own checks were then run again.

The top's build
===============

Synthesis gave 18,122 cells. On the partition of run P4 the placement
differs from that of runs T5 to T7, which was placed on run P3's partition.
Global routing used 9.1% of the resources with no overflow, and its repair
ended at +12.9 ps setup and +10.0 ps hold. Detailed routing ended with no
violation after 3,724 s at 8 threads, beside another routing run. The balance
stage swapped 31 clock buffers to RVT and brought every group within 7.3 ps
of the others (target 760.3 ps at the slow corner). The hold stage swapped
50 cells to RVT and left 112 endpoints under its 8 ps margin, the worst at
-20.2 ps at the fast corner. The hold buffer stage then inserted 141
buffers, moved 40 cells, routed 301 nets again with no violation (3,421 s)
and left 5 endpoints under the margin. The final report read +86.2 ps setup
and +26.5 ps hold at the slow corner, +6.9 ps hold at the fast corner, and
no electrical violation.

Sign-off
========

The top's whole ``signoff run`` with ``--record`` took about 5,260 s at 8
threads and ended ``SIGNOFF PASS carpinus_det: 28 passed; not applicable:
lock, frozen, antenna, rebuilt, faults, record``, with ``signoff/pending``
empty. The lock was not applicable because the clone could not reach the
locked limits; ``signoff run --only lock`` at both levels in the same clone,
once they were reachable, passed 2 of 2 items each. The levels check passed
on the partition's run P4.

=============================  ==============================
Figure                         Value
=============================  ==============================
Setup slack, worst             +86.2 ps (SS)
Hold slack, worst              +8.9 ps (FF), +15.4 ps (TT),
                               +27.9 ps (SS)
Clock skew, latency            24.7 ps, 714.7 ps (SS)
Port skew, clock slew          5.6 ps, 48.2 ps
Electrical                     no pin over the slew or
                               capacitance limit
IR drop                        VDD 1.11%, VSS 1.35%,
                               VDD_DET 1.36% (estimate)
Power, workload                341.9 mW (estimate)
DRC, router violations         0, 0 (230,093 stock markers in
                               384 of 1,920 windows not judged)
LVS                            every item, wells included
Throughput                     7,979 and 7,941 (staggered)
                               LLRs per 1,000 cycles
Lines, branches covered        99.0%, 98.8%
Mutants caught                 86.7%, 95% in control
Gate-level runs                18 of 18
Cell area, placed cells        3,218.8 um2, 22,284
=============================  ==============================

Own checks
==========

``make signoff-own``, about 52 minutes at 4 threads beside the top's
sign-off, gave 7 passed and 0 failed:

==============  ==========  ======================================================
Check           Result      Figures
==============  ==========  ======================================================
scan-shift      PASS        18 chains on the final netlists, isolation case too,
                            150 s
xcheck-rtl      PASS        no control output unknown after reset, 95 s
xcheck-netlist  PASS        partitions unknown while off, at both hclk phases,
                            759 s and 621 s
flat-timing     PASS        setup +86.2 ps at SS; hold +24.6 ps at SS and
                            +8.2 ps at FF, in every mode; across the partition
                            boundary at FF, hold +18.9 ps into and +15.1 ps out
                            of the partitions
supply-lvs      PASS        top rails on VDD, partition rails on VDD_DET, every
                            VSS rail on VSS, no two supplies joined
cell-report     PASS        SLVT 15.78% and 0%, partition utilization 50.83%,
                            channels 10.0 um
well-taps       PASS        no n-well of logic without a tap, at every level
==============  ==========  ======================================================

The layout pictures in ``runs/`` (``carpinus_det_final.png``,
``det_part_final.png``) are those of this clone's build.
