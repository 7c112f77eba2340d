#!/usr/bin/env python3
# Hold buffers and hold requirements of a routed level

import argparse
import collections
import json
import re
import statistics
import sys

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
HOLD_BUFFER = re.compile(r"(^|/)hold\d+$")
SRAM_PINS = re.compile(r"^(addr_in|wd_in|we_in|ce_in|w_mask_in)")


def fail(text):
    print(f"HOLD REPORT FAIL: {text}", flush=True)
    sys.exit(1)


def base(pin):
    """Port or pin name without its bit index."""
    return re.sub(r"\[\d+\]$", "", pin)


def load_group(load):
    """Group of one final load, written as 'instance/pin master' or 'port port'."""
    name, master = load.rsplit(" ", 1)
    pin = name.rsplit("/", 1)[-1]
    if master == "port":
        return f"output port {base(name)}"
    if master.startswith("det_part"):
        return f"partition input {base(pin)}"
    if master.startswith("fakeram"):
        return f"SRAM input {base(pin)}"
    if REGISTER.match(master):
        return "register SI" if pin == "SI" else f"register {pin}"
    place = unit(name)
    return "logic" if place == "top" else f"logic in {re.sub(r'_[0-9]+$', '_*', place)}"


def endpoint_group(endpoint, cells):
    """Group of a hold path's endpoint pin, from its name and cell."""
    pin = endpoint.rsplit("/", 1)[-1]
    cell = cells.get(endpoint, "")
    if "/" not in endpoint:
        return f"output port {base(endpoint)}"
    if cell.startswith("det_part"):
        return f"partition input {base(pin)}"
    if cell.startswith("fakeram") or SRAM_PINS.match(pin):
        return f"SRAM input {base(pin)}"
    return "register SI" if pin == "SI" else f"register {pin}"


def unit(pin):
    """First level of hierarchy of a pin, or the level itself."""
    name = pin.rsplit("/", 1)[0] if "/" in pin else ""
    if "/" in name:
        return name.split("/", 1)[0]
    return name.split(".", 1)[0] if "." in name else "top"


def start_group(path):
    """Group of a hold path's startpoint."""
    start = path["startpoint"]
    if path["port_start"]:
        return f"port {base(start)}"
    if path["start_cell"].startswith("det_part"):
        return f"{start.split('/', 1)[0][:-1]}* output {base(start.rsplit('/', 1)[-1])}"
    return f"{unit(start)} register"


def read_buffers(path):
    rows = []
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t") != ["buffer", "driver", "loads", "endpoint", "slack_ps"]:
        fail(f"{path}: not a hold buffer trace")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}:{number}: cannot read {line[:120]}")
        loads = [load for load in fields[2].split(",") if load]
        if not loads:
            fail(f"{path}:{number}: hold buffer {fields[0]} drives nothing")
        slack = None if fields[4] == "-" else float(fields[4])
        rows.append((fields[0], fields[1], loads, fields[3], slack))
    print(f"hold-report: {len(rows)} hold buffers from {path}", flush=True)
    return rows


