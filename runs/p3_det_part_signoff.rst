==================================
P3: whole sign-off of det_part
==================================

The first whole ``signoff run`` of the partition, on the routed database of
run P2 (commit c6e1807) and the RTL of that commit, with every group: function,
logic, timing, layout and decks. Two runs at 4 threads, about 38 minutes each.

First run: gatesim failed
=========================

26 checks passed. gatesim failed all 18 items, the same way from seeds 1 and 3
and from all ones, on both the synthesized and the final netlist::

  BENCH FAIL LLR beat 5a36cf53bf3a4465 carries tag 6710, but no sector with
  that tag is in flight (test workload, cycle 1, 1.4 ns)

The testbench judged ``llr_data`` from the first clk_det edge, before
``det_rst_n`` had passed its synchronizer and cleared the collector's output
register, so a random start put a beat on the port. Runs from zeros passed by
chance. The testbench now judges each domain's outputs only once its reset has
been low for the specification's minimum length (4 cycles of its clock), and
the power controller model answers only after that (commit bf40665). The
other failure was ``record``: ``runs/signoff.csv`` had no row for the
partition yet.

Second run: SIGNOFF PASS
========================

The second run, with ``--record``, gave ``SIGNOFF PASS det_part: 27 passed``
(c870779 holds its row of ``runs/signoff.csv``). Figures from its report:

=============================  ==============================
Figure                         Value
=============================  ==============================
Setup slack, worst             +55.5 ps (func, SS)
Hold slack, worst              +7.8 ps (every mode, FF)
Clock skew, latency            66.9 ps, 317.4 ps (SS)
Clock slew, worst              48.3 ps
Utilization                    50.8%
Power, workload                41.25 mW (SRAMs 29.9 mW, estimate)
IR drop                        4.14 mV, 0.59%
Lines, branches covered        99.8%, 99.4%
Mutants caught                 93.3% of the draw, 90% in control
DRC, router violations         0, 0 (11,873 stock markers not judged)
=============================  ==============================

Notes from the run: equivalence compares with ``scan_en`` at 0 and leaves the
scan outputs out, and 10 of 14,858 compare points rest on 20,000 random cycles
rather than a proof. The deck ran on 38 of the die's 187 windows. The SRAMs
have no layout, so LVS takes their LEF pins. Power and IR drop rest on the
typical-only SRAM models and are estimates.

Third run, on the frozen RTL
============================

The partition's design files include the top's RTL, so the sequencer change of
commit aa2a39b made the second run stale for the top's levels check. A third
whole run on commit 7406733, at 12 threads, again gave ``SIGNOFF PASS
det_part: 27 passed``, with the same figures.
