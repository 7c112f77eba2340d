#!/usr/bin/env python3
# Four-state simulation of the top netlist with unknown partition outputs
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "netlist"))
import simrun  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
SRAM_MODELS = ["sim/fakeram7_128x64.sv", "sim/fakeram7_64x256.sv"]
KIT_MODELS = ["sim/ICGx1_ASAP7_75t_R.sv"] + SRAM_MODELS


def shown(line):
    return line.startswith("[") or "XCHECK" in line or "error" in line.lower()


def open_one_clamp(source, copy):
    """Copy the netlist with the clamp of partition 5's llr_valid tied open."""
    text = open(source).read()
    match = re.search(r"(\\u_clamp_5[./]u_and_llr_valid\s*\([^;]*?\.B\()([^()]*?)(\))", text, re.S)
    if not match:
        raise simrun.CheckFailed(f"no clamp gate for partition 5's llr_valid in {source}")
    with open(copy, "w") as handle:
        handle.write(text[:match.start(2)] + "1'b1" + text[match.end(2):])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/carpinus_det/6_final.v", help="top netlist")
    parser.add_argument("--part", default="build/det_part/6_final.v", help="partition netlist")
    parser.add_argument("--part-rtl", action="store_true", help="simulate the partitions as their RTL")
    parser.add_argument("--out", default="build/sims/xcheck_netlist")
    parser.add_argument("--bad", action="store_true", help="tie one clamp gate open in a copy of the top netlist")
    parser.add_argument("--hclk-phase", type=float, help="delay of hclk after clk_det in ns, 0.7 if not given")
    parser.add_argument("--timeout", type=int, default=2400)
    args = parser.parse_args()
    check = simrun.Check("xcheck-netlist", args.out)

    def body(check):
        top = args.top
        check.need(top, "top netlist")
        for path in SRAM_MODELS:
            check.need(path, "SRAM model")
        if args.bad:
            top = os.path.join(args.out, "carpinus_det_bad.v")
            open_one_clamp(args.top, top)
            check.say(f"bad input: {top} holds the clamp of partition 5's llr_valid open")

        # Partitions at gate level, or as their RTL elaborated by Yosys
        if args.part_rtl:
            check.say("partitions simulated as their RTL inside the top netlist, not as their netlist")
            check.need("designs/det_part.json", "design file")
            sources = json.load(open("designs/det_part.json"))["files"] + KIT_MODELS
            for path in sources:
                check.need(path, "source")
            part = os.path.join(args.out, "det_part_rtl.v")
            script = (f"read_slang --ignore-assertions --keep-hierarchy --top det_part {' '.join(sources)}; "
                      f"hierarchy -top det_part; bwmuxmap; write_verilog -noattr {part}")
            code, _ = check.step("elaborate the partition RTL with yosys read_slang", ["yosys", "-q", "-p", script],
                                 "elaborate.log", 600)
            if code != 0:
                raise simrun.CheckFailed("yosys could not elaborate the partition RTL")
        else:
            part = args.part
            check.need(part, "partition netlist")
            check.say(f"partitions simulated as their netlist {part}")
        check.say(f"top netlist {top}")
        plusargs = ["+watchdog_ns=40000"]
        if args.hclk_phase is not None:
            plusargs.append(f"+hclk_phase_ns={args.hclk_phase}")
            check.say(f"hclk {args.hclk_phase} ns after clk_det")

        # Cell models and probes
        cells = os.path.join(args.out, "asap7_cells.v")
        code, _ = check.step("write cell models from the kit's Liberty",
                             [sys.executable, os.path.join(HERE, "..", "netlist", "cell_models.py"), "--out", cells],
                             "cells.log", 300, lambda line: True)
        if code != 0:
            raise simrun.CheckFailed("cell models not written")
        code, _ = check.step("find clamps and flip-flops in the top netlist",
                             [sys.executable, os.path.join(HERE, "netlist_probes.py"), "--netlist", top,
                              "--out", os.path.join(args.out, "probes.svh")], "probes.log", 300, lambda line: True)
        if code != 0:
            raise simrun.CheckFailed("probes not written")

        # Compile and run
        binary = os.path.join(args.out, "xcheck_netlist.vvp")
        code, _ = check.step("compile with iverilog -g2012",
                             ["iverilog", "-g2012", "-o", binary, "-s", "xcheck_netlist_tb", "-I", "tests/xcheck",
                              "-I", args.out, "tests/xcheck/xcheck_netlist_tb.sv", top, part, cells] + SRAM_MODELS,
                             "compile.log", 1200)
        if code != 0:
            raise simrun.CheckFailed("iverilog could not compile the bench")
        code, lines = check.step("simulate", ["stdbuf", "-oL", "vvp", "-n", binary] + plusargs,
                                 "simulate.log", args.timeout, shown)
        if code != 0 or not any(line.startswith("XCHECK PASS") for line in lines):
            reason = next((line for line in lines if line.startswith("XCHECK FAIL")),
                          f"simulation ended without a verdict (exit {code})")
            raise simrun.CheckFailed(reason)

    simrun.run(check, body)


if __name__ == "__main__":
    main()
