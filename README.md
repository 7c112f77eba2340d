# Carpinus-DET

Carpinus-DET is the soft-output detector array of a hard-disk read-channel SoC, in ASAP7 at 900 MHz. Eight identical engines each take a sector of equalized 6-bit samples, turn the five samples around every bit into the 16 branch metrics of an eight-state trellis with a small network, and run a max-log forward-backward recursion over 128-bit sliding windows to give one 6-bit LLR per bit. The engines are hardened partitions (`det_part`, `u_part_0` to `u_part_7`) on the switched supply VDD_DET. The top (`carpinus_det`) stays on the always-on VDD and holds the dispatcher, sample fan-out, LLR collector, isolation clamps, AHB-Lite registers, weight bridge and power sequencer.

![Routed top](runs/carpinus_det_final.png)

The picture is the routed top of run T4: the eight partitions in one row, the north and south strips and the west block with the top's cells, supply straps left out.

The design is **not signed off**. The partition is: its whole `signoff` run gives SIGNOFF PASS on the frozen RTL (run P3). The top is routed to GDS with no routing violation, and its whole run (run T4, 21 checks passed) misses hold, clock skew and slew at the dispatcher's inputs, fan-out slew, one well check, two deck rules on the top's grid and IR drop on VDD and VSS. Its levels check failed because the partition's run predated the frozen RTL; the partition's run on the frozen RTL has since passed again. Every miss stands in `signoff/pending` with its figure.

RTL freeze is at commit aa2a39b. Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, all engines on 36,000-bit sectors | at least 7,900 LLRs per 1,000 clk_det cycles | 7,979 | P3, T4 bench |
| Throughput, staggered sector starts | at least 7,900 | 7,941 | P3, T4 bench |
| Every LLR against the reference model | bit-exact | nine bench runs pass at both levels; gate-level runs from random starts pass at the partition | P3 |
| Coverage from the testbench | 90% of lines and branches | partition 99.8% and 99.4%, top 99.0% and 98.8% | P3; top run of aa2a39b |
| Mutants | 26 of 30, 14 of 20 in control | partition 93.3% and 90%, top 86.7% and 95% | P3; top run of aa2a39b |
| Partition size | about 27,000 cells | 27,421 synthesized, 31,860 placed | P3 |
| Top size | about 15,000 cells | 18,116 synthesized | top run of aa2a39b |
| Partition timing, all modes, slow and fast | met with 5% OCV | setup +55.5 ps, hold +7.8 ps | P3 |
| Top timing, all modes, slow and fast | met with 5% OCV | setup -0.4 ps at SS on one sample input, hold -19.0 ps at FF on 63; every other endpoint met | T4, 25e69bf |
| Flat timing across the hierarchy | met | setup -64.3 ps (sample inputs, budget from the mean of all registers), hold -26.5 ps into `u_part_2` | T4 flat timing |
| Partition utilization | 53% routed | 50.8% | P3 |
| Channels between partitions | at most 12 um | 10 um | T4 cell report |
| SLVT share | at most 25% per level | 15.8% partition, 0% top | cell report |
| Static IR drop, partition | 0.8% | 0.59% at 41.25 mW (typical-only SRAM power, estimate) | P3 |
| Static IR drop, top | 1.6% on each net | VDD_DET within it; VDD 8.29%, VSS 6.78% in the north strip | T4 |
| Partition grids on VDD_DET only, top cells on VDD only | LVS of the final GDS | passes after an M8 repair; sign-off's lvs misses a well check inside partitions 6 and 7 | T4 supply LVS |
| Scan shift, 18 chains, isolation preset | every chain passes | passes on the final netlists | T4 scan-shift |
| Four-state top netlist, partitions unknown while off | nothing unknown past the clamps, one sector per engine matches | passes at two hclk phases on the final netlist | T4 xcheck-netlist |

The SRAM models are typical-only, so every SRAM-bound timing figure, and power and IR drop, are estimates.

## What is closed and what is open

Closed: the specification, interface and integration notes; the bit-exact reference model and its cases; the full-size RTL of both levels; the self-checking testbench with nine runs; constraints in all three modes; the partition from synthesis to GDS and its per-corner views (typical, slow and fast); the top's scan chains 16 and 17, its regional clock trees balanced to the partitions' insertion, its routing and GDS; the UPF; the project's own checks (scan shift through all 18 chains, four-state simulation of the RTL and of the top netlist with unpowered partitions, flat timing, LVS by supply, the cell and area report).

Open:
- The top's misses in `signoff/pending`, with their figures (run T4).
- IR drop at the top: the diagonal bump map meets the limit on VDD_DET, but the strips, which hold the top's cells, miss it on VDD (8.29%) and VSS (6.78%). They reach the bumps only along their own M8 and M5 feeders.
- Sign-off's well check finds 2,400 n-wells with no tap inside partitions 6 and 7 of the top's GDS, which the partition's own run does not.
- The deck finds 412 M6.W.2 and 147 V7.M7.EN.1 markers on the top's grid (M6 wider than 640 nm in the north strip, V7 enclosure by M7).
- The north strip's clock tree: a few leaves drive long wires that the tree builder buffered in series, which clocks the dispatcher's sample registers up to 153 ps late with a slow edge (run T4). This causes the top's hold, port skew and clock slew misses.
- The fan-out's long wires leave 63 pins over the slew limit, and three scan ports have no buffer.
- `make signoff` has not yet been run as one command from a clean checkout; its parts were run on this machine's build (runs P3 and T4). The T4 database carries an ECO that removed misdrawn M8 straps (`flow/carpinus_det/eco_m8.tcl`); the grid stage is mended, so a rebuild does not need it.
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
| `make flat-timing`, `make supply-lvs`, `make cell-report` | flat timing across the hierarchy, LVS by supply, SLVT share, utilization and channels |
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
