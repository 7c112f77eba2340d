#!/usr/bin/env python3
# Scan chain table for the shift testbench
import argparse
import os
import re
import sys


def read_chains(path):
    if not os.path.isfile(path):
        sys.exit(f"chain_table: missing chain order file {path}")
    chains = {}
    flops = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or line.startswith("#"):
                continue
            if words[0] == "chain":
                index = int(words[1])
                if words[5] not in ("inverted", "upright"):
                    sys.exit(f"chain_table: {path}: chain {index} is neither inverted nor upright")
                chains[index] = {"length": int(words[4]), "inverted": words[5] == "inverted", "scan_in": words[2]}
                flops[index] = []
            else:
                index, position, name = int(words[0]), int(words[1]), words[2]
                if position != len(flops[index]):
                    sys.exit(f"chain_table: {path}: chain {index} lists position {position} out of order")
                flops[index].append(name)
    for index, chain in chains.items():
        if len(flops[index]) != chain["length"]:
            sys.exit(f"chain_table: {path}: chain {index} lists {len(flops[index])} flops "
                     f"for a length of {chain['length']}")
    return chains, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, help="chain order file of det_part")
    parser.add_argument("--top", help="chain order file of carpinus_det; without it the table covers one partition")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    part_chains, _ = read_chains(args.part)
    if sorted(part_chains) != [0, 1]:
        sys.exit(f"chain_table: {args.part} holds chains {sorted(part_chains)}, expected 0 and 1")

    # Number the partition chains as the top does, partition p holding chains 2p and 2p + 1
    rows = []
    isolation = []
    if args.top:
        top_chains, top_flops = read_chains(args.top)
        for p in range(8):
            for c in range(2):
                rows.append((2 * p + c, part_chains[c]["length"], part_chains[c]["inverted"], 0))
        for index in (16, 17):
            if index not in top_chains:
                sys.exit(f"chain_table: {args.top} has no chain {index}")
            rows.append((index, top_chains[index]["length"], top_chains[index]["inverted"], 1 if index == 17 else 0))
        for index, chain in top_chains.items():
            twin = part_chains[index % 2]
            if index < 16 and (chain["length"], chain["inverted"]) != (twin["length"], twin["inverted"]):
                sys.exit(f"chain_table: top chain {index} differs from partition chain {index % 2}")
        for position, name in enumerate(top_flops[16]):
            match = re.search(r"isolate(?:_q)?\[(\d)\]", name)
            if match:
                isolation.append((int(match.group(1)), position, name))
        found = sorted(p for p, _, _ in isolation)
        if found != list(range(8)):
            sys.exit(f"chain_table: chain 16 holds isolation registers of partitions {found}, expected 0 to 7")
    else:
        for c in range(2):
            rows.append((c, part_chains[c]["length"], part_chains[c]["inverted"], 0))

    # Write the table
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(rows)};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(r[1]) for r in rows) + "};\n")
        handle.write("localparam bit CHAIN_INVERTED [CHAINS] = '{" + ", ".join(str(int(r[2])) for r in rows) + "};\n")
        handle.write("localparam bit CHAIN_HCLK [CHAINS] = '{" + ", ".join(str(r[3]) for r in rows) + "};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(r[1] for r in rows)};\n")
        if isolation:
            handle.write("localparam int ISOLATION_POSITION [8] = '{"
                         + ", ".join(str(position) for _, position, _ in sorted(isolation)) + "};\n")
    with open(os.path.splitext(args.out)[0] + "_isolation.svh", "w") as handle:
        for p, _, name in sorted(isolation):
            handle.write(f"assign isolation_qn[{p}] = dut.\\{name} .QN;\n")
    with open(os.path.splitext(args.out)[0] + "_hold.svh", "w") as handle:
        handle.write("task automatic hold_isolation();\n")
        for p, _, name in sorted(isolation):
            handle.write(f"  force dut.\\{name} .QN = isolation_on[{p}];\n")
        handle.write("endtask\n")
    for index, length, inverted, hclk in rows:
        sense = "inverted" if inverted else "upright"
        print(f"chain_table: chain {index:2d}: {length} flops, {sense}, {'hclk' if hclk else 'clk_det'}")
    print(f"chain_table: {len(rows)} chains written to {args.out}")


if __name__ == "__main__":
    main()