def decompose(check, derate):
    """Terms of one hold check in ps."""
    def ps(value):
        return value * 1e12

    source_clock = check.get("source_clock_path", [])
    target_clock = check.get("target_clock_path", [])
    source = check["source_path"]
    if not target_clock:
        return None
    capture = ps(target_clock[-1]["arrival"])
    launch = ps(source_clock[-1]["arrival"]) if source_clock else None
    terms = {
        "endpoint": check["endpoint"],
        "startpoint": check["startpoint"],
        "capture_pin": target_clock[-1]["pin"],
        "capture_net": target_clock[-1].get("net", ""),
        "capture": capture,
        "hold_time": ps(check["margin"]),
        "crpr": ps(check["crpr"]),
        "required": ps(check["required_time"]),
        "arrival": ps(check["data_arrival_time"]),
        "slack": ps(check["slack"]),
        "end_cell": source[-1]["cell"],
        "start_cell": source[0]["cell"],
    }
    terms["uncertainty"] = terms["required"] - capture - terms["crpr"] - terms["hold_time"]

    # Split the data path into the start's own delay, wires, hold buffers and other cells
    wire = buffers = cells = 0.0
    hold_cells = set()
    for before, after in zip(source, source[1:]):
        delay = ps(after["arrival"] - before["arrival"])
        if after.get("instance") and after["instance"] == before.get("instance"):
            if HOLD_BUFFER.search(after["instance"]):
                buffers += delay
                hold_cells.add(after["instance"])
            else:
                cells += delay
        else:
            wire += delay
    terms.update(wire=wire, buffer_delay=buffers, cell_delay=cells, buffers=len(hold_cells))

    if launch is None:
        # A port starts the path, so its launch is the early arrival at the input delay's reference pin,
        # and no clock path is shared with the capture
        start = ps(source[0]["arrival"])
        terms.update(launch=start, launch_pin=source[0]["pin"], clock_to_q=0.0, port_start=True, same_leaf=False,
                     skew_nominal=capture / (1 + derate) - start / (1 - derate),
                     derate_own=capture - capture / (1 + derate) + start / (1 - derate) - start,
                     derate_common=0.0, clock_term=capture + terms["crpr"] - start)
        terms["need"] = terms["required"] - (start + wire + cells)
        return terms

    # Find the last clock pin that launch and capture share
    common = -1
    for index, (first, second) in enumerate(zip(source_clock, target_clock)):
        if first["pin"] != second["pin"]:
            break
        common = index
    launch_common = ps(source_clock[common]["arrival"]) if common >= 0 else 0.0
    capture_common = ps(target_clock[common]["arrival"]) if common >= 0 else 0.0
    launch_own = launch - launch_common
    capture_own = capture - capture_common
    launch_nominal = launch_own / (1 - derate)
    capture_nominal = capture_own / (1 + derate)
    terms.update(
        launch=launch,
        launch_pin=source_clock[-1]["pin"],
        launch_net=source_clock[-1].get("net", ""),
        common_pin=source_clock[common]["pin"] if common >= 0 else "",
        clock_to_q=ps(source[0]["arrival"]) - launch,
        skew_nominal=capture_nominal - launch_nominal,
        derate_own=(capture_own - capture_nominal) + (launch_nominal - launch_own),
        derate_common=capture_common - launch_common,
        same_leaf=source_clock[-1].get("net") == target_clock[-1].get("net"),
        port_start=False,
    )
    # Clock term as timed: capture later than launch, less the pessimism given back
    terms["clock_term"] = capture + terms["crpr"] - launch
    # Delay that hold buffers must add for zero slack, with the path's wires and cells kept
    terms["need"] = terms["required"] - (launch + terms["clock_to_q"] + wire + cells)
    return terms


def worst_routes(routes):
    """Routes whose buffers have a hold path."""
    return {route for route, members in routes.items() if any(path is not None for _, path in members)}


def spread(values):
    values = sorted(values)
    if not values:
        return "none"
    def at(fraction):
        return values[min(len(values) - 1, int(fraction * (len(values) - 1) + 0.5))]
    return f"{values[0]:7.1f} {at(0.1):7.1f} {statistics.median(values):7.1f} {at(0.9):7.1f} {values[-1]:7.1f}"


def report_terms(title, paths, margin):
    print(f"\n{title}: {len(paths)} paths, {sum(1 for p in paths if p['buffers'])} with hold buffers "
          f"({sum(p['buffers'] for p in paths)} buffers)")
    print(f"{'term (ps)':<46}{'min':>7} {'10%':>7} {'median':>7} {'90%':>7} {'max':>7}")
    rows = [
        ("capture clock arrival", "capture"),
        ("launch clock arrival", "launch"),
        ("capture later than launch, own branches", "skew_nominal"),
        ("5% derate on the own branches", "derate_own"),
        ("derate on the shared path", "derate_common"),
        ("common-path pessimism removal", "crpr"),
        ("clock uncertainty", "uncertainty"),
        ("hold time at the endpoint", "hold_time"),
        ("clock-to-output of the launching register", "clock_to_q"),
        ("wire", "wire"),
        ("other cells on the path", "cell_delay"),
        ("need: delay the buffers must add", "need"),
        ("hold buffers on the path", "buffers"),
        ("hold buffers' delay", "buffer_delay"),
        ("slack", "slack"),
    ]
    for label, key in rows:
        values = [p[key] for p in paths if p.get(key) is not None]
        print(f"{label:<46}{spread(values)}")
    needs = [p["need"] + margin for p in paths if p.get("need") is not None]
    print(f"{'need with the flow margin of %g ps' % margin:<46}{spread(needs)}")
    spare = sum(p["buffers"] for p in paths if p["need"] <= 0)
    spare_margin = sum(p["buffers"] for p in paths if p["need"] + margin <= 0)
    print(f"Buffers on paths that need none: {spare} without a margin, {spare_margin} with the flow margin")


