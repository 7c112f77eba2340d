#!/usr/bin/env python3
# Copy of a netlist with one scan link tied low
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Pick the flop in the middle of the chain
    names = []
    with open(args.chains) as handle:
        for line in handle:
            words = line.split()
            if words and not line.startswith("#") and words[0] != "chain" and int(words[0]) == args.chain:
                names.append(words[2])
    if not names:
        sys.exit(f"break_chain: chain {args.chain} not found in {args.chains}")
    name = names[len(names) // 2]

    # Tie its scan input low
    with open(args.netlist) as handle:
        text = handle.read()
    start = text.find(" \\" + name + " ")
    if start < 0:
        sys.exit(f"break_chain: {name} not found in {args.netlist}")
    end = text.find(";", start)
    cell, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"break_chain: {name} has {count} SI pins")
    with open(args.out, "w") as handle:
        handle.write(text[:start] + cell + text[end:])
    print(f"break_chain: scan input of {name} (chain {args.chain}, position {len(names) // 2}) tied low in {args.out}")


if __name__ == "__main__":
    main()
