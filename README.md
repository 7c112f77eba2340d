# Carpinus-DET

Carpinus-DET is the soft-output detector array of a hard-disk read-channel SoC, in ASAP7 at 900 MHz. Eight identical engines each take a sector of equalized 6-bit samples, turn the five samples around every bit into the 16 branch metrics of an eight-state trellis with a small network, and run a max-log forward-backward recursion over 128-bit sliding windows to give one 6-bit LLR per bit. The engines are hardened partitions (`det_part`, `u_part_0` to `u_part_7`) on the switched supply VDD_DET. The top (`carpinus_det`) stays on the always-on VDD and holds the dispatcher, sample fan-out, LLR collector, isolation clamps, AHB-Lite registers, weight bridge and power sequencer.

![Routed top](runs/carpinus_det_final.png)

The picture is the routed top of run T6: the eight partitions in one row, the north and south strips and the west block with the top's cells, supply straps left out.

The design is **not signed off**. The partition is: its whole `signoff` run gives SIGNOFF PASS, on the build of a clean checkout too (runs P3 and P4). The top is routed to GDS with no routing violation, and its whole run (run T6) meets setup in every mode and corner, clock skew and slew, electrical limits, IR drop on every net and both LVS checks. It misses hold at the fast and typical corners by up to 12.0 ps on 60 of the sample inputs into the dispatcher. The deck finds no marker that it judges. Every miss stands in `signoff/pending` with its figure.

RTL freeze is at commit aa2a39b. Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, all engines on 36,000-bit sectors | at least 7,900 LLRs per 1,000 clk_det cycles | 7,979 | P4, T6 bench |
| Throughput, staggered sector starts | at least 7,900 | 7,941 | P4, T6 bench |
| Every LLR against the reference model | bit-exact | nine bench runs pass at both levels; gate-level runs from random starts pass at both levels (18 of 18) | P4, T6 |
| Coverage from the testbench | 90% of lines and branches | partition 99.8% and 99.4%, top 99.0% and 98.8% | P4, T6 |
| Mutants | 26 of 30, 14 of 20 in control | partition 93.3% and 90%, top 86.7% and 95% | P4, T6 |
| Partition size | about 27,000 cells | 27,421 synthesized, 31,853 placed | P4 |
| Top size | about 15,000 cells | 18,122 synthesized | T6 |
| Partition timing, all modes, slow and fast | met with 5% OCV | setup +48.7 ps, hold +8.2 ps | P4, eb6e2c5 |
| Top timing, all modes, slow and fast | met with 5% OCV | setup +66.0 ps; hold -12.0 ps at FF on 60 sample inputs and -5.8 ps at TT on 4, every other endpoint met | T6, 0dc61b1 |
| Top clocks | skew, port skew and slew within the specification | skew 55.1 ps, port skew 5.5 ps, slew 49.1 ps | T6 |
| Flat timing across the hierarchy | met | setup +66.0 ps, hold -5.0 ps at FF on a sample input; across the partition boundary +26.5 ps into and +13.9 ps out of the partitions | T6 flat timing |
| Partition utilization | 53% routed | 50.8% | P4, T6 cell report |
| Channels between partitions | at most 12 um | 10 um | T6 cell report |
| SLVT share | at most 25% per level | 15.8% partition, 0% top | T6 cell report |
| Static IR drop, partition | 0.8% | 0.59% at 41.25 mW (typical-only SRAM power, estimate) | P4 |
| Static IR drop, top | 1.6% on each net | VDD 1.13%, VSS 1.35%, VDD_DET 1.36% (typical-only SRAM power, estimate) | T6 |
| Partition grids on VDD_DET only, top cells on VDD only | LVS of the final GDS | passes; every n-well tapped | T6 supply LVS, well taps |
| Deck | no judged marker | 0 at both levels (the top's deck ran on 384 of 1,920 windows) | P4, T6 |
| Scan shift, 18 chains, isolation preset | every chain passes | passes on the final netlists | T6 scan-shift |
| Four-state top netlist, partitions unknown while off | nothing unknown past the clamps, one sector per engine matches | passes at two hclk phases on the final netlist | T6 xcheck-netlist |

The SRAM models are typical-only, so every SRAM-bound timing figure, and power and IR drop, are estimates.

## What is closed and what is open

Closed: the specification, interface and integration notes; the bit-exact reference model and its cases; the full-size RTL of both levels; the self-checking testbench with nine runs; constraints in all three modes; the partition from synthesis to GDS and its per-corner views (typical, slow and fast), rebuilt from a clean checkout with the same sign-off result; the top's scan chains 16 and 17 with buffered scan ports, its clock trees (taps along both strips on equal-arm trunks, balanced to the partitions' insertion, then balanced again on the routes), its grid, routing and GDS; the UPF; the project's own checks (scan shift through all 18 chains, four-state simulation of the RTL and of the top netlist with unpowered partitions, flat timing, LVS by supply, n-well taps at every level of the GDS, the cell and area report).

