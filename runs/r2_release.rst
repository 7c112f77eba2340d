========================================
R2: release run of both levels
========================================

Both levels built by one ``make signoff RELEASE=1 HANDOFF_RUN=R2`` in a
clean clone of commit 924e0cd, from an empty build folder, beside the lock,
with both levels' sign-off under the release bars and nothing pending
(``signoff/pending`` is empty). Commit 924e0cd is release 1.0.

Invocation
==========

::

    git clone <repository> release
    cd release
    ln -s <empty folder> build
    make signoff RELEASE=1 HANDOFF_RUN=R2

It started at 00:19 and ended at 05:07. It printed a wall time of
17,267 s (4 h 47 min), and ended with status 0. Nothing else ran beside it
apart from the own checks of commit 0440bfe on the main build, at 4 threads,
in the first 65 minutes, while the partition's flow ran at 8.

=========================  ==========  ====================================
Branch                     Time        Result
=========================  ==========  ====================================
partition flow, from       5,501 s     passed
synthesis to the views
partition sign-off         1,746 s     SIGNOFF PASS det_part, 29 passed
(``-j 7``), beside the
top's flow
top flow, from synthesis   6,213 s     passed
to the hand-off set and
the pictures
top sign-off (``-j 11``)   5,552 s     SIGNOFF PASS carpinus_det, 31 passed
own checks (4 threads      3,766 s     9 of 9 passed
each), beside the top's
sign-off
=========================  ==========  ====================================

The hand-off manifest names commit 924e0cd, not dirty, and run R2.

Same layouts as R1, P5 and T10
==============================

R2's partition has the same final DEF and netlist as runs P5 and R1, and
R2's top the same final DEF and netlist as runs T10 and R1, apart from the
date line. The layout pictures are the same files as those in ``runs/``.
Every stage's threads are pinned, but that alone does not make one ``make``
repeat the layout: a build of the same flow on another machine gave other
layouts, because ``optimize_mirroring`` chooses differently from one run to
the next (run H2's record).

Partition sign-off
==================

SIGNOFF PASS det_part, 29 passed, under the release bars, the record
included (19 of 19 figures within 2% of P5's); frozen, antenna, rebuilt,
levels and faults not applicable. Setup +90.5 ps, hold +8.1 ps, 30,865
timed endpoints, utilization 53.02%, die 16,400 um2, cell area 4,607.2 um2,
power 41.23 mW (estimate), 18 of 18 gate-level runs, coverage and mutants
within the specification's bars.

Top sign-off
============

SIGNOFF PASS carpinus_det, 31 passed, under the release bars; frozen,
antenna and rebuilt not applicable. The faults check passed 10 of its 10
items in 1,400 s: each release fault of the top's configuration
(``scan_shift_broken_chain``, ``xcheck_rtl_clamp_3_open``,
``xcheck_rtl_clamps_never_close``, ``xcheck_netlist_clamp_open``,
``flat_timing_unbounded_scan_inputs``, ``supply_lvs_partition_short``,
``cell_report_wide_channel``, ``well_taps_stripe_untapped``,
``upf_wrong_clamp_bit`` and ``handoff_damaged_views``) turned its passing
own check into a failing one. The record passed, 20 of 20 figures within
2% of T10's, and so did the levels check on R2's partition and the three
goals, the die-area goal of 180,000 um2 among them (174,600 um2).

Figures: setup +55.6 ps at SS and hold +1.2 ps at FF, over every mode;
27,455 timed endpoints, 784 of them under the 15 written exceptions; cell
area 3,141.3 um2; 329,430 um of wire; power 341.7 mW (estimate); the deck
on 360 of the die's 1,800 windows with no judged marker (225,407 markers
in 18 rules that stock blocks break too are not judged); LVS with no open
or short, the GDS's metal and vias traced to the cells' pins, since the kit
has no LVS deck.

Own checks
==========

=====================  ======  =================================================
Check                  Result  Figures
=====================  ======  =================================================
scan-shift             pass    18 chains flushed, isolation preset case, 179 s
xcheck-rtl             pass    100 s
xcheck-netlist         pass    at two hclk phases, 854 s and 722 s
flat-timing            pass    setup +55.6 ps, hold +16.2 ps (SS), +8.1 ps (FF),
                               every mode; no unconstrained endpoint, no
                               unannotated driver with loads
supply-lvs             pass    partition rails on VDD_DET, top rails on VDD
cell-report            pass    53.02%, SLVT 15.69% and 0%, channels 10.016 um
well-taps              pass    0 n-wells of logic without a tap, 92 s
upf-check              pass    552 clamps resolved
handoff-check          pass    17 passed: manifest, GDS, LEF, three Liberty
                               views, 9 timing sessions
=====================  ======  =================================================

Cell counts
===========

The cell report counts 34,069 placed cells in the partition (25,658
synthesized, 1,925 taps and end cells, 1,204 clock tree, 4,163 hold
buffers, 1,119 repair) and 24,632 at the top (18,670 synthesized, 3,354
taps and end cells, 541 clock tree, 454 hold buffers, 1,613 repair),
297,184 in the die.

Report excerpts
===============

The last lines of the invocation and of each sign-off::

    SIGNOFF PASS det_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  faults       10 of 10 items passed, 1400 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS carpinus_det: 31 passed; not applicable: frozen, antenna, rebuilt
    own checks: 9 passed, 0 failed
    signoff: det_part-flow            passed    5501 s
    signoff: det_part-signoff         passed    1746 s  SIGNOFF PASS det_part: 29 passed
    signoff: carpinus_det-flow        passed    6213 s
    signoff: carpinus_det-signoff     passed    5552 s  SIGNOFF PASS carpinus_det: 31 passed
    signoff: own-checks               passed    3766 s  own checks: 9 passed, 0 failed
    signoff: 5 passed, 0 failed, wall time 17267 s (4 h 47 min)
