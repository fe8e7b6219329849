#!/usr/bin/env python3
# Register bits by clock and clock gate

import argparse
import collections
import json
import os
import pathlib
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl", help="folder of the RTL files named in design.json")
parser.add_argument("--work", default="build/clock_gate_bits")
arguments = parser.parse_args()

# Elaborate the RTL with the kit's cells and macro as black boxes
kit = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref"
libraries = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
             kit / "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"]
for library in libraries:
    if not library.is_file():
        sys.exit(f"clock_gate_bits: missing {library}")
design = json.load(open(root / "design.json"))
sources = [str(root / arguments.rtl / pathlib.Path(name).name) for name in design["files"]]
work = root / arguments.work
work.mkdir(parents=True, exist_ok=True)
netlist = work / "elaborated.json"
commands = [f"read_liberty -lib {library}" for library in libraries]
commands += [f"read_slang --top {design['top']} {' '.join(sources)}", f"hierarchy -top {design['top']}",
             "proc", "flatten", "opt_clean", f"write_json {netlist}"]
print(f"clock_gate_bits: elaborating {len(sources)} files from {arguments.rtl}/")
result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
if result.returncode != 0:
    sys.exit(f"clock_gate_bits: yosys failed\n{result.stdout}{result.stderr}")
top = json.load(open(netlist))["modules"][design["top"]]

# Name every net bit, preferring names of the cell's own hierarchy
names = collections.defaultdict(list)
for name, net in top["netnames"].items():
    for bit in net["bits"]:
        names[bit].append(name)


def net_name(bit, scope=""):
    candidates = sorted(names.get(bit, [str(bit)]), key=lambda name: (not name.startswith(scope), len(name)))
    return candidates[0]


# Find the clock gates
gates = {}
for name, cell in top["cells"].items():
    if cell["type"] == "sg13g2_slgcp_1":
        instance = name.rsplit(".u_cell", 1)[0]
        scope = instance.rsplit(".", 1)[0] + "." if "." in instance else ""
        gates[cell["connections"]["GCLK"][0]] = (instance, net_name(cell["connections"]["GATE"][0], scope))

# Count register bits by clock net and by unit
by_clock = collections.Counter()
by_unit = collections.Counter()
for name, cell in top["cells"].items():
    if "dff" not in cell["type"]:
        continue
    width = int(cell["parameters"]["WIDTH"], 2)
    clock = cell["connections"]["CLK"][0]
    register = name.replace("$driver$", "")
    unit = register.split(".")[0] if "." in register else "top"
    by_clock[clock] += width
    by_unit[(clock, unit)] += width

# Report free-running clocks, then every gate
print(f"{'clock or gate':<48} {'enable':<40} {'bits':>6}")
for clock, bits in sorted(by_clock.items(), key=lambda item: -item[1]):
    if clock not in gates:
        print(f"{net_name(clock):<48} {'(free-running)':<40} {bits:>6}")
        for (unit_clock, unit), unit_bits in sorted(by_unit.items(), key=lambda item: -item[1]):
            if unit_clock == clock:
                print(f"  {unit:<46} {'':<40} {unit_bits:>6}")
gated = 0
for clock, (instance, enable) in sorted(gates.items(), key=lambda item: item[1][0]):
    gated += by_clock[clock]
    print(f"{instance:<48} {enable:<40} {by_clock[clock]:>6}")
print(f"clock_gate_bits: {len(gates)} gates, {gated} gated bits, "
      f"{sum(by_clock.values()) - gated} bits on free-running clocks")
