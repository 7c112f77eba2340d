========================================
R3: release run of both levels
========================================

Both levels built by one ``make signoff RELEASE=1 HANDOFF_RUN=R3`` in a
clean clone of commit 2081bc4, from an empty build folder, beside the lock,
with both levels' sign-off under the release bars and nothing pending
(``signoff/pending`` is empty). Commit 2081bc4 is release 1.1.

Invocation
==========

::

    git clone <repository> release
    cd release
    ln -s <empty folder> build
    make signoff RELEASE=1 HANDOFF_RUN=R3

It started at 04:32 and ended at 08:55. It printed a wall time of
15,770 s (4 h 22 min), and ended with status 0. Beside it ran, at 4 threads
and one at a time, the global routing trials of runs T15 and T16 in the
partition's first 40 minutes, and short Python readings of databases.

=========================  ==========  ====================================
Branch                     Time        Result
=========================  ==========  ====================================
partition flow, from       3,888 s     passed
synthesis to the views
partition sign-off         1,342 s     SIGNOFF PASS det_part, 29 passed
(``-j 7``), beside the
top's flow
top flow, from synthesis   7,332 s     passed
to the hand-off set and
the pictures
top sign-off (``-j 11``)   4,539 s       SIGNOFF PASS carpinus_det, 31 passed
own checks (4 threads      3,213 s       9 of 9 passed
each), beside the top's
sign-off
=========================  ==========  ====================================

The hand-off manifest names commit 2081bc4, not dirty, and run R3.

Same layouts as P7 and T14
==========================

R3's partition has the same final DEF (apart from its date line) and
netlist as run P7, and its synthesized netlist is P7's. R3's top has the same
synthesized netlist and tree database (``4_cts.odb``) as run T14, the same
figures at global routing (setup -62.7 ps after the slew repair), and the
same extracted routes after detailed routing (the SPEF apart from its date
line), although the global and detailed routing databases differ as files
(run T16). Its final netlist, DEF, SPEF and GDS are T14's (DEF and SPEF apart from their date lines, the GDS compared by KLayout), and so are its pictures. The global routing database is the one that T16's first run wrote, and T14's the one of T16's second, so the stage gives one of two files. The pictures of P7 and T14 in ``runs/`` therefore show
R3's layouts.

Partition sign-off
==================

