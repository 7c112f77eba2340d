==============================================
R4: both levels on the mended RTL, release run
==============================================

Release 1.2: the RTL and constraints of commits 0b49143 to d80d53f mend five
defects at the ports, each with a test of commit 01700c9 that fails on
release 1.1's RTL. The partition widens to 99.296 um for the SRAM read-data
registers, and both levels were laid out again in one clean clone, then
signed off there by ``make signoff RELEASE=1 HANDOFF_RUN=R4`` at commit
2c940ce, with nothing pending.

Layout
======

The clone (``git clone`` of the repository, ``build`` linked to an empty
folder) was brought forward with ``git pull`` between its invocations, and
its build folder kept every stage whose inputs' content was unchanged. Each
invocation ran at the Makefile's default of 8 threads.

Each line gives the commit, the invocation, its time and its result:

- 60e58a0, ``make det_part-views build/det_part/6_final.gds``, 2,050 s: the
  partition from synthesis to GDS and views.
- 60e58a0, ``make carpinus_det-handoff carpinus_det-image det_part-image
  HANDOFF_RUN=R4``: stopped in the power stage after 10 min, to take the SDC
  of d80d53f.
- d80d53f, the same, 140 s: the power stage failed, since the
  configuration's feed points were the old die's.
- c0e1e14, the same, 4,736 s: the top from the power stage to the hand-off
  set and pictures.
- 68630aa, ``make det_part-views build/det_part/6_final.gds det_part-image``,
  202 s, during the top's flow: the partition from the routed hold stage,
  with the slew swap.

The power stage draws the bump grid from the die, which now has 18 columns
and 72 bumps, and stops while the configuration's feed points differ from
its own. ``flow/carpinus_det/check_sources.py --write`` wrote the new points
into ``signoff/carpinus_det.toml`` (commit c0e1e14), and the stage passed
(``PASS VDD: 360 feed points`` and the same for VSS and VDD_DET).

