#!/usr/bin/env python3
# Survivor miter netlists

import argparse
import fnmatch
import json
import re
import sys

FLOP_ENABLED = {
    "$dff": "$dffe",
    "$adff": "$adffe",
    "$aldff": "$aldffe",
    "$dffsr": "$dffsre",
    "$dffe": "$dffe",
    "$adffe": "$adffe",
    "$aldffe": "$aldffe",
    "$dffsre": "$dffsre",
}

ONE = "00000000000000000000000000000001"
ZERO = "00000000000000000000000000000000"


def fail(message):
    print(f"make_miter: {message}", file=sys.stderr)
    sys.exit(1)


class Netlist:
    def __init__(self, module, next_bit=None):
        self.module = module
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.nets = module["netnames"]
        self.next_bit = next_bit if next_bit is not None else 2 + self.last_bit()
        self.serial = 0

    def last_bit(self):
        return max([b for net in self.nets.values() for b in net["bits"] if isinstance(b, int)] +
                   [b for cell in self.cells.values() for bits in cell["connections"].values()
                    for b in bits if isinstance(b, int)])

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit

    def add_cell(self, kind, parameters, directions, connections):
        self.serial += 1
        name = f"$survivor${kind[1:]}${self.serial}"
        self.cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": parameters,
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }
        return name

    def gate(self, kind, a, b):
        y = self.new_bit()
        self.add_cell(kind,
                      {"A_SIGNED": ZERO, "B_SIGNED": ZERO, "A_WIDTH": ONE, "B_WIDTH": ONE, "Y_WIDTH": ONE},
                      {"A": "input", "B": "input", "Y": "output"},
                      {"A": [a], "B": [b], "Y": [y]})
        return y

    def invert(self, a):
        y = self.new_bit()
        self.add_cell("$not", {"A_SIGNED": ZERO, "A_WIDTH": ONE, "Y_WIDTH": ONE},
                      {"A": "input", "Y": "output"}, {"A": [a], "Y": [y]})
        return y

    def drivers(self):
        driven = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        driven[bit] = (name, port)
        return driven

    def net_bits(self, name):
        if name not in self.nets:
            fail(f"no net {name}")
        return [b for b in self.nets[name]["bits"] if isinstance(b, int)]

    def flops_of(self, name):
        bits = set(self.net_bits(name))
        flops = [n for n, c in self.cells.items()
                 if c["type"] in FLOP_ENABLED and bits & set(c["connections"]["Q"])]
        if not flops:
            fail(f"no register drives {name}")
        return flops


# Replace each clock gate by a load enable on the flops of its gated clock.
# The gate latches its enable while the clock is low, so an edge of the gated clock is
# exactly an edge of the clock on which enable or test_enable is high in that cycle.
def ungate(net):
    gates = {n: c for n, c in net.cells.items() if c["type"] == "bdm_clock_gate"}
    gated = {}
    for name, cell in gates.items():
        connection = cell["connections"]
        enable = net.gate("$or", connection["enable"][0], connection["test_enable"][0])
        gated[connection["gated_clk"][0]] = (connection["clk"][0], enable)
        del net.cells[name]
    if any(source in gated for source, _ in gated.values()):
        fail("a clock gate is clocked by another gate")

    converted = 0
    for name, cell in list(net.cells.items()):
        connection = cell["connections"]
        if cell["type"] in FLOP_ENABLED and connection["CLK"][0] in gated:
            source, enable = gated[connection["CLK"][0]]
            if "EN" in connection:
                own = connection["EN"][0]
                if not cell["parameters"]["EN_POLARITY"].endswith("1"):
                    own = net.invert(own)
                enable = net.gate("$and", own, enable)
            cell["type"] = FLOP_ENABLED[cell["type"]]
            cell["parameters"]["EN_POLARITY"] = ONE
            cell["port_directions"]["EN"] = "input"
            connection["EN"] = [enable]
            connection["CLK"] = [source]
            converted += 1
            continue
        for port, bits in connection.items():
            if cell["port_directions"].get(port) != "input":
                continue
            if any(b in gated for b in bits):
                if cell["type"].startswith("$"):
                    fail(f"gated clock reaches {cell['type']} {name}")
                connection[port] = [gated[b][1] if b in gated else b for b in bits]
    return len(gates), converted


def identifier(text):
    return re.sub(r"[^A-Za-z0-9_]", "_", text).strip("_")


