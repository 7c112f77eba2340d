=======================================
T1: carpinus_det placed at 1.111 ns
=======================================

First placement of the top, from commit 9aba9ae, with the partitions as
black boxes on the abstract of the partition's floorplan (no Liberty for
``det_part`` yet, so paths into and out of the partitions are not timed).
Synthesis is OpenROAD-flow-scripts at the slow corner, then the top's own
floorplan, taps, power grid with its 76 bumps, placement and repair, at
4 threads.

Results
=======

======================  =========================================
Figure                  Value
======================  =========================================
Synthesized cells       17,712 standard cells and 8 partitions
Flip-flops              4,002
clk_det setup WNS       -85.1 ps (ideal clocks, slow corner)
clk_det setup TNS       -532.3 ps
hclk setup WNS          +434.1 ps
Crossing bounds         at least 337 ps of slack
Early sign-off          SIGNOFF PARTIAL, nothing failed
======================  =========================================

All eight clk_det misses end at the partition reset registers:

.. code-block:: text

   Startpoint: u_dispatch/open_q...
   Endpoint:   u_power_seq/part_rst_n[0..7]
   the drain and next-state logic of the sequencer, then about 500 um of
   buffered wire from the west block to the register beside each partition

Diagnosis
=========

The reset registers beside the partitions take their data input from the
sequencer's next-state logic in the west block, so one cycle holds both the
logic and the longest wire of the die. The fix is in the RTL: the registers
beside the partitions take a registered decision, and the other long
single-cycle runs (weight broadcast, busy and empty flags, stop handshake,
credit return) get a register stage where they cross more than 250 um.

The collector is most of the top (13,625 cells): eight 4-entry skids of 64
bits and the two merge halves.

Own IR estimate
===============

Before the sign-off IR check, the grid stage's own estimate at TT with 42 mW
per partition (no partition power yet) gave 3.3% on VDD_DET, 4.0% on VSS and
0.9% on VDD, against the specification's 1.6% at the top. This is an
estimate, not a sign-off figure. The drop comes from current that runs along
M8 between same-net bump columns 150 um apart.

Not run
=======

Clock tree, routing and the top's own floorplan check.
