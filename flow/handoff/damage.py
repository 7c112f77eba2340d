#!/usr/bin/env python3
# Damaged hand-off views for the read-back's bad-input run

import os
import re
import sys

# With a third argument, partition-spef, only the partition SPEF is damaged: it loses the net of one
# input port that has loads inside the partition, so that the loads across that boundary are unannotated
source, target = sys.argv[1], sys.argv[2]
what = sys.argv[3] if len(sys.argv) > 3 else "views"
if what not in ("views", "partition-spef"):
    sys.exit(f"damage: unknown damage {what}")

# Find the end of the group that opens at an index, by its braces
def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("damage: unbalanced braces")


# Drop the first net of a SPEF whose block the test accepts; give the SPEF's text, the net's block and name
def drop_net(name, accept, missing):
    with open(os.path.join(source, name)) as stream:
        text = stream.read()
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text[:text.find("*PORTS")], re.MULTILINE))
    for block in re.finditer(r"^\*D_NET \*(\d+) .*?^\*END\n", text, re.MULTILINE | re.DOTALL):
        if accept(block.group(0)):
            return text, block, names.get(block.group(1), block.group(1))
    sys.exit(f"damage: {missing}")


# Drop the first net of the partition SPEF that joins an input port to a load
if what == "partition-spef":
    text, dropped, net = drop_net(
        "det_part.spef",
        lambda block: re.search(r"^\*P \S+ I", block, re.MULTILINE) and re.search(r"^\*I \S+ I", block, re.MULTILINE),
        "no net from an input port to a load in the partition SPEF")
    port = re.search(r"^\*P (\S+) I", dropped.group(0), re.MULTILINE).group(1)
    with open(os.path.join(target, "det_part.spef"), "w") as stream:
        stream.write(text[:dropped.start()] + text[dropped.end():])
    print(f"damage: det_part.spef without net {net} of input port {port}")
    sys.exit(0)


# Drop the first net of the top SPEF that has a driver and a load
def driven_and_loaded(block):
    connections = re.findall(r"^\*[IP] \S+ ([IOB])", block, re.MULTILINE)
    return "O" in connections and "I" in connections


text, dropped, net = drop_net("carpinus_det.spef", driven_and_loaded, "no net with a driver and a load in the top SPEF")
with open(os.path.join(target, "carpinus_det.spef"), "w") as stream:
    stream.write(text[:dropped.start()] + text[dropped.end():])
print(f"damage: carpinus_det.spef without net {net}")

# Misspell one input port in the functional constraints
with open(os.path.join(source, "carpinus_det_func.sdc")) as stream:
    text, count = re.subn(r"\[get_ports \{ahb_hsel\}\]", "[get_ports {ahb_hsel_n}]", stream.read())
if not count:
    sys.exit("damage: carpinus_det_func.sdc never names ahb_hsel")
with open(os.path.join(target, "carpinus_det_func.sdc"), "w") as stream:
    stream.write(text)
print(f"damage: carpinus_det_func.sdc names ahb_hsel_n for ahb_hsel {count} times")

# Take the arcs of one output out of the slow timing model
with open(os.path.join(source, "carpinus_det_slow.lib")) as stream:
    text = stream.read()
pin = text.find('pin("llr_valid") {')
if pin < 0:
    sys.exit("damage: carpinus_det_slow.lib has no pin llr_valid")
end = group_end(text, pin)
body = text[pin:end]
arcs = 0
while (timing := body.find("timing() {")) >= 0:
    body = body[:timing] + body[group_end(body, timing):]
    arcs += 1
with open(os.path.join(target, "carpinus_det_slow.lib"), "w") as stream:
    stream.write(text[:pin] + body + text[end:])
print(f"damage: carpinus_det_slow.lib without the timing of llr_valid ({arcs} timing groups)")
