#!/usr/bin/env python3
# Power by group, unit and clock region

import csv
import json
import os
import re
import sys
from collections import Counter, defaultdict

UNITS = ["u_aligner", "u_correlator", "u_peak_search", "u_combiner", "u_buffer_a", "u_buffer_b",
         "u_rotator", "u_sequencer", "u_capture_a", "u_capture_b", "u_bank_control", "u_ahb_regs",
         "u_event_fifo"]
TOP = "top level"
SHARED = "shared"
CLOCK_PORTS = ["clk_core", "clk_smp", "hclk"]
GATE_CELL = "sg13g2_slgcp_1"
TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
HOLD_CELL = re.compile(r"sg13g2_dlygate4sd\d_\d+$")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_ANTENNACELL"}
TOLERANCE_MW = 0.01
COMPONENTS = ["internal", "switching", "leakage", "total"]

# The logic cones are followed by recursion, deeper than Python's default limit
sys.setrecursionlimit(20000)


def fail(message):
    print(f"power_groups: FAIL {message}")
    sys.exit(1)


def say(message):
    print(f"power_groups: {message}", flush=True)


def unit_of(name):
    head = name.split(".")[0]
    return head if head in UNITS else TOP


# Top-level sinks (scan lockup latches, synchronizers) leave a cell with the
# one unit that it also reaches, so that a lockup latch on a unit's leaf does
# not turn that leaf into a shared one.
def owner(units):
    named = units - {TOP}
    if len(named) > 1:
        return SHARED
    return named.pop() if named else TOP


def read_power(path):
    power = {}
    with open(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} does not begin with sign-off's header")
        for number, row in enumerate(rows, 2):
            try:
                power[row[0]] = [float(value) * 1e3 for value in row[2:6]]
            except (IndexError, ValueError):
                fail(f"{path}:{number}: can't read {row}")
    return power


