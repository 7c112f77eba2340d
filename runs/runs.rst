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
=====  ============  ===========  =============  ==========  ==========  ========  =====  ==========  ===========================

hclk at the top: +434.1 ps in T1 and +442.8 ps in T2.
P2's slacks are sign-off's, on the final database, over all modes and both corners.
