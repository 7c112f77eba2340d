#!/usr/bin/env python3
# Workload power of a level by cell group

import argparse
import json
import math
import re
import sys
import tomllib

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock network", "registers", "SRAMs", "hold buffers", "other combinational", "physical", "partitions"]
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL"}
LOGIC_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
CLOCK_CELLS = ("BUF", "INV", "CKINV", "ICG")
HOLD_BUFFER = re.compile(r"(^|/)hold\d+$")


def fail(text):
    print(f"POWER GROUPS FAIL: {text}", flush=True)
    sys.exit(1)


def read_instances(path):
    """Power rows of sign-off's instance table, in W."""
    rows = {}
    with open(path) as file:
        lines = file.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: the first line is not the header {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: {len(fields)} fields instead of {len(HEADER)}: {line[:120]}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power is not a number: {line[:120]}")
        if not all(math.isfinite(value) for value in values):
            fail(f"{path}:{number}: a power is not finite: {line[:120]}")
        # Internal power can come out slightly negative from the Liberty tables; the others cannot.
        if min(values[1:]) < 0:
            fail(f"{path}:{number}: a switching, leakage or total power is negative: {line[:120]}")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path}:{number}: the total is not the sum of its parts: {line[:120]}")
        if fields[0] in rows:
            fail(f"{path}:{number}: instance {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    print(f"power-groups: {len(rows)} power rows from {path}", flush=True)
    return rows


def read_cells(path):
    """Master, type, register flag and clock of every instance of the database."""
    cells = {}
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "master", "type", "register", "clock"]:
        fail(f"{path}: not a cell role table")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5 or fields[3] not in ("0", "1"):
            fail(f"{path}:{number}: cannot read {line[:120]}")
        cells[fields[0]] = (fields[1], fields[2], fields[3] == "1", fields[4])
    print(f"power-groups: {len(cells)} database instances from {path}", flush=True)
    return cells


def sram_power(path):
    """Power in mW that the locked limits add for each SRAM master."""
    with open(path, "rb") as file:
        limits = tomllib.load(file)
    return dict(limits.get("power", {}).get("macro_mw", {}))


def level_total(instances, added):
    """Total of a level in mW: its instances and the limits' SRAM power."""
    total = 0.0
    for cell, internal, switching, leakage in instances.values():
        total += (internal + switching + leakage) * 1e3 + added.get(cell, 0.0)
    return total


def place(name, master, kind, register, clock, srams, partitions):
    """Group of one instance, or None."""
    if kind == "BLOCK":
        if master in srams:
            return "SRAMs"
        if master in partitions:
            return "partitions"
        return None
    if clock != "-":
        return "clock network" if master.startswith(CLOCK_CELLS) and not register else None
    if register:
        return "registers" if kind == "CORE" else None
    # Hold repair names its buffers and delay cells holdN, inside a module's hierarchy too (u_dispatch/hold7045)
    if HOLD_BUFFER.search(name):
        return "hold buffers" if master.startswith(("BUF", "HB")) and kind == "CORE" else None
    if kind in PHYSICAL_TYPES:
        return "physical"
    if kind in LOGIC_TYPES:
        return "other combinational"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--cells", required=True, help="cell roles from flow/reports/power_cells.tcl")
    parser.add_argument("--limits", required=True, help="the level's locked limits")
    parser.add_argument("--partition", nargs=3, action="append", default=[], metavar=("MASTER", "INSTANCES", "LIMITS"),
                        help="a hardened partition, counted with the power of its own sign-off")
    parser.add_argument("--signoff-report", help="sign-off's report.json, whose power figure the total must equal")
    args = parser.parse_args()

    instances = read_instances(args.instances)
    cells = read_cells(args.cells)
    srams = sram_power(args.limits)
    partitions = {}
    for master, path, limits in args.partition:
        partitions[master] = level_total(read_instances(path), sram_power(limits))
        print(f"power-groups: partition {master} counts {partitions[master]:.4f} mW a copy", flush=True)

    # Check that both tables name the same instances
    missing = sorted(set(cells) - set(instances))
    if missing:
        fail(f"{len(missing)} database instances have no power row, the first {missing[0]}")
    extra = sorted(set(instances) - set(cells))
    if extra:
        fail(f"{len(extra)} power rows name no database instance, the first {extra[0]}")

    # Add every row to its group
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    clocks = {}
    for name, (cell, internal, switching, leakage) in instances.items():
        master, kind, register, clock = cells[name]
        if master != cell:
            fail(f"{name} is {cell} in the power table and {master} in the database")
        group = place(name, master, kind, register, clock, srams, partitions)
        if group is None:
            fail(f"no group for {name} ({master}, {kind}, register {int(register)}, clock {clock})")
        added = srams.get(master, 0.0) if group == "SRAMs" else partitions.get(master, 0.0)
        row = sums[group]
        row[0] += 1
        row[1] += internal * 1e3
        row[2] += switching * 1e3
        row[3] += leakage * 1e3
        row[4] += added
        if clock != "-":
            clocks[clock] = clocks.get(clock, 0) + 1
    print("power-groups: clock drivers by port: " + ", ".join(f"{port} {count}" for port, count in sorted(clocks.items())))

    # Print the table in mW
    print(f"\nWorkload power of {args.level} (mW)\n")
    print(f"{'group':<22}{'cells':>9}{'internal':>11}{'switching':>11}{'leakage':>10}{'added':>10}{'total':>11}")
    level = [0, 0.0, 0.0, 0.0, 0.0]
    own = 0.0
    for group in GROUPS:
        count, internal, switching, leakage, added = sums[group]
        if count == 0:
            continue
        total = internal + switching + leakage + added
        if group != "partitions":
            own += total
        level = [a + b for a, b in zip(level, sums[group])]
        print(f"{group:<22}{count:>9,}{internal:>11.3f}{switching:>11.3f}{leakage:>10.3f}{added:>10.3f}{total:>11.3f}")
    total = sum(level[1:])
    print(f"{'level':<22}{level[0]:>9,}{level[1]:>11.3f}{level[2]:>11.3f}{level[3]:>10.3f}{level[4]:>10.3f}{total:>11.3f}")
    if partitions:
        print(f"{'own cells':<22}{'':>9}{'':>11}{'':>11}{'':>10}{'':>10}{own:>11.3f}")
    print("\nThe added column is the limits' power of each SRAM, or each partition's power from its own sign-off.")

    # Compare with sign-off's figure
    if args.signoff_report:
        with open(args.signoff_report) as file:
            figure = json.load(file)["figures"]["power_mw"]
        if abs(figure - total) > 0.001:
            fail(f"the groups sum to {total:.4f} mW and sign-off reports {figure:.4f} mW")
        print(f"power-groups: the groups sum to {total:.4f} mW, sign-off reports {figure:.4f} mW")
    print(f"POWER GROUPS PASS {args.level} {total:.3f} mW")


if __name__ == "__main__":
    main()
