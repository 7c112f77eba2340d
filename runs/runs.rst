============
Run table
============

Each row is a run that decided something; its record is in the file named
in the last column. Slacks are at the slow corner with 5% OCV and the
specification's uncertainty. Figures on the partitions' abstract and on the
typical-only SRAM models are estimates.

=====  ============  ===========  =============  ==========  ==========  ========  =====  ==========  ===========================
Run    Level         Stage        clk_det WNS    TNS         Hold WNS    Overflow  DRC    Cell area   Record
=====  ============  ===========  =============  ==========  ==========  ========  =====  ==========  ===========================
P1     det_part      placed       +78.5 ps       0           +12.0 ps    not run   n/a    4,108 um2   p1_det_part_place.rst
P2     det_part      GDS          +55.5 ps       0           +7.8 ps     0         0      4,646 um2   p2_det_part_route.rst
T1     carpinus_det  placed       -85.1 ps       -532.3 ps   not read    not run   n/a    2,411 um2   t1_carpinus_det_place.rst
T2     carpinus_det  placed       +4.0 ps        0           +36.1 ps    not run   n/a    2,559 um2   t2_carpinus_det_place.rst
I1     carpinus_det  grid         n/a            n/a         n/a         n/a       n/a    n/a         i1_carpinus_det_grid.rst
I2     carpinus_det  grid         n/a            n/a         n/a         n/a       n/a    n/a         i2_carpinus_det_bumps.rst
P3     det_part      sign-off     +55.5 ps       0           +7.8 ps     0         0      4,589 um2   p3_det_part_signoff.rst
T3     carpinus_det  global rte   +14.3 ps       0           +9.3 ps     0         n/a    n/a         t3_carpinus_det_clock.rst
T4     carpinus_det  sign-off     -0.4 ps        -0.4 ps     -19.0 ps    0         559    3,223 um2   t4_carpinus_det_signoff.rst
P4     det_part      sign-off     +48.7 ps       0           +8.2 ps     0         0      4,588 um2   p4_det_part_clean.rst
T5     carpinus_det  GDS          +66.0 ps       0           -55.7 ps    0         n/a    n/a         t5_carpinus_det_rebuild.rst
T6     carpinus_det  sign-off     +66.0 ps       0           -12.0 ps    0         0      3,202 um2   t6_carpinus_det_signoff.rst
T7     carpinus_det  sign-off     +66.0 ps       0           +8.2 ps     0         0      3,211 um2   t7_carpinus_det_hold_buffers.rst
T8     carpinus_det  sign-off     +86.2 ps       0           +8.9 ps     0         0      3,219 um2   t8_carpinus_det_clean.rst
P5     det_part      sign-off     +90.5 ps       0           +8.1 ps     0         0      4,607 um2   p5_det_part_outline.rst
T9     carpinus_det  sign-off     +102.5 ps      0           +7.6 ps     0         0      3,141 um2   t9_carpinus_det_outline.rst
T10    carpinus_det  sign-off     +55.6 ps       0           +1.2 ps     0         0      3,141 um2   t10_carpinus_det_slew.rst
R1     both          release      +55.6 ps       0           +1.2 ps     0         0      3,141 um2   r1_release.rst
R2     both          release      +55.6 ps       0           +1.2 ps     0         0      3,141 um2   r2_release.rst
H1     both          analysis     n/a            n/a         n/a         n/a       n/a    n/a         h1_hold_power.rst
H2     det_part      repeat       n/a            n/a         n/a         n/a       n/a    n/a         h2_repeatability.rst
H3     det_part      global rte   +14.3 ps       0           +7.0 ps     0         n/a    4,381 um2   h3_det_part_hold.rst
H4     carpinus_det  hold trials  n/a            n/a         n/a         n/a       n/a    n/a         h4_carpinus_det_hold.rst
P6     det_part      sign-off     +45.7 ps       0           +6.3 ps     0         0      4,370 um2   p6_det_part_hold.rst
M1     both          stage merge  n/a            n/a         n/a         n/a       n/a    n/a         m1_stage_merge.rst
T11    carpinus_det  detail rte   -31.9 ps       not read    not read    0         0      n/a         t11_carpinus_det_setup.rst
P7     det_part      sign-off     +80.8 ps       0           +6.1 ps     0         0      4,377 um2   p7_det_part_final.rst
T12    carpinus_det  final        +59.0 ps       0           +6.7 ps     0         0      n/a         t12_carpinus_det_p7.rst
T13    carpinus_det  clock bal.   +54.6 ps       not read    not read    0         0      n/a         t14_carpinus_det_crossings.rst
T14    carpinus_det  sign-off     +68.1 ps       0           +2.9 ps     0         0      3,070 um2   t14_carpinus_det_crossings.rst
T15    carpinus_det  global rte   -79.1 ps       -473.5 ps   -13.1 ps    0         n/a    n/a         t15_carpinus_det_m7.rst
T16    carpinus_det  repeat       n/a            n/a         n/a         n/a       n/a    n/a         t16_carpinus_det_gr_repeat.rst
R3     both          release      +68.1 ps       0           +2.9 ps     0         0      3,070 um2   r3_release.rst
R4     both          release      +60.4 ps       0           +5.9 ps     0         0      3,096 um2   r4_release.rst
R5     both          release      not read       not read    not read    not read  104    n/a         r5_release.rst
R6     both          release      +83.3 ps       0           +3.4 ps     0         0      3,088 um2   r6_release.rst
=====  ============  ===========  =============  ==========  ==========  ========  =====  ==========  ===========================

