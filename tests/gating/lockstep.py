#!/usr/bin/env python3
# Lockstep top of two RTL trees

import argparse
import collections
import json
import os
import pathlib
import re
import subprocess
import sys

MODULE_NAME = re.compile(r"\bbdm(_\w+)?\b")
OUTPUTS = [("ahb_hrdata", 32), ("ahb_hreadyout", 1), ("ahb_hresp", 1), ("ahb_irq", 1), ("dec_data", 32),
           ("dec_first", 1), ("dec_last", 1), ("dec_snr", 16), ("dec_valid", 1), ("scan_out", 8)]
INPUTS = ["clk_core", "rst_core_n", "clk_smp", "rst_smp_n", "hclk", "hresetn", "smp_a_data", "smp_a_valid",
          "smp_a_start", "smp_b_data", "smp_b_valid", "smp_b_start", "ahb_hsel", "ahb_haddr", "ahb_htrans",
          "ahb_hwrite", "ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_hwdata", "ahb_hready", "dec_ready", "scan_en",
          "test_mode", "scan_in"]

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="RTL folder of the release to compare with")
parser.add_argument("--rtl", required=True, help="RTL folder under test")
parser.add_argument("--qualified", required=True, help="registers that may differ while their valid flag is low")
parser.add_argument("--work", required=True)
arguments = parser.parse_args()

root = pathlib.Path.cwd()
design = json.load(open(root / "design.json"))
work = pathlib.Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
kit = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref"
libraries = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
             kit / "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"]


def fail(message):
    print(f"GATING FAIL {message}")
    sys.exit(1)


# List the registers of a tree, with whether each has a reset
def registers(folder, tag):
    sources = [str(pathlib.Path(folder) / pathlib.Path(name).name) for name in design["files"]]
    netlist = work / f"{tag}.json"
    commands = [f"read_liberty -lib {library}" for library in libraries]
    commands += [f"read_slang --top bdm {' '.join(sources)}", "hierarchy -top bdm", "proc", "flatten", "opt_clean",
                 f"write_json {netlist}"]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not elaborate {folder}\n{result.stdout}{result.stderr}")
    top = json.load(open(netlist))["modules"]["bdm"]
    found = {}
    for name, cell in top["cells"].items():
        if "dff" in cell["type"] and name.startswith("$driver$"):
            found[name[len("$driver$"):]] = cell["type"] != "$dff"
    return found, set(top["netnames"])


print(f"lockstep: elaborating {arguments.reference} and {arguments.rtl}")
reference_registers, _ = registers(arguments.reference, "reference")
current_registers, current_nets = registers(arguments.rtl, "current")


# Find a reference register in the current tree, as a register or a net of its name, or moved into a generate block
def current_name(name):
    if name in current_registers or name in current_nets or re.sub(r"\[\d+\]$", "", name) in current_nets:
        return name
    match = re.match(r"(.*)\.(\w+)\[(\d+)\]$", name)
    if match:
        scope, leaf, index = match.groups()
        moved = [other for other in current_registers
                 if re.fullmatch(re.escape(scope) + r"\.\w+\[" + index + r"\]\." + re.escape(leaf), other)]
        if len(moved) == 1:
            return moved[0]
    return None


# Registers without a reset are judged through the outputs alone
compared = []
for name, has_reset in sorted(reference_registers.items()):
    if not has_reset:
        continue
    other = current_name(name)
    if other is None:
        fail(f"register {name} of the reference has no counterpart")
    compared.append((name, other))
qualified = {}
for line in open(arguments.qualified):
    fields = line.split("#")[0].split()
    if fields:
        qualified[fields[0]] = fields[1]
for name in qualified:
    if name not in reference_registers:
        fail(f"{arguments.qualified} names {name}, which is no register")
print(f"lockstep: {len(compared)} registers compared, {len(qualified)} of them only behind their valid flag")

# Copy both trees with their module names prefixed
files = []
for prefix, folder in (("reference_", arguments.reference), ("current_", arguments.rtl)):
    for name in design["files"]:
        source = pathlib.Path(folder) / pathlib.Path(name).name
        target = work / (prefix + source.name)
        target.write_text(MODULE_NAME.sub(lambda match: prefix + match.group(0), source.read_text()))
        files.append(str(target))

