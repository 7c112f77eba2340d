==================================================
T10: slew at the top, partition pins and crossings
==================================================

The top rebuilt on run P5's partition from placement, in the main checkout,
by ``make carpinus_det-handoff carpinus_det-image``, its last stages at
commit 3d93af6. Run T9
failed sign-off on seven pins over the 320 ps slew limit, each the far end of
a net that crosses the partition row. Looking for the cause showed a second
gap: the partitions' timing views carry no slew limit, so nothing bounded the
slew that the top drives into a partition's pin. T9 read 1.9 ns at
``u_part_6/scan_in[0]``, 1.0 ns to 1.5 ns at five more scan inputs, 0.6 ns
to 0.7 ns at two ``test_mode`` pins and up to 488 ps on ``smp_data``, none
of which its sign-off judged.

Changes
=======

- The top's SDC puts the kit's 320 ps limit on every pin
  (``set_max_transition 320 [current_design]``), so the flow repairs and
  sign-off judges the partitions' pins too. The placement's first repair
  found 507 slew violations and inserted 1,325 buffers (T9: 505 and 1,185).
- The hold buffer stage also repairs slew on the extracted routes, and
  routes again the nets of resized cells as well as those of moved and new
  ones.
- Global routing no longer repairs timing (below).

In T9 the worst crossing, ``net6687``, had 5.2 kohm and 16 fF of coupling on
one M3 segment of 169 um in a channel, beside ``u_collect/net6532`` on the
next track. Twenty signal nets have pins in both strips. A rule of twice the
width and spacing on M3 to M7 was given to all of them, first at global
routing and then in the hold buffer stage, where only they and the nets of
new cells were routed again. In the hold buffer stage the detailed router
went from 291 violations to 12 in ten iterations and then stayed between 12
and 19 for twenty more, so the stage was stopped and the rule taken out.
After detailed routing at the default width, the extracted routes put no pin
over the limit, the crossings included.

Timing repair at global routing
===============================

With the new limit, setup repair at global routing stalled. Each repair move
asks the global router to route the changed nets again, and where that left
local overflow, the router rerouted the nets round it again and again. In
T9 the stage's setup repair ran about 440 moves in minutes. Here it made
fewer than ten moves in 15 minutes, three times: with the crossing rule on
M2 to M7 from the start of global routing, with the rule on M3 to M7, and
with no rule at all, so the rule was not the cause. Repair on the
placement's estimates instead ran, but inserted 2,594 hold buffers (T9: 514
on the routes' estimates) and then stopped the stage in the incremental
router's callback (signal 11 in ``grt::GlobalRouter::addDirtyNet`` during
``detailed_placement``). The stage now repairs only slew on the routes'
estimates. Setup and hold are repaired after the tree on the placement's
estimates, and after detailed routing on extracted parasitics by the clock
balance, the hold swaps and the hold buffers.

The build
=========

=============================  ====================  ====================
Figure                         T9                    T10
=============================  ====================  ====================
Global route, before repair    -102.1 ps, -8.5 ps    -55.1 ps, +0.6 ps
  (setup, hold, estimates)
Slew repair at global route    241 found, 199        147 found, 265
                               buffers               buffers
Timing repair at global route  setup to -13.0 ps,    none
                               514 hold buffers
Global route stage             1,146 s               526 s
Detailed route                 2,025 s at 14, 0      2,063 s at 14, 0
                               violations            violations
Clock balance                  35 swaps, within      25 swaps, within
                               9.6 ps (target        10.8 ps (target
                               774.7 ps)             754.2 ps)
Hold swaps                     60, 137 endpoints     10, 73 endpoints left
                               left
Before the hold buffers        +105.0 ps setup       +56.0 ps setup (SS),
                                                     -18.0 ps hold (FF)
Pins over the slew limit       7                     0
  after detailed routing
=============================  ====================  ====================

Without timing repair at global routing, the clock balance started from
-451.0 ps, which it brought to +56.0 ps at SS by equalizing the groups'
arrivals at 754.2 ps. The setup margin is about half of T9's.

