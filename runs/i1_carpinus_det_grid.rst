==============================================
I1: carpinus_det power grid and static IR drop
==============================================

The top's grid of run T2 (bump columns of one net each, M8 straps of
1.6 um at 5.4 um per pair, M7 stubs every 10.8 um) measured against the
specification's 1.6% at the top, then the M7 stubs moved into pairs with one
VDD_DET stub over the middle of each partition.

What was run
============

``signoff run signoff/carpinus_det.toml --only grid,ir`` on the placed top
passed grid (9 of 9 items) and could not run ir:

.. code-block:: text

   OPEN  ir    0 of 1 items passed
         error run: extraction found no routed net

The ir check takes the workload's power from the routed top, with
parasitics, and each partition's power from the partition's own sign-off
run, so it cannot judge the grid before the top is routed. The figures below
are therefore estimates from ``analyze_power_grid`` set up as the ir check
sets it up: the check's layer resistances (0.401 ohm a square on M7 to M9,
8.2 ohm a cut on V6 and V7, 6.3 ohm on V8), 0.7 V, a 1.6 um square at each
point of ``power.sources``, 41 mW for each partition (its routed sign-off
figure was 41.25 mW) and 30 mW for the top's cells, shared by cell area.

Where the drop is
=================

The ir check reads a partition from its abstract. It draws the partition's
current at the middle of each of its M6 supply pins and joins those points
inside the partition, so every partition acts as one load at its middle.
Moving the feed points down the grid one layer at a time shows where the
drop is taken:

==============================================  ===========  ===========
Feed points                                     VDD_DET      VSS
==============================================  ===========  ===========
bump pads (``power.sources``)                   22.8 mV      27.7 mV
whole M9 straps under the bump columns          20.4 mV      24.7 mV
every M7 stub                                   6.8 mV       3.5 mV
==============================================  ===========  ===========

About 2.5 to 3 mV is taken in M9 and by the bump's width, and about 7 mV (VDD_DET)
on the last microns of M6 between the nearest stub and the middle of the
pin, where the VDD_DET stubs stood 4.0 and 6.8 um away. The rest, 14 mV on
VDD_DET and 21 mV on VSS, is taken in M8 and the stubs between the bump columns and the middle of
the partition. Same-net columns are 150 um apart against a partition pitch
of 114 um, so partitions 1, 5 and 6 have no VDD_DET column over them and
partitions 0 and 4 no VSS column. Their whole current, about 59 mA, runs 60
to 90 um along M8 from the columns over their neighbours. M8 is the only
east-west supply layer, and the deck allows at most 2.0 um of width with
1.0 um of space, so each net can have no more than a third of it. Even then,
feeding partition 1 from columns 62 and 88 um away drops about 16 mV. Strap
widths alone therefore cannot bring the column bump map under 11.2 mV.

Fix
===

The M7 stubs now stand in pairs, a VSS stub 0.616 um east of each VDD_DET
stub, every 10.8 um, and one VDD_DET stub lies over the middle of every
partition. The number of stubs and the M7 tracks they take are unchanged.

==========  ======================  ======================  =====
Net         Before                  After                   Limit
==========  ======================  ======================  =====
VDD_DET     22.8 mV, 3.26%          17.9 mV, 2.56%          1.6%
            (``u_part_1``)          (``u_part_1``)
VSS         27.7 mV, 3.96%          26.1 mV, 3.73%          1.6%
            (``u_part_0``)          (``u_part_0``)
VDD         79.2 mV, 11.3%          not rerun               1.6%
            (south strip, x = 622)
==========  ======================  ======================  =====

The database with the new stubs passes the top's floorplan check, including
the check that every bump centre lies on an M9 strap of its own net.

Open
====

The drop still misses the limit on VDD_DET and VSS. The M8 part needs bumps
of each net near every partition's middle, that is, a change of the bump map
(for example, each row shifting the net order by one column, so that every
column carries each net and no partition's middle is more than 25 um from a
column with a bump of each net). That change is not made here.

VDD drops 79 mV in the south strip in this estimate. The solver takes all of
each VDD strap's current from its northernmost feed point, and none from
those of the bump row over the south strip, so the south strip is fed through
about 170 um of M9. The VDD M9 straps have vias only in the strips. How much
of this the ir check repeats depends on the top's real power and where it is
drawn, which were not known here.

Not run: sign-off's ir check (it needs the routed top), the drc deck on the
new stubs, and the VDD estimate on the new grid.
