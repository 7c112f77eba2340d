#!/usr/bin/env python3
# Simulation models of the kit's cells
import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile

FLAVOURS = ["RVT", "LVT", "SLVT"]
GROUPS = [
    ("AO", "211120", ".lib.gz"),
    ("INVBUF", "220122", ".lib.gz"),
    ("OA", "211120", ".lib.gz"),
    ("SIMPLE", "211120", ".lib.gz"),
    ("SEQ", "220123", ".lib"),
]

# Yosys leaves out cells described by a state table, so the clock gates get this model.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_q;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_q = ENA | SE;
  assign GCLK = CLK & enable_q;
endmodule
"""


def liberty_files(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    files = []
    for flavour in FLAVOURS:
        for group, stamp, suffix in GROUPS:
            path = os.path.join(folder, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_{stamp}{suffix}")
            if not os.path.isfile(path):
                sys.exit(f"cell_models: missing Liberty file {path}")
            files.append(path)
    return files


def physical_cells(platform):
    """Cells that have no signal pin in the kit's LEF, such as taps, fillers and decaps."""
    names = []
    for flavour in ("R", "L", "SL"):
        path = os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        if not os.path.isfile(path):
            sys.exit(f"cell_models: missing LEF file {path}")
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\w+)(.*?)^END \1", text, re.M | re.S):
            pins = re.findall(r"^\s*PIN (\w+)(.*?)^\s*END \1", match.group(2), re.M | re.S)
            if all(re.search(r"USE (POWER|GROUND)", body) for _, body in pins):
                names.append(match.group(1))
    return names


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--platform", default=os.path.join(flow_home, "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    files = liberty_files(args.platform)
    print(f"cell_models: {len(files)} Liberty files from {args.platform}", flush=True)

    # Translate the functions and flip-flops with Yosys
    out_dir = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(out_dir, exist_ok=True)
    with tempfile.NamedTemporaryFile("w", suffix=".v", dir=out_dir, delete=False) as handle:
        logic_file = handle.name
    commands = [f"read_liberty -ignore_miss_func -ignore_miss_data_latch {path}" for path in files]
    commands += ["opt_clean", f"write_verilog -noattr {logic_file}"]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit("cell_models: yosys failed")
    with open(logic_file) as handle:
        logic = handle.read()
    os.remove(logic_file)
    translated = set(re.findall(r"^module (\w+)\(", logic, re.M))

    # Add the clock gates
    gates = []
    for path in files:
        if "_SEQ_" in path:
            gates += re.findall(r"cell \((ICG\w+)\)", read_text(path))
    gates = sorted(set(gates) - translated)

    # Add empty modules for the cells without function
    physical = sorted(set(physical_cells(args.platform)) - translated - set(gates))
    with open(args.out, "w") as handle:
        handle.write(logic)
        for name in gates:
            handle.write(CLOCK_GATE.format(name=name))
        for name in physical:
            handle.write(f"module {name} ();\nendmodule\n")
    print(f"cell_models: {len(translated)} cells from Liberty, {len(gates)} clock gates and {len(physical)} "
          f"cells without function written to {args.out}", flush=True)


if __name__ == "__main__":
    main()
