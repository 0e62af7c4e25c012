#!/usr/bin/env python3
"""Render the shapes from flow_image.tcl to a PNG with KLayout's layout view."""
import sys

import klayout.db as db
import klayout.lay as lay

STYLE = {  # kind: (fill colour, frame colour, dither pattern, layer order)
    "core": (0xFFFFFF, 0x808080, 1, 0),
    "blockage": (0xE0B0B0, 0xC06060, 5, 1),
    "soft": (0xF0D8A0, 0xD0A040, 5, 2),
    "macro": (0xB8C8E0, 0x30508A, 0, 3),
    "physical": (0xD0D0D0, 0xD0D0D0, 0, 4),
    "cell": (0x70A070, 0x70A070, 0, 5),
    "flop": (0xD06020, 0xD06020, 0, 6),
    "Metal5": (0x4060C0, 0x4060C0, 0, 7),
    "TopMetal1": (0xA040A0, 0xA040A0, 0, 8),
    "TopMetal2": (0xFF0000, 0xFF0000, 0, 9),
    "pin": (0x000000, 0x000000, 0, 10),
}


def main(shapes_path, png_path, width, view):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    layers = {}
    for kind, (_, _, _, order) in STYLE.items():
        layers[kind] = layout.layer(order, 0, kind)
    shown = set(STYLE)
    if view == "placement":
        shown -= {"Metal5", "TopMetal1", "TopMetal2", "physical"}
    elif view == "grid":
        shown -= {"cell", "flop", "physical"}
    with open(shapes_path) as handle:
        for line in handle:
            kind, *numbers = line.split()
            if kind == "die" or kind not in shown:
                continue
            x0, y0, x1, y1 = (float(n) for n in numbers)
            top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

    view_object = lay.LayoutView()
    view_object.set_config("background-color", "#ffffff")
    view_object.set_config("grid-visible", "false")
    index = view_object.show_layout(layout, False)
    view_object.clear_layers()
    for kind in sorted(STYLE, key=lambda k: STYLE[k][3]):
        if kind not in shown:
            continue
        fill, frame, dither, order = STYLE[kind]
        props = lay.LayerPropertiesNode()
        props.source = f"{order}/0@{index + 1}"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        props.width = 1 if kind in {"core", "macro"} else 0
        props.name = kind
        view_object.insert_layer(view_object.end_layers(), props)
    view_object.max_hier()
    view_object.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(width * box.height() / box.width())
    view_object.save_image(png_path, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1200,
         sys.argv[4] if len(sys.argv) > 4 else "placement")
