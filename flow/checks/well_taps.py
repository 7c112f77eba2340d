#!/usr/bin/env python3
# N-well tap check on a merged GDS

import argparse
import collections
import glob
import os
import re
import sys
import time

import klayout.db as db

WELL = (1, 0)


def fail(text):
    print(f"WELL TAPS FAIL: {text}", flush=True)
    sys.exit(1)


def read_lefs(paths):
    """Class and signal pins of every macro in the LEF files."""
    kinds, signal = {}, collections.defaultdict(bool)
    for path in paths:
        macro, pin_use = None, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and macro not in kinds:
                kinds[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN" and macro:
                pin_use = "SIGNAL"
            elif words[0] == "USE" and pin_use:
                pin_use = words[1]
            elif words[0] == "END" and pin_use and len(words) > 1:
                signal[macro] |= pin_use not in ("POWER", "GROUND")
                pin_use = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return kinds, signal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--block", default="det_part")
    arguments = parser.parse_args()
    start = time.time()

    # Read the kit's cell classes
    lefs = arguments.lef or sorted(glob.glob(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_*.lef")))
    if not lefs:
        fail("no LEF file of the kit was found")
    kinds, signal = read_lefs(lefs)
    taps = {name for name, kind in kinds.items() if kind == "CORE WELLTAP"}
    logic = {name for name, kind in kinds.items() if kind.startswith("CORE") and signal[name]}
    print(f"read {len(lefs)} LEF files: {len(taps)} tap masters, {len(logic)} logic masters", flush=True)
    if not taps or not logic:
        fail("the LEF files name no tap or no logic cell")

    # Read the layout
    if not os.path.exists(arguments.gds):
        fail(f"{arguments.gds} does not exist")
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cells()[0]
    well = layout.layer(*WELL)
    master = {cell.cell_index(): re.sub(r"\$\d+$", "", cell.name) for cell in layout.each_cell()}
    print(f"read {arguments.gds}, top cell {top.name}, {time.time() - start:.0f} s", flush=True)

    # Count the placed taps at every level of the hierarchy
    placed = collections.Counter()
    for cell in layout.each_cell():
        for instance in cell.each_inst():
            if master[instance.cell_index] in taps:
                placed[(cell.name, master[instance.cell_index])] += instance.size()
    for (holder, name), count in sorted(placed.items()):
        print(f"  {count:6d} {name} in {holder}", flush=True)
    if not placed:
        fail("the layout holds no tap cell")

    # Find the outlines of the hardened blocks, west to east
    outlines = sorted((instance.dbbox() for instance in top.each_inst() if master[instance.cell_index] == arguments.block), key=lambda box: box.left)
    print(f"{len(outlines)} copies of {arguments.block} in {top.name}", flush=True)

    def where(box):
        inside = [index for index, outline in enumerate(outlines) if outline.contains(box.center())]
        return f"{arguments.block} {inside[0]}" if inside else top.name

    # Merge every n-well and collect the wells of taps and of logic cells
    def wells_of(names):
        shapes = top.begin_shapes_rec(well)
        shapes.unselect_all_cells()
        shapes.select_cells([index for index, name in master.items() if name in names])
        region = db.Region()
        region.insert(shapes)
        return region

    every = db.Region(top.begin_shapes_rec(well))
    every.merge()
    tap_wells = wells_of(taps)
    logic_wells = wells_of(logic)
    print(f"{every.count()} n-wells, {tap_wells.count()} tap wells, {logic_wells.count()} logic wells, {time.time() - start:.0f} s", flush=True)
    if not logic_wells.count():
        fail("no logic cell has an n-well on layer 1/0")

    # Find the n-wells of logic that hold no tap
    biased = every.interacting(logic_wells)
    untied = biased.not_interacting(tap_wells)
    totals, misses = collections.Counter(), collections.defaultdict(list)
    for polygon in biased.each():
        totals[where(polygon.bbox().to_dtype(layout.dbu))] += 1
    for polygon in untied.each():
        box = polygon.bbox().to_dtype(layout.dbu)
        misses[where(box)].append(f"{box.center().x:.3f},{box.center().y:.3f}")
    for region in sorted(totals):
        shown = ", ".join(misses[region][:3])
        print(f"  {region:12s} {totals[region]:6d} n-wells of logic, {len(misses[region]):5d} with no tap {shown}", flush=True)

    # Judge the layout
    count = untied.count()
    print(f"{count} n-wells of logic reach no tap, {time.time() - start:.0f} s", flush=True)
    if count:
        fail(f"{count} n-wells of logic reach no tap")
    print("WELL TAPS PASS", flush=True)


if __name__ == "__main__":
    main()
