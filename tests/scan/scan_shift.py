#!/usr/bin/env python3
# Scan shift simulation through every chain of the netlists
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "netlist"))
import simrun  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
SRAM_MODELS = ["sim/fakeram7_128x64.sv", "sim/fakeram7_64x256.sv"]


def shown(line):
    return "SCAN" in line or ": chain" in line or "pwr_req" in line or "isolation" in line or "%Error" in line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/carpinus_det/6_final.v", help="top netlist")
    parser.add_argument("--part", default="build/det_part/6_final.v", help="partition netlist")
    parser.add_argument("--top-chains", default="build/carpinus_det/scan_chains.txt")
    parser.add_argument("--part-chains", default="build/det_part/scan_chains.txt")
    parser.add_argument("--partition-only", action="store_true", help="shift the two chains of one partition")
    parser.add_argument("--out", default="build/sims/scan")
    parser.add_argument("--bad", type=int, default=0, choices=[0, 1, 2],
                        help="1: a partition netlist with one scan link tied low; 2: isolated shift with test_mode low")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    check = simrun.Check("scan-shift", args.out)

    def body(check):
        part = args.part
        check.need(part, "partition netlist")
        check.need(args.part_chains, "partition chain order")
        if not args.partition_only:
            check.need(args.top, "top netlist")
            check.need(args.top_chains, "top chain order")
        for path in SRAM_MODELS:
            check.need(path, "SRAM model")

        # Break one link of the partition's chain 1
        if args.bad == 1:
            part = os.path.join(args.out, "det_part_bad.v")
            code, _ = check.step("tie one scan input low in a copy of the partition netlist",
                                 [sys.executable, os.path.join(HERE, "break_chain.py"), "--netlist", args.part,
                                  "--chains", args.part_chains, "--chain", "1", "--out", part], "bad.log", 300,
                                 lambda line: True)
            if code != 0:
                raise simrun.CheckFailed("bad netlist not written")

        # Cell models and the chain table
        cells = os.path.join(args.out, "asap7_cells.v")
        code, _ = check.step("write cell models from the kit's Liberty",
                             [sys.executable, os.path.join(HERE, "..", "netlist", "cell_models.py"), "--out", cells],
                             "cells.log", 300, lambda line: True)
        if code != 0:
            raise simrun.CheckFailed("cell models not written")
        table = [sys.executable, os.path.join(HERE, "chain_table.py"), "--part", args.part_chains,
                 "--out", os.path.join(args.out, "scan_chains.svh")]
        if not args.partition_only:
            table += ["--top", args.top_chains]
        code, _ = check.step("read the chain order", table, "chains.log", 300, lambda line: True)
        if code != 0:
            raise simrun.CheckFailed("chain order unreadable")

        # Build with Verilator, zero delay, the partition compiled once for its eight instances
        sources = ["tests/scan/scan_shift_tb.sv", cells] + SRAM_MODELS + [part]
        options = []
        if not args.partition_only:
            sources.append(args.top)
            blocks = os.path.join(args.out, "blocks.vlt")
            with open(blocks, "w") as handle:
                handle.write('`verilator_config\nhier_block -module "det_part"\n')
            options = ["-DSCAN_TOP", "--hierarchical", blocks]
        check.say(f"netlists: {' '.join(sources[4:])}")
        build = ["verilator", "--binary", "--timing", "--threads", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "-I" + args.out, "-j", str(args.threads),
                 "--Mdir", os.path.join(args.out, "obj"), "-o", "scan_sim"] + options + sources
        code, _ = check.step("build with Verilator", build, "build.log", args.timeout,
                             lambda line: "%Error" in line or "Walltime" in line)
        if code != 0:
            raise simrun.CheckFailed("Verilator build failed")

        # Shift every chain, then the partition chains with the isolation registers held on
        cases = ["flush"]
        if not args.partition_only:
            cases.append("open_clamps" if args.bad == 2 else "isolated")
        if args.bad == 2:
            check.say("bad input: the isolated shift runs with test_mode low, "
                      "so the isolation registers close the clamps")
        failures = []
        for case in cases:
            simulation = ["stdbuf", "-oL", os.path.join(args.out, "obj", "scan_sim"), f"+case={case}"]
            code, lines = check.step(f"shift, case {case}", simulation, f"{case}.log", args.timeout, shown)
            if code != 0 or f"SCAN PASS {case}" not in lines:
                failures.append(case)
        if failures:
            raise simrun.CheckFailed(f"case {', '.join(failures)} failed")

    simrun.run(check, body)


if __name__ == "__main__":
    main()
