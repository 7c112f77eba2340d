=====================================================
H3: the partition's hold buffers removed at the cause
=====================================================

Run H1 found that the partition's scan-input buffers come from the clock
between two leaf buffers and the 10 ps repair margin, not from the scan
flop's own hold time, and that its SRAM inputs are clocked after the
registers that drive them. These trials took run R2's placed partition
(``3_place.odb``, outline 100 um by 164 um) through the clock tree and the
repair after it with each fix in turn, at 8 threads, with the stage scripts
of commits 06e8e04 to adfc5e6. The trials still ran ``optimize_mirroring``,
which the flow has since left out (run H2).

Trials after the tree
=====================

Cell area is the design area less the SRAMs' 3,723 um2, taps included. The
routed estimate adds the 9 um2 that R2's routing stages added.

=====  ====================================  ======  =======  =======  ========  ===========
Trial  Change                                Hold    Setup    Hold     Cells     Routed est.
                                             cells   SS (ps)  FF (ps)  (um2)     (R2 core)
=====  ====================================  ======  =======  =======  ========  ===========
R2     release 1.0                           4,045   +34.2    +8.9     4,654     53.0%
T1     chains stitched again by leaf net     1,994   +34.2    +8.4     4,505     52.1%
T2     T1, SRAMs clocked ahead               595     +34.2    +9.2     4,403     51.4%
T3     T2, hold-delay cells, one pass        280     +33.2    -6.4     4,388     n/a
T3b    T2, hold-delay cells, then buffers    282     +34.2    +9.2     4,388     51.3%
T4     T3b, power recovery                   stopped after 15 minutes
T5     T3b, hold margin 7 ps                 196     +33.2    +5.8     4,379     51.3%
=====  ====================================  ======  =======  =======  ========  ===========

The slacks are the flow's own, on the placement's estimates. T1 stitches the
chains a second time after the tree (``flow/scripts/scan_chains_by_leaf.tcl``,
a block of the clock tree stage). It walks the tree depth first, takes the
nearest subtree next, and cuts the order into the two chains, so that 4,036
of the 4,681 shift links join flip-flops on one leaf net, against 1,545 in
R2. The chains' wire grows from about 6,900 um to 14,400 um. T2 moves each
SRAM's clock tap up the tree until it leads the earliest register that
drives the SRAM by 60 ps at the slow corner (``sram_clock_lead``). The weight
SRAM was clocked 61 ps after its registers at the fast corner in R2; after
the move the SRAM inputs keep at least +250 ps of setup at SS, and the SRAM
outputs at least +68 ps of hold at SS and +112 ps at FF.

T3 frees the kit's hold-delay cells (``HB1xp67`` to ``HB4xp67``, RVT) for the
hold repair alone. They could not drive the scan enable's buffer of fanout
36, which was left at -6.4 ps, so T3b bars them again after the first pass
and repairs the rest with buffers. An ``HB4xp67`` gives 36 ps to 43 ps at FF
against 12 ps for a ``BUFx2``, for 1.4 times the area. T5 lowers the margin
after the tree from 10 ps to 7 ps, the 6.7 ps that R2's worst hold path lost
from global routing (+10.0 ps) to the routed level (+3.3 ps), and the routed
hold repair's from 8 ps to 4 ps: 2 ps for the final extraction and 2 ps for
flat timing, which read the partition's worst hold at FF at +8.1 ps in R2,
as the partition alone did.

T4 ran ``repair_timing -recover_power`` from T3b and was stopped inside it
after about 15 minutes and 4,100 resizes, with the flow's setup falling from
+28.7 ps to +21.2 ps, below its 30 ps floor. The repairs of R2 had sized up
or swapped to a faster flavour only about 55 cells (47 after the tree, 8 at
global routing), so nothing was left to give back, and power recovery was
not taken up. Hold repair in a session of the fast corner alone was weighed
too: on T5's tree it needed 4,107 ps of total hold repair against 4,183 ps
with both corners, about 2%, and it would insert buffers with the slow
corner's setup unseen, so the stage keeps both corners.

T5 to the routes
================

=========================  ===================  ===================
Stage, flow's own figures  R2                   T5
=========================  ===================  ===================
hold cells after the tree  4,045                196 (193 HB4, 3 BUF)
hold cells, global route   +118                 +8
global route               22.72%, 240,541 um   22.75%, 238,648 um
routed, before the swaps   setup +18.6 ps SS    setup +38.9 ps SS
routed, after the swaps    hold +8.07 ps FF     hold +4.49 ps FF
detailed routing           0 violations         0 violations
=========================  ===================  ===================

Global routing had no overflow, and detailed routing took 4,608 s. The chain
check passed on the repaired and routed databases. The SLVT share rose from
15.7% to 17.9% of the cells, since the count of SLVT cells stayed and the
buffers left. About 4,388 um2 of routed cells and taps fill 53.0% of a core
of 599 rows of 1,752 sites, so the partition is narrowed to 96.8 um.

Not run
=======

No final database, views, sign-off, flat timing, scan shift simulation or
power analysis was run on T5. The remaining hold repair after the tree is
mostly on the input ports, whose port budgets set it (``smp_data`` 2,238 ps
of the total, ``cfg_data`` 931 ps, ``cfg_addr`` 279 ps), and was left as it
is.
