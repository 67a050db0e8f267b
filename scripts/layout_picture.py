#!/usr/bin/env python3
"""Render a placed or routed DEF as a small PNG: partitions, SRAMs, standard cells.

Usage: layout_picture.py OUT.png WIDTH DEF LEF [LEF ...]
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

# Drawing layers: (layer, frame colour, fill colour, dither pattern)
STYLE = {
    "die": (1, 0xb0b0b0, 0x101010, 1),
    "cell": (2, 0x3c78b4, 0x3c78b4, 0),
    "partition": (3, 0xe0e0e0, 0x505a64, 0),
    "sram": (4, 0xffc040, 0xa06010, 0),
}
ORIENT = {"N": db.Trans.R0, "S": db.Trans.R180, "FN": db.Trans.M90, "FS": db.Trans.M0,
          "W": db.Trans.R90, "E": db.Trans.R270, "FW": db.Trans.M45, "FE": db.Trans.M135}


def read_sizes(paths):
    """Size in um and class of each LEF macro."""
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            block = re.search(r"CLASS\s+BLOCK", match.group(2)) is not None
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), block)
    return sizes


def main():
    png, width, def_path, lefs = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4:]
    sizes = read_sizes(lefs)
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for name, (number, *_rest) in STYLE.items()}
    top.shapes(layers["die"]).insert(db.DBox(*die))

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+).*?\( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
        master, x, y, orient = match.group(2), match.group(3), match.group(4), match.group(5)
        if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        w, h, block = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        x0, y0 = float(x) / units, float(y) / units
        kind = "sram" if master.startswith("fakeram") else "partition" if block else "cell"
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x0 + w, y0 + h))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for name in ("die", "cell", "partition", "sram"):
        number, frame, fill, dither = STYLE[name]
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0"
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    box = db.DBox(*die)
    height = max(1, int(width * box.height() / box.width()))
    view.zoom_box(box.enlarged(1.0, 1.0))
    view.save_image_with_options(png, width, height, 0, 0, 0, db.DBox(), False)


if __name__ == "__main__":
    main()
