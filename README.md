# Carpinus-DET

Carpinus-DET is the soft-output detector array of a hard-disk read-channel SoC, in ASAP7 at 900 MHz. Eight identical engines each take a sector of equalized 6-bit samples, turn the five samples around every bit into the 16 branch metrics of an eight-state trellis with a small network, and run a max-log forward-backward recursion over 128-bit sliding windows to give one 6-bit LLR per bit. The engines are hardened partitions (`det_part`, `u_part_0` to `u_part_7`) on the switched supply VDD_DET. The top (`carpinus_det`) stays on the always-on VDD and holds the dispatcher, sample fan-out, LLR collector, isolation clamps, AHB-Lite registers, weight bridge and power sequencer.

![Routed partition](runs/det_part_final.png)

The picture is the routed partition of run P2: SRAMs on the west and east edges, standard cells between them.

The design is **not signed off**. The partition is routed to GDS and passes sign-off's timing, layout and deck groups (run P2); the top is placed. No whole `signoff` run, with the function and logic groups, has been made at either level. The open items are listed below and in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, all engines on 36,000-bit sectors | at least 7,900 LLRs per 1,000 clk_det cycles | 7,979 | bench `+test=workload`, 2ed851d |
| Throughput, staggered sector starts | at least 7,900 | 7,941 | bench `+test=workload`, 2ed851d |
| Every LLR against the reference model | bit-exact | all nine bench runs pass at both levels | bench, 2ed851d |
| Mutants, partition draw | 26 of 30, 14 of 20 in control | both bars met | CI run of 2141ccc |
| Mutants, top draw | 26 of 30, 14 of 20 in control | 26 of 30 (2 set aside by rule for scan mode) and 19 of 20 | mutants run, 2ed851d |
| Partition size | about 27,000 cells | 27,189 synthesized (HIDDEN = 4) | P1, 9eca494 |
| Top size | about 15,000 cells | about 17,950 synthesized | T2, 2141ccc |
| Partition timing, all modes, slow and fast corners | met with 5% OCV | setup +55.5 ps, hold +7.8 ps, routed, sign-off timing group | P2, c6e1807 |
| clk_det, top, slow corner | 1.111 ns | +4.0 ps placed, partitions without Liberty (estimate) | T2, 2141ccc |
| hclk, top, slow corner | 2.0 ns | +442.8 ps placed | T2, 2141ccc |
| Partition utilization | 53% routed | 50.8% routed | P2, c6e1807 |
| Channels between partitions | at most 12 um | 10 um | T2 floorplan check |
| SLVT share | at most 25% per level | 16.9% partition, 0% top | P1, T2 |
| Static IR drop, partition | 0.8% | 0.59% at 41.25 mW (typical-only SRAM power, estimate) | P2, c6e1807 |
| Static IR drop, top | 1.6% | not signed off; the grid stage's own estimate is 3.3% VDD_DET, 4.0% VSS, 0.9% VDD | T1 |
| Top timing, all modes and corners | met with 5% OCV | not run on a routed layout | |

The SRAM models are typical-only, so every SRAM-bound timing figure is an estimate.

## What is closed and what is open

Closed: the specification and interface, the bit-exact reference model and its case generator, the full-size RTL of both levels, the self-checking testbench with nine runs, constraints in all three modes at both levels, synthesis and the project's own floorplan, grid, tap, scan-swap and placement stages at both levels, the floorplan checks of both levels, the crossing list of the top (sign-off's crossings check passed 12 of 12 items on the placed top), and the partition's scan stitching (two chains of 2,341 and 2,342 flip-flops), clock tree, routing, GDS, LEF and per-corner Liberty views.

Open:
- The top's scan chains 16 and 17, its clock tree on the partition views, and its routing.
- A whole `signoff` run at both levels, in every mode and corner.
- IR drop at the top: the grid stage's own estimate is over the specification's 1.6%.
- Mutant survivors that no test at the ports can catch: the clamp gates (only a four-state simulation with unpowered partitions shows them), an extra warm-up read in a bubble slot (caught only by the RTL's own SRAM assertion, which mutant runs leave out), and in the partition draw three redundant `busy` and reset terms.
- The own scripts for the scan shift simulation, the four-state netlist simulation, flat timing and LVS by supply are not written yet.
- Weight words written with the output stalled are tested at one phase of a sector-start load, not swept over each read cycle.
- That `pwr_req` stays high through scan shifting is checked at the port in RTL (`test_mode` forces it), not yet in a shift simulation.
- RTL freeze has not been declared.

## Using the repository

You need the installed sign-off command `signoff` (it judges every level; nothing here replaces it), OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, OpenROAD, Yosys, Verilator and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | the test command: every CI check, with a closing count of passed and failed checks |
| `make det_part-place` | partition synthesis, floorplan, grid, scan swap and placement |
| `make carpinus_det-place` | top synthesis, floorplan with bumps, grid and placement |
| `make det_part-check`, `make carpinus_det-check` | floorplan and scan targets on the placed databases |
| `make bench-carpinus_det` | the testbench through `signoff` at the top |
| `make model-check` | the reference model's self-test and the committed cases against a fresh generation |

`.ci/run` installs what the checks use and calls `make ci`.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `sim/` | RTL, and the simulation models of the SRAMs and kit cells |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench |
| `flow/` | constraints, UPF and the flow's stages by level |
| `designs/`, `signoff/` | sign-off configuration; the limits files are locked copies |
| `runs/` | table and records of the runs that decided something |
