=============================================
T2: carpinus_det placed with staging by rule
=============================================

Second placement of the top, on the RTL of commit 0ec3469, which registers
the sequencer's outputs and stages the long runs through one register per
pair of partitions. The partitions are black boxes on the abstract of the
partition's floorplan, with no Liberty yet, so paths into and out of them are
not timed and every figure below is an estimate of the top's own logic. All
runs are at 4 threads, slow corner, ideal clocks.

Staging registers
=================

A scratch placement of the new RTL met clk_det (+27.6 ps), but the placer had
drawn the staging registers toward the centre of the die: the fan-out's west
copy stood at x = 435 to 500 um instead of the middle of partitions 0 to 3,
and the isolation, reset and busy registers of partitions 0 to 7 spread over
x = 160 to 660 um. The 250 um spacing of the staged runs was then kept by
nothing.

``flow/carpinus_det/staging.tcl`` now places 887 registers by rule before
global placement and fixes them there. A register that drives partition pins,
or reads a partition output through its clamp, stands beside those pins (the
fan-out's data copies, the weight broadcast of each pair, the partition
resets, ``llr_ready`` and the first registers of ``busy``, ``smp_credit`` and
the LLR stream). The rest are found by name: the fan-out's valid bits with the
data copy of their half, the chain registers of pair k between partitions 2k
and 2k + 1, the credit and dispatcher-control registers halfway along their
runs. They are set FIRM rather than dont_touch, because a dont_touch flop
stops the tree builder, and released to the legalizer after global placement,
because repair upsizes some of them. After legalization every group stands
within 5.7 um of its anchor.

Runs
====

=====  ==========================================  ==============  ==========  ========
Run    Change                                      clk_det WNS     TNS         hclk WNS
=====  ==========================================  ==============  ==========  ========
T1     RTL before 0ec3469                          -85.1 ps        -532.3 ps   +434.1
T2a    staging registers fixed by rule             -15.1 ps        -15.1 ps    +498.0
T2b    own data-input logic for each register      +0.2 ps         0           +452.3
T2c    adders left to ABC                          -10.1 ps        -10.1 ps    +401.8
T2d    decision registers at the row's centre      -125.8 ps       -145.3 ps   +484.7
T2     T2c, and slew repaired after setup repair   +4.0 ps         0           +442.8
=====  ==========================================  ==============  ==========  ========

T2a. Synthesis had merged the identical next-state logic of the eight
isolation registers into one gate in the west block. The reset therefore ran
from its synchronizer at the north-centre pin to the west block and then the
whole row to partition 7 in one cycle:

.. code-block:: text

   Startpoint: u_sync_det_rst_n/sync_out$_DFF_P_
   Endpoint: u_power_seq/isolate[7]$_DFF_P_
     79.08  334.06 ^ u_power_seq/_658_/Y (AND3x1_ASAP7_75t_L)
     89.45  460.59 v u_power_seq/_659_/Y (INVx4_ASAP7_75t_L)
    ... nine buffers along the row ...
           1078.86   data arrival time
            -15.10   slack (VIOLATED)

T2b. Each staging register whose data input was shared now gets its own copy
of that logic, up to four gates deep (144 registers: isolation, reset and the
fan-out's two copies), so only flop outputs run the long way. The worst path
became the sequencer's 20-bit drain counter, which the kit's adder map had
built as a ripple of 16 half-adder cells (``HAxp5``) that the resizer cannot
size: +0.2 ps.

T2c. With ``ADDER_MAP_FILE`` empty, ABC maps the adders and no half-adder cell
is left. An earlier run of these inputs read -10.1 ps at ``isolate[7]`` (880 um
from ``isolate_q`` in the west block), but two later runs of the same inputs
both read +3.1 ps, and what differed was not found.

T2d, which failed. Moving the decision registers ``isolate_q`` and ``run_q``
to the centre of the row halves their runs to the partitions, but their data
input comes from the state machine in the west block, which reads the reset:
the reset then crossed to the west block and back to the centre, and
``isolate_q`` missed by 125.8 ps. The change was taken out.

T2. Setup repair left 149 slew violations, up to 196 ps over the 320 ps limit
on the isolation nets, so ``place.tcl`` repairs slew once more after it.

Result
======

============================  ===================================================
Figure                        Value
============================  ===================================================
Synthesized cells             about 17,950, 2,462 um2, 4,168 flip-flops
Placed cells                  18,947 (taps left out), 2,559 um2
clk_det setup WNS, TNS        +4.0 ps, 0
hclk setup WNS, TNS           +442.8 ps, 0
Hold WNS                      +36.1 ps (ideal clocks, slow corner)
Slew                          128 pins up to 8.7 ps over the limit
Floorplan check               all passed (``make carpinus_det-check``)
============================  ===================================================

The worst clk_det path is now the reset's run from its synchronizer at the
north-centre pin to ``run_q`` in the west block, about 500 um with the
sequencer's next-state logic. The 128 remaining slew misses are the fan-out's
output inverters, each driving four partition pins about 350 um apart. The
resizer leaves those nets alone while the partition pins have no Liberty.

Floorplan check
===============

``flow/carpinus_det/check_floorplan.tcl`` reads the database, ``bumps.tsv``
and ``settings.tcl``. On a copy of the grid database with ``u_part_3`` turned
to MY (which also moves its outline 104 um west, since it turns about its
origin) and ``u_part_5`` moved 3 um east, and a bump file with the VDD bump of
column 7, row 1 moved 4 um east, it failed as it should:

.. code-block:: text

   FAIL partition_row
        u_part_3 is MY, not R0
        u_part_2 and u_part_3 are -94.0 um apart, not 10.0 um
        u_part_3 and u_part_4 are 114.0 um apart, not 10.0 um
        u_part_4 and u_part_5 are 13.0 um apart, not 10.0 um
        u_part_5 and u_part_6 are 7.0 um apart, not 10.0 um
   FAIL channels
        the channel between u_part_3 and u_part_4 is 114.0 um, over 12.0 um
        the channel between u_part_4 and u_part_5 is 13.0 um, over 12.0 um
   PASS pin_edges
   PASS routing_layers
   FAIL bumps
        bump (7, 1) stands at (382.5, 72.0), not on the grid at (378.5, 72.0)
        bump (7, 1) of VDD at (382.5, 72.0) is on no M9 strap of VDD
   PASS supplies
   PASS scan_ports
   check: SLVT 0 of 17980 cells, 0.0%
   PASS slvt_share
   check: 3 failed (partition_row, channels, bumps)

On the first T2 database it also found every repair buffer without a supply
connection, which ``place.tcl`` now connects.

CI
==

``make carpinus_det-ci`` at 4 threads took 342 s: synthesis 49 s, floorplan
8 s, taps 8 s, power grid 189 s, the check 4 s and early sign-off about 90 s
(SIGNOFF PARTIAL, lock, placement, constrained, exceptions and sdc passed).
The partition floorplan, which the abstract is made from, was already built.

Crossings
=========

``signoff run signoff/carpinus_det.toml --only crossings --out build/top_cross
-j 4`` read the placed database in 41 s and passed 12 of 12 items in all three
modes, with the status crossing naming the sequencer's five status registers.
Its note says that ``det_part`` has no Liberty yet, so the partitions' pins
have no known direction or clock there.

Not run
=======

Clock tree, routing and the whole sign-off run. The top's own scan chains 16
and 17 are not stitched yet, so its flip-flops are not scan flip-flops.