The partition's views kept their content through the slew swap
(``det_part_slow.lib`` 53449b5d… and ``det_part_fast.lib`` b1447ae7…, as the
top's stage stamps list them), so no stage of the top ran again.

Partition
=========

Synthesis grew from 7,339.3 um2 to 7,529.2 um2 (``1_synth_stat.txt`` of
079d6d1 and of R4), and the flip-flops from 4,683 to 5,073: the 384 kept bits and the six flags of
a kept word.

=========================  ==========  ==========  ==========  ==========
Stage                      placed      tree        global rte  routed
=========================  ==========  ==========  ==========  ==========
utilization (cells and     51.28%      53.09%      53.10%      53.10%
SRAMs over the core)
setup, flow's own          n/a         n/a         +15.4 ps    n/a
hold, flow's own           n/a         n/a         +7.1 ps     n/a
=========================  ==========  ==========  ==========  ==========

Detailed routing ended with 0 violations. The first sign-off with
``--record`` (1,588 s) failed only its electrical check::

    FAIL  electrical   16 of 19 items passed, 680 s
            fail slew/func/SS: 3 pins over; worst _39267_/A1 0.3239 ns (at most 0.32), place1589/A 0.3216 ns (at most 0.32)

All three pins are on ``u_weights.ram_rdata[227]``, driven by ``_39265_``
(``INVx1_ASAP7_75t_R``), whose own output read 321.4 ps. The repair at
global routing sees the net under the limit on its estimates. The routed
hold stage now swaps the driver of every pin over the 320 ps limit to a
faster flavour, which keeps the footprint and the wires, and takes the swap
back where hold falls under the stage's 4 ps margin (commit 68630aa)::

    Slew repair: 1 drivers of pins over the 320 ps limit
    Slew repair: _39265_ INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L
    Slew repair: 1 drivers swapped, 0 pins left over the limit

The second sign-off with ``--record`` gave SIGNOFF PASS det_part, 28 passed,
in 1,200 s, and wrote the partition's figures into ``runs/signoff.csv``
(commit acfdf0f).

Top
===

The top came out of the clock balance with +3.2 ps of setup at SS, against
T14's +49.7 ps. The three endpoints under the 60 ps margin all start at the
``pwr_good`` synchronizer in the west block::

     3.2 u_power_seq/part_rst_n[6]$_DFF_P_/D <- u_power_seq/u_sync_pwr_good/sync_out$_DFF_P_/QN
    25.5 u_power_seq/part_rst_n[7]$_DFF_P_/D <- u_power_seq/u_sync_pwr_good/sync_out$_DFF_P_/QN
    30.4 u_power_seq/isolate[7]$_DFF_P_/D <- u_power_seq/u_sync_pwr_good/sync_out$_DFF_P_/QN

The path to ``part_rst_n[6]`` runs about 700 um east in 950 ps, and its
capturing register is clocked 72 ps earlier than the synchronizer. The slow
session's threshold swaps and sizing took it to +60.5 ps on the same routes,
and the final report read +60.4 ps at SS and +5.9 ps of hold at FF. The hold
buffer stage added 67 cells for 72 endpoints under the 2 ps margin at FF,
and its incremental routing ended with 0 violations.

A sign-off of every check that gives a recorded figure (lock, design, bench,
size, structure, crossings, placement, macros, grid, routing, power, ir,
corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
and goals) with ``--record`` passed all 21 in 766 s and wrote the top's
figures (commit 2c940ce).

Clamps in det_off
=================

R4's final netlist holds 540 clamps as ``AND2x2_ASAP7_75t_R`` and the two
``scan_out`` clamps of ``u_part_2`` to ``u_part_7`` as ``AND2x4_ASAP7_75t_R``
(6) or ``AND2x6_ASAP7_75t_R`` (6), as in R2 and R3. The hand-off's
``carpinus_det_det_off.sdc`` holds a case analysis on the B pin of all 552,
where the filter of release 1.1 took 540. On R4's synthesized top, sta read
the SDC in ``det_off`` with 552 clamps found, stopped with ``551 clamp gates
found, 552 expected`` once ``u_clamp_5/u_and_busy`` was swapped for an
``OR2x2``, and still found 552 once it was swapped for an ``AND2x6`` of the
L flavour.

Release run
===========

::

    cd <the clone>
    git pull
    make signoff RELEASE=1 HANDOFF_RUN=R4

It ran at commit 2c940ce with the clone clean, and ended with status 0 after
a wall time of 4,046 s. Every flow stage was up to date, so the flow branches
took 2 s and 15 s (the hand-off set and pictures, written again).

=========================  ==========  ==========================================
Branch                     Time        Result
=========================  ==========  ==========================================
partition sign-off         975 s       SIGNOFF PASS det_part, 29 passed
(``-j 7``)
top sign-off (``-j 11``)   3,066 s     SIGNOFF PASS carpinus_det, 31 passed
own checks (4 threads      2,178 s     9 of 9 passed
each), beside the top's
sign-off
=========================  ==========  ==========================================

The partition's record passed 21 of 21 figures and the top's 22 of 22. The
top's faults check passed 10 of 10 in 810 s, its levels check passed on R4's
partition, the deck found no judged marker in 2,244 s, and the three goals
passed, the die-area goal among them (173,507.4 um2). The hand-off manifest
names commit 2c940ce, not dirty, and run R4. No ``make signoff`` from an empty
build folder ran for R4.

Figures
=======

=========================  ==============  ==============
Figure                     R3              R4
=========================  ==============  ==============
partition setup, SS        +80.8 ps        +90.4 ps
partition hold, FF         +6.1 ps         +4.1 ps
partition utilization      53.30%          53.10%
partition outline          96.8 x 164 um   99.296 x 164 um
partition power (est.)     41.004 mW       41.357 mW
partition IR drop (est.)   0.43%           0.49%
top setup, SS              +68.1 ps        +60.4 ps
top hold, FF               +2.9 ps         +5.9 ps
worst slew, every pin      313.2 ps        312.4 ps
clock skew, port skew      25.3, 14.6 ps   23.4, 10.8 ps
clock slew                 48.0 ps         55.5 ps
IR drop VDD, VSS, VDD_DET  1.07%, 1.32%,   1.12%, 1.31%,
(estimate)                 1.33%           1.28%
die                        169,633.6 um2   173,507.4 um2
array power (estimate)     339.732 mW      342.678 mW
hold cells, part. / top    169 / 217       201 / 193
placed cells, die          265,955         274,248
throughput                 7,979, 7,941    7,979, 7,941
first LLR beat             not measured    542, 422 cycles
coverage, partition        99.8%, 99.4%    99.8%, 99.5%
coverage, top              99.0%, 98.8%    99.0%, 98.8%
mutants, partition / top   93.3%, 90% /    93.3%, 90% /
                           86.7%, 95%      86.7%, 95%
=========================  ==============  ==============

The first-LLR figures were measured by the drain run at the top's ports on
RTL of 079d6d1 and of R4 alike (542 and 422 cycles), so the mends do not move
them. Flat timing read setup +60.4 ps, hold +23.6 ps at SS and +4.1 ps at FF
(inside a partition), and across the partition boundary at FF +12.6 ps into
and +10.3 ps out of the partitions.

Power by cell group, in mW (``flow/reports``, as in run H1; estimates):

=====================  ======  ======
Group, partition       R3      R4
=====================  ======  ======
clock network          2.832   2.986
registers              3.358   3.446
SRAMs                  29.937  29.994
hold buffers           0.013   0.017
other combinational    4.865   4.914
level                  41.004  41.357
=====================  ======  ======

=====================  ======  ======
Group, top             R3      R4
=====================  ======  ======
clock network          4.207   4.199
registers              4.813   4.793
hold buffers           0.039   0.037
other combinational    2.644   2.792
own cells              11.703  11.821
level                  339.73  342.68
=====================  ======  ======

The array misses release 1.1's power targets: 342.7 mW against a limit below
341.7 mW, and 102.72 mW of logic against 100.41 mW. No power repair was
tried.

What was not run or checked
===========================

- No build from an empty folder at commit 2c940ce, so the time of one
  ``make signoff`` for release 1.2 is not known, and the layouts were not
  built twice to see whether they repeat.
- The partition's first sign-off ran before the slew swap; the second, the
  record and the release run read the final partition.
- The drain bound of the specification's Drain time section was not measured
  at its worst case.