# Cut the cells of excluded units, whose outputs become free inputs and whose inputs are compared
def cut(net):
    cut_cells = [n for n, c in net.cells.items() if not c["type"].startswith("$")]
    for name in cut_cells:
        cell = net.cells.pop(name)
        label = identifier(cell["attributes"].get("hdlname", name).replace(" ", "."))
        for port, bits in cell["connections"].items():
            port_name = f"cut_{label}_{identifier(port)}"
            if cell["port_directions"][port] == "output":
                if not all(isinstance(b, int) for b in bits):
                    fail(f"{name}.{port} drives a constant")
                net.ports[port_name] = {"direction": "input", "bits": bits}
            else:
                bits = [b for b in bits if isinstance(b, int)]
                if not bits:
                    continue
                net.ports[port_name] = {"direction": "output", "bits": bits}
            net.nets[port_name] = {"hide_name": 0, "bits": bits, "attributes": {}}
    return len(cut_cells)


# Remove the asynchronous reset of a register. By default it then loads its next value on every enabled edge, in
# reset too, as a flop without a reset pin would. With hold, it keeps its value while the reset is asserted, as it
# would with its assignment in the reset branch deleted.
def drop_reset(net, name, hold):
    flops = net.flops_of(name)
    for flop in flops:
        cell = net.cells[flop]
        kind = cell["type"]
        if kind in ("$aldff", "$aldffe"):
            reset, active = cell["connections"]["ALOAD"][0], cell["parameters"]["ALOAD_POLARITY"].endswith("1")
            ports, parameters = ("ALOAD", "AD"), ("ALOAD_POLARITY",)
        elif kind in ("$adff", "$adffe"):
            reset, active = cell["connections"]["ARST"][0], cell["parameters"]["ARST_POLARITY"].endswith("1")
            ports, parameters = ("ARST",), ("ARST_POLARITY", "ARST_VALUE")
        else:
            fail(f"{flop} of {name} has no asynchronous reset")
        for port in ports:
            del cell["connections"][port]
            del cell["port_directions"][port]
        for parameter in parameters:
            del cell["parameters"][parameter]
        cell["type"] = "$dffe" if kind.endswith("e") else "$dff"
        if hold:
            released = net.invert(reset) if active else reset
            enable = released
            if "EN" in cell["connections"]:
                enable = net.gate("$and", cell["connections"]["EN"][0], released)
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = ONE
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["EN"] = [enable]
    behaviour = "held in reset" if hold else "loaded in reset"
    return f"reset removed from {len(flops)} register cell(s) of {name}, {behaviour}"


# Tie to 1 the select of the multiplexer that an assignment on a given line adds in front of a register
def stick_select(net, location, name):
    source, line = location.rsplit(":", 1)
    pattern = re.compile(r"(^|/)" + re.escape(source) + ":" + line + r"\.")
    driven = net.drivers()
    cone = set()
    pending = [b for flop in net.flops_of(name) for b in net.cells[flop]["connections"]["D"]]
    while pending:
        bit = pending.pop()
        if bit not in driven or driven[bit][0] in cone:
            continue
        cell_name = driven[bit][0]
        cell = net.cells[cell_name]
        if cell["type"] != "$mux":
            continue
        cone.add(cell_name)
        pending += cell["connections"]["A"] + cell["connections"]["B"]
    chosen = [n for n in cone
              if pattern.search(net.cells[n]["attributes"].get("src", "").split("|")[0])]
    if len(chosen) != 1:
        fail(f"expected one select for {name} at {location}, found {len(chosen)}")
    net.cells[chosen[0]]["connections"]["S"] = ["1"]
    return f"select of {chosen[0]} ({location}) tied to 1 in front of {name}"


# Tie to 1 the value of one logic cell on a given line, wherever it is read
def stick_value(net, location, kind):
    source, line = location.rsplit(":", 1)
    pattern = re.compile(r"(^|/)" + re.escape(source) + ":" + line + r"\.")
    chosen = [n for n, c in net.cells.items()
              if c["type"] == kind and pattern.search(c["attributes"].get("src", "").split("|")[0])]
    if len(chosen) != 1:
        fail(f"expected one {kind} at {location}, found {len(chosen)}")
    value = net.cells[chosen[0]]["connections"]["Y"]
    if len(value) != 1 or any(value[0] in p["bits"] for p in net.ports.values()):
        fail(f"{chosen[0]} is not a single bit read by cells alone")
    readers = 0
    for name, cell in net.cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and value[0] in bits:
                cell["connections"][port] = ["1" if b == value[0] else b for b in bits]
                readers += 1
    return f"value of {chosen[0]} ({kind}, {location}) tied to 1 at {readers} reader(s)"


def mutate(net, mutation, hold):
    kind, _, argument = mutation.partition(":")
    if kind == "reset":
        return drop_reset(net, argument, hold)
    if kind == "select":
        location, _, name = argument.rpartition(":")
        return stick_select(net, location, name)
    if kind == "value":
        location, _, kind = argument.rpartition(":")
        return stick_value(net, location, kind)
    fail(f"unknown mutation {mutation}")