SIGNOFF PASS det_part, 29 passed, under the release bars, the record
included (19 of 19 figures within 2% of P7's); frozen, antenna, rebuilt,
levels and faults not applicable.

=========================  ==============  ==============
Figure                     R2              R3
=========================  ==============  ==============
setup, SS                  +90.5 ps        +80.8 ps
hold, FF                   +8.1 ps         +6.1 ps
hold cells                 4,163           169
placed cells (cell         34,069          30,290
report)
utilization after routing  53.02%          53.30%
outline                    100 x 164 um    96.8 x 164 um
die                        16,400 um2      15,875.2 um2
cell area                  4,607.2 um2     4,376.9 um2
wire                       187,862 um      191,579 um
workload power (estimate)  41.231 mW       41.004 mW
IR drop (estimate)         0.48%           0.43%
coverage, lines and        99.8%, 99.4%    99.8%, 99.4%
branches
mutants, all and control   93.3%, 90%      93.3%, 90%
=========================  ==============  ==============

Top sign-off
============

SIGNOFF PASS carpinus_det, 31 passed, under the release bars; frozen,
antenna and rebuilt not applicable. The faults check passed 10 of its 10
items in 1,142 s: each release fault of the top's configuration
(``upf_wrong_clamp_bit``, ``xcheck_rtl_clamps_never_close``,
``xcheck_rtl_clamp_3_open``, ``cell_report_wide_channel``,
``well_taps_stripe_untapped``, ``scan_shift_broken_chain``,
``supply_lvs_partition_short``, ``flat_timing_unbounded_scan_inputs``,
``handoff_damaged_views`` and ``xcheck_netlist_clamp_open``) turned its
passing own check into a failing one. The record passed, 20 of 20 figures
within 2% of T14's, and so did the levels check on R3's partition and the
three goals, the die-area goal of 180,000 um2 among them (169,633.6 um2).
The deck ran 258 rules in 3,372 s with no judged marker.

=========================  ==============  ==============
Figure                     R2              R3
=========================  ==============  ==============
setup, SS                  +55.6 ps        +68.1 ps
hold, FF                   +1.2 ps         +2.9 ps
worst slew, every pin      306.6 ps        313.2 ps
(limit 320 ps)
clock skew                 24.7 ps         25.3 ps
port skew                  13.5 ps         14.6 ps
clock slew                 50.2 ps         48.0 ps
``clk_det`` insertion,     709.0 ps        656.0 ps
SS
IR drop VDD, VSS,          0.98%, 1.33%,   1.07%, 1.32%,
VDD_DET (estimate)         1.29%           1.33%
cell area, top             3,141.3 um2     3,069.7 um2
wire                       329,434 um      322,117 um
die                        174,600 um2     169,633.6 um2
timed endpoints            27,455          27,455
workload power (estimate)  341.696 mW      339.732 mW
=========================  ==============  ==============

Own checks
==========

=====================  ======  =================================================
Check                  Result  Figures
=====================  ======  =================================================
scan-shift             pass    18 chains flushed, isolation preset case, 141 s
xcheck-rtl             pass    92 s
xcheck-netlist         pass    at two hclk phases, 665 s and 689 s
flat-timing            pass    setup +68.1 ps, hold +23.7 ps (SS), +2.9 ps (FF),
                               every mode; across the partition boundary at FF
                               +6.3 ps into and +24.7 ps out of the partitions;
                               no unconstrained endpoint, no unannotated driver
                               with loads
supply-lvs             pass    partition rails on VDD_DET, top rails on VDD
cell-report            pass    53.30%, SLVT 18.31% and 0%, channels 10.000 um
well-taps              pass    0 n-wells of logic without a tap
upf-check              pass    552 clamps resolved
handoff-check          pass    17 passed: manifest, GDS, LEF, three Liberty
                               views, 9 timing sessions
=====================  ======  =================================================

Power by group
==============

Workload power by group, in mW, from ``flow/reports`` as in run H1, on P7's
and T14's sign-off power reports (typical-only SRAM models, estimates).
R3's sign-off gave every power figure of P7's and T14's, so the groups stand.

=====================  ======  ======
Group, partition       R2      R3
=====================  ======  ======
clock network          2.938   2.832
registers              3.327   3.358
SRAMs                  29.936  29.937
hold buffers           0.272   0.013
other combinational    4.758   4.865
level                  41.231  41.004
logic (all but SRAMs)  11.295  11.067
=====================  ======  ======

=====================  ======  ======
Group, top             R2      R3
=====================  ======  ======
clock network          4.268   4.207
registers              4.813   4.813
hold buffers           0.083   0.039
other combinational    2.688   2.644
own cells              11.85   11.703
partitions             329.85  328.03
level                  341.70  339.73
=====================  ======  ======

The array's logic, all but the SRAMs, draws 100.24 mW against R2's
102.21 mW, 1.97 mW less: 1.82 mW in the partitions and 0.15 mW at the top.

Cell counts
===========

=========================  ==========  ==========  ========  ========  =========  =========
Placed cells               R2 part.    R3 part.    R2 top    R3 top    R2 die     R3 die
=========================  ==========  ==========  ========  ========  =========  =========
synthesized                25,658      25,785      18,670    17,019    223,934    223,299
taps and end cells         1,925       1,925       3,354     3,305     18,754     18,705
clock tree                 1,204       1,195       541       539       10,173     10,099
hold buffers               4,163       169         454       217       33,758     1,569
timing and slew repair     1,119       1,216       1,613     2,555     10,565     12,283
total                      34,069      30,290      24,632    23,635    297,184    265,955
=========================  ==========  ==========  ========  ========  =========  =========

R2's top counts of that time missed the 594 hold buffers inside the top's
modules, which counted as repair (run H1's record); with them R2's top holds
1,048 hold buffers and the die 34,352.

Report excerpts
===============

The last lines of the invocation and of each sign-off::

    SIGNOFF PASS det_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  faults       10 of 10 items passed, 1142 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS carpinus_det: 31 passed; not applicable: frozen, antenna, rebuilt
    own checks: 9 passed, 0 failed
    signoff: det_part-flow            passed    3888 s
    signoff: det_part-signoff         passed    1342 s  SIGNOFF PASS det_part: 29 passed
    signoff: carpinus_det-flow        passed    7332 s
    signoff: carpinus_det-signoff     passed    4539 s  SIGNOFF PASS carpinus_det: 31 passed
    signoff: own-checks               passed    3213 s  own checks: 9 passed, 0 failed
    signoff: 5 passed, 0 failed, wall time 15770 s (4 h 22 min)

Release 1.0 was not built again in this run; its tag ``release-1.0`` stays
at commit 924e0cd.