Open:
- Hold at the sample inputs: 60 endpoints into the dispatcher's spare register miss by up to 12.0 ps at the fast corner and 4 by up to 5.8 ps at the typical corner (run T6, and -5.0 ps in the flat timing). The input budget counts from a register near the mean with no reconvergence credit, so the derates cover both whole clock paths, and the paths' cells are already RVT. Hold buffers on the routed database, or more hold margin on these inputs at global routing, would close them.
- `make signoff` has run from a clean checkout only as far as the partition's sign-off (run P4). The top of runs T5 and T6 was built in separate checkouts of later commits, from its grid stage on, and T6's whole run started with five pending rows that it found stale (ir, drc, clocks, electrical, lvs), so its verdict is FAIL rather than OPEN. Those rows have since been removed; only the hold miss is left.
- The stage scripts of the two levels share code (the partition's under `flow/scripts`, the top's under `flow/carpinus_det`). Merging them changes the partition's stage inputs and so rebuilds it.
- Sign-off's well check counts only the tap cells that the top places and judges no cell that only a partition places; the own well tap check covers those.
- Power-on order: `det_rst_n` must rise no earlier than `hresetn` (the specification's resets section), because the four-state simulation cannot show that an arbitrary first request is harmless. Resetting the two request synchronizers' consumers would remove the rule.
- Mutant survivors that no test at the ports can catch: the clamp gates and the `test_mode` gating of the clamp enable (only the four-state netlist simulation shows them), an extra warm-up read in a bubble slot (caught only by the RTL's own SRAM assertion, which mutant runs leave out), and redundant `busy` and reset terms.
- Weight words written with the output stalled are tested at one phase of a sector-start load, not swept over each read cycle.
- The scan shift simulation is two-state and tests shift only, not capture; its isolation case holds the isolation registers by a force.

## Using the repository

You need the installed sign-off command `signoff` (it judges every level; nothing here replaces it), OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout with its Python module, and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | the test command: every CI check, with a closing count of passed and failed checks |
| `make` | every result: both levels to GDS, the partition's views, the top's hand-off views and the layout pictures |
| `make signoff` | the above, then `signoff` on the partition and on the top, and the own checks, counted |
| `make carpinus_det-handoff` | GDS, LEF, Liberty at the slow and fast corners, netlists, SPEF, an SDC a mode and the UPF in `build/handoff` |
| `make det_part-place`, `make carpinus_det-place` | each level through placement, with scan |
| `make det_part-check`, `make carpinus_det-check` | floorplan and scan targets on the placed databases |
| `make scan-shift`, `make xcheck-rtl`, `make xcheck-netlist` | the scan shift and four-state simulations |
| `make flat-timing`, `make supply-lvs`, `make well-taps`, `make cell-report` | flat timing across the hierarchy, LVS by supply, n-well taps, SLVT share, utilization and channels |
| `make model-check` | the reference model's self-test and the committed cases against a fresh generation |

Each stage restarts only when the content of its inputs changes. `.ci/run` installs what the checks use and calls `make ci`.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `sim/` | RTL, and the simulation models of the SRAMs and kit cells |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/`, `tests/` | top-level testbench; scan shift and four-state simulations |
| `flow/` | constraints, UPF, the flow's stages by level, and the own checks |
| `designs/`, `signoff/` | sign-off configuration; the limits files are locked copies |
| `runs/` | table and records of the runs that decided something |