hclk at the top: +434.1 ps in T1 and +442.8 ps in T2.
P2's, P3's, P4's, P5's, T4's, T6's, T7's, T8's, T9's, T10's, R1's, R2's, R3's and R4's slacks are sign-off's, on the final database, over all modes at the SS, TT and FF corners.
T5's slacks are the flow's own final report, before the clock balance stage existed.
R1's and R2's slacks and cell area are the top's; their partition has P5's figures. R3's are the
top's too; its partition has P7's figures. R4's are the top's; its partition gives setup +90.4 ps,
hold +4.1 ps and 4,559 um2 of cells.
R5's partition is R4's, built again from an empty folder; its top stopped in the hold buffer stage with
104 routing violations, so no top figure was read.
T3's slacks are the flow's own after repair at global routing, on the RTL of commit aa2a39b.
I1 and I2 changed only the top's grid; their figures are IR drop estimates, in their records.

H1 and H2 read run R2's databases and reran some of its stages; H3 and H4 are trials from R2's
databases, with the flow's own figures (H3's at global routing, with the cells still mirrored).
P6's slacks are sign-off's; it missed the setup target of +50 ps (its record).
T11's slack is the flow's own at SS after the clock balance stage, which reads setup as sign-off
does on the same database; T11 was not signed off. P7's slacks are sign-off's.
T12's slacks are sign-off's slack check alone; its electrical check fails on 9 pins over the slew
limit, and the rest of its sign-off did not run.
T13's slack is the flow's own at SS after the clock balance stage; T13 was stopped in the hold
buffer stage. T14's slacks are sign-off's. T15 is a trial of the global routing stage alone on
T14's tree; its slacks are the flow's own after the slew repair at global routing.

RTL freeze is at commit aa2a39b, after the sequencer reset change that the four-state netlist
simulation called for (run T3's record). Later RTL changes need a reason from a report, a review or
a failing test.

T8 is the build of a clean checkout by ``make``: the partition of run P4 and the top,
each signed off whole with SIGNOFF PASS (its record gives the invocations and commits).

M1 ran every partition stage of the merged stage scripts alone on a build of commit 1e56ffa,
and traced the tool commands of every stage of both levels before and after the merge (its
record). The top's products were not compared.

R2 is release 1.0: one ``make signoff RELEASE=1`` from an empty build folder at commit 924e0cd,
with SIGNOFF PASS at both levels under the release bars and every own check passing.
