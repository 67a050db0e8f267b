#!/usr/bin/env python3
"""Render the part of revision B's layout that holds the patch: the cells, the spare cells used and the
patch's new wires by layer.

Usage: patch_picture.py OUT.png WIDTH DEF ROUTED_DEF PATCH_NETS PATCH_CELLS LEF [LEF ...]
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

from layout_picture import ORIENT, read_sizes

# Drawing layers: (layer, frame colour, fill colour, dither pattern)
STYLE = {
    "cell": (2, 0x2c4a6a, 0x2c4a6a, 0),
    "partition": (3, 0x808080, 0x303840, 0),
    "sram": (4, 0xc09030, 0x604010, 0),
    "M1": (11, 0x909090, 0x909090, 0),
    "M2": (12, 0x40d040, 0x40d040, 0),
    "M3": (13, 0xf0e040, 0xf0e040, 0),
    "M4": (14, 0xe060e0, 0xe060e0, 0),
    "M5": (15, 0x40e0f0, 0x40e0f0, 0),
    "spare": (5, 0xffffff, 0xff3030, 0),
}
WIRE_UM = 0.25
MARGIN_UM = 8.0
SPARE_HALO_UM = 1.2


def patch_wires(path, nets):
    """(layer, x1, y1, x2, y2) of each path segment of the listed nets, in DEF units."""
    segments = []
    inside, name = False, None
    for line in open(path):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        match = re.match(r"^\s*- (\S+)", line) if inside else None
        if match:
            name = match[1]
        if not inside or name not in nets:
            continue
        path_match = re.search(r"(?:\+ ROUTED|NEW) (\S+) (.*)", line)
        if not path_match:
            continue
        layer, rest = path_match[1], path_match[2]
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest)
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                segments.append((layer, *last, x, y))
            last = (x, y)
        if last is not None and len(points) == 1:
            segments.append((layer, *last, *last))
    return segments


def main():
    png, width, def_path, routed, nets_path, cells_path, lefs = (
        sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4], sys.argv[5], sys.argv[6], sys.argv[7:])
    sizes = read_sizes(lefs)
    nets = {line.split()[0] for line in open(nets_path) if line.strip()}
    used = {line.split()[0] for line in open(cells_path) if line.strip()}
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("patch")
    layers = {name: layout.layer(number, 0) for name, (number, *_rest) in STYLE.items()}

    # The crop holds the spare cells used, with a margin
    places = {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+).*?\( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
        places[match.group(1)] = (match.group(2), float(match.group(3)) / units, float(match.group(4)) / units,
                                  match.group(5))
    spots = [places[name][1:3] for name in used]
    crop = db.DBox(min(x for x, y in spots) - MARGIN_UM, max(0.0, min(y for x, y in spots) - MARGIN_UM),
                   max(x for x, y in spots) + MARGIN_UM, max(y for x, y in spots) + MARGIN_UM)

    for name, (master, x0, y0, orient) in places.items():
        if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        w, h, block = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        box = db.DBox(x0, y0, x0 + w, y0 + h)
        if not box.overlaps(crop):
            continue
        kind = "spare" if name.replace("\\", "") in used else "sram" if master.startswith("fakeram") \
            else "partition" if block else "cell"
        # A used spare is drawn with a halo, or it would be a few pixels at this scale.
        top.shapes(layers[kind]).insert(box.enlarged(SPARE_HALO_UM, SPARE_HALO_UM) if kind == "spare" else box)

    half = WIRE_UM / 2
    for layer, x1, y1, x2, y2 in patch_wires(routed, nets):
        if layer not in layers:
            continue
        box = db.DBox(min(x1, x2) / units - half, min(y1, y2) / units - half,
                      max(x1, x2) / units + half, max(y1, y2) / units + half)
        top.shapes(layers[layer]).insert(box)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for name in STYLE:
        number, frame, fill, dither = STYLE[name]
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0"
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    height = max(1, int(width * crop.height() / crop.width()))
    view.zoom_box(crop)
    view.save_image_with_options(png, width, height, 0, 0, 0, db.DBox(), False)
    print(f"patch picture: {png}, {crop.width():.0f} x {crop.height():.0f} um from ({crop.left:.0f}, {crop.bottom:.0f})")


if __name__ == "__main__":
    main()