def read_connectivity(path):
    instances = {}
    outputs = defaultdict(list)
    loads = defaultdict(list)
    ports = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "inst":
                instances[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "pin" and fields[3] == "out":
                outputs[fields[1]].append(fields[4])
            elif fields[0] == "pin":
                loads[fields[4]].append((fields[1], fields[2]))
            elif fields[0] == "port":
                ports[fields[1]] = (fields[2], fields[3])
    return instances, outputs, loads, ports


def add(total, values):
    for index, value in enumerate(values):
        total[index] += value


def mw(value):
    return f"{value:.4f}"


def write_table(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)
    say(f"wrote {path}")


def main():
    if len(sys.argv) != 3:
        fail("usage: power_groups.py SIGNOFF_RUN OUTPUT")
    run, output = sys.argv[1:]
    paths = {
        "report": os.path.join(run, "report.json"),
        "power": os.path.join(run, "power", "instances.tsv"),
        "connectivity": os.path.join(output, "connectivity.tsv"),
    }
    for path in paths.values():
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Read sign-off's figures and instance power
    with open(paths["report"]) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{paths['report']} has no power_mw")
    power = read_power(paths["power"])
    instances, outputs, loads, ports = read_connectivity(paths["connectivity"])
    say(f"{len(power)} instances in {paths['power']}, {len(instances)} in the layout")

    # Check that both lists hold the same instances
    unpowered = [name for name in instances if name not in power]
    unplaced = [name for name in power if name not in instances]
    if unpowered or unplaced:
        table_mw = sum(values[3] for values in power.values())
        say(f"the table adds up to {table_mw:.4f} mW, sign-off's power_mw is {figures['power_mw']:.4f} mW")
        if unplaced:
            say(f"{len(unplaced)} instances with power are not in the layout (first {unplaced[0]})")
        if unpowered:
            fail(f"{len(unpowered)} instances of the layout have no power in {paths['power']} (first {unpowered[0]})")
        fail(f"{paths['power']} is not from this layout")

    # Trace each clock from its port through buffers, inverters and gates
    regions = {}
    tree_cells = {}
    drives = defaultdict(list)
    parent_of = {}
    sink_pins = Counter()

    def trace(net, region, parent):
        for name, pin in loads.get(net, []):
            master, kind = instances[name]
            drives[parent].append(name)
            parent_of[name] = parent
            if master == GATE_CELL and pin == "CLK":
                regions[name] = {"clock": regions[region]["clock"], "gate": name,
                                 "tree": [], "registers": [], "macros": []}
                for gated in outputs.get(name, []):
                    trace(gated, name, name)
            elif TREE_CELL.match(master):
                tree_cells[name] = region
                regions[region]["tree"].append(name)
                for buffered in outputs.get(name, []):
                    trace(buffered, region, name)
            elif kind == "BLOCK":
                regions[region]["macros"].append(name)
                sink_pins[pin] += 1
            else:
                regions[region]["registers"].append(name)
                sink_pins[pin] += 1

    for port in CLOCK_PORTS:
        if port not in ports:
            fail(f"no clock port {port} in the layout")
        regions[port] = {"clock": port, "gate": "", "tree": [], "registers": [], "macros": []}
        trace(ports[port][1], port, port)
    gates = [name for name in regions if regions[name]["gate"]]
    registers = {name for region in regions.values() for name in region["registers"]}
    macros = {name for name, (master, kind) in instances.items() if kind == "BLOCK"}
    say(f"traced {len(CLOCK_PORTS)} clocks: {len(gates)} gates, {len(tree_cells)} tree cells, "
        f"{len(registers)} registers, {len(macros)} macros; sink pins "
        + ", ".join(f"{pin} {count}" for pin, count in sink_pins.most_common()))
    if len(gates) != sum(master == GATE_CELL for master, kind in instances.values()):
        fail("a clock gate is not reached from a clock port")

    # Level of each tree cell
    def level_of(name):
        if not outputs.get(name):
            return "dummy load"
        if any(load in registers or load in macros for load in drives[name]):
            return "leaf"
        return "trunk"

    # Units of the registers and macros behind each tree cell and gate
    clocked = {}

    def clocked_units(name):
        if name not in clocked:
            units = set()
            for load in drives[name]:
                if load in registers or load in macros:
                    units.add(unit_of(load))
                elif outputs.get(load):
                    units |= clocked_units(load)
            clocked[name] = units
        return clocked[name]

    # Units reached by each logic cell, through logic, up to registers, macros, gates and ports
    output_ports = defaultdict(list)
    for port, (direction, net) in ports.items():
        if direction == "output":
            output_ports[net].append(port)
    reached = {}

    def reached_units(name):
        if name not in reached:
            reached[name] = set()
            units = set()
            for net in outputs.get(name, []):
                if output_ports.get(net):
                    units.add(TOP)
                for load, pin in loads.get(net, []):
                    if load in registers or load in macros or load in regions:
                        units.add(unit_of(load))
                    elif load not in tree_cells:
                        units |= reached_units(load)
            reached[name] = units
        return reached[name]

    # Sort every instance into its group and unit
    group_power = defaultdict(lambda: [0.0] * 4)
    group_count = Counter()
    unit_power = defaultdict(lambda: defaultdict(lambda: [0.0] * 4))
    unit_count = defaultdict(Counter)
    idle = {name for name in registers if power[name][1] == 0.0}
    for name, (master, kind) in instances.items():
        values = power[name]
        if name in regions:
            group, units = "clock gates", clocked_units(name)
        elif name in tree_cells:
            # A dummy load counts with the cells that share its net
            group, units = "clock tree", clocked_units(name if outputs.get(name) else parent_of[name])
        elif name in registers:
            group, units = "registers", {unit_of(name)}
        elif kind == "BLOCK":
            group, units = "macros", {unit_of(name)}
        elif kind in PHYSICAL_TYPES:
            group, units = "fill and antenna", {TOP}
        else:
            group = "hold cells" if HOLD_CELL.match(master) else "logic"
            units = {unit_of(name)} if unit_of(name) != TOP else reached_units(name)
        unit = owner(units)
        add(group_power[group], values)
        group_count[group] += 1
        add(unit_power[unit][group], values)
        unit_count[unit][group] += 1
        if name in idle:
            add(unit_power[unit]["idle registers"], values)
            unit_count[unit]["idle registers"] += 1

    # Check the groups against sign-off's total
    group_names = ["clock tree", "clock gates", "registers", "logic", "hold cells", "macros",
                   "fill and antenna"]
    total = [0.0] * 4
    for group in group_names:
        add(total, group_power[group])
    difference = total[3] - figures["power_mw"]
    say(f"total {total[3]:.4f} mW, sign-off's power_mw {figures['power_mw']:.4f} mW, difference {difference:+.4f} mW")
    if abs(difference) > TOLERANCE_MW:
        fail(f"the groups add up to {total[3]:.4f} mW, not to sign-off's {figures['power_mw']:.4f} mW")

    # Groups
    rows = [[group, group_count[group]] + [mw(value) for value in group_power[group]] for group in group_names]
    rows.append(["total", sum(group_count.values())] + [mw(value) for value in total])
    write_table(os.path.join(output, "power_groups.csv"),
                ["group", "cells"] + [f"{component}_mw" for component in COMPONENTS], rows)
    say(f"{'group':<18} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>6}")
    for row in rows:
        share = 100.0 * float(row[5]) / total[3]
        say(f"{row[0]:<18} {row[1]:>7} {float(row[2]):>9.3f} {float(row[3]):>9.3f} "
            f"{float(row[4]):>8.4f} {float(row[5]):>9.3f} {share:>5.1f}%")

    # Compare with sign-off's own split, whose clock group is every cell with a clocked output
    clock_network = group_power["clock tree"][3] + group_power["clock gates"][3]
    logic = group_power["logic"][3] + group_power["hold cells"][3] + group_power["fill and antenna"][3]
    for label, value, key in [("clock network", clock_network, "clock_power_mw"),
                              ("registers", group_power["registers"][3], "sequential_power_mw"),
                              ("logic and hold cells", logic, "combinational_power_mw"),
                              ("macros", group_power["macros"][3], "macro_power_mw")]:
        if key in figures:
            say(f"{label} {value:.3f} mW, sign-off's {key} {figures[key]:.3f} mW")

    # Units
    unit_columns = ["registers", "idle registers", "logic", "hold cells", "clock tree", "clock gates", "macros"]
    rows = []
    for unit in UNITS + [TOP, SHARED]:
        cells = unit_count[unit]
        values = unit_power[unit]
        row = [unit]
        for group in unit_columns:
            row += [cells[group], mw(values[group][3])]
        row.append(mw(sum(values[group][3] for group in group_names)))
        rows.append(row)
    header = ["unit"]
    for group in unit_columns:
        name = group.replace(" ", "_")
        header += [f"{name}_cells", f"{name}_mw"]
    write_table(os.path.join(output, "power_units.csv"), header + ["total_mw"], rows)
    say("units by power: " + ", ".join(f"{row[0]} {float(row[-1]):.2f}"
                                        for row in sorted(rows, key=lambda row: -float(row[-1]))[:6]) + " mW")

    # Clock regions behind each port and gate
    rows = []
    for name, region in regions.items():
        tree = [0.0] * 4
        for cell in region["tree"]:
            add(tree, power[cell])
        flops = sum(power[cell][3] for cell in region["registers"])
        idle_flops = [cell for cell in region["registers"] if cell in idle]
        idle_power = sum(power[cell][3] for cell in idle_flops)
        leaves = [cell for cell in region["tree"] if level_of(cell) == "leaf"]
        masters = Counter(instances[cell][0] for cell in region["tree"])
        leaf_masters = Counter(instances[cell][0] for cell in leaves)
        rows.append([name, region["clock"], "gated" if region["gate"] else "free-running",
                     mw(power[name][3]) if region["gate"] else "",
                     len(region["tree"]), len(leaves), mw(tree[3]), len(region["registers"]), mw(flops),
                     len(idle_flops), mw(idle_power), len(region["macros"]),
                     " ".join(f"{master}:{count}" for master, count in sorted(masters.items())),
                     " ".join(f"{master}:{count}" for master, count in sorted(leaf_masters.items()))])
    write_table(os.path.join(output, "power_clock_regions.csv"),
                ["region", "clock", "kind", "gate_mw", "tree_cells", "leaf_cells", "tree_mw",
                 "register_sinks", "register_mw", "idle_registers", "idle_register_mw", "macro_sinks",
                 "tree_masters", "leaf_masters"], rows)
    for row in rows:
        say(f"region {row[0]} ({row[1]}, {row[2]}): {row[4]} tree cells {float(row[6]):.3f} mW, "
            f"{row[7]} registers {float(row[8]):.3f} mW ({row[9]} idle {float(row[10]):.3f} mW), {row[11]} macros")

    # Whole tree by master and level
    tree_power = defaultdict(lambda: [0, 0.0])
    for cell in tree_cells:
        key = (instances[cell][0], level_of(cell))
        tree_power[key][0] += 1
        tree_power[key][1] += power[cell][3]
    rows = [[master, level, count, mw(value)] for (master, level), (count, value) in sorted(tree_power.items())]
    write_table(os.path.join(output, "power_clock_tree.csv"), ["master", "level", "cells", "total_mw"], rows)
    for level in ["leaf", "trunk", "dummy load"]:
        shown = [row for row in rows if row[1] == level]
        say(f"tree {level}: {sum(row[2] for row in shown)} cells, {sum(float(row[3]) for row in shown):.3f} mW; "
            + ", ".join(f"{row[0]} {row[2]}" for row in sorted(shown, key=lambda row: -row[2])))
    leaves = [cell for cell in tree_cells if level_of(cell) == "leaf"]
    fanout = sum(load in registers or load in macros for cell in leaves for load in drives[cell])
    say(f"tree leaves drive {fanout} registers and macro pins, {fanout / len(leaves):.1f} a leaf")
    say(f"PASS the groups add up to sign-off's power within {TOLERANCE_MW} mW")


if __name__ == "__main__":
    main()
