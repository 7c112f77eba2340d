# Carpinus-DET

Carpinus-DET is the soft-output detector array of a hard-disk read-channel SoC, in ASAP7 at 900 MHz. Eight identical engines each take a sector of equalized 6-bit samples, turn the five samples around every bit into the 16 branch metrics of an eight-state trellis with a small network, and run a max-log forward-backward recursion over 128-bit sliding windows to give one 6-bit LLR per bit. The engines are hardened partitions (`det_part`, `u_part_0` to `u_part_7`) on the switched supply VDD_DET. The top (`carpinus_det`) stays on the always-on VDD and holds the dispatcher, sample fan-out, LLR collector, isolation clamps, AHB-Lite registers, weight bridge and power sequencer.

![Routed top](runs/carpinus_det_final.png)

The picture is the routed top of run R2, release 1.0: the eight partitions in one row, the north and south strips and the 20 um west block with the top's cells, supply straps left out.

Release 1.0 is on the outline for 53% routed utilization of its partitions: 100 um by 164 um in a die of 900 um by 194 um (174,600 um2). The current flow narrows the partitions to 96.8 um, in a die of 874.4 um by 194 um (169,634 um2, 4.51:1), for the cells that the hold fixes leave (the specification's Partition size section). The integration notes give the current outline, pin windows, bumps and straps, and release 1.0's clock insertion delays and run figures. **Release 1.0 is commit 924e0cd.** Run R2 built both levels there with one `make signoff RELEASE=1` in a clean clone, from an empty build folder and beside the sign-off limits, in 17,267 s (4 h 47 min). Both levels' sign-off, under the release bars with nothing pending, gives SIGNOFF PASS: `det_part` with 29 checks passed and `carpinus_det` with 31, the die-area goals, the record and the ten planted faults included. The project's own checks passed 9 of 9, and the hand-off set that the run built names commit 924e0cd and run R2. R2's layouts are the same as those of runs R1, P5 and T10 on this machine. A build of the same flow on another machine of the same kind gave other layouts, with partition setup +84.0 ps and top setup and hold +73.7 ps and +8.4 ps against R2's +90.5, +55.6 and +1.2 ps, because `optimize_mirroring` chooses differently from one run to the next (run H2's record). Later commits leave that command out and write the netlists without source attributes, so they rebuild both levels; release 1.0 stays buildable from its tag `release-1.0`. They also give both levels one set of stage scripts, which run the same tool commands as before, apart from a warning filter and the form of one argument, and write the same partition products (run M1).

Release 1.1 is not made yet. The work toward it removes hold buffers at their cause and resizes the partition (the specification's Hold buffers and power and Partition size sections). Run H1 split R2's power by cell group and traced its hold buffers, run H2 found why R2's layout did not repeat elsewhere, and runs H3 and H4 decided the fixes from R2's databases. Run P7 built the partition on the merged flow at commit fec47e2 and signed it off with `--record` (SIGNOFF PASS, 28 passed): setup +80.8 ps, hold +6.1 ps, 169 hold cells against R2's 4,163, and 41.004 mW, with its logic 0.228 mW below R2's. Run T11 built the top on the narrower die and found setup at -31.9 ps at SS on two long control paths across the die, whose nets the router had left on M2 to M4. The top now repairs setup on the routes by threshold swaps and sizing (commit 36dd92a), which took T11's routes to +55.4 ps. Run T12, the top on P7's views, met setup (+59.0 ps) but failed the 320 ps slew limit on nets that cross the partition row, at most 564.2 ps. The repair at global routing had put their repeaters at the strip ends, since the channels have no rows, and each ran about 169 um of M3. Global routing now keeps M3 and M5 out of the channels and the partitions' free edges, so that crossings run on M7 (commit 69c3e3e, run T13), and gives each crossing one free M6 and M7 track on either side (commit dbd3f52), since T13's worst crossing ran beside another and read 367.6 ps. The same commit 69c3e3e draws the clipped VDD_DET strap of M9 at x = 762.2 um again at full width. Run T14, the top on P7's views with these fixes and commit 8302d34, is signed off with `--record`: SIGNOFF PASS carpinus_det, 29 passed, with the electrical check at 19 of 19 and IR drop of 1.07% on VDD, 1.32% on VSS and 1.33% on VDD_DET. Its crossings read at most 237.9 ps, setup is +68.1 ps at SS and hold +2.9 ps at FF, with 217 hold cells (R2: 1,048), and the array draws 339.7 mW, its logic 1.97 mW below R2's (estimates on the typical-only SRAM models). The project's own checks pass 9 of 9 on P7 and T14. The release run has not been made.

RTL freeze is at commit aa2a39b. Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, all engines on 36,000-bit sectors | at least 7,900 LLRs per 1,000 clk_det cycles | 7,979 | R2 bench, both levels |
| Throughput, staggered sector starts | at least 7,900 | 7,941 | R2 bench, both levels |
| Every LLR against the reference model | bit-exact | the bench runs pass at both levels; gate-level runs from random starts pass at both levels (18 of 18) | R2 |
| Coverage from the testbench | 90% of lines and branches | partition 99.8% and 99.4%, top 99.0% and 98.8% | R2 |
| Mutants | 26 of 30, 14 of 20 in control | partition 93.3% and 90%, top 86.7% and 95% | R2 |
| Partition size | about 27,000 cells | 27,421 synthesized, 34,069 placed with taps | R2 cell report |
| Top size | about 15,000 cells | 18,122 synthesized, 24,632 placed with taps | R2 cell report |
| Partition outline | at most 16,450 um2 | 16,400 um2 (100 um by 164 um) | R2 |
| Die | at most 180,000 um2 | 174,600 um2 (900 um by 194 um) | R2 |
| Partition timing, all modes, slow and fast | met with 5% OCV | setup +90.5 ps, hold +8.1 ps | R2 |
| Top timing, all modes, slow and fast | met with 5% OCV | setup +55.6 ps, hold +1.2 ps (FF, on the `smp_data` inputs) | R2 |
| Top clocks | skew, port skew and slew within the specification | skew 24.7 ps, port skew 13.5 ps, slew 50.2 ps | R2 |
| Top electrical limits | no pin over the slew, capacitance or fanout limit | none, the partitions' pins included; the worst slew 306.6 ps against 320 ps | R2 |
| Flat timing across the hierarchy | met | setup +55.6 ps, hold +16.2 ps at SS and +8.1 ps at FF, every mode; across the partition boundary at FF +39.7 ps into and +15.7 ps out of the partitions | R2 flat timing |
| Partition utilization | 53% routed, within half a point | 53.02% | R2 cell report |
| Channels between partitions | at most 12 um | 10.016 um | R2 cell report |
| SLVT share | at most 25% per level | 15.7% partition, 0% top | R2 cell report |
| Static IR drop, partition | 0.8% | 0.48% at 41.23 mW (typical-only SRAM power, estimate) | R2 |
| Static IR drop, top | 1.6% on each net | VDD 0.98%, VSS 1.33%, VDD_DET 1.29% (typical-only SRAM power, estimate) | R2 |
| Partition grids on VDD_DET only, top cells on VDD only | LVS of the final GDS | passes; every n-well tapped | R2 supply LVS, well taps |
| Deck | no judged marker | 0 at both levels (the top's deck ran on 360 of 1,800 windows) | R2 |
| Scan shift, 18 chains, isolation preset | every chain passes | passes on the final netlists | R2 scan-shift |
| Four-state top netlist, partitions unknown while off | nothing unknown past the clamps, one sector per engine matches | passes at two hclk phases on the final netlist | R2 xcheck-netlist |
| Power intent | every UPF name resolves in the final netlist | all 552 clamps resolve, eight strategies, each on its own enable bit | R2 upf-check |
| Hand-off set and read-back | every view reads back, no unannotated net, unconstrained endpoint or unmatched constraint | passes in 3 modes at 3 corners; the manifest names commit 924e0cd and run R2 | R2 handoff-check |

The SRAM models are typical-only, so every SRAM-bound timing figure, and power and IR drop, are estimates.

| Sign-off, partition | SIGNOFF PASS under the release bars | SIGNOFF PASS det_part, 29 passed | R2 |
| Sign-off, top | SIGNOFF PASS under the release bars | SIGNOFF PASS carpinus_det, 31 passed, 10 of 10 faults | R2 |
| One `make signoff` from an empty build folder | within six hours | 17,267 s (4 h 47 min) | R2 |

## What is closed and what is open

Closed: the specification, interface and integration notes; the bit-exact reference model and its cases; the full-size RTL of both levels; the self-checking testbench; constraints in all three modes, with the scan ports timed against the tester's budget in shift; the partition on the 53% outline, from synthesis to GDS and its per-corner views, signed off whole under the release bars (runs R1 and R2, the same layout as run P5); the top's floorplan, bump map, grid, clock taps and scan stitching taken from the partition by query; the top on the new outline to GDS with no pin over a slew limit, signed off whole under the release bars with all ten planted faults shown (run R2, the same layout as run T10); one `make signoff RELEASE=1` from an empty build folder in 4 h 47 min (run R2); release 1.0 at commit 924e0cd; the UPF with one isolation strategy a partition, and its own check; the hand-off set in one folder with its manifest and read-back, with the top's timing views giving each clock the arrival at the top's own registers as its clock tree path; `make signoff` and `make ci` as branches side by side; one stage script for every stage that both levels run; the project's own checks (scan shift through all 18 chains, four-state simulation of the RTL with random unpowered outputs and of the top netlist with unknown ones, flat timing with every boundary net annotated, LVS by supply, n-well taps at every level of the GDS, the cell and area report, the power intent check, the hand-off read-back), each with a `[[fault]]` entry that a release run plants.

Open:
- Release 1.1: both levels are signed off with `--record` on this machine (P7 and T14), and their rows are in `runs/signoff.csv`, but one `make signoff RELEASE=1` from a clean checkout has not run yet, so the targets table above still gives release 1.0's figures. P7's and T14's are in their records and in the specification's Hold buffers and power section.
- The top's crossings of the partition row run on M7 in the channels and at the partitions' edges, never over a partition's middle (run T14's record). Their far ends read 115.6 ps to 237.9 ps on T14's routes. Global routing blocks the top routing layer, M7, over a macro whose obstructions reach M6, as the partition's do (run T15). A trial at global routing with M8 as the top layer, held free of signals, put 16 of 22 crossings over the partitions and took the clamp enables' estimated far ends from at most 318.2 ps to at most 163.0 ps, but read setup 16.4 ps lower and left one partition pin 0.46 ps over the slew limit. It is not in the flow, and was not routed in detail.
- Resistance-aware global routing gave the top +69.2 ps at global routing on T12's tree, but the slew repair after it stopped with GRT-0183 (heap underflow in 3D maze routing) each time, so it is not in the flow (run T11's record).
- The top's hold buffer stage routes again the nets of the cells beside each new or moved cell, since T12's first attempt stopped with DRT-1231 on an untouched scan input beside a new cell (commit d8b3f59), repairs slew ahead of setup, since a resize ahead of the slew repair stopped it with RSZ-0074 (commit e8e2bbb), and routes again every net that incremental global routing leaves without wires, since one threshold swap in T14's slow session left two nets open (commit 8302d34). T14's slow session ran with that script by hand on the fast session's database, whose commands the fix leaves as they were. A setup repair ahead of incremental routing crashed in global routing's netlist callback.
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
