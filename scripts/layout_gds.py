#!/usr/bin/env python3
"""TopMetal2 in the final GDS: the layer must be empty, and the kit's TM2.bR rule must hold."""

import argparse
import sys

import klayout.db as db

METAL1 = (8, 0)
TOPMETAL1 = (126, 0)
TOPMETAL2 = 134
INDUCTOR = (27, 0)

# TM2.bR: 5 um space where one line is wider than 5 um and the lines run side by side for over 50 um
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, by default the only one")
    options = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        print(f"LAYOUT GDS FAIL: cannot read {options.gds}: {error}")
        return 1
    tops = [cell for cell in layout.top_cells() if options.top in (None, cell.name)]
    if len(tops) != 1:
        print(f"LAYOUT GDS FAIL: {len(tops)} top cells match "
              f"({', '.join(cell.name for cell in layout.top_cells())})")
        return 1
    top = tops[0]
    dbu = layout.dbu
    failures = 0

    # A layout with no Metal1 or TopMetal1 was read with the wrong layer numbers, or is not the block
    for name, (layer, datatype) in (("Metal1", METAL1), ("TopMetal1", TOPMETAL1)):
        index = layout.find_layer(layer, datatype)
        if index is None or top.begin_shapes_rec(index).at_end():
            print(f"LAYOUT GDS FAIL: no {name} ({layer}/{datatype}) shapes, so the layer map is not the kit's")
            failures += 1
        else:
            print(f"LAYOUT GDS: {name} ({layer}/{datatype}) is present")

    # Every datatype of TopMetal2, the pins and fill included
    topmetal2 = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        shapes = sum(1 for _ in top.begin_shapes_rec(index).each())
        print(f"LAYOUT GDS: TopMetal2 ({info.layer}/{info.datatype}) holds {shapes} shapes")
        if shapes:
            failures += 1
            box = top.dbbox_per_layer(index)
            print(f"LAYOUT GDS FAIL: TopMetal2 {info.layer}/{info.datatype} is used, within "
                  f"({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}) um")
        if info.datatype == 0:
            topmetal2 = db.Region(top.begin_shapes_rec(index))
    print(f"LAYOUT GDS: TopMetal2 in total: {topmetal2.count()} drawn shapes in {options.gds}")

    # TM2.bR: the wide lines are what survives an opening by half the width, as in
    # the kit's deck. Shielding is turned off because the deck's shielded check lets
    # the wide line's own copy hide every violation (it finds none in the case GDS).
    lines = topmetal2 - region(layout, top, *INDUCTOR)
    half = round(WIDE_UM / 2 / dbu)
    wide = lines.sized(-half).sized(half)
    violations = topmetal2.separation_check(
        wide, round(SPACE_UM / dbu), False, db.Region.Projection, None,
        round(RUN_UM / dbu) + 1, None, False)
    print(f"LAYOUT GDS: TM2.bR: {wide.count()} lines wider than {WIDE_UM} um, "
          f"{violations.count()} edge pairs closer than {SPACE_UM} um")
    for pair in list(violations.each())[:10]:
        box = pair.bbox()
        print(f"LAYOUT GDS FAIL: TM2.bR at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to "
              f"({box.right * dbu:.2f}, {box.top * dbu:.2f}) um, {pair.distance() * dbu:.2f} um apart")
    failures += violations.count()

    if failures:
        print(f"LAYOUT GDS FAIL: {failures} faults in {options.gds}")
        return 1
    print(f"LAYOUT GDS PASS: {options.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
