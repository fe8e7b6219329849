#!/usr/bin/env python3
# TopMetal2 check

import os
import sys

import klayout.db as db

TOPMETAL2 = 134
DRAWING = 0
INDUCTOR = (27, 0)

# TM2.bR: lines wider than 5 um need 5 um of space over a run of more than 50 um
WIDE_LINE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

DEFAULT_GDS = "build/flow/results/ihp-sg13g2/bdm/r2_eco/6_final.gds"


def fail(message):
    print(f"topmetal2: FAIL {message}")
    sys.exit(1)


def layer_region(layout, cells, layer, datatype):
    region = db.Region()
    index = layout.find_layer(layer, datatype)
    if index is None:
        return region
    for cell in cells:
        region.insert(cell.begin_shapes_rec(index))
    return region


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else DEFAULT_GDS
    if not os.path.isfile(path):
        fail(f"missing GDS {path}")

    print(f"topmetal2: reading {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"can't read {path}: {error}")
    cells = layout.top_cells()
    if not cells:
        fail(f"{path} has no top cell")
    print(f"topmetal2: top cell {', '.join(cell.name for cell in cells)}")

    # Count shapes on every TopMetal2 datatype
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        count = sum(1 for cell in cells for _ in cell.begin_shapes_rec(index).each())
        print(f"topmetal2: {count} shapes on {info.layer}/{info.datatype}")
        shapes += count
    print(f"topmetal2: {shapes} shapes on TopMetal2 in all")

    # Measure TM2.bR with the kit's derivation, inductors left out of the wide lines
    dbu = layout.dbu
    drawn = layer_region(layout, cells, TOPMETAL2, DRAWING)
    inductor = layer_region(layout, cells, *INDUCTOR)
    half_width = round(WIDE_LINE_UM / 2 / dbu)
    wide = (drawn - inductor).sized(-half_width).sized(half_width)

    # Check without shielding. Shielded, a wide line's own drawn edge hides it
    # from the check, so two wide straps too close together are not reported.
    pairs = drawn.separation_check(
        wide, round(SPACE_UM / dbu), False, db.Region.Euclidian, None, round(RUN_UM / dbu) + 1, None, False
    )
    markers = pairs.polygons().merged()
    for marker in markers.each():
        box = marker.bbox()
        print(
            f"topmetal2: TM2.bR {box.height() * dbu:.3f} x {box.width() * dbu:.3f} um gap "
            f"at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})"
        )
    violations = markers.count()
    print(f"topmetal2: TM2.bR {violations} violations")

    if shapes or violations:
        fail(f"{shapes} TopMetal2 shapes in the block, {violations} TM2.bR violations")
    print("topmetal2: PASS, no TopMetal2 in the block")


if __name__ == "__main__":
    main()
