==================================================
R6: the top on the mended handshakes, release run
==================================================

Release 1.3: the RTL of commit a244d17 ends a ``POWER_CMD`` or ``WEIGHT``
write that meets ``det_rst_n`` within the handshake's few cycles (run R5's
record gives the test). Run R5 built and signed off the partition, but the
top's hold buffer stage stopped with 104 routing violations. Commit 542b95f
removes their cause, and ``make signoff RELEASE=1 HANDOFF_RUN=R6`` then ran
in a clean clone of the commit that records the top's new figures, from an
empty build folder.

Cause
=====

The 104 violations were M1 and M2 spacing faults between the rails and the
clock nets that carry the tree builder's non-default rules. The routed hold
stage's input database (R5's ``5_4_hold_eco.odb``), in which no cell had
moved since detailed routing ended clean, was routed once more with nothing
changed, one optimization pass at 8 threads::

    [INFO DRT-0199]   Number of violations = 93.
    93 violation type: Metal Spacing

All 93 are between such clock nets (``clknet_0_clknet_tap_west`` 13,
``clknet_0_hclk`` 10, ``clknet_0_clknet_tap_north_1`` 7 and others) and
``VSS`` or ``VDD``. In the DEF of the failed database, the rerouted pieces of
``clknet_0_hclk`` have lost the ``TAPER`` that its pin ends had before: the
router reads a routed net's tapered ends as if they carried the rule, finds
them too close to the rails, and rips the net up. The same pass, with the
rules lifted off the 36 clock nets that carry them, read 0 violations.

Fix
===

Commit 542b95f lifts the rules off every routed clock net that the hold
buffer stage does not route again, for the time of its detailed routing,
and puts them back before the database is written. Wires that the stage
routes beside those nets keep the layer's own spacing from them.

On R5's database, in a scratch folder, the stage made the same repair as in
R5 and routed clean in both sessions:

=========================  ==========================  ===================
Session                    Repair                      Violations by pass
=========================  ==========================  ===================
fast, R5 (aa9c60e)         70 cells added, 59 moved,   413, 108, then a
                           467 nets routed again       retry, 530 ... 104
                                                       after 64 passes
fast, 542b95f              the same                    322, 15, 9, 0
slow, 542b95f              1 cell added (slew),        48, 0
                           14 nets routed again
=========================  ==========================  ===================

The final stage read +83.3 ps of setup at SS and +3.4 ps of hold at FF. The
setup slack lies 22.9 ps above R4's recorded +60.4 ps, which is outside the
record's 2% of the period (22.2 ps), so the top's figures were recorded
again before the release run.

Recorded figures
================

In the same scratch folder, the top's sign-off with ``--record`` (``make
signoff-carpinus_det`` at commit 542b95f, 11 threads) gave SIGNOFF PASS
carpinus_det, 29 passed, and wrote the figures of commit cf6259a. Beside it
ran the own checks, and then the hand-off set with its read-back: 9 of 9
passed, once the hand-off set was built.

=====================================  ============  ============
Figure (sign-off)                      R4            R6
=====================================  ============  ============
setup at SS                            +60.4 ps      +83.3 ps
hold at FF                             +5.9 ps       +3.4 ps
synthesized cells                      18,075        18,064
cell area                              3,096.1 um2   3,088.2 um2
placed cells with taps                 23,720        23,709
hold buffers                           193           191
wire length                            333,838 um    334,127 um
array workload power (estimate)        342.678 mW    342.686 mW
IR drop VDD, VSS, VDD_DET (estimate)   1.12, 1.31,   1.10, 1.31,
                                       1.28%         1.28%
clock skew, port skew, clock slew      23.4, 10.8,   29.4, 16.6,
                                       55.5 ps       57.7 ps
worst data slew at SS                  312.4 ps      312.6 ps
=====================================  ============  ============

The array draws 0.008 mW more than in R4, all in the top's own cells. The
figure stated before, 342.7 mW, stays the same at its precision. Hold at FF
moves from +5.9 ps to +3.4 ps, on the scan path from ``u_fanout/empty`` to
``u_dispatch/credit_in_q[0]``, and stays above the flow's 2 ps margin. The
throughput (7,979 and 7,941) and first-LLR figures (542 and 422 cycles) are
unchanged.

Release run
===========

::

    git clone <repository> rel6
    cd rel6
    ln -s <empty folder> build
    make signoff RELEASE=1 HANDOFF_RUN=R6

It ran at commit cf6259a, clean, and ended with status 0 after
9,706 s. During the top's flow, CI ran beside it at low priority in
another clean clone of cf6259a, with an empty HOME, and passed 7 of 7 checks
in 1,026 s.

=========================  ==========  ==========================================
Branch                     Time        Result
=========================  ==========  ==========================================
partition flow, from       2,064 s     passed
synthesis to the views
partition sign-off         1,182 s     SIGNOFF PASS det_part, 29 passed, the
(``-j 7``)                             record 21 of 21
top flow, from synthesis   4,185 s     passed, the hold buffer stage's
to the hand-off set                    sessions with 0 violations each
top sign-off (``-j 11``)   3,452 s     SIGNOFF PASS carpinus_det, 31 passed,
                                       faults 10 of 10, record 22 of 22
own checks (4 threads)     2,407 s     9 of 9 passed, the hand-off read-back
                                       17 of 17
=========================  ==========  ==========================================

The hand-off manifest names commit cf6259a, not dirty, and run R6.

The partition's ``6_final.odb``, netlist, LEF and both timing views are the
same files as R5's. The top's ``3_place.odb``, ``4_cts.odb``,
``5_3_detail_route.odb``, final database, netlist and DEF are the same files
as those of the scratch build of commit 542b95f, its SPEF differs only in the
date line, and its GDS only in the date fields of its library and structure
records. Every figure of the table above repeats.

What was not run or checked
===========================

- No build on another machine was tried.
- The lifted rules were not compared with a run that keeps them on routed
  clock nets through a clean route, since no such run exists on this
  placement. The wires that the hold buffer stage routes beside a lifted
  clock net were not counted.
- Why the router reads the tapered ends so was not traced in its source.
