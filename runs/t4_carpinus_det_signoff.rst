=============================================
T4: carpinus_det routed and signed off whole
=============================================

The top on the frozen RTL (commit aa2a39b), the diagonal bump map of run I2
and the regional clock trees of run T3, taken to GDS and through a whole
``signoff run`` with the project's own checks beside it. Stages at 4 threads,
detailed routing at 8.

Routing and the final database
==============================

Global routing used 9.2% of the resources with no overflow. Detailed routing
ended with no violation after 2,627 s at 8 threads (12.1 GB). The hold swaps
on the extracted routes changed 25 cells and left 210 endpoints under the
8 ps margin. The flow's own final timing read -4.0 ps of setup at the slow
corner and -22.3 ps of hold at the fast corner, and 63 slew violations. The
floorplan and scan check of the final database passed, both chains included.

A short between VDD_DET and VSS
===============================

The project's supply LVS check failed on the first GDS::

  net VSS in carpinus_det joins the supplies VDD_DET and VSS
  2376632 VDD rails of det_part cells join VDD_DET,VSS, not VDD_DET

A search for overlapping supply shapes found 27 M8 bands, 1.07 um high, where
VSS straps ran over the whole partition row across its VDD_DET straps. The grid
stage carries the row's M8 straps out to the outer M9 straps, and it took the
west block's VSS straps, which span the row's height, for the row's own. The
grid stage now leaves them out (commit 25e69bf), and ``flow/carpinus_det/eco_m8.tcl``
took the 27 pieces and the 2,640 M8-M9 vias on them out of the routed
database. Signals use no M8 or M9, so nothing else changed. After the ECO no
two supply nets overlap on any layer, and the supply LVS check passes.

Sign-off
========

The whole run on the mended database took 5,366 s at 8 threads, most of it in
the deck, and ended SIGNOFF FAIL with 21 checks passed. It passed lock, size, structure, equiv,
design, bench, coverage, placement, gatesim (18 of 18), crossings, power, rtl,
parasitics, corners, grid, macros, constrained, exceptions and sdc. It missed:

================  ==============================================================
Check             Miss
================  ==============================================================
slack             hold -19.0 ps at FF on 63 sample-input endpoints, setup
                  -0.4 ps at SS on one, in every mode
clocks            port skew 153 ps against 55.6 at 3 of 198 port registers;
                  clock-pin slew 244.7 ps against 60 at 64 of 4,168 pins (TT)
electrical        slew 0.387 ns against 0.32 on 63 fan-out pins; no buffer on
                  ``scan_in[16]``, ``scan_in[17]`` and ``scan_out[17]``
lvs               2,400 n-wells with no tap inside partitions 6 and 7
ir                VDD 8.29% and VSS 6.78% against 1.6%; VDD_DET within it
drc               412 M6.W.2 markers (M6 wider than 640 nm) and 147 V7.M7.EN.1
                  markers (V7 enclosure by M7), all on the top's grid, in 384
                  of 1,920 windows
levels            the partition's run predated the sequencer change in
                  ``rtl/det_power_seq.sv``, which its design files include; it
                  has since passed on the frozen RTL (P3), and the top was not
                  run again
================  ==============================================================

The timing and clock misses share one cause. The north strip's tree left a few
leaves with long wires, which the tree builder buffered in series, so the
dispatcher's sample registers are clocked up to 153 ps after the mean with a
slow edge. The sample inputs, whose budget counts from the mean, then need
hold buffers, and with them one path misses setup. The fix is in the tree: a
leaf for the dispatcher's registers of its own, and a post-route slew repair
of the clock nets. The IR drop is worst in the north strip (58 mV on VDD at
``u_fanout``), which reaches the bumps only along its own M8 and M5 feeders.

Own checks
==========

============  ==========  ======================================================
Check         Result      Figures
============  ==========  ======================================================
scan-shift    PASS        18 chains on the final netlists, isolation case too,
                          ``pwr_req`` high at every shift edge, 129 s
cell-report   PASS        SLVT 15.8% and 0%, partition utilization 50.8%,
                          channels 10.0 um
supply-lvs    PASS        after the ECO; FAIL before it, as above
flat-timing   FAIL        setup -64.3 ps at SS on the sample inputs, hold
                          -26.5 ps at FF from ``u_power_seq/part_rst_n[2]`` into
                          ``u_part_2``
============  ==========  ======================================================

Not run: ``make signoff`` as one command from a clean checkout. Its parts ran on
this machine's build: the partition's whole run is P3, on the same partition
GDS and RTL.
