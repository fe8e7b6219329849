#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys

REPEATER = re.compile(r"^sg13g2_(buf|clkbuf|dlygate)")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)")
FLOP = re.compile(r"^sg13g2_sdfrbpq_\d+$")
LATCH = re.compile(r"^sg13g2_dllrq_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)")
INSTANCE_LINE = re.compile(r"^(\s*(?:sg13g2_|RM_)\w+\s+)(\\\S+ |\S+)(?=\s*\()")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(model_files):
    outputs = {}
    module = None
    for path in model_files:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                    outputs.setdefault(module, set())
                    continue
                match = re.match(r"\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)", line)
                if match and module:
                    outputs[module].add(match.group(1))
    return outputs


def read_netlist(path, outputs):
    with open(path) as handle:
        text = handle.read()
    body = text.split(");", 1)[1]
    cells = {}
    drivers = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "module", "assign"):
            continue
        cell, name, pins = match.group(1), plain(match.group(2)), match.group(3)
        connections = {pin: plain(net) for pin, net in PIN.findall(pins)}
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in outputs.get(cell, ()):
                drivers[net] = name
    return cells, drivers


def write_simulation_netlist(source, target):
    """Copy the netlist, renaming instances that share a name with a net."""
    with open(source) as handle:
        lines = handle.readlines()
    nets = set()
    for line in lines:
        match = DECLARATION.match(line)
        if match:
            nets.add(plain(match.group(1)))
    renamed = 0
    with open(target, "w") as handle:
        for line in lines:
            match = INSTANCE_LINE.match(line)
            if match and plain(match.group(2)) in nets:
                name = match.group(2)
                suffix = " " if name.startswith("\\") else ""
                line = match.group(1) + name.rstrip() + "_cell" + suffix + line[match.end(2):]
                renamed += 1
            handle.write(line)
    return renamed


def trace(chain, cells, drivers):
    """Walk from scan_out back to scan_in, returning elements and a problem."""
    net = f"scan_out[{chain}]"
    start = f"scan_in[{chain}]"
    elements = []
    inversions = 0
    seen = set()
    while net != start:
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return elements, inversions, f"starts at {net}"
        name = drivers.get(net)
        if name is None:
            return elements, inversions, f"net {net} has no driver"
        if name in seen:
            return elements, inversions, f"loop at {name}"
        seen.add(name)
        cell, connections = cells[name]
        if FLOP.match(cell):
            elements.append(("flop", name))
            net = connections.get("SCD", "")
        elif LATCH.match(cell):
            elements.append(("latch", name))
            net = connections.get("D", "")
        elif REPEATER.match(cell):
            net = connections.get("A", "")
        elif INVERTER.match(cell):
            inversions += 1
            net = connections.get("A", "")
        else:
            return elements, inversions, f"stops at {cell} {name}"
    elements.reverse()
    return elements, inversions, None


def read_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 3:
                continue
            chains.setdefault(int(fields[0]), []).append((fields[1], fields[2].replace("\\", "")))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--simulation-netlist", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.models)
    cells, drivers = read_netlist(args.netlist, outputs)
    report = read_report(args.report)
    flop_total = sum(1 for cell, _ in cells.values() if FLOP.match(cell))
    print(f"netlist: {len(cells)} cells, {flop_total} scan flops")

    # Every cell needs a model
    problems = []
    unmodelled = sorted({cell for cell, _ in cells.values()} - set(outputs))
    if unmodelled:
        problems.append("no model for " + " ".join(unmodelled))

    # Compare each traced chain with the report
    chained = 0
    lengths = []
    print("chain  report flops/latches  netlist flops/latches  inversions")
    for chain in range(args.chains):
        elements, inversions, problem = trace(chain, cells, drivers)
        listed = report.get(chain, [])
        report_flops = sum(1 for kind, _ in listed if kind == "flop")
        report_latches = len(listed) - report_flops
        flops = sum(1 for kind, _ in elements if kind == "flop")
        latches = len(elements) - flops
        chained += flops
        print(f"{chain:5d}  {report_flops:6d} {report_latches:8d}  {flops:13d} {latches:8d}  {inversions:10d}")
        if problem:
            problems.append(f"chain {chain} {problem}")
        elif elements != listed:
            index = next((i for i, pair in enumerate(zip(elements, listed)) if pair[0] != pair[1]),
                         min(len(elements), len(listed)))
            got = elements[index][1] if index < len(elements) else "end of chain"
            want = listed[index][1] if index < len(listed) else "end of chain"
            problems.append(f"chain {chain} differs from the report at element {index} ({got}, report {want})")
        if inversions % 2:
            problems.append(f"chain {chain} inverts")
        lengths.append(report_flops)

    # Every scan flop must sit on a chain
    if chained != flop_total:
        problems.append(f"{flop_total - chained} scan flops are on no chain")

    # Hand the report lengths to the testbench
    with open(args.plusargs, "w") as handle:
        for chain, length in enumerate(lengths):
            handle.write(f"+length{chain}={length}\n")

    # Verilator refuses an instance named like a net
    renamed = write_simulation_netlist(args.netlist, args.simulation_netlist)
    print(f"simulation netlist: {renamed} instances renamed")

    for problem in problems:
        print(f"mismatch: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
