=====================================================
H4: the top's hold read as sign-off reads it
=====================================================

Run R2's top had 1,048 hold buffers (run H1): 721 on the partitions' outputs
into the collector, 268 on the sample inputs, 54 on scan paths and 5 others.
Its routed stages read hold at FF +6.8 ps on the sample inputs, where sign-off
read +1.2 ps. These trials ran the top's stages from R2's databases at 2 to 4
threads, with the code of commits 27b8903 to cb55f30, and the repair after
the tree of commit c225823 at 8 threads.

The flow's reading
==================

The top's SDC picks the register that its port budgets count from, the one
nearest the mean clock arrival, as it is read. The flow read the SDC ahead of
the parasitics, so on the unannotated tree it picked
``u_collect/first_data_q[1][192]``, while sign-off, with the parasitics read
first, picks ``u_collect/skid_q[1][712]`` at FF. That moved every sample
input's hold by 5.5 ps. Two corners in one session moved it 0.2 ps more,
since the register is then picked for both. The routed stages now read each
stage's parasitics, or the placement's estimates, ahead of the SDC, and time
one corner a session: hold swaps at the fast corner with those that cost the
slow corner's setup undone, hold buffers at the fast and then the slow
corner, and the final report. On R2's final database:

===============================  ========  ========  ========
Endpoint at FF                   Sign-off  Old flow  New flow
===============================  ========  ========  ========
``u_dispatch/spare_data_q[0]``   +1.228    +6.77     +1.23
``u_dispatch/spare_data_q[58]``  +1.383    +6.92     +1.38
``u_dispatch/spare_data_q[56]``  +1.391    +6.93     +1.39
===============================  ========  ========  ========

All 5,120 hold endpoints under 40 ps agree with sign-off within 0.001 ps, and
at SS the new report reads hold +35.40 ps and setup +55.6 ps, as sign-off
does.

Margins and the boundary
========================

With the flow reading as sign-off does, the routed hold margin falls from
8 ps to 2 ps, the change that the hold buffers' own routes brought in R2
(+8.0 ps at the repair, +6.8 ps routed). Flat timing read paths across the
partitions' boundary up to 11.4 ps below the top alone at FF in R2
(``u_part_3/rst_n`` +40.5 ps against +51.9 ps, ``llr_data[10]`` out of
``u_part_0`` +15.7 ps against +23.8 ps), so the routed stages give those paths
20 ps of hold uncertainty in place of the SDC's 8 ps. The hold buffers on the
routes may use the hold-delay cells: on R2's routed database the fast
corner's repair took 67 ``HB4xp67`` in place of 136 ``BUFx2`` (6.8 um2 against
9.9 um2).

The repair after the tree
=========================

=====================================  ============  ========  =========
Repair after the tree, R2's placement  Hold buffers  Setup SS  Hold into
                                                     (ps)      partition
=====================================  ============  ========  =========
R2, run again                          908           +10.4     +39.9
estimates read ahead of the SDC        981           +10.4     +39.9
no partition lead                      752           +10.6     +36.2
partitions' outputs left to routing    199           +10.6     n/a
=====================================  ============  ========  =========

The tree balance clocked the partitions' registers 15 ps ahead of the top's.
Every partition output paid that lead in hold into the top's first register,
while the paths into the partitions had hold to spare, so the lead is now 0.
On the placement's estimates the partitions' outputs still read a median
23 ps below R2's routes, and none of their 499 paths needed a buffer at
sign-off, so the repair after the tree leaves their hold to the routed
stages, which read it with the boundary's uncertainty. The last row is the
stage of commit c225823 on R2's placement with the new tree, which inserted
199 hold buffers. The margin there stays at 10 ps: after the clock balance,
routed hold differed from this stage's estimates by a median -0.3 ps on the
top's register paths (5th percentile -3.2 ps) and by -18 ps on the sample
inputs.

The sample inputs keep their buffers. Their budget register in the south
strip and the capturing registers in the north strip are clocked only about
6 ps apart at nominal delay, but the trees part at the port buffer, and the
5% derate on about 410 ps of each path puts the capture about 60 ps after the
launch. Sign-off picks that register anywhere on the die, so the flow does
not place or clock it.

Not run
=======

Global and detailed routing on the new tree, the hold buffer stage's routing,
the final stage and sign-off were not run on any of these trials, so no
routed figure of the new set exists here. The top's scan chains still join
neighbours on different leaf buffers (49 hold buffers in R2).
