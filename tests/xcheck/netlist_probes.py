#!/usr/bin/env python3
# Probes into the top netlist for the four-state netlist testbench
import argparse
import os
import re
import sys

PARTITION_OUTPUTS = [("llr_valid", 1), ("llr_data", 64), ("smp_credit", 1), ("busy", 1), ("scan_out", 2)]
CLAMPS_PER_PARTITION = sum(width for _, width in PARTITION_OUTPUTS)


def instances(text, module):
    """Yield (cell, name, pins) for every instance in one module of a structural netlist."""
    start = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        sys.exit(f"netlist_probes: module {module} not found")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {pin: True for pin in re.findall(r"\.(\w+)\s*\(", match.group(3))}
        yield match.group(1), match.group(2).lstrip("\\"), pins


def reference(name, pin):
    return f"dut.\\{name} .{pin}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Sort the top's cells into clamps, flip-flops and partitions
    clamps = []
    flops = []
    partitions = []
    for cell, name, pins in instances(text, "carpinus_det"):
        if re.search(r"u_clamp_[0-7][./]", name) and cell.startswith("AND2"):
            clamps.append(name)
        elif re.match(r"(SDF|DFF)\w+", cell):
            flops.append((name, "QN" if "QN" in pins else "Q"))
        elif cell == "det_part":
            partitions.append(name)
    if sorted(partitions) != [f"u_part_{p}" for p in range(8)]:
        sys.exit(f"netlist_probes: partitions found: {sorted(partitions)}")
    if len(clamps) != 8 * CLAMPS_PER_PARTITION:
        sys.exit(f"netlist_probes: {len(clamps)} clamp gates, expected {8 * CLAMPS_PER_PARTITION}")
    if not flops:
        sys.exit("netlist_probes: no flip-flops at the top")
    clamps.sort()

    # Write the probes and the forces
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"localparam int CLAMPS = {len(clamps)};\n")
        handle.write(f"localparam int TOP_FLOPS = {len(flops)};\n")
        for wire, width, pins in (("clamp_out", "CLAMPS", [(n, "Y") for n in clamps]),
                                  ("clamp_open", "CLAMPS", [(n, "B") for n in clamps]),
                                  ("top_flop", "TOP_FLOPS", flops)):
            references = ",\n  ".join(reference(n, pin) for n, pin in pins)
            handle.write(f"wire [{width}-1:0] {wire} = {{\n  {references}\n}};\n")
        handle.write("string clamp_name [CLAMPS];\nstring top_flop_name [TOP_FLOPS];\n")
        handle.write("initial begin\n")
        for index, name in enumerate(clamps):
            handle.write(f"  clamp_name[{len(clamps) - 1 - index}] = \"{name}\";\n")
        for index, (name, _) in enumerate(flops):
            handle.write(f"  top_flop_name[{len(flops) - 1 - index}] = \"{name}\";\n")
        handle.write("end\n")

        for verb, value in (("force", " = 'x"), ("release", "")):
            handle.write(f"task automatic {verb}_partition_outputs();\n")
            for p in range(8):
                for port, _ in PARTITION_OUTPUTS:
                    handle.write(f"  {verb} dut.u_part_{p}.{port}{value};\n")
            handle.write("endtask\n")
    print(f"netlist_probes: {len(clamps)} clamp gates, {len(flops)} top flip-flops, 8 partitions written to {args.out}")


if __name__ == "__main__":
    main()
