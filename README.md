# Carpinus-DET

Carpinus-DET is the soft-output detector array of a hard-disk read-channel SoC, in ASAP7 at 900 MHz. Eight identical engines each take a sector of equalized 6-bit samples, turn the five samples around every bit into the 16 branch metrics of an eight-state trellis with a small network, and run a max-log forward-backward recursion over 128-bit sliding windows to give one 6-bit LLR per bit. The engines are hardened partitions (`det_part`, `u_part_0` to `u_part_7`) on the switched supply VDD_DET. The top (`carpinus_det`) stays on the always-on VDD and holds the dispatcher, sample fan-out, LLR collector, isolation clamps, AHB-Lite registers, weight bridge and power sequencer.

![Routed top](runs/t14_carpinus_det_final.png)

The picture is the routed top of release 1.1, run R3, the same layout as run T14: the eight partitions in one row, the north and south strips and the 20 um west block with the top's cells, supply straps left out. The lines at the partitions' edges are the nets that cross the partition row on M7.

**Release 1.1 is commit 2081bc4** (tag `release-1.1`). Run R3 built both levels there with one `make signoff RELEASE=1 HANDOFF_RUN=R3` in a clean clone, from an empty build folder and beside the sign-off limits, in 15,770 s (4 h 22 min). Both levels' sign-off, under the release bars with nothing pending, gives SIGNOFF PASS: `det_part` with 29 checks passed and `carpinus_det` with 31, the record, the die-area goals and the planted faults included. The project's own checks pass 9 of 9, the hand-off read-back 17 of 17, and the hand-off set names commit 2081bc4 and run R3. R3 built again the layouts of runs P7 (the partition) and T14 (the top), which were built and signed off earlier on this machine: the same final netlists, DEF and SPEF (run R3's record).

What changed since 1.0: hold repair adds a cell only where the layout needs one (chains stitched again after the tree, SRAMs clocked ahead of their drivers, the kit's hold-delay cells freed for hold repair, and every stage reading hold as sign-off does), which takes a partition from 4,163 hold cells to 169 and the top from 1,048 to 217; the partition is narrowed to 96.8 um by 164 um for 53% routed utilization (53.30%), in a die of 874.4 um by 194 um (169,634 um2, 4.51:1); the nets that cross the partition row run on M7 with a spacing rule; the top repairs setup on its routes; and both levels share one set of stage scripts. The array draws 339.7 mW, its logic 1.97 mW less than in 1.0 (estimates on the typical-only SRAM models). The specification's Hold buffers and power and Partition size sections give the fixes and the targets, and the records of runs H1 to H4, P6, P7 and T11 to T14 the runs that decided them.

**Release 1.0 is commit 924e0cd** (tag `release-1.0`, run R2), on the outline of 100 um by 164 um in a die of 900 um by 194 um (174,600 um2). It stays buildable from its tag; R3 did not build it again. R2's layouts repeat on this machine (runs R1, P5 and T10), but a build of the same flow on another machine of the same kind gave other layouts, with partition setup +84.0 ps and top setup and hold +73.7 ps and +8.4 ps against R2's +90.5, +55.6 and +1.2 ps, because `optimize_mirroring` chooses differently from one run to the next (run H2's record). Release 1.1's flow leaves that command out and writes the netlists without source attributes. What repeats now, on this machine (R3 against P7 and T14): every database of the partition, its final netlist, DEF, SPEF and GDS, and the top's databases up to the tree repeat as files. The top's databases from global routing on differ as files from run to run (run T16), but its extracted parasitics after detailed routing and its final netlist, DEF, SPEF and GDS repeat (SPEF and DEF apart from their date lines, GDS compared by KLayout). A build on another machine was not tried for release 1.1.

RTL freeze is at commit aa2a39b. Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, all engines on 36,000-bit sectors | at least 7,900 LLRs per 1,000 clk_det cycles | 7,979 | R3 bench, both levels |
| Throughput, staggered sector starts | at least 7,900 | 7,941 | R3 bench, both levels |
| Every LLR against the reference model | bit-exact | the bench runs pass at both levels; gate-level runs from random starts pass at both levels (18 of 18) | R3 |
| Coverage from the testbench | 90% of lines and branches | partition 99.8% and 99.4%, top 99.0% and 98.8% | R3 |
| Mutants | 26 of 30, 14 of 20 in control | partition 93.3% and 90%, top 86.7% and 95% | R3 |
| Partition size | about 27,000 cells | 27,421 synthesized, 30,290 placed with taps | R3 cell report |
| Top size | about 15,000 cells | 18,122 synthesized, 23,635 placed with taps | R3 cell report |
| Hold cells | at most 2,000 a partition, fewer than 454 at the top | 169 a partition, 217 at the top (release 1.0: 4,163 and 1,048) | R3 cell report |
| Partition outline | at most 16,450 um2 | 15,875.2 um2 (96.8 um by 164 um) | R3 |
| Die | at most 180,000 um2, about 5:1 | 169,633.6 um2 (874.4 um by 194 um, 4.51:1) | R3 |
| Partition timing, all modes, slow and fast | met with 5% OCV; setup at least +50 ps at SS | setup +80.8 ps, hold +6.1 ps | R3 |
| Top timing, all modes, slow and fast | met with 5% OCV; setup at least +50 ps at SS | setup +68.1 ps, hold +2.9 ps (FF, on a scan path in `u_collect`) | R3 |
| Top clocks | skew, port skew and slew within the specification | skew 25.3 ps, port skew 14.6 ps, slew 48.0 ps | R3 |
| Top electrical limits | no pin over the slew, capacitance or fanout limit | none, the partitions' pins included; the worst slew 313.2 ps against 320 ps | R3 |
| Flat timing across the hierarchy | met | setup +68.1 ps, hold +23.7 ps at SS and +2.9 ps at FF, every mode; across the partition boundary at FF +6.3 ps into and +24.7 ps out of the partitions | R3 flat timing |
| Partition utilization | 53% routed, within half a point | 53.30% | R3 cell report |
| Channels between partitions | at most 12 um | 10.000 um | R3 cell report |
| SLVT share | at most 25% per level | 18.3% partition, 0% top | R3 cell report |
| Workload power of the array | below release 1.0's 341.7 mW; logic 1.8 mW below 1.0's | 339.7 mW; logic 100.24 mW, 1.97 mW below 1.0's (typical-only SRAM power, estimate) | R3 |
| Static IR drop, partition | 0.8% | 0.43% at 41.00 mW (typical-only SRAM power, estimate) | R3 |
| Static IR drop, top | 1.6% on each net | VDD 1.07%, VSS 1.32%, VDD_DET 1.33% (typical-only SRAM power, estimate) | R3 |
| Partition grids on VDD_DET only, top cells on VDD only | LVS of the final GDS | passes; every n-well tapped | R3 supply LVS, well taps |
| Deck | no judged marker | 0 at both levels | R3 |
| Scan shift, 18 chains, isolation preset | every chain passes | passes on the final netlists | R3 scan-shift |
| Four-state top netlist, partitions unknown while off | nothing unknown past the clamps, one sector per engine matches | passes at two hclk phases on the final netlist | R3 xcheck-netlist |
| Power intent | every UPF name resolves in the final netlist | all 552 clamps resolve, eight strategies, each on its own enable bit | R3 upf-check |
| Hand-off set and read-back | every view reads back, no unannotated net, unconstrained endpoint or unmatched constraint | passes in 3 modes at 3 corners; the manifest names commit 2081bc4 and run R3 | R3 handoff-check |
| Sign-off, partition | SIGNOFF PASS under the release bars | SIGNOFF PASS det_part, 29 passed | R3 |
| Sign-off, top | SIGNOFF PASS under the release bars | SIGNOFF PASS carpinus_det, 31 passed, 10 of 10 faults | R3 |
| One `make signoff` from an empty build folder | within six hours | 15,770 s (4 h 22 min) | R3 |

The SRAM models are typical-only, so every SRAM-bound timing figure, and power and IR drop, are estimates.

## What is closed and what is open

Closed: the specification, interface and integration notes; the bit-exact reference model and its cases; the full-size RTL of both levels; the self-checking testbench; constraints in all three modes, with the scan ports timed against the tester's budget in shift; the partition on the 53% outline of 96.8 um by 164 um, from synthesis to GDS and its per-corner views, with 169 hold cells, signed off whole under the release bars (run R3, the same layout as run P7); the top's floorplan, bump map, grid, clock taps and scan stitching taken from the partition by query; the top on the die of 874.4 um by 194 um to GDS with no pin over a slew limit, its row crossings on M7 and 217 hold cells, signed off whole under the release bars with all ten planted faults shown (run R3, the same layout as run T14); one `make signoff RELEASE=1` from an empty build folder in 4 h 22 min (run R3); release 1.1 at commit 2081bc4 and release 1.0 at commit 924e0cd; release 1.1's targets for hold cells, outline, power and setup (the specification's Hold buffers and power section); the UPF with one isolation strategy a partition, and its own check; the hand-off set in one folder with its manifest and read-back, with the top's timing views giving each clock the arrival at the top's own registers as its clock tree path; `make signoff` and `make ci` as branches side by side; one stage script for every stage that both levels run; the project's own checks (scan shift through all 18 chains, four-state simulation of the RTL with random unpowered outputs and of the top netlist with unknown ones, flat timing with every boundary net annotated, LVS by supply, n-well taps at every level of the GDS, the cell and area report, the power intent check, the hand-off read-back), each with a `[[fault]]` entry that a release run plants.

Open:
- The top's crossings of the partition row run on M7 in the channels and at the partitions' edges, never over a partition's middle (run T14's record). Their far ends read 115.6 ps to 237.9 ps on T14's routes. Global routing blocks the top routing layer, M7, over a macro whose obstructions reach M6, as the partition's do (run T15). A trial at global routing with M8 as the top layer, held free of signals, put 16 of 22 crossings over the partitions and took the clamp enables' estimated far ends from at most 318.2 ps to at most 163.0 ps, but read setup 16.4 ps lower and left one partition pin 0.46 ps over the slew limit. It is not in the flow, and was not routed in detail.
- Resistance-aware global routing gave the top +69.2 ps at global routing on T12's tree, but the slew repair after it stopped with GRT-0183 (heap underflow in 3D maze routing) each time, so it is not in the flow (run T11's record).
- The top's hold buffer stage routes again the nets of the cells beside each new or moved cell, since T12's first attempt stopped with DRT-1231 on an untouched scan input beside a new cell (commit d8b3f59), repairs slew ahead of setup, since a resize ahead of the slew repair stopped it with RSZ-0074 (commit e8e2bbb), and routes again every net that incremental global routing leaves without wires, since one threshold swap in T14's slow session left two nets open (commit 8302d34). T14's slow session ran with that script by hand on the fast session's database; R3 ran the whole stage by make and wrote the same final products. A setup repair ahead of incremental routing crashed in global routing's netlist callback.
- The top's global routing stage writes a different database from one run to the next on the same input, with the same log, DEF and timing reports (run M1's record). In two runs on T14's tree, instances, nets, routing guides, the capacity map and every pin's preferred access point were the same, and 575 bytes that look like lists of object ids differed (run T16). Their cause is not known, and whether they reach detailed routing was not tested.
- Top hold at FF is +2.9 ps in T14, on a scan path in `u_collect` (`skid_q[0][554]` to `skid_q[0][628]`), with a 2 ps margin in the flow. In R2 it was +1.2 ps on the `smp_data` inputs. Their budget counts from a register in the south strip, which is clocked only 6 ps before the capturing registers in the north strip, but the two trees part at the port buffer, so the early and late derates on about 410 ps of tree each and those 6 ps put the capture 60 ps after the launch in the hold check.
- Global routing repairs no timing, because setup repair on the routes' estimates stalled once the slew limit bound the partitions' pins (run T10's record). The top comes out of the clock balance at +49.7 ps of setup at SS before the hold buffers in T14, against T9's +105.0 ps, and the slow session's threshold swaps take it past the 60 ps margin.
- R2's routed stages read the SDC ahead of the parasitics, so its port budgets counted from a register picked on an unannotated tree, and their report read +6.8 ps at FF where sign-off read +1.2 ps. The stages now read the parasitics first and time one corner a session, which on R2's final database gives sign-off's hold and setup at both corners, path by path. Run P7's partition and the tops of runs T12 to T14 were built with them.
- The top's timing views give `clk_det` a fall-edge clock tree path about 90 ps above the rise (runs R1 and R2), because the top's registers take the rising edge only. A clock tree tool that averages the two would clock the SoC's registers at the ports about 70 ps early at SS. The integration notes say to balance to the rise values.
- Sign-off's well check counts only the tap cells that the top places and judges no cell that only a partition places; the own well tap check covers those.
- Power-on order: `det_rst_n` must rise no earlier than `hresetn` (the specification's resets section), because the four-state simulation cannot show that an arbitrary first request is harmless. Resetting the two request synchronizers' consumers would remove the rule.
- Mutant survivors of the testbench. The clamp gates and the `test_mode` gating of the clamp enable cannot show there, because the partitions' RTL holds its outputs at 0 whenever it is isolated, the testbench may not reach inside the design, and the mutant runs simulate the design flattened. The four-state RTL simulation drives every partition output with random values while VDD_DET is off and fails on a clamp that stays open or a stuck `test_mode` gate (`make xcheck-rtl BAD=2` to `4`), and the netlist simulation does so with unknown values. The other survivors are an extra warm-up read in a bubble slot (caught only by the RTL's own SRAM assertion, which mutant runs leave out), bit 0 of the warm-up unit's last-index comparison (every sector is a whole number of 8-bit beats, so that index is always odd), the `busy` terms of the partition's input, window and network, which the drain's open-sector table and 16-cycle hold cover, the port-reset gate of `smp_credit`, whose credits the dispatcher ignores while the engine is reset, and the stall enables of the backward unit's data select and one reorder entry.
- The scan shift simulation is two-state and tests shift only, not capture; its isolation case holds the isolation registers by a force. No capture mode is constrained, so `scan_en` has no budget.

## Using the repository

You need the installed sign-off command `signoff` (it judges every level; nothing here replaces it), OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout with its Python module, and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | the test command: every CI check, in lanes side by side on 15 threads at most, with each check's time, a closing count of passed and failed checks and the wall time (logs in `build/ci/logs`) |
| `make` | every result: both levels to GDS, the partition's views, the top's hand-off views and the layout pictures |
| `make signoff` | both levels to GDS with the partition's views, then `signoff` on the partition beside the top's flow and on the top beside the own checks, on 15 threads at most, with each branch's verdict and the wall time (logs in `build/signoff_logs`); `RELEASE=1` runs both levels' sign-off under the release bars, so that a pending item fails and the faults marked for release are planted |
| `make carpinus_det-handoff` | GDS, LEF, Liberty at the slow, typical and fast corners, netlists, SPEF, an SDC a mode, the UPF and a manifest in `build/handoff` |
| `make handoff-check` | reads `build/handoff` back: the manifest, the GDS, the LEF and each Liberty in OpenROAD, and the netlists with SPEF and SDC in sta in each mode and corner; `make handoff-check-damaged` and `make handoff-check-cut-boundary` read damaged copies and must fail, the second on the loads of one partition input port across the boundary |
| `make det_part-place`, `make carpinus_det-place` | each level through placement, with scan |
| `make det_part-check`, `make carpinus_det-check` | floorplan and scan targets on the placed databases |
| `make scan-shift`, `make xcheck-rtl`, `make xcheck-netlist` | the scan shift and four-state simulations |
| `make flat-timing`, `make supply-lvs`, `make well-taps`, `make cell-report` | flat timing across the hierarchy, LVS by supply, n-well taps, SLVT share, utilization, channels and placed cells by origin |
| `make upf-check` | reads the UPF with the final top netlist and fails on any supply, domain element, isolation signal or clamp that it cannot resolve |
| `make model-check` | the reference model's self-test and the committed cases against a fresh generation |

Each stage restarts only when the content of its inputs changes. `.ci/run` installs what the checks use and calls `make ci`.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `sim/` | RTL, and the simulation models of the SRAMs and kit cells |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/`, `tests/` | top-level testbench; scan shift and four-state simulations |
| `flow/` | constraints, UPF, the own checks, the stage scripts and procedures that both levels share (`flow/scripts`), and each level's settings, hooks and own stages (`flow/det_part`, `flow/carpinus_det`) |
| `designs/`, `signoff/` | sign-off configuration; the limits files are locked copies |
| `runs/` | table and records of the runs that decided something |

A stage that both levels run has one script in `flow/scripts`: floorplan, taps, timing repair after the tree, global routing, fill, detailed routing, extraction, the final stage, the abstract and the timing views. Make gives it the level (`LEVEL`), the level's build folder (`BUILD_DIR`) and the level's settings files for that stage (`SETTINGS`). The script reads views, abstracts and constraints and opens databases through the level's hooks in `flow/<level>/level.tcl`, which read the routes' parasitics or the placement's estimates ahead of the constraints at both levels, as sign-off does, since the SDC picks the register that the port budgets count from as it is read. Procedures that both levels use, such as the hold path collection and threshold swaps of the partition's hold repair and of the top's two sessions of one corner, are in `flow/scripts/procs.tcl`. Each stage's stamp lists every file that the stage sources. Run M1's record shows what the merged scripts were compared against.
