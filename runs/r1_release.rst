========================================
R1: release run of both levels
========================================

Both levels built by ``make signoff RELEASE=1`` in a clean clone, from an
empty build folder, beside the lock, and both levels' sign-off run under the
release bars. It took two invocations on one build folder.

Invocations
===========

=====  ========  ======================================  ==============================
No.    Commit    Branches                                Result
=====  ========  ======================================  ==============================
1      e4779e8   partition flow, from synthesis          passed, 5,878 s
                 partition sign-off                      refused at once: the sign-off
                                                         command takes no ``--record``
                                                         with ``--release``
                 top flow, from synthesis                stopped by hand after detailed
                                                         routing (about 3,400 s)
2      ea226bf   partition flow                          nothing to redo, 8 s
                 partition sign-off (``-j 7``)           SIGNOFF PASS, 2,122 s
                 top flow, from the clock balance to     passed, 3,286 s
                 the hand-off set and the pictures
                 top sign-off (``-j 11``)                SIGNOFF FAIL (below), 5,538 s
                 own checks (4 threads each)             8 of 9 passed, 3,514 s
=====  ========  ======================================  ==============================

The first invocation started at 18:52 and ran to 21:26. Beside it ran T10's
whole sign-off at 6 threads and its flat timing at 2 (run T10's record), so
its stage times are longer than they would be alone. A release run compares
its figures with the sign-off record, ``runs/signoff.csv``, and may not write
it. Commit ea226bf therefore makes ``make signoff RELEASE=1`` pass
``--release`` alone and renews the top's record from T10, whose figures
differed from T9's by more than the 2% that the record allows. The first
invocation was stopped once its top's detailed routing had ended, and the
second, at ea226bf, began at 21:26 and ended at 23:53. Its wall time was
8,833 s (2 h 27 min), as it printed. No stage input differs between the two commits, so the second
invocation redid only what the first had not finished.

The hand-off manifest names commit ea226bf, not dirty, and run R1.

Same layouts as P5 and T10
==========================

R1's partition has the same final DEF, netlist and synthesized netlist as
run P5, and R1's top the same final DEF and netlist as run T10, apart from
the date line. The top's stages reproduced T10's step by step: detailed
routing with 0 violations, the clock balance within 10.8 ps of its 754.2 ps
target, 73 endpoints left after the hold swaps. The threads of each stage
are pinned (8, and 14 for the top's detailed routing).

Partition sign-off
==================

SIGNOFF PASS det_part, 29 passed, under the release bars, the record
included (19 of 19 figures within 2% of P5's): setup +90.5 ps, hold +8.1 ps,
clock skew 75.9 ps at 327.7 ps insertion, utilization 53.02%, IR drop
0.48% at 41.23 mW (estimate), 0 judged deck markers.

Top sign-off
============

SIGNOFF FAIL carpinus_det: 30 passed, the faults check failed (9 of its 10
items passed, 1,624 s), and frozen, antenna and rebuilt were not applicable.
The record passed, 20 of 20 figures within 2% of T10's, as did the levels
check on R1's partition run and the die-area goal (174,600 um2). The figures
are T10's: setup +55.6 ps (SS) and hold +1.2 ps (FF) in every mode, clock
skew 24.7 ps, port skew 13.5 ps, clock slew 50.2 ps, no pin over the slew
limit (worst 306.6 ps), IR drop 0.98%, 1.33% and 1.29% on VDD, VSS and
VDD_DET (estimate), 0 judged deck markers on 360 of 1,800 windows, LVS with
no open or short, gate-level runs 18 of 18, mutants 86.7% and 95%.

The faults check failed. The release plants the ten ``[[fault]]`` entries of
the top's configuration, and each must turn a passing check into a failing
one. The power intent check, ``make upf-check``, already failed on the
unplanted copy, so the ``upf_wrong_clamp_bit`` fault could not show a change.

Own checks
==========

=====================  ======  =================================================
Check                  Result  Figures
=====================  ======  =================================================
scan-shift             pass    18 chains flushed, isolation preset case, 181 s
xcheck-rtl             pass    104 s
xcheck-netlist         pass    at two hclk phases, 779 s and 713 s
flat-timing            pass    setup +55.6 ps, hold +16.2 ps (SS), +8.1 ps (FF)
supply-lvs             pass    partition rails on VDD_DET, top rails on VDD
cell-report            pass    53.02%, SLVT 15.69% and 0%, channels 10.016 um
well-taps              pass    0 n-wells of logic without a tap
upf-check              fail    12 clamps not of the UPF's clamp cell
handoff-check          pass    17 passed: manifest, GDS, LEF, three Liberty
                               views, 9 timing sessions
=====================  ======  =================================================

The power intent check failed on the two ``scan_out`` clamps of each of
``u_part_2`` to ``u_part_7``. The top's slew repair had sized them to
``AND2x4_ASAP7_75t_R`` (partitions 2 to 4) and ``AND2x6_ASAP7_75t_R``
(partitions 5 to 7), since they drive the scan outputs to the west block,
while the UPF's ``use_interface_cell`` named only ``AND2x2_ASAP7_75t_R``. The
clamps are still AND gates on the partition's own ``clamp_enable`` bit, so
the design is unchanged; the UPF was wrong. Commit 56de26a names every AND2
drive of the top's two Vt flavours. ``make upf-check`` at 56de26a, on the
same netlist (the main checkout's T10 build), resolves all 552 clamps, and
its bad input (``make upf-check-wrong-bit``) still fails, with 69 problems.
Neither a release sign-off nor the hand-off set has run again after the fix.

Cell counts
===========

The cell report counts 34,069 placed cells in the partition and 24,632 at
the top (18,670 synthesized, 3,354 taps and end cells, 541 clock tree, 454
hold buffers, 1,613 repair), 297,184 in the die.

What was not run
================

A release sign-off of the top with the fixed UPF, the hand-off set with it,
and one ``make signoff RELEASE=1`` as a single invocation from an empty
build folder. From R1's branch times (the partition's flow 5,878 s, the
top's about 6,700 s in two parts, the top's sign-off 5,538 s, with the
partition's sign-off and the own checks beside), that invocation should
take about 5 hours.

Report excerpts
===============

The last lines of the second invocation and of each sign-off::

    SIGNOFF PASS det_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ERROR faults       9 of 10 items passed, 1624 s
            error upf_wrong_clamp_bit: the command fails without the fault: make[3]: *** [flow/checks/rules.mk:155: upf-check] Error 1
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL carpinus_det (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, rebuilt
    own checks: 8 passed, 1 failed
    signoff: 3 passed, 2 failed, wall time 8833 s (2 h 27 min)