def report_typical(title, paths):
    """Terms of the path with the median need among buffered paths."""
    buffered = sorted((p for p in paths if p["buffers"]), key=lambda p: p["need"])
    if not buffered:
        return
    typical = buffered[len(buffered) // 2]
    print(f"\nTypical {title}: {typical['startpoint']} to {typical['endpoint']}")
    for key in ("launch", "capture", "common_pin", "skew_nominal", "derate_own", "derate_common", "crpr",
                "uncertainty", "hold_time", "clock_to_q", "wire", "cell_delay", "need", "buffers",
                "buffer_delay", "slack"):
        value = typical.get(key)
        print(f"  {key:<16}{value:.1f}" if isinstance(value, float) else f"  {key:<16}{value}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("folders", nargs="+", help="output folders of flow/reports/hold_paths.tcl, one a mode")
    parser.add_argument("--derate", type=float, default=0.05)
    parser.add_argument("--hold-margin", type=float, default=10.0)
    parser.add_argument("--instances", help="sign-off's power/instances.tsv, for the buffers' workload power")
    args = parser.parse_args()

    # Read the workload power of each hold buffer
    power = {}
    if args.instances:
        with open(args.instances) as file:
            for line in file.read().splitlines()[1:]:
                fields = line.split("\t")
                if HOLD_BUFFER.search(fields[0]):
                    power[fields[0]] = float(fields[5]) * 1e3

    # Take each endpoint's worst path over the modes
    worst = {}
    for folder in args.folders:
        # Drop the timer's messages, which share the report's output
        with open(f"{folder}/hold_paths.json") as file:
            text = "".join(line for line in file if not line.startswith("[WARNING") and not line.startswith("[INFO"))
        try:
            checks = json.loads(text)["checks"]
        except (ValueError, KeyError) as error:
            fail(f"{folder}/hold_paths.json is not a timing report: {error}")
        print(f"hold-report: {len(checks)} hold paths from {folder}", flush=True)
        for check in checks:
            try:
                terms = decompose(check, args.derate)
            except (KeyError, IndexError, TypeError) as error:
                fail(f"{folder}/hold_paths.json: a path to {check.get('endpoint', '?')} lacks {error}")
            if terms is None:
                continue
            terms["mode"] = folder.rstrip("/").rsplit("_", 1)[-1]
            if terms["endpoint"] not in worst or terms["slack"] < worst[terms["endpoint"]]["slack"]:
                worst[terms["endpoint"]] = terms
    cells = {endpoint: terms["end_cell"] for endpoint, terms in worst.items()}

    # Take each hold buffer's worst path over the modes
    traced = {}
    for folder in args.folders:
        for name, driver, loads, endpoint, slack in read_buffers(f"{folder}/hold_buffers.tsv"):
            if name not in traced or (slack is not None and (traced[name][3] is None or slack < traced[name][3])):
                traced[name] = (driver, loads, endpoint, slack)

    # Group the hold buffers by what their chains finally drive
    groups = collections.defaultdict(list)
    for name, (driver, loads, endpoint, slack) in traced.items():
        kinds = sorted({load_group(load) for load in loads})
        if len(kinds) == 1 and kinds[0].startswith("logic"):
            ahead = endpoint_group(endpoint, cells) if endpoint != "-" else "no hold path"
            kinds = [f"{kinds[0]} ahead of {ahead}"]
        groups[" and ".join(kinds)].append((name, endpoint, slack))
    print(f"\nHold buffers of {args.level} by what their chains drive\n")
    print(f"{'final loads':<56}{'buffers':>8}{'endpoints':>10}{'worst slack through':>22}")
    for group, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        slacks = [slack for _, _, slack in members if slack is not None]
        ends = {endpoint for _, endpoint, _ in members}
        worst_text = f"{min(slacks):.1f} to {max(slacks):.1f} ps" if slacks else "none"
        print(f"{group:<56}{len(members):>8}{len(ends):>10}{worst_text:>22}")
    print(f"{'all':<56}{len(traced):>8}")

    # Group them again by the start and end of the worst hold path through each
    routes = collections.defaultdict(list)
    for name, (driver, loads, endpoint, slack) in traced.items():
        path = worst.get(endpoint)
        if path is None:
            routes["no hold path in these modes"].append((name, None))
            continue
        routes[f"{start_group(path)} to {unit(endpoint)} {endpoint_group(endpoint, cells)}"].append((name, path))
    print(f"\nHold buffers of {args.level} by the worst hold path through them (clock arrivals at the fast corner)\n")
    print(f"{'start to end':<58}{'buffers':>8}{'paths':>6}{'launch':>15}{'capture':>15}{'hold':>7}{'need':>8}{'slack':>7}"
          f"{'mW':>8}")
    for route, members in sorted(routes.items(), key=lambda item: -len(item[1])):
        paths = {id(path): path for _, path in members if path is not None}.values()
        if not paths:
            print(f"{route:<58}{len(members):>8}")
            continue
        def span(key):
            values = [path[key] for path in paths]
            return f"{min(values):.0f}-{max(values):.0f}"
        def middle(key):
            return f"{statistics.median(path[key] for path in paths):.1f}"
        milliwatts = sum(power.get(name, 0.0) for name, _ in members)
        print(f"{route:<58}{len(members):>8}{len(paths):>6}{span('launch'):>15}{span('capture'):>15}"
              f"{middle('hold_time'):>7}{middle('need'):>8}{middle('slack'):>7}{milliwatts:>8.3f}")
    print("Launch and capture are ranges in ps, hold time, need and slack medians in ps; need is the delay that")
    print("hold buffers must add for zero slack, and a port's launch is the register arrival that its input delay counts from.")
    if power:
        print(f"The buffers' workload power (mW) is sign-off's, {sum(power.values()):.3f} mW for all {len(power)}.")

    # Sum the buffers by the kind of endpoint they serve
    ends = collections.Counter()
    ends_power = collections.Counter()
    for name, (driver, loads, endpoint, slack) in traced.items():
        group = endpoint_group(endpoint, cells) if endpoint != "-" else "no hold path"
        ends[group] += 1
        ends_power[group] += power.get(name, 0.0)
    print(f"\nHold buffers of {args.level} by the endpoint of the worst hold path through them\n")
    for group, count in ends.most_common():
        print(f"{group:<44}{count:>8}{ends_power[group]:>9.3f} mW")

    # Break down the three biggest routes
    biggest = [item for item in sorted(routes.items(), key=lambda item: -len(item[1])) if item[0] in worst_routes(routes)]
    for route, members in biggest[:3]:
        paths = list({id(path): path for _, path in members if path is not None}.values())
        report_terms(f"{args.level}, {route}", paths, args.hold_margin)
        report_typical(f"path of {route}", paths)

    # Break down the hold requirement by endpoint group
    by_group = collections.defaultdict(list)
    for endpoint, terms in worst.items():
        by_group[endpoint_group(endpoint, cells)].append(terms)
    for group, paths in sorted(by_group.items(), key=lambda item: -len(item[1])):
        report_terms(f"{args.level}, {group}", paths, args.hold_margin)
        buffered = [path for path in paths if path["buffers"]]
        if buffered and len(buffered) < len(paths):
            report_terms(f"{args.level}, {group}, paths with hold buffers", buffered, args.hold_margin)

    # Compare scan paths on one leaf buffer with the rest
    scan = [p for p in by_group.get("register SI", []) if not p["port_start"]]
    if scan:
        leaf = [p["clock_term"] for p in scan if p["same_leaf"]]
        residual = statistics.median(leaf) if leaf else 0.0
        print(f"\nScan paths whose registers share a leaf clock net: {len(leaf)} of {len(scan)}, "
              f"clock term median {residual:.1f} ps")
        saved = [p["clock_term"] - residual for p in scan if not p["same_leaf"]]
        buffered = [p for p in scan if p["buffers"]]
        freed = sum(1 for p in buffered if not p["same_leaf"]
                    and p["need"] - (p["clock_term"] - residual) + args.hold_margin <= 0)
        print(f"On one leaf the other {len(saved)} paths would need less by (ps): {spread(saved)}")
        print(f"Buffered scan paths that would then need no buffer at the flow's margin: {freed} of {len(buffered)}")
        print(f"Buffered scan paths on one leaf already: {sum(1 for p in buffered if p['same_leaf'])}")

        # Count the buffered scan paths that would still need a buffer without each clock term
        def still(term):
            return sum(1 for p in buffered if p["need"] - (p[term] if term else 0.0) + args.hold_margin > 0)
        print(f"Buffered scan paths needing a buffer at the flow's margin: {still(None)} as timed, "
              f"{still('derate_own')} without the derate on the own branches, "
              f"{still('skew_nominal')} without the capture's lateness, "
              f"{sum(1 for p in buffered if p['need'] > 0)} with no margin")

    # Show one typical buffered scan path
    report_typical("buffered scan path", scan)

    print(f"HOLD REPORT DONE {args.level}")


if __name__ == "__main__":
    main()
