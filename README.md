# Carpinus-DET

Carpinus-DET is the soft-output detector array of a hard-disk read-channel SoC, in ASAP7 at 900 MHz. Eight identical engines each take a sector of equalized 6-bit samples, turn the five samples around every bit into the 16 branch metrics of an eight-state trellis with a small network, and run a max-log forward-backward recursion over 128-bit sliding windows to give one 6-bit LLR per bit. The engines are hardened partitions (`det_part`, `u_part_0` to `u_part_7`) on the switched supply VDD_DET. The top (`carpinus_det`) stays on the always-on VDD and holds the dispatcher, sample fan-out, LLR collector, isolation clamps, AHB-Lite registers, weight bridge and power sequencer.

![Routed top](runs/r6_carpinus_det_final.png)

The picture is the routed top of release 1.3, run R6: the eight partitions in one row, the north and south strips and the 20 um west block with the top's cells, supply straps left out. The lines at the partitions' edges are the nets that cross the partition row on M7.

**Release 1.3 is commit cf6259a** (tag `release-1.3`). Run R6 signed off both levels there with one `make signoff RELEASE=1 HANDOFF_RUN=R6` in a clean clone, from an empty build folder, beside the sign-off limits and with nothing pending: `det_part` gives SIGNOFF PASS with 29 checks passed and `carpinus_det` with 31, the record, the die-area goals and the planted faults included. The project's own checks pass 9 of 9, the hand-off read-back 17 of 17, and the hand-off set names commit cf6259a and run R6. The run took 9,706 s (2 h 42 min, run R6's record).

What changed since 1.2: a `POWER_CMD` or weight write that meets `det_rst_n` ends within the handshake's few cycles, however long the reset lasts. The acknowledge registers of the power sequencer and the weight bridge follow their requests while the clk_det side is in reset, and the command or word is dropped (the specification's Resets section). The resets and xfer_resets runs test it at both levels, and fail on release 1.2's RTL. The top was laid out again: the staging stage copies the input logic of the reset and isolation registers beside the partitions five gates deep, and stands the sequencer's run and isolation registers and the `pwr_good` synchronizer's output register with the sequencer's halfway registers, which takes the top's setup slack at SS to +83.3 ps. The top's hold buffer stage lifts the clock tree's non-default rules off the routed clock nets while it routes, since the router reads their tapered pin ends as spacing faults against the rails and could not clear them (run R6's record). The partition is release 1.2's, built again from an empty folder, and the array still draws 342.7 mW.

**Release 1.2 is commit 2c940ce** (tag `release-1.2`, run R4). It mended five defects at the ports of release 1.1, each with a test that fails on release 1.1's RTL:
- Each branch-metric and forward-metric SRAM keeps a word read just before an output stall and passes it on at the next advancing edge, since a macro that behaves as the kit's behavioural models loses its read data at an edge with `ce` low. The project's SRAM models now lose it too (`+test=stalls`, and the stall steps of the workload and weights runs).
- A finished sector's last window leaves the forward unit while the next sector's second window is still incomplete, so the sector drains without the next sector's samples (the specification's Window slots, the drain run).
- A power-up taken in OFF while `pwr_ack` is still high waits in the new state SETTLE with `pwr_req` low, so a `POWER_CMD` write never holds the AHB-Lite bus, and a power-down there returns to OFF (the ahb run).
- `llr_valid` falls with `smp_ready`, at the second clk_det edge after `det_rst_n` falls (the resets run).
- The `det_off` constraints find the 552 clamps by instance path and any AND2 drive, and stop unless all are found. In R2, R3, R4 and R6, twelve `scan_out` clamps are `AND2x4` or `AND2x6`, which the old filter left without case analysis.

