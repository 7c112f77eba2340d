#!/usr/bin/env python3
# Supply connectivity of a final GDS

import argparse
import collections
import os
import sys
import time

import klayout.db as db

# Metal stack and cuts, as the kit's KLayout technology maps them
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
VIAS = {"V1": (21, "M1", "M2"), "V2": (25, "M2", "M3"), "V3": (35, "M3", "M4"), "V4": (45, "M4", "M5"),
        "V5": (55, "M5", "M6"), "V6": (65, "M6", "M7"), "V7": (75, "M7", "M8"), "V8": (85, "M8", "M9")}
LABEL_DATATYPES = (2, 251)
RAILS = ("VDD", "VSS")


def fail(message):
    print(f"FAIL supply-lvs: {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Supply nets of a GDS by metal connectivity")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--domain", action="append", default=[], metavar="CELL=NET",
                        help="the supply that the cell rails under CELL must join")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--draw-short", metavar="NET,NET",
                        help="instead of checking, write a copy with a drawn short between two supplies")
    parser.add_argument("--output", help="the copy that --draw-short writes")
    return parser.parse_args()


def extract(layout, top):
    extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    metals = {}
    for name, number in METALS.items():
        metals[name] = extractor.make_layer(layout.layer(number, 0), name)
        extractor.connect(metals[name])
        for datatype in LABEL_DATATYPES:
            texts = extractor.make_text_layer(layout.layer(number, datatype), f"{name}_{datatype}")
            extractor.connect(metals[name], texts)
    for name, (number, below, above) in VIAS.items():
        cut = extractor.make_layer(layout.layer(number, 0), name)
        extractor.connect(cut)
        extractor.connect(metals[below], cut)
        extractor.connect(cut, metals[above])
    extractor.extract_netlist()
    return extractor, metals


# Count the instances of every cell under each domain, from the layout's own hierarchy
def flat_counts(layout, top, domains):
    counts = collections.Counter()
    pending = [(top.cell_index(), top.name, 1)]
    while pending:
        index, owner, count = pending.pop()
        counts[(index, owner)] += count
        children = collections.Counter()
        for instance in layout.cell(index).each_inst():
            children[instance.cell_index] += instance.cell_inst.size()
        for child, number in children.items():
            name = layout.cell(child).name
            pending.append((child, name if name in domains else owner, count * number))
    return counts


# Collect the supply labels and cell rails that reach each net, bottom-up through the netlist.
# A net with no pin goes no higher, so it is complete and judged as it stands.
class Summary:

    def __init__(self, domains, supplies):
        self.domains = domains
        self.supplies = supplies
        self.memo = {}
        self.complete = []

    def nets(self, circuit, owner):
        key = (circuit.name, owner)
        if key in self.memo:
            return self.memo[key]
        leaf = not any(True for _ in circuit.each_subcircuit())
        found = {}
        for net in circuit.each_net():
            tags = collections.Counter()
            if leaf and net.name in RAILS:
                tags[("rail", owner, net.name)] += 1
            elif not leaf and circuit.name in self.domains and net.name:
                for name in net.name.split(","):
                    if name in self.supplies:
                        tags[("label", name)] += 1
            for reference in net.each_subcircuit_pin():
                child = reference.subcircuit().circuit_ref()
                child_net = child.net_for_pin(reference.pin_id())
                if child_net is None:
                    continue
                child_owner = child.name if child.name in self.domains else owner
                tags.update(self.nets(child, child_owner).get(child_net.cluster_id, {}))
            if not tags:
                continue
            found[net.cluster_id] = tags
            if not leaf and net.pin_count() == 0:
                self.complete.append((circuit.name, owner, net, tags))
        self.memo[key] = found
        return found


