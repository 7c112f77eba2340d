=====================================================
H1: hold buffers and workload power of release 1.0
=====================================================

Release 1.0 is run R2. This record takes run R2's databases as they stand
(``build/det_part/6_final.odb`` and ``build/carpinus_det/6_final.odb``), the
per-instance power that R2's sign-off wrote for the workload
(``build/signoff/LEVEL/power/instances.tsv``, typical corner) and the fast
corner's extracted parasitics of R2's sign-off
(``build/signoff/LEVEL/parasitics/FF.spef``). Nothing in the layout, flow or
constraints was changed. The scripts are in ``flow/reports``.

Power by cell group
===================

``power_cells.tcl`` reads a routed database and writes each instance's
master, type, register flag and clock. Clock cells are the drivers of every
net that the walk of ``flow/scripts/clock_network.tcl`` finds below each
clock port, so the port buffer, tree buffers, inverters and clock gates are
found by their nets. ``power_groups.py`` then sums sign-off's table into
groups and fails on any row that it cannot read or place::

    POWER_DB=build/det_part/6_final.odb POWER_CLOCKS=clk_det POWER_CELLS=det_part_cells.tsv \
      openroad -exit flow/reports/power_cells.tcl
    python3 flow/reports/power_groups.py det_part \
      --instances build/signoff/det_part/power/instances.tsv \
      --cells det_part_cells.tsv --limits signoff/det_part.limits.toml \
      --signoff-report build/signoff/det_part/report.json

The top is run the same way with ``POWER_CLOCKS="clk_det hclk"`` and
``--partition det_part build/signoff/det_part/power/instances.tsv
signoff/det_part.limits.toml``. Sign-off's total is the sum of its instance
table plus, for each SRAM, the locked limits' figure (1.5 mW per
``fakeram7_128x64``, 3 mW per ``fakeram7_64x256``). The SRAMs' own rows,
from the typical-only Liberty views, are counted as well, so the SRAM group
holds 17.94 mW from Liberty and 12.00 mW from the limits. At the top each of
the eight ``det_part`` copies counts with the 41.23 mW of the partition's
own sign-off, as sign-off's note says. All figures in mW, estimates because
of the typical-only SRAM models:

=====================  =======  ========  =========  =======  ======  ======
det_part (R2)          Cells    Internal  Switching  Leakage  Added   Total
=====================  =======  ========  =========  =======  ======  ======
Clock network          1,379    1.659     1.272      0.007            2.938
Registers              4,683    2.823     0.491      0.013            3.327
SRAMs                  7        16.949    0.084      0.902    12.000  29.936
Hold buffers           4,163    0.130     0.142      0.000            0.272
Other combinational    21,919   2.201     2.500      0.057            4.758
Physical (taps, fill)  242,839  0         0          0                0
Level                  274,990  23.762    4.489      0.980    12.000  41.231
=====================  =======  ========  =========  =======  ======  ======

=====================  =======  ========  =========  =======  =======  =======
carpinus_det (R2)      Cells    Internal  Switching  Leakage  Added    Total
=====================  =======  ========  =========  =======  =======  =======
Clock network          542      2.160     2.106      0.001             4.268
Registers              4,168    4.569     0.242      0.001             4.813
Hold buffers           1,048    0.059     0.024      0.000             0.083
Other combinational    15,520   0.598     2.087      0.003             2.688
Physical (taps, fill)  791,459  0         0          0                 0
Partitions             8                                      329.845  329.845
Level                  812,745  7.387     4.459      0.006    329.845  341.696
Own cells                                                              11.851
=====================  =======  ========  =========  =======  =======  =======

The level totals equal sign-off's figures::

    power-groups: the groups sum to 41.2306 mW, sign-off reports 41.2306 mW
    power-groups: the groups sum to 341.6965 mW, sign-off reports 341.6964 mW

The top's own cells draw 11.85 mW, against 11.9 mW measured on another
build. The clock groups hold the same 1,379 and 542 cells as sign-off's own
clock group, and the clock and register totals equal sign-off's clock and
sequential figures. The top's clock network has 510 drivers on ``clk_det``
(the port buffer ``clkbuf_port_clk_det`` among them) and 32 on ``hclk``. Taps
and fillers draw nothing. Hold buffers are 0.66% of the partition's power and
0.7% of the top's own, 2.26 mW in the whole array.

