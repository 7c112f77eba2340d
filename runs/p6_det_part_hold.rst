=====================================================
P6: det_part with its hold fixes, on the 96.8 um outline
=====================================================

The partition of commit 1e56ffa (runs H2 to H4's fixes and the 96.8 um by
164 um outline), built by ``make det_part-views build/det_part/6_final.gds
det_part-image`` in a worktree from an empty build folder, in 4,883 s at 8
threads, detailed routing at 14, beside a CI run. Its sign-off ran with
``--record`` at 7 threads beside the top's flow.

Stages
======

=============================  ==================  ==================
Figure                         R2                  P6
=============================  ==================  ==================
hold cells after the tree      4,045               156 (154 HB4, 2 BUF)
hold cells at global routing   +118                +15
design area after routing      8,386 um2           8,149 um2
core, utilization              15,816 um2, 53.0%   15,301 um2, 53.3%
global routing                 no overflow         no overflow
detailed routing               0 violations        0 violations, 3,499 s
=============================  ==================  ==================

The scan chains were stitched again after the tree: 4,036 of the 4,681 shift
links join flip-flops on one leaf net, and the chains carry about 8,400 um
and 5,100 um of wire. The hold repair on the routes swapped one cell and left
no endpoint under its 4 ps margin.

=====================  =======  =======
Placed cells           R2       P6
=====================  =======  =======
synthesized            25,658   25,788
taps and end cells     1,925    1,925
clock tree             1,204    1,195
hold cells             4,163    171
repair                 1,119    1,162
total                  34,069   30,241
=====================  =======  =======

The counts are by the names that the tools give, as the cell report counts
them, taken from the final database here since the cell report needs the
top.

Sign-off
========

``SIGNOFF PASS det_part: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record`` in 1,555 s. The lock was not compared,
because the worktree had no lock beside it when the run started.

=====================  ==============  ==============
Figure                 R2              P6
=====================  ==============  ==============
setup, SS              +90.5 ps        +45.7 ps
hold, FF               +8.1 ps         +6.3 ps
cell area              4,607.2 um2     4,370.4 um2
wire                   187,862 um      191,164 um
die                    16,400 um2      15,875.2 um2
power                  41.231 mW       41.002 mW
=====================  ==============  ==============

Workload power by group, in mW (typical-only SRAM models, estimates):

=====================  ======  ======
Group                  R2      P6
=====================  ======  ======
clock network          2.938   2.834
registers              3.327   3.358
SRAMs                  29.936  29.934
hold buffers           0.272   0.013
other combinational    4.758   4.862
level                  41.231  41.002
=====================  ======  ======

The hold cells give back 0.259 mW. The registers' switching rose by
0.029 mW with the longer chains, and the other cells by 0.104 mW with
1.8% more wire, since the placement is no longer mirrored (run H2).

Setup missed
============

Setup at SS, +45.7 ps, is under the +50 ps target. The worst path runs from
``llr_ready`` through one ``HB4xp67`` hold cell (104.9 ps at SS), the input
buffer and a ``BUFx10`` of fanout 101 to ``u_output.llr_data[7]``::

    0.5500    0.8826 v input external delay
    0.1049    0.9892 v hold2749/Y (HB4xp67_ASAP7_75t_R)
    0.0496    1.1313 v place1362/Y (BUFx10_ASAP7_75t_L)
    0.1076    1.2389 ^ _39696_/Y (NAND2x1_ASAP7_75t_R)
    0.0457   slack (MET)

After the tree the flow had read this path at +115.6 ps. Two readings of the
flow were too kind to it. The partition's stages read the SDC ahead of the
parasitics, so the register that the port budgets count from was picked on
an unannotated tree, and the input delay counted from a clock 19.8 ps
earlier than sign-off's. The ``BUFx10``'s 82 fF also slowed the NAND behind it
from 48.5 ps to 107.6 ps once routed. With the SDC read after the routes'
parasitics, the flow reads this path on P6's final database at +45.7 ps, as
sign-off does, against +65.5 ps before.

In commit 0d14882 the stages after the tree read the placement's estimates,
the routes' estimates or the extracted parasitics ahead of the SDC, and a
hold-delay cell goes only where it leaves at least 150 ps of setup
(``hold_cell_setup_margin``), the buffers of the second pass repairing the
rest. On P6's tree the repair after it then put in 149 hold cells and 3
buffers, and global routing 17 more, with the flow's setup at +7.9 ps and
hold at +7.1 ps after repair there. The routes and sign-off were not run on
it.

Not run
=======

The cell report, flat timing, the scan shift simulation and the other own
checks, which need the top; the sign-off lock comparison.