# Write the top, named bdm so that the bench takes it as its design
lines = ["// Lockstep top", "`timescale 1ns/1ps", "", "module bdm #(", "  parameter int LAGS = 8", ") ("]
ports = [f"  input  wire {name}" for name in INPUTS]
ports[INPUTS.index("smp_a_data")] = "  input  wire [31:0] smp_a_data"
ports[INPUTS.index("smp_b_data")] = "  input  wire [31:0] smp_b_data"
ports[INPUTS.index("ahb_haddr")] = "  input  wire [11:0] ahb_haddr"
ports[INPUTS.index("ahb_htrans")] = "  input  wire [1:0] ahb_htrans"
ports[INPUTS.index("ahb_hsize")] = "  input  wire [2:0] ahb_hsize"
ports[INPUTS.index("ahb_hburst")] = "  input  wire [2:0] ahb_hburst"
ports[INPUTS.index("ahb_hprot")] = "  input  wire [3:0] ahb_hprot"
ports[INPUTS.index("ahb_hwdata")] = "  input  wire [31:0] ahb_hwdata"
ports[INPUTS.index("scan_in")] = "  input  wire [7:0] scan_in"
ports += [f"  output wire [{width - 1}:0] {name}" for name, width in OUTPUTS]
lines.append(",\n".join(ports))
lines += [");", ""]
for name, width in OUTPUTS:
    lines.append(f"  wire [{width - 1}:0] reference_{name};")
inputs = ", ".join(f".{name}" for name in INPUTS)
lines.append("")
lines.append(f"  reference_bdm #(.LAGS(LAGS)) u_reference ({inputs}, " +
             ", ".join(f".{name}(reference_{name})" for name, _ in OUTPUTS) + ");")
lines.append(f"  current_bdm #(.LAGS(LAGS)) u_current ({inputs}, " +
             ", ".join(f".{name}({name})" for name, _ in OUTPUTS) + ");")
lines += ["", f"  int differ [{len(compared)}];", f"  int differ_valid [{len(compared)}];",
          "  int output_differ = 0;", "  longint samples = 0;", "  bit armed = 1'b0;", "",
          "  // Compare once every reset has been released",
          "  initial begin", "    wait (rst_core_n && rst_smp_n && hresetn);", "    #200;", "    armed = 1'b1;", "  end", "",
          "  always @(negedge clk_core or negedge clk_smp or negedge hclk) begin", "    if (armed) begin",
          "      samples++;"]
for name, _ in OUTPUTS:
    lines.append(f"      if (reference_{name} !== {name}) begin")
    lines.append("        output_differ++;")
    lines.append(f'        if (output_differ <= 10) $display("[%0t] LOCKSTEP OUTPUT {name} was %h, is %h", $time, '
                 f"reference_{name}, {name});")
    lines.append("      end")
for index, (name, other) in enumerate(compared):
    lines.append(f"      if (u_reference.{name} !== u_current.{other}) begin")
    lines.append(f"        differ[{index}]++;")
    if name in qualified:
        lines.append(f"        if (u_current.{qualified[name]} !== 1'b0) differ_valid[{index}]++;")
    lines.append("      end")
lines += ["    end", "  end", "", "  final begin",
          '    $display("LOCKSTEP SUMMARY %0d samples, %0d output differences", samples, output_differ);']
for index, (name, other) in enumerate(compared):
    if name in qualified:
        lines.append(f"    if (differ_valid[{index}] != 0) $display(\"LOCKSTEP REGISTER {other} differs on %0d "
                     f"samples, %0d of them with {qualified[name]} high\", differ[{index}], differ_valid[{index}]);")
        lines.append(f"    else if (differ[{index}] != 0) $display(\"LOCKSTEP STALE {other} differs on %0d samples, "
                     f"always with {qualified[name]} low\", differ[{index}]);")
    else:
        lines.append(f"    if (differ[{index}] != 0) $display(\"LOCKSTEP REGISTER {other} differs on %0d samples\", "
                     f"differ[{index}]);")
lines += ["  end", "", "endmodule", ""]
top = work / "lockstep_top.sv"
top.write_text("\n".join(lines))
(work / "files.txt").write_text("\n".join(files + [str(top)]) + "\n")
print(f"lockstep: wrote {top}")
