===========================================
I2: carpinus_det diagonal bump map and grid
===========================================

Run I1 left the top's grid over its share of the IR drop on every net. With
one net to a bump column, same-net columns stood 150 um apart against a
partition pitch of 114 um. Partitions 1, 5 and 6 had no VDD_DET column over
them and partitions 0 and 4 no VSS column, so about 59 mA a partition ran 60
to 90 um along M8, the only east-west supply layer. VDD reached the strips,
which hold most of the top's cells, only through whole-height M9 straps from
bumps over the partition row.

Fix
===

The bump in column c and row r now carries element (c + r) mod 3 of VSS, VDD
and VDD_DET. Every column carries every net, and every partition's middle
lies within 23.5 um of a column with VDD_DET and VSS bumps. The grid follows
the map:

* The five M9 straps under each bump are cut into one segment a bump row and
  carry the net of that row's bump. VDD and VSS segments of the end rows run
  into the strips, 6.5 um and 7.5 um away.
* The six outer straps of each band are cut into a south and a north half.
  A half whose middle-row bump is VDD or VSS carries that net to the strip
  beside it, with a 1.0 um M9 bar joining the bump's segments to it. The
  other halves alternate VSS and VDD_DET, and the strap between columns
  carries VDD_DET.
* Column 0 stands over the west block. Its VDD_DET bump joins the first
  VDD_DET strap over partition 0 by a bar, and its VDD segments join a VDD
  strap of the block.
* M8 is 2.0 um wide with 1.0 um spacing over the strips and over the
  partition row (it was 1.6 um with 1.1 um), and the partition row's M8
  runs out to x = 52.7 um and 949.3 um.

The M7 stubs, the cut pitches and the layers of the top's signals are
unchanged. VDD has no via to the partition row's M8.

What was run
============

The floorplan, taps and power stages ran on the committed synthesis into a
folder of their own, then the floorplan check and sign-off's grid check:

.. code-block:: text

   power: 380 M9 segments under the bumps, with 2558 vias
   power: outer band straps in two halves, with 3672 vias
   power: 26 M9 bars at the middle-row bumps
   power: 390 feed points on VSS
   power: 375 feed points on VDD
   power: 375 feed points on VDD_DET
   PASS bumps
   check: all passed
   PASS  grid         9 of 9 items passed, 144 s

Sign-off's ir check needs the routed top, so the drops below are estimates
from ``analyze_power_grid`` set up as in run I1: the ir check's layer
resistances, 0.7 V, a 1.6 um square at each point of ``power.sources``, 41 mW
for each partition and 30 mW for the top's cells, shared by cell area. The
grid stage's database holds no placement, so the top's cells stand where the
placed top had them. The committed grid was measured the same way.

Results
=======

=======  ========================  ========================  =====
Net      Before (I1 grid)          After                     Limit
=======  ========================  ========================  =====
VDD_DET  17.9 mV, 2.56%            9.5 mV, 1.35%             1.6%
         (``u_part_1``)            (``u_part_7``)
VSS      26.4 mV, 3.77%            14.0 mV, 2.00%            1.6%
         (``u_part_0``)            (south strip, x = 276)
VDD      80.4 mV, 11.48%           22.5 mV, 3.21%            1.6%
         (south strip, x = 613)    (south strip, x = 419)
=======  ========================  ========================  =====

The worst drop of each net by region, in mV:

=======  ======  ============  ===========  ===========  ==========
Net      Grid    Partitions    South strip  North strip  West block
=======  ======  ============  ===========  ===========  ==========
VDD_DET  before  6.5 to 17.9
VDD_DET  after   5.3 to 9.5
VSS      before  5.5 to 26.4   24.2         18.9         7.5
VSS      after   6.0 to 7.7    14.0         8.0          8.7
VDD      before                80.4         23.7         25.1
VDD      after                 22.5         13.9         13.0
=======  ======  ============  ===========  ===========  ==========

The grid was reached in three steps. The map with the old band of straps and
1.6 um M8 gave 9.5 mV on VDD_DET, 11.6 mV on VSS at partition 0 and 19.2 mV
at the south strip, and 29.8 mV on VDD. M8 at 2.0 um brought VSS at the
partitions to 10.6 mV. The outer halves, which carry the middle rows' VDD and
VSS to the strips, gave the figures above.

Open
====

VDD_DET and the partitions' VSS meet 1.6%. VDD and VSS miss it in the south
strip, which holds about 70% of the top's cells. Its bumps of each net stand
150 um apart along row 0, and its current runs along two M8 straps of each
net. Feeding every M8 strap of the south strip directly, every 5 um, still
leaves 6.2 mV on VDD and 10.3 mV on VSS at its cells, taken in the M5
feeders and the rails, so the bump map alone cannot bring the strip to
11.2 mV. The next steps are denser M5 feeders in the strips or M8 straps of
VDD and VSS along the edges of the partition row.

Not run: sign-off's ir check, which needs the routed top and its real power;
the drc deck on the segments, the bars and the 2.0 um M8.