The hold buffer stage found 73 endpoints under its 8 ps margin and no pin
over the slew limit, added 140 buffers, moved or resized 31 cells and routed
297 nets again (2,365 s at 14 threads, 0 violations). The flow's final report,
with both corners in one session, reads:

=============================  ====================  ====================
Figure                         T9                    T10
=============================  ====================  ====================
Setup, worst (SS)              +102.5 ps             +55.6 ps
Hold, worst (FF)               +3.9 ps               +6.8 ps
Pins over a slew, capacitance  7                     0
  or fanout limit
Cell area (design area less    3,140.7 um2           about 3,239 um2
  the partitions)
=============================  ====================  ====================

The floorplan and scan check of the final database passed, with no SLVT
cell. The timing views' clock tree arcs now come from the top's 4,019
``clk_det`` registers: 680.6 ps to 719.6 ps at SS, 512.5 ps to 547.0 ps at
TT and 413.0 ps to 446.8 ps at FF (rise), and ``hclk`` 63.1 ps to 72.7 ps at
SS.

Electrical check
================

``signoff run -j 15 --only electrical`` on T10 (at commit 4d5ffc8, which
changes no stage) passed 19 of its 20 items in 425 s, in every mode at every
corner. The twentieth said that nothing failed under the pending row, which
was then removed. The worst slew is 306.6 ps at ``place4861/A`` against the
limit of 320 ps, and neither Liberty nor the SDC limits fanout::

    place4861/A                             0.320000    0.306638    0.013362 (MET)

Whole sign-off
==============

``signoff run -j 6 --out build/signoff/t10_full signoff/carpinus_det.toml``
on T10, at commit e4779e8, which changes no stage, took 109 min beside the
first release invocation's partition flow (run R1's record). It passed 29
checks and failed one, the record, on two figures that still came from T9:
setup +55.6 ps against +102.5 ps recorded, and 784 excepted endpoints against
772. Its figures:

=============================  ====================  ====================
Figure                         T9 sign-off           T10 sign-off
=============================  ====================  ====================
Setup, worst (SS)              +102.5 ps             +55.6 ps
Hold, worst (FF)               +7.6 ps               +1.2 ps
Clock skew, port skew, slew    27.5, 15.6, 42.0 ps   24.7, 13.5, 50.2 ps
clk_det insertion (SS)         727.5 ps              709.0 ps
Pins over the slew limit       7                     0 (worst 306.6 ps)
IR drop, VDD / VSS / VDD_DET   0.99, 1.33, 1.29%     0.98, 1.33, 1.29%
  (estimate)
Deck, judged markers           0 (360 windows)       0 (360 windows)
LVS, opens and shorts          0                     0
Cell area (sign-off)           3,140.7 um2           3,141.3 um2
Workload power (estimate)      341.7 mW              341.7 mW
=============================  ====================  ====================

The worst hold path at FF runs from ``smp_data[0]`` to
``u_dispatch/spare_data_q[0]``, at +1.2 ps; the next three are other
``smp_data`` bits at +1.4 ps to +1.5 ps. The input's budget counts from a
south strip port register, clocked at 403.6 ps, and the capturing register
in the north strip is clocked at 463.2 ps. The flow's final report read
+6.8 ps there, with both corners in one session.

``signoff run -j 4 --record --only placement,routing,power,slack,constrained,exceptions``
on T10, at commit 7c77e9e, renewed those checks' figures in the sign-off
record (14 min; committed in ea226bf). The bench, size and coverage figures
are the same as T9's, from the same RTL.

``make flat-timing CHECKS_THREADS=2`` on T10 passed: setup +55.6 ps at SS,
hold +16.2 ps at SS and +8.1 ps at FF in every mode, with every boundary net
annotated; across the partition boundary at FF +39.7 ps into and +15.7 ps
out of the partitions.

What was not run
================

The other own checks have not run on T10 itself. Run R1 built the top again
from an empty build folder, and its final DEF and netlist are the same as
T10's, apart from the date line; R1's record gives the own checks on it.
