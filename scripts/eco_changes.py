#!/usr/bin/env python3
"""Functional ECO changes between two synthesized netlists"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")
END = re.compile(r"^\s*\);\s*$")
TIE_CELLS = {"sg13g2_tiehi": ("L_HI", "1"), "sg13g2_tielo": ("L_LO", "0")}
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def read_netlist(path):
    """Return {instance: (cell, {pin: net})} of a flat Yosys netlist"""
    instances = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = INSTANCE.match(line)
                if match:
                    current = (match.group(2).strip(), match.group(1), {})
                continue
            match = PIN.match(line)
            if match:
                current[2][match.group(1)] = match.group(2).strip()
            elif END.match(line):
                name, cell, pins = current
                instances[name] = (cell, pins)
                current = None
    if not instances:
        sys.exit(f"eco-changes: FAIL no cell instances read from {path}")
    return instances


def register_key(name, cell, pins):
    """Registers pair up by the net on Q, since Yosys names them by their reset"""
    if "Q" in pins and ("CLK" in pins or "GATE" in pins):
        return "register " + pins["Q"]
    return name


def constant_nets(instances):
    nets = {}
    for cell, pins in instances.values():
        if cell in TIE_CELLS:
            pin, value = TIE_CELLS[cell]
            nets[pins[pin]] = value
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", help="netlist that the routed database was built from")
    parser.add_argument("patched", help="netlist of the patched RTL")
    parser.add_argument("--out", required=True, help="change list for the ECO script")
    args = parser.parse_args()

    # Pair the instances of both netlists
    print(f"eco-changes: reading {args.release}")
    release = read_netlist(args.release)
    print(f"eco-changes: reading {args.patched}")
    patched = read_netlist(args.patched)
    release_keys = {register_key(name, *entry): name for name, entry in release.items()}
    patched_keys = {register_key(name, *entry): name for name, entry in patched.items()}
    problems = []
    for key in sorted(set(release_keys) ^ set(patched_keys)):
        side = "release" if key in release_keys else "patched"
        problems.append(f"{key} is only in the {side} netlist")

    # Keep only changes that tie a pin to a constant
    # Any other change would need logic copied into the database, which this
    # ECO does not do, so it stops there.
    constants = constant_nets(patched)
    changes = []
    for key in sorted(set(release_keys) & set(patched_keys)):
        old_name, new_name = release_keys[key], patched_keys[key]
        old_cell, old_pins = release[old_name]
        new_cell, new_pins = patched[new_name]
        if old_cell != new_cell:
            problems.append(f"{old_name} changes from {old_cell} to {new_cell}")
            continue
        for pin in sorted(set(old_pins) | set(new_pins)):
            old_net, new_net = old_pins.get(pin), new_pins.get(pin)
            if old_net == new_net:
                continue
            if new_net in constants and old_net not in constants:
                changes.append((old_name.lstrip("\\"), pin, constants[new_net], old_net))
            else:
                problems.append(f"{old_name}/{pin} moves from {old_net} to {new_net}")
    for problem in problems[:20]:
        print(f"eco-changes: {problem}")
    if problems:
        sys.exit(f"eco-changes: FAIL {len(problems)} differences that are not pins tied to a constant")
    if not changes:
        sys.exit("eco-changes: FAIL the netlists do not differ")

    # Write one line a pin
    with open(args.out, "w") as handle:
        for name, pin, value, old_net in changes:
            handle.write(f"{name} {pin} {value} {old_net}\n")
    pins = {}
    for name, pin, value, old_net in changes:
        pins[(pin, value, old_net)] = pins.get((pin, value, old_net), 0) + 1
    for (pin, value, old_net), count in sorted(pins.items()):
        print(f"eco-changes: {count} {pin} pins move from {old_net} to logic {value}")
    print(f"eco-changes: PASS {len(changes)} pins tied to a constant, written to {args.out}")


if __name__ == "__main__":
    main()
