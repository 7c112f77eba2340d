===================================
P1: det_part placed at 1.111 ns
===================================

First placement of the full-size partition, from commit 9eca494 (RTL) and
d6c99a8 (flow), with ``make det_part-ci`` at 6 threads. Synthesis is
OpenROAD-flow-scripts at the slow corner, flat, with ``-noabc``, an empty
adder map and LVT, RVT and SLVT cells. The project's own stages then make the
floorplan, taps, grid, scan-flop swap, timing-driven global placement, repair
and legalization.

Results
=======

======================  ===============================
Figure                  Value
======================  ===============================
Synthesized cells       27,189 (25,473 logic cells)
Flip-flops              4,683, all swapped to SDFHx1
Clock gates             175
Placed utilization      47.6% of the core (cells 4,108 um2, SRAMs 3,723 um2)
SLVT share              16.9% of cells
Setup WNS, slow corner  +78.5 ps (ideal clocks)
Setup TNS               0
Hold WNS, slow corner   +12.0 ps (ideal clocks)
Floorplan check         all passed
======================  ===============================

The worst path is the scan enable's buffer tree, which is timed in the flow
because the flow leaves ``scan_en`` free:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_det)
   Endpoint: u_input.g_entry[11].data[55]$_DFF_P_
                         550.0  550.0 v input external delay
   ...                          934.0   data arrival time
                                 78.5   slack (MET)

The worst register-to-register paths are the warm-up load control into the
backward add-compare-select (+177 ps, 17 cells) and the hidden-neuron
registers into the output partial sums (+184 ps, 18 cells).

Diagnosis
=========

Placed timing is within the target of about 5% of the period, so no RTL
change is needed for timing. The layout picture shows the cells packed
between the SRAM columns, with the south-west and south-east of the partition
mostly empty. That leaves room for hold buffers and clock-tree cells, and is
watched at global route.

HIDDEN
======

Cell counts at the first synthesis of each setting, all from a copy of
commit 9eca494 with HIDDEN passed as a parameter:

=======  ============  ===========
HIDDEN   synth cells   logic cells
=======  ============  ===========
3        23,762        22,254
4        27,189        25,473
5        31,343        29,352
=======  ============  ===========

HIDDEN = 4 comes nearest the planned 27,000 cells, so it stays.

Not run
=======

Clock tree, routing, scan stitching and the whole sign-off run were not part
of this run.