# Join two supply nets by a cut where their shapes cross, or else by a labelled shape of the second net
def draw_short(layout, top, extractor, metals, summary, first, second, output):
    nets = {}
    for level, _, net, tags in summary.complete:
        for key in tags:
            if level == top.name and key[0] == "label":
                nets.setdefault(key[1], net)
    if first not in nets:
        fail(f"no net {first} in {top.name}")
    if second in nets:
        for cut, (number, below, above) in VIAS.items():
            for lower, upper in ((first, second), (second, first)):
                crossing = extractor.shapes_of_net(nets[lower], metals[below], True) & \
                    extractor.shapes_of_net(nets[upper], metals[above], True)
                if crossing.is_empty():
                    continue
                box = next(iter(crossing.each())).bbox()
                centre = box.center()
                half = min(box.width(), box.height(), int(0.072 / layout.dbu)) // 2
                top.shapes(layout.layer(number, 0)).insert(
                    db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
                layout.write(output)
                return f"a {cut} cut at ({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f}) um " \
                       f"where {lower} on {below} crosses {upper} on {above}"
    for name in reversed(list(METALS)):
        shapes = extractor.shapes_of_net(nets[first], metals[name], True)
        if shapes.is_empty():
            continue
        box = max((polygon.bbox() for polygon in shapes.each() if polygon.is_box()), key=lambda box: box.area(),
                  default=None)
        if box is None:
            continue
        centre = box.center()
        half = min(box.width(), box.height()) // 4
        top.shapes(layout.layer(METALS[name], 0)).insert(
            db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        top.shapes(layout.layer(METALS[name], 2)).insert(db.Text(second, db.Trans(centre)))
        layout.write(output)
        return f"a {second} shape with its label on {name} at ({centre.x * layout.dbu:.3f}, " \
               f"{centre.y * layout.dbu:.3f}) um, over {first}"
    fail(f"{first} has no shape to short")


def main():
    arguments = parse_arguments()
    domains = {}
    for entry in arguments.domain:
        cell, _, net = entry.partition("=")
        if not cell or not net:
            fail(f"domain '{entry}' is not CELL=NET")
        domains[cell] = net
    if not domains:
        fail("no --domain given")
    supplies = set(domains.values()) | {arguments.ground}
    if not os.path.isfile(arguments.gds):
        fail(f"missing GDS {arguments.gds}")

    # Read the layout
    start = time.time()
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells")
    top = tops[0]
    if top.name not in domains:
        fail(f"the top cell {top.name} has no --domain")
    present = [name for name, number in METALS.items() if layout.find_layer(number, 0) is not None]
    print(f"supply-lvs: read {arguments.gds}, top cell {top.name}, metals {' '.join(present)} "
          f"({time.time() - start:.0f} s)", flush=True)
    if "M1" not in present:
        fail("the layout has no M1, so no cell rail can be traced")

    # Extract the connectivity of M1 to M9
    start = time.time()
    extractor, metals = extract(layout, top)
    netlist = extractor.netlist()
    print(f"supply-lvs: extracted {len(list(netlist.each_circuit()))} circuits ({time.time() - start:.0f} s)", flush=True)

    # Follow labels and rails up to the nets that no higher level joins
    summary = Summary(domains, supplies)
    top_circuit = netlist.circuit_by_name(top.name)
    if top_circuit is None:
        fail(f"no circuit for {top.name}")
    summary.nets(top_circuit, top.name)

    # Write the bad input instead of checking
    if arguments.draw_short:
        first, _, second = arguments.draw_short.partition(",")
        if not arguments.output:
            fail("--draw-short needs --output")
        drawn = draw_short(layout, top, extractor, metals, summary, first, second, arguments.output)
        print(f"supply-lvs: wrote {arguments.output} with {drawn}")
        return

    # Count the rails that the layout's cells carry under each domain
    counts = flat_counts(layout, top, domains)
    expected = collections.Counter()
    empty = collections.Counter()
    leaf_rails = {}
    for circuit in netlist.each_circuit():
        if not any(True for _ in circuit.each_subcircuit()):
            leaf_rails[circuit.name] = {net.name for net in circuit.each_net() if net.name in RAILS}
    for (index, owner), count in counts.items():
        for rail in leaf_rails.get(layout.cell(index).name, ()):
            expected[(owner, rail)] += count
    for (index, owner), count in counts.items():
        cell = layout.cell(index)
        if cell.is_leaf() and cell.bbox().empty():
            empty[cell.name] += count

    # Judge every complete net that carries a supply label or a rail, once for each copy of its cell
    copies = collections.Counter()
    for (index, owner), count in counts.items():
        copies[(layout.cell(index).name, owner)] += count
    problems = []
    counted = collections.Counter()
    carriers = collections.defaultdict(list)
    print()
    print(f"{'level':<13} {'copies':>6} {'net':<22} {'labels':<16} rails in each copy")
    for level, owner, net, tags in summary.complete:
        copy_count = copies[(level, owner)]
        labels = sorted({key[1] for key in tags if key[0] == "label"})
        rails = {(key[1], key[2]): count for key, count in tags.items() if key[0] == "rail"}
        for name in labels:
            carriers[name] += [f"{level}/{net.expanded_name()}"] * copy_count
        rail_text = ", ".join(f"{count} {rail} rails of {owner} cells" for (owner, rail), count in sorted(rails.items()))
        print(f"{level:<13} {copy_count:>6} {net.expanded_name()[:22]:<22} {','.join(labels) or '-':<16} "
              f"{rail_text or '-'}")
        for key, count in rails.items():
            counted[key] += count * copy_count
        if len(labels) > 1:
            problems.append(f"net {net.expanded_name()} in {level} joins the supplies {' and '.join(labels)}")
        if not labels and rails:
            problems.append(f"net {net.expanded_name()} in {level} joins {rail_text} to no supply label")
        for (owner, rail), count in rails.items():
            wanted = arguments.ground if rail == "VSS" else domains[owner]
            if labels and set(labels) != {wanted}:
                problems.append(f"{count} {rail} rails of {owner} cells join {','.join(labels)}, not {wanted}")

    # Check that each supply is one net, and that every rail was reached
    for name in sorted(supplies):
        if len(carriers[name]) > 1:
            problems.append(f"{name} is split into {len(carriers[name])} nets: {' '.join(carriers[name][:4])}")
    print()
    print(f"{'domain':<13} {'rail':<5} {'cells':>9} {'reached':>9}")
    for (owner, rail), count in sorted(expected.items()):
        print(f"{owner:<13} {rail:<5} {count:>9} {counted[(owner, rail)]:>9}")
        if counted[(owner, rail)] != count:
            problems.append(f"{count - counted[(owner, rail)]} {rail} rails of {owner} cells reach no net above the cell")
    if not expected:
        problems.append("no cell with VDD and VSS rail labels was found")
    for owner, net in domains.items():
        if owner in {key[0] for key in expected} and not carriers[net]:
            problems.append(f"no net carries the label {net}")

    # Name the supplies that the top cell itself leaves unlabelled
    own_labels = {name for net in top_circuit.each_net() for name in (net.name or "").split(",")}
    for name in sorted(supplies - own_labels):
        if carriers[name]:
            print(f"note: {top.name} has no {name} label of its own, so that net is known only by the labels inside its cells")

    # Name the cells that have no layout, whose supply pins the GDS cannot show
    for name, count in sorted(empty.items()):
        print(f"note: {count} instances of {name} are empty in the GDS, so their supply pins are not checked")

    print()
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  and {len(problems) - 20} more")
    if problems:
        fail(f"{len(problems)} problems in {arguments.gds}")
    summary_text = ", ".join(f"{owner} rails on {domains[owner]}" for owner in sorted({key[0] for key in expected}))
    print(f"PASS supply-lvs: {summary_text}, every VSS rail on {arguments.ground}, and no supply net joins another")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped by {type(error).__name__}: {error}")
