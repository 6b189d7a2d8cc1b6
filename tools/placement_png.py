#!/usr/bin/env python3
"""Picture of a placement from a box listing (tools/placed_report.tcl writes one).

usage: placement_png.py BOXES.txt OUT.png [SIZE_PX]

Each line of the listing is 'KIND x0 y0 x1 y1' in microns; KIND is die, core, macro,
scan (scan flops), port or cell.
"""
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "die": 0x404040,
    "core": 0x808080,
    "cell": 0x5080c0,
    "scan": 0xd04040,
    "macro": 0x30a030,
    "port": 0xe0c000,
}


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: placement_png.py BOXES.txt OUT.png [SIZE_PX]")
    size = int(sys.argv[3]) if len(sys.argv) > 3 else 600
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(COLOURS)}
    with open(sys.argv[1]) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) != 5 or fields[0] not in layers:
                sys.exit(f"placement_png.py: unreadable line: {line.strip()}")
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
            top.shapes(layers[fields[0]]).insert(db.DBox(x0, y0, x1, y1))

    save_picture(layout, [(index, colour, kind in ("die", "core")) for index, (kind, colour)
                          in enumerate(COLOURS.items())], sys.argv[2], size)


def save_picture(layout, styles, path, size):
    """Renders layer N/0 of each (N, colour, dithered) style, fitted, into a PNG."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    cell_view = view.show_layout(layout, False)
    view.clear_layers()
    for number, colour, dithered in styles:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{cell_view + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if dithered else 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(path, size, size)


if __name__ == "__main__":
    main()