# Make every register, and any other net that the helper invariants read, visible as a probe output
def register_name(name):
    return name.replace("$flatten\\", "").replace("\\", "").replace("$driver$", "")


def registers_of(net):
    return {register_name(n) for n, c in net.cells.items() if c["type"] in FLOP_ENABLED and "$driver$" in n}


def add_probes(net, probes):
    named = {}
    for name, cell in net.cells.items():
        if cell["type"] not in FLOP_ENABLED:
            continue
        if "$driver$" in name:
            register = register_name(name)
        else:
            matches = [n for n, w in net.nets.items() if w["bits"] == cell["connections"]["Q"] and not w["hide_name"]]
            register = matches[0] if matches else name
        named.setdefault(register, []).append(name)
    registers = {}
    for register, flops in sorted(named.items()):
        bits = [b for flop in sorted(flops) for b in net.cells[flop]["connections"]["Q"]]
        probe = identifier(register)
        if any(r["probe"] == probe for r in registers.values()):
            fail(f"two registers map to the probe {probe}")
        net.ports["probe_" + probe] = {"direction": "output", "bits": bits}
        registers[register] = {"probe": probe, "cells": sorted(flops)}
    for name in probes:
        net.ports["probe_" + identifier(name)] = {"direction": "output", "bits": net.net_bits(name)}
    return registers


# Join the original and the mutant into one netlist, in which every register that must stay equal is kept once.
# Its next value is taken from both sides and compared on every cycle. While the comparisons hold, the joined
# netlist steps exactly as the two separate ones, so proving them on it proves the separate registers equal, and
# the copies of the logic that read only equal registers merge, which keeps the solver's work small.
def join(gold, mutant, registers, differ):
    offset = max(gold.last_bit(), mutant.last_bit()) + 16
    joined = {"attributes": {}, "ports": {}, "cells": {}, "netnames": {}}
    pair = Netlist(joined, next_bit=3 * offset)

    inputs = {n: p for n, p in gold.ports.items() if p["direction"] == "input"}
    shared = {b for p in inputs.values() for b in p["bits"] if isinstance(b, int)}
    kept = {}
    for register, flops in registers.items():
        if flops["probe"] not in differ:
            for name in flops["cells"]:
                gold_cell, mutant_cell = gold.cells[name], mutant.cells[name]
                if gold_cell["type"] != mutant_cell["type"] or gold_cell["parameters"] != mutant_cell["parameters"]:
                    fail(f"the mutation changes register {register}, which must be left to the invariants")
            kept[register] = flops["cells"]
            shared |= {b for n in flops["cells"] for b in gold.cells[n]["connections"]["Q"]}

    def mapped(bits):
        return [b if not isinstance(b, int) or b in shared else b + offset for b in bits]

    # Copy both sides, leaving out the mutant's copy of every kept register
    kept_cells = {n for cells in kept.values() for n in cells}
    for name, cell in gold.cells.items():
        joined["cells"][name] = cell
    for name, cell in mutant.cells.items():
        if name in kept_cells:
            continue
        copy = json.loads(json.dumps(cell))
        copy["connections"] = {p: mapped(bits) for p, bits in cell["connections"].items()}
        joined["cells"]["mutant." + name] = copy
    for name, net in gold.nets.items():
        joined["netnames"][name] = net
    for name, net in mutant.nets.items():
        joined["netnames"]["mutant." + name] = {"hide_name": 1, "bits": mapped(net["bits"]), "attributes": {}}

    # Offer the inputs once, and every output, probe and kept next value from both sides
    for name, port in inputs.items():
        joined["ports"][identifier(name)] = port
    for name, port in gold.ports.items():
        if port["direction"] == "output":
            joined["ports"]["gold_" + identifier(name)] = {"direction": "output", "bits": port["bits"]}
            joined["ports"]["mutant_" + identifier(name)] = {"direction": "output",
                                                             "bits": mapped(mutant.ports[name]["bits"])}

    def next_value(cell, bits):
        connection = cell["connections"]
        value = bits(connection["D"])
        if "EN" in connection:
            value = [pair.new_bit() for _ in value]
            pair.add_cell("$mux", {"WIDTH": format(len(value), "032b")},
                          {"A": "input", "B": "input", "S": "input", "Y": "output"},
                          {"A": connection["Q"], "B": bits(connection["D"]), "S": bits(connection["EN"]), "Y": value})
        for port in ("ALOAD", "AD", "ARST"):
            if port in connection:
                value = value + bits(connection[port])
        return value

    for register, cells in kept.items():
        probe = identifier(register)
        gold_next = [b for n in cells for b in next_value(gold.cells[n], lambda bits: bits)]
        mutant_next = [b for n in cells for b in next_value(mutant.cells[n], mapped)]
        joined["ports"]["gold_next_" + probe] = {"direction": "output", "bits": gold_next}
        joined["ports"]["mutant_next_" + probe] = {"direction": "output", "bits": mutant_next}
    return joined


