"""Base list of a routed layout."""

import argparse
import hashlib
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"base_list: FAIL {message}")
    sys.exit(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    # Outline
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        fail(f"no DIEAREA in {path}")
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        fail(f"no ROW in {path}")
    components = section(text, "COMPONENTS", path)

    # Instances
    instances = []
    for line in components.split(";"):
        line = " ".join(line.split())
        if not line.startswith("- "):
            continue
        fields = line.split()
        name, master = fields[1], fields[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not place:
            fail(f"instance {name} has no place")
        instances.append((name, master, place.group(1), place.group(2), place.group(3), place.group(4)))
    declared = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    if declared != len(instances):
        fail(f"COMPONENTS declares {declared} instances and {len(instances)} were read")

    # Pins
    pins = []
    for entry in section(text, "PINS", path).split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        direction = direction.group(1) if direction else "-"
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            fail(f"pin {name} has no place")
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not shapes:
            fail(f"pin {name} has no shape")
        for layer, x0, y0, x1, y1 in shapes:
            pins.append((name, direction, layer, x0, y0, x1, y1) + place.groups())
    core = core_box(rows)
    return die.groups(), core, instances, pins


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        fail(f"no {name} section in {path}")
    return match.group(1)


def core_box(rows):
    x0 = min(int(row[0]) for row in rows)
    x1 = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows)
    heights = sorted({int(row[1]) for row in rows})
    if len(heights) < 2:
        fail("cannot tell the row height")
    return (x0, heights[0], x1, heights[-1] + heights[1] - heights[0])


def layer_digests(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]

    # Digest each cell's layers from the bottom up
    layers = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype))
    placements = {}
    digests = {}
    counts = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        children = {}
        for instance in cell.each_inst():
            children.setdefault(instance.cell_index, []).append(str(instance.cplx_trans) + " " + str(instance.a) + " " + str(instance.b) + f" {instance.na} {instance.nb}")
        placements[cell_index] = {
            child: hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest() for child, items in children.items()
        }
        for layer in layers:
            own = sorted(str(shape) for shape in cell.shapes(layer).each())
            parts = [hashlib.sha256("\n".join(own).encode()).hexdigest()] if own else []
            for child, placed in sorted(placements[cell_index].items(), key=lambda item: layout.cell(item[0]).name):
                child_digest = digests.get((child, layer))
                if child_digest:
                    parts.append(f"{layout.cell(child).name} {child_digest} {placed}")
            digests[(cell_index, layer)] = hashlib.sha256("\n".join(parts).encode()).hexdigest() if parts else ""
            if cell_index == top.cell_index():
                counts[layer] = len(own)

    rows = []
    for layer in layers:
        info = layout.get_info(layer)
        digest = digests[(top.cell_index(), layer)]
        if digest:
            rows.append((f"{info.layer}/{info.datatype}", counts[layer], digest))
    return top.name, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"base_list: reading {arguments.def_path}")
    die, core, instances, pins = read_def(arguments.def_path)
    print(f"base_list: {len(instances)} instances, {len(pins)} pin shapes")
    print(f"base_list: reading {arguments.gds}")
    top, layers = layer_digests(arguments.gds)
    print(f"base_list: {len(layers)} GDS layers in {top}")

    with open(arguments.out, "w") as out:
        out.write(f"# {arguments.title}\n")
        out.write("# Generated by scripts/base_list.py from the routed DEF and GDS. Do not edit.\n")
        out.write("# DEF units are nm. A layer digest covers every shape on it, the cells' own included.\n")
        out.write(f"die {' '.join(die)}\n")
        out.write(f"core {' '.join(str(value) for value in core)}\n")
        for pin in sorted(pins):
            out.write("pin " + " ".join(pin) + "\n")
        for layer, count, digest in layers:
            out.write(f"layer {layer} {count} {digest}\n")
        for instance in sorted(instances):
            out.write("inst " + " ".join(instance) + "\n")
    print(f"base_list: wrote {arguments.out}")


if __name__ == "__main__":
    main()