The kept read data add 190 um2 of synthesized cells to each partition, which is widened from 96.8 um to 99.296 um to stay at 53% routed utilization (53.10%). The die grows to 894.368 um by 194 um (173,507 um2, 4.61:1), with 18 bump columns. The partition's routed hold stage also swaps a driver to a faster flavour where the routes leave a pin over the slew limit. The first LLR beat still leaves 542 and 422 cycles after the first sample beat (the drain run measures both), and the throughput is unchanged. The array draws 342.7 mW, 3.0 mW more than release 1.1, which misses release 1.1's power targets (the specification's Hold buffers and power section). Release 1.2's run R4 rebuilt no stage, since its clone's build folder already held both layouts.

**Release 1.1 is commit 2081bc4** (tag `release-1.1`, run R3) and **release 1.0 is commit 924e0cd** (tag `release-1.0`, run R2). Both stay buildable from their tags; R4 and R6 built neither again. What repeats on this machine (runs R3 and T16): every database of the partition, and the top's up to the tree. The top's databases from global routing on differ as files from run to run, while its extracted parasitics and final products repeat. A build on another machine of the same kind gave other layouts for release 1.0 (run H2's record); one was not tried for 1.1, 1.2 or 1.3.

RTL freeze is at commit aa2a39b. Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, all engines on 36,000-bit sectors | at least 7,900 LLRs per 1,000 clk_det cycles | 7,979 | R6 bench, both levels |
| Throughput, staggered sector starts | at least 7,900 | 7,941 | R6 bench, both levels |
| First LLR beat after the first sample beat, idle engine | 542 cycles with a full first window, 422 for an 8-bit sector | 542 and 422 | R6 bench, both levels |
| Every LLR against the reference model | bit-exact | the bench runs pass at both levels, with SRAM models that lose their read data at an edge with `ce` low; gate-level runs from random starts pass at both levels (20 of 20 items at each level) | R6 |
| Coverage from the testbench | 90% of lines and branches | partition 99.8% and 99.5%, top 99.0% and 98.8% | R6 |
| Mutants | 26 of 30, 14 of 20 in control | partition 93.3% and 90%, top 86.7% and 95% | R6 |
| Partition size | about 27,000 cells | 28,570 synthesized, 31,316 placed with taps | R6 cell report |
| Top size | about 15,000 cells | 18,064 synthesized, 23,709 placed with taps | R6 cell report |
| Hold cells | at most 2,000 a partition, fewer than 454 at the top | 201 a partition, 191 at the top | R6 cell report |
| Partition outline | at most 16,450 um2 | 16,284.5 um2 (99.296 um by 164 um) | R6 |
| Die | at most 180,000 um2, about 5:1 | 173,507.4 um2 (894.368 um by 194 um, 4.61:1) | R6 |
| Partition timing, all modes, slow and fast | met with 5% OCV; setup at least +50 ps at SS | setup +90.4 ps, hold +4.1 ps | R6 |
| Top timing, all modes, slow and fast | met with 5% OCV; setup at least +50 ps at SS | setup +83.3 ps, hold +3.4 ps (FF, on the scan path from `u_fanout/empty` to `u_dispatch/credit_in_q[0]`, every mode) | R6 |
| Top clocks | skew, port skew and slew within the specification | skew 29.4 ps, port skew 16.6 ps, slew 57.7 ps | R6 |
| Top electrical limits | no pin over the slew, capacitance or fanout limit | none, the partitions' pins included; the worst slew 312.6 ps against 320 ps | R6 |
| Flat timing across the hierarchy | met | setup +83.3 ps, hold +20.0 ps at SS and +3.4 ps at FF, every mode; across the partition boundary at FF +12.6 ps into and +6.1 ps out of the partitions | R6 flat timing |
| Partition utilization | 53% routed, within half a point | 53.10% | R6 cell report |
| Channels between partitions | at most 12 um | 10.000 um | R6 cell report |
| SLVT share | at most 25% per level | 17.3% partition, 0% top | R6 cell report |
| Workload power of the array | below release 1.0's 341.7 mW; logic 1.8 mW below 1.0's | **missed**: 342.7 mW (342.686 mW, R4 342.678 mW); logic 0.008 mW above R4's 102.72 mW, which was 0.51 mW above 1.0's (typical-only SRAM power, estimate) | R6 |
| Static IR drop, partition | 0.8% | 0.49% at 41.36 mW (typical-only SRAM power, estimate) | R6 |
| Static IR drop, top | 1.6% on each net | VDD 1.10%, VSS 1.31%, VDD_DET 1.28% (typical-only SRAM power, estimate) | R6 |
| Partition grids on VDD_DET only, top cells on VDD only | LVS of the final GDS | passes; every n-well tapped | R6 supply LVS, well taps |
| Deck | no judged marker | 0 at both levels | R6 |
| Scan shift, 18 chains, isolation preset | every chain passes | passes on the final netlists | R6 scan-shift |
| Four-state top netlist, partitions unknown while off | nothing unknown past the clamps, one sector per engine matches | passes at two hclk phases on the final netlist | R6 xcheck-netlist |
| Power intent | every UPF name resolves in the final netlist | all 552 clamps resolve, eight strategies, each on its own enable bit | R6 upf-check |
| Isolation in `det_off` | every clamp's open input held at 0 | 552 of 552 clamps in the hand-off's `det_off` SDC | R6 |
| Hand-off set and read-back | every view reads back, no unannotated net, unconstrained endpoint or unmatched constraint | passes in 3 modes at 3 corners, 17 of 17; the manifest names commit cf6259a and run R6 | R6 handoff-check |
| Sign-off, partition | SIGNOFF PASS under the release bars | SIGNOFF PASS det_part, 29 passed | R6 |
| Sign-off, top | SIGNOFF PASS under the release bars | SIGNOFF PASS carpinus_det, 31 passed, 10 of 10 faults | R6 |
| One `make signoff` from an empty build folder | within six hours | 9,706 s (2 h 42 min) for release 1.3; release 1.1's run R3 took 15,770 s (4 h 22 min) | R6 |

The SRAM models are typical-only, so every SRAM-bound timing figure, and power and IR drop, are estimates.

## What is closed and what is open

Closed: the specification, interface and integration notes; the bit-exact reference model and its cases; the full-size RTL of both levels, with the five port defects of release 1.1 and the reset-long bus hold of release 1.2 mended; the self-checking testbench, with SRAM models that lose their read data as the kit's behavioural models do, and a test of each mended defect; constraints in all three modes, with the scan ports timed against the tester's budget in shift and `det_off` holding all 552 clamps; the partition on the 53% outline of 99.296 um by 164 um, from synthesis to GDS and its per-corner views, with 201 hold cells and no pin over the slew limit, signed off whole under the release bars (run R6); the top's floorplan, bump map, grid, clock taps and scan stitching taken from the partition by query; the top on the die of 894.368 um by 194 um to GDS with no pin over a slew limit, its row crossings on M7 and 191 hold cells, signed off whole under the release bars with all ten planted faults shown (run R6); release 1.3 at commit cf6259a, release 1.2 at commit 2c940ce, release 1.1 at commit 2081bc4 and release 1.0 at commit 924e0cd; the UPF with one isolation strategy a partition, and its own check; the hand-off set in one folder with its manifest and read-back, with the top's timing views giving each clock the arrival at the top's own registers as its clock tree path; `make signoff` and `make ci` as branches side by side; one stage script for every stage that both levels run; the project's own checks (scan shift through all 18 chains, four-state simulation of the RTL with random unpowered outputs and of the top netlist with unknown ones, flat timing with every boundary net annotated, LVS by supply, n-well taps at every level of the GDS, the cell and area report, the power intent check, the hand-off read-back), each with a `[[fault]]` entry that a release run plants.

Open:
- The top's crossings of the partition row run on M7 in the channels and at the partitions' edges, never over a partition's middle (run T14's record). Their far ends read 115.6 ps to 237.9 ps on T14's routes. Global routing blocks the top routing layer, M7, over a macro whose obstructions reach M6, as the partition's do (run T15). A trial at global routing with M8 as the top layer, held free of signals, put 16 of 22 crossings over the partitions and took the clamp enables' estimated far ends from at most 318.2 ps to at most 163.0 ps, but read setup 16.4 ps lower and left one partition pin 0.46 ps over the slew limit. It is not in the flow, and was not routed in detail.
- Resistance-aware global routing gave the top +69.2 ps at global routing on T12's tree, but the slew repair after it stopped with GRT-0183 (heap underflow in 3D maze routing) each time, so it is not in the flow (run T11's record).
- The top's hold buffer stage routes again the nets of the cells beside each new or moved cell, since T12's first attempt stopped with DRT-1231 on an untouched scan input beside a new cell (commit d8b3f59), repairs slew ahead of setup, since a resize ahead of the slew repair stopped it with RSZ-0074 (commit e8e2bbb), and routes again every net that incremental global routing leaves without wires, since one threshold swap in T14's slow session left two nets open (commit 8302d34). Where a pin loses its access point, it routes the nets of that pin's cell again and tries once more, at most five times, since R5's fast session stopped with DRT-1231 on an untouched register (commit aa9c60e). While it routes, it lifts the clock tree's non-default rules off the routed clock nets that it does not route again, since the router read their tapered pin ends as spacing faults against the rails and left 104 violations in R5 (commit 542b95f); wires routed beside those nets then keep only the layer's own spacing from them, and a net that had the rule and is routed again keeps it. T14's slow session ran with that script by hand on the fast session's database; R3, R4 and R6 ran the whole stage by make. A setup repair ahead of incremental routing crashed in global routing's netlist callback.
- The top's global routing stage writes a different database from one run to the next on the same input, with the same log, DEF and timing reports (run M1's record). In two runs on T14's tree, instances, nets, routing guides, the capacity map and every pin's preferred access point were the same, and 575 bytes that look like lists of object ids differed (run T16). Their cause is not known, and whether they reach detailed routing was not tested.
- Top hold at FF is +3.4 ps in R6, in every mode, on the scan path from `u_fanout/empty` to `u_dispatch/credit_in_q[0]`, with a 2 ps margin in the flow. In R4 it was +5.9 ps in scan shift, from the `scan_in[17]` port to the first flip-flop of the hclk chain, in T14 +2.9 ps on a scan path in `u_collect`, and in R2 +1.2 ps on the `smp_data` inputs. Their budget counts from a register in the south strip, which is clocked only 6 ps before the capturing registers in the north strip, but the two trees part at the port buffer, so the early and late derates on about 410 ps of tree each and those 6 ps put the capture 60 ps after the launch in the hold check.
- Global routing repairs no timing, because setup repair on the routes' estimates stalled once the slew limit bound the partitions' pins (run T10's record). In R4 the top came out of the clock balance at +3.2 ps of setup at SS, on the paths from the `pwr_good` synchronizer in the west block to `part_rst_n[6]`, `part_rst_n[7]` and `isolate[7]` beside the far partitions, and the slow session's threshold swaps and sizing took it past the 60 ps margin (run R4's record). Since the staging of commit 61a6e12, which copies those registers' input logic five gates deep and stands the sequencer's run and isolation registers and the synchronizer's output halfway, the top comes out of the hold buffer stage's fast session at +83.3 ps, and the slow session has no endpoint to repair (run R6's record).
- R2's routed stages read the SDC ahead of the parasitics, so its port budgets counted from a register picked on an unannotated tree, and their report read +6.8 ps at FF where sign-off read +1.2 ps. The stages now read the parasitics first and time one corner a session, which on R2's final database gives sign-off's hold and setup at both corners, path by path. Run P7's partition and the tops of runs T12 to T14 were built with them.
- The top's timing views give `clk_det` a fall-edge clock tree path about 90 ps above the rise (runs R1 and R2), because the top's registers take the rising edge only. A clock tree tool that averages the two would clock the SoC's registers at the ports about 70 ps early at SS. The integration notes say to balance to the rise values.
- Sign-off's well check counts only the tap cells that the top places and judges no cell that only a partition places; the own well tap check covers those.
- Power-on order: `det_rst_n` must rise no earlier than `hresetn` (the specification's resets section), because the four-state simulation cannot show that an arbitrary first request is harmless. Resetting the two request synchronizers' consumers would remove the rule.
- Mutant survivors of the testbench. The clamp gates and the `test_mode` gating of the clamp enable cannot show there, because the partitions' RTL holds its outputs at 0 whenever it is isolated, the testbench may not reach inside the design, and the mutant runs simulate the design flattened. The four-state RTL simulation drives every partition output with random values while VDD_DET is off and fails on a clamp that stays open or a stuck `test_mode` gate (`make xcheck-rtl BAD=2` to `4`), and the netlist simulation does so with unknown values. The other survivors are an extra warm-up read in a bubble slot (caught only by the RTL's own SRAM assertion, which mutant runs leave out), bit 0 of the warm-up unit's last-index comparison (every sector is a whole number of 8-bit beats, so that index is always odd), the `busy` terms of the partition's input, window and network, which the drain's open-sector table and 16-cycle hold cover, the port-reset gate of `smp_credit`, whose credits the dispatcher ignores while the engine is reset, and the stall enables of the backward unit's data select and one reorder entry.
- Releases 1.2 and 1.3 miss release 1.1's power targets: the array draws 342.7 mW against a limit below 341.7 mW, and its logic 102.72 mW in release 1.2, 0.51 mW above release 1.0's where 1.8 mW below was the target, and 0.008 mW more in release 1.3 (estimates on the typical-only SRAM models). Each partition draws 0.353 mW more than in release 1.1, mostly in its clock network (0.154 mW) and registers (0.088 mW), which hold the kept SRAM read data and 108 more tree cells, and the top's own cells 0.118 mW more along the longer die (the specification's Hold buffers and power section). No power repair was tried.
- Limits of the new tests: the drain run holds a finished sector's last beats to 1,100 cycles after its last sample beat, looser than the specification's bound; the `test_mode` case of the ahb run checks the wait states, `STATUS` and the final OFF, but not the timing of `CMD_PENDING`; no test depends on the 64x256 model's lost read data; the first-LLR figures are timed on engine 0 alone, at the top's ports, less the 3 and 5 cycles of the fan-out and the collector, because the testbench may not reach inside the design. The drain bound of 1,000 + 128 (k - 1) cycles is derived in the specification and was not measured for its worst case, nor for a slot in which the warm-up unit keeps its window.
- Limits of the tests of a write that meets `det_rst_n`: the resets run gives up a power-up at one hclk phase and one offset into the reset, and writes no command in the reset's last cycles, so a request still high as the reset ends is not tested there; the xfer_resets run steps the reset's fall by 5 cycles from 20 to 80 cycles into the reload, allows 16 wait states where 6 were seen, and accepts either response for a write begun in the 4 clk_det and 4 hclk cycles after the fall; the dropped words are not shown to be dropped while the reset lasts, since the reload after it overwrites them; and the reset lasts 2.0 us, not 20 us.
- The partition's two scan stitching scripts (`flow/scripts/scan_chains.tcl` and `flow/scripts/scan_chains_by_leaf.tcl`) still move a synchronizer first stage off a chain's end by swapping the last two flops, which never ends where two first stages end the chain, as it did at the top before commit af80421. The partition's placement ends no chain so, and the scripts were left as they are, so that the partition stays run R4's layout, which R6 built again.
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

One ECO script stays outside the build and CI. `flow/carpinus_det/eco_m8.tcl` (`make carpinus_det-eco-m8`) takes out of a routed top the M8 straps that the grid stage of commit 27d0fc5 carried across the partition row (run T4). It serves only a top built at that commit; the grid stage is mended, and no later build needs it.