def write_miter(path, ports, clock, resets, lows, props):
    inputs = sorted(n for n, p in ports.items() if p["direction"] == "input")
    outputs = sorted(n for n, p in ports.items() if p["direction"] == "output")
    lines = ["// Generated miter of one survivor", "", "module survivor_miter ("]
    lines += [f"  input wire [{len(ports[n]['bits']) - 1}:0] {n}," for n in inputs]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    lines += [f"  wire [{len(ports[n]['bits']) - 1}:0] {n};" for n in outputs]
    lines += ["", "  survivor_pair joined ("]
    connections = [f"    .{n}({n})" for n in inputs + outputs]
    lines += [c + "," for c in connections[:-1]] + [connections[-1], "  );", ""]

    lines += ["  // Start in reset, then leave every input free",
              "  reg started = 1'b0;", "", f"  always @(posedge {identifier(clock)}) begin", "    started <= 1'b1;",
              "  end", ""]
    lines += ["  always @* begin", "    if (!started) begin"]
    for reset in resets:
        lines.append(f"      assume (!{identifier(reset)});")
    lines += ["    end"]
    for low in lows:
        lines.append(f"    assume (!{identifier(low)});")
    lines.append("")

    compared = [n[len("gold_"):] for n in outputs
                if n.startswith("gold_") and not n.startswith(("gold_probe_", "gold_next_"))]
    lines.append("    // Compare every output on every cycle")
    for n in compared:
        lines.append(f"    output_{n}: assert (gold_{n} == mutant_{n});")
    lines += ["", "    // Compare the next value of every register but those of the mutation and its wake"]
    kept = [n[len("gold_next_"):] for n in outputs if n.startswith("gold_next_")]
    for n in kept:
        lines.append(f"    register_{n}: assert (gold_next_{n} == mutant_next_{n});")
    lines += ["  end", ""]
    if props:
        lines += [f"  `include \"{props}\"", ""]
    lines += ["endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return len(compared), len(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--mutation", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--differ", action="append", default=[])
    parser.add_argument("--low", action="append", default=[])
    parser.add_argument("--props", default="")
    parser.add_argument("--hold", action="store_true")
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-miter", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        design = json.load(handle)
    module = design["modules"][arguments.top]

    # Prepare the original, then copy it and mutate the copy
    gold = Netlist(module)
    memories = [n for n, c in gold.cells.items() if c["type"].startswith("$mem")]
    if memories:
        fail(f"memories hold state that the registers do not cover: {', '.join(memories)}")
    gates, flops = ungate(gold)
    cells = cut(gold)
    # Offer the whole net of an array of registers left to the invariants as one more probe
    arrays = [name for name in arguments.differ if name in gold.nets and name not in registers_of(gold)]
    registers = add_probes(gold, arrays)
    differ = []
    for name in arguments.differ:
        matches = [r["probe"] for register, r in registers.items()
                   if fnmatch.fnmatchcase(register, name) or register.startswith(name + "[")]
        if not matches:
            fail(f"no register {name}")
        differ += matches
    mutant = Netlist(json.loads(json.dumps(gold.module)))
    change = mutate(mutant, arguments.mutation, arguments.hold)

    for port in arguments.reset + arguments.low:
        if port not in gold.ports or gold.ports[port]["direction"] != "input":
            fail(f"no input {port}")
    clock_ports = {gold.cells[n]["connections"]["CLK"][0] for n in gold.cells if gold.cells[n]["type"] in FLOP_ENABLED}
    if arguments.clock not in gold.ports:
        fail(f"no clock input {arguments.clock}")

    joined = join(gold, mutant, registers, set(differ))
    with open(arguments.out_netlist, "w") as handle:
        json.dump({"creator": "make_miter", "modules": {"survivor_pair": joined}}, handle)
    compared, kept = write_miter(arguments.out_miter, joined["ports"], arguments.clock, arguments.reset, arguments.low,
                                 arguments.props)

    print(f"make_miter: {gates} clock gates turned into enables on {flops} register cells")
    print(f"make_miter: {cells} cells cut at the boundary, {len(clock_ports)} clock net(s)")
    print(f"make_miter: {change}")
    if arguments.low:
        print(f"make_miter: assumed low on every cycle: {', '.join(arguments.low)}")
    print(f"make_miter: {compared} outputs compared on every cycle")
    print(f"make_miter: {kept} of {len(registers)} registers held equal, {len(differ)} left to the helper invariants")


if __name__ == "__main__":
    main()