The script failed as it should on four bad inputs: a copy of the partition's
table cut in the middle of a line (``truncated.tsv:58973: 1 fields instead
of 6``), one cut after 100,000 lines (``174991 database instances have no
power row``), one with a total of ``nan`` on line 500, and one that names a
hold buffer's cell as ``AND2x2``. A cell table with an unknown master type
failed with ``no group for _25211_``.

The top holds 1,048 hold buffers
================================

Hold repair names every buffer ``holdN``, and at the top it puts 594
of them inside a module's hierarchy (``u_clamp_7/hold7011``,
``u_dispatch/hold7045``). The cell report matches only names without a
hierarchy, so R2's record gives the top 454 hold buffers and counts the other
594 as repair. The top has 1,048: 908 from the repair after the tree, on the
placement's estimates (``Inserted 908 hold buffers`` in the stage's log), and
140 from the hold buffer stage. The partition's 4,163 all have plain names:
4,045 from the repair after the tree and 118 from global routing.

Hold paths at the fast corner
=============================

``hold_paths.tcl`` opens a level at the fast corner (the FF views of
``flow/scripts/read_libraries.tcl``, R2's ``det_part_fast.lib`` for the top,
sign-off's ``FF.spef``) in one mode a session. It traces every hold buffer
through further hold buffers to its final loads, finds the worst hold path
through each buffer, and writes the worst hold path to every scan input, SRAM
input, partition input and buffered endpoint in full. ``hold_report.py``
splits each path into the terms below and groups the buffers. The top's
sessions add ``HOLD_MACRO_LIBS=build/det_part/views/det_part_fast.lib``, and
its report takes both modes' folders::

    HOLD_LEVEL=det_part HOLD_DB=build/det_part/6_final.odb \
      HOLD_SPEF=build/signoff/det_part/parasitics/FF.spef HOLD_MODE=func HOLD_OUT=det_part_func \
      openroad -exit flow/reports/hold_paths.tcl
    python3 flow/reports/hold_report.py det_part det_part_func \
      --instances build/signoff/det_part/power/instances.tsv

The partition ran in func (sign-off's mode, with ``scan_en`` held low, which
still times every SI pin), and the top in func and scan_shift, taking each
endpoint's worse path. The sessions read sign-off's worst hold: +8.1 ps in
the partition, +1.2 ps at the top in both modes. Each took one thread, about
12 minutes for the partition, most of it in the search through each of its
4,163 buffers, and about 4 minutes a mode for the top.

A path's need is the delay that hold buffers must add for zero slack, with
its wires and other cells kept: the capture clock's arrival less the launch
clock's, less the pessimism given back, plus uncertainty and hold time, less
the launching register's clock-to-output and the path's wires and cells. The
clock term is split at the last pin that both clock paths share: the
capture's lateness on its own branch at nominal delay, the 5% derate on both
own branches (``flow/constraints/derates.tcl``), and the derate on the shared
path, which common-path pessimism removal gives back.

Top: where its hold buffers go
------------------------------

No hold buffer at the top drives a partition pin, an SRAM or an output port.
Every one ends at a top register's D or SI pin, behind a clamp gate, a port
input buffer or the D-side logic. The partition's timing view puts a hold
constraint of 123 ps to 145 ps on its inputs, counted from its ``clk_det``
pin, which the top's tree reaches at 256 ps to 268 ps. The top's registers
that drive those pins are clocked at 400 ps to 416 ps, so every partition
input meets hold without buffers: +21.2 ps at the least on ``scan_in`` in
scan_shift, +49.8 ps on ``llr_ready`` and more on the others.

==================================  =======  =====  =======  =======  ======  ======  =====
Worst hold path through the buffer  Buffers  Paths  Launch   Capture  Need    Slack   mW
                                                    (ps)     (ps)     (ps)    (ps)
==================================  =======  =====  =======  =======  ======  ======  =====
partition ``llr_data`` and          721      499    227-238  451-464  -22.9   40.4    0.019
``llr_valid`` through the clamps
to ``u_collect``'s first registers
``smp_data`` and ``smp_valid``      268      65     404      457-465  42.4    6.0     0.061
ports to ``u_dispatch``
scan paths between top registers    54       45     43-417   53-475   -4.9    20.5    0.004
(39 of them in ``u_collect``)
other D paths                       5        3      404-410  454-475                  0.000
==================================  =======  =====  =======  =======  ======  ======  =====

Need and slack are medians. By their loads, 532 of the partition-output
buffers sit between a partition pin and its clamp gate's input A, and 189
between the clamp gate and the register.

The partition-output buffers are not needed at sign-off. On the median
path (``u_part_6/llr_data[16]`` to ``u_collect/first_data_q[1][144]``) the
launch clock reaches the partition pin at 234.2 ps, and the partition view's
clock to output adds 241.5 ps, which includes the partition's own clock
tree. Capture is at 453.8 ps: 184.8 ps later at nominal delay and 32.0 ps of
derate on branches that share only the port buffer. With 7.9 ps of
uncertainty and 7.6 ps of hold time, against the 241.5 ps of clock to output,
13.4 ps of clamp gate and 0.4 ps of wire, the path has 22.9 ps to spare
without its one buffer. None of the 499 paths needs a buffer, and 692 of the
720 buffers on ``llr_data`` would not be needed even with the tree repair's
10 ps margin. They date from the repair after the tree, on the placement's
estimates, before the clock balance and routing moved the arrivals.

The ``smp_data`` buffers are needed. The input delay counts from the early
arrival at a south strip register (``u_collect/skid_q[1][712]$_DFFE_PP_/CLK``,
403.6 ps), and the capturing registers in the north strip are clocked at
457 ps to 465 ps late. On the median path (``smp_data[15]`` to
``u_dispatch/spare_data_q[15]``, capture at 461.5 ps) only 14.7 ps of the
difference is lateness at nominal delay. The other 43.2 ps is the 5% derate
on both whole clock paths, which pessimism removal cannot give back across an
input delay's reference. With 8.1 ps of uncertainty and 5.2 ps of hold time,
less 27.6 ps of input buffer and logic and 1.2 ps of wire, the path needs
42.4 ps, and four buffers give it 46.0 ps (+3.6 ps). The worst of these paths
is sign-off's worst of the top, +1.2 ps. The top's scan paths need their
buffers only for the margin (median need -4.9 ps).

Partition: scan inputs
----------------------

By the worst hold path through them, the partition's buffers serve scan
inputs (2,338, 0.079 mW), SRAM data inputs ``wd_in`` (1,274, 0.118 mW),
register D inputs (519, 0.075 mW) and SRAM address inputs (28). Four have no
hold path in func. By their loads, 2,190 drive an SI pin directly and 192
more reach one through or beside logic, the 2,382 of run P5's count.

Of the 4,683 SI paths, 1,989 carry hold buffers (2,382 of them). A typical
one, ``u_input.g_entry[13].data[57]`` to ``u_input.g_entry[4].data[57]``,
and the distribution over all SI paths, in ps:

========================================  =======  ======================  ======================
Term                                      Typical  Buffered paths,         All SI paths,
                                          path     median (10% to 90%)     median (10% to 90%)
========================================  =======  ======================  ======================
Launch clock at the flop (early)          187.7    185.5 (180.6 to 193.5)  185.5 (175.5 to 197.5)
Capture clock at the flop (late)          215.0    214.1 (210.7 to 225.7)  213.7 (202.2 to 226.7)
Capture's lateness on its own branch      4.0      4.9 (2.0 to 13.1)       1.5 (-0.1 to 7.2)
5% derate on both own branches            8.7      8.5 (5.1 to 15.2)       4.3 (0.1 to 14.1)
Derate on the shared path                 14.6     14.6 (6.1 to 19.6)      21.4 (8.2 to 28.1)
Pessimism removal                         -14.6    -14.6 (-19.6 to -6.1)   -21.4 (-28.1 to -8.2)
Hold uncertainty                          8.0      8.0                     8.0
SDFH hold time at SI                      5.1      5.1 (4.1 to 6.7)        5.0 (4.0 to 6.5)
Launching flop's clock to QN (FF, early)  28.0     28.2 (27.3 to 33.4)     29.6 (27.6 to 43.7)
Wire                                      0.1      0.2                     0.2
Need                                      -2.2     -2.2 (-8.2 to 8.1)      -13.6 (-26.8 to 0.7)
Need with the tree repair's 10 ps margin  7.8      7.8 (1.8 to 18.1)       -3.6 (-16.8 to 10.7)
Hold buffers on the path, their delay     1, 14.1  1, 14.4
Slack at the fast corner                  16.4     17.5 (13.5 to 23.2)     17.7 (13.1 to 27.7)
========================================  =======  ======================  ======================

The need is the lateness, both derates and the uncertainty and hold time,
less the removed pessimism, the clock to QN and the wire. The scan flop's
own hold time and the 8 ps uncertainty, about 13 ps, are well inside its
28 ps clock to QN at the fast corner, so no SI path needs a buffer for them.
The need comes from the clock term between two leaf buffers (on a buffered
path a median 4.9 ps of lateness and 8.5 ps of derate below the shared
point), and then from the margin. Of the 1,988 buffered register-to-register
SI paths, 558 would need a buffer without a margin and 1,962 with the 10 ps
margin (``hold_margin`` in ``flow/det_part/cts.tcl``). Without the
own-branch derate 774 of them would still need one at that margin, and
without the lateness 1,565.

1,545 of the 4,681 register-to-register SI paths already join flops on one
leaf clock net. Their clock term is 0.2 ps (median), and none of them has a
hold buffer. If the other 3,136 sat on one leaf too, their need would drop by
10.6 ps (median, 2.6 ps to 23.4 ps for the middle 80%), and 1,987 of the
1,988 buffered scan paths would need no buffer even with the 10 ps margin.
Chains ordered by leaf clock net would therefore keep SI buffers only where a
chain passes from one leaf net to the next.

Partition: SRAM inputs
----------------------

The SRAM views put a flat 50 ps hold constraint on every input. The SRAMs'
clock pins are fed by their own branch (``clkbuf_sram_1_*``, ``_2_*``),
which shares only the port buffer with the tree of the data registers, so on
``wd_in`` pessimism removal gives back only 2.1 ps and the derate on the own
branches is 17.8 ps to 19.4 ps. The registers that drive ``ce_in`` and
``we_in`` share more of the path (17.4 ps given back). The SRAM clocks
arrive at 210.1 ps to 221.9 ps, the launching registers at 169 ps to
203 ps.

============================  ========  =======  ======  =======  ===========  =====  ==========
SRAM inputs                   Paths     Buffers  Launch  Capture  Lateness,    Need   Buffers'
                              buffered  on them  (ps)    (ps)     derate (ps)  (ps)   delay (ps)
============================  ========  =======  ======  =======  ===========  =====  ==========
``wd_in``, all SRAMs          540/640   1,507    185.7   218.6    5.4, 18.4    16.7   49.7
``wd_in`` of the weight SRAM  256/256   918      179.2   221.9    22.3, 18.4   35.3   62.7
``addr_in``                   6/48      14       192.5   221.9    8.3, 19.1    21.9   38.2
``we_in``                     1/7       3        188.7   221.9    10.3, 5.5    6.3    37.6
``ce_in``                     0/7       0        190.5   212.7    -2.4, 5.3    -43.0  0
============================  ========  =======  ======  =======  ===========  =====  ==========

Figures are medians of the buffered paths (of all paths for ``ce_in``), and
buffers are counted on each endpoint's worst path. Counted by the worst path
through each buffer, 1,274 serve ``wd_in`` and 1,100 of them the weight
SRAM. On the median path of the weight SRAM (``u_weights.u_ram.rdata[37]``
to ``wd_in[37]``) the SRAM's clock arrives 31.1 ps after the register's at
nominal delay, with 17.9 ps of derate, 8 ps of uncertainty and 50 ps of hold
time. Against 31.2 ps of clock to QN, 5.6 ps of wire and 34.8 ps of logic, it
needs 35.4 ps, and its four buffers give 66.5 ps (+31.1 ps). The median
buffered ``wd_in`` path ends at +30.8 ps, its buffers giving 49.7 ps against
a need of 16.7 ps, and 106 buffers are on paths that would need none even
with the margin. The SRAM figures rest on the typical-only SRAM views, so
they are estimates.

What was not run
================

Only the fast corner was analysed. Hold at SS and TT, where sign-off reads
+16.2 ps and +12.8 ps in the partition, was not decomposed. The partition
was timed in func only, the top in func and scan_shift. The needs assume
that removing a buffer changes no other delay, and the savings on one leaf
net are estimates from the paths that already share one. No chain was
reordered and no buffer removed. The sessions read the kit's FF views
through the flow's library script, not sign-off's copies of the sequential
views, which differ only in clock-gate power conditions. On the SI path
checked (``u_weights.weights_low[227]``) both read +8.3 ps. The JSON timing
report gives arrivals to four digits, about 0.1 ps. The cell report's hold
buffer count at the top was left as it is, since it is an existing check.
