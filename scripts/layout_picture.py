#!/usr/bin/env python3
"""Render a level's DEF as a small PNG: cell and block outlines, pins, upper metal.

Usage: layout_picture.py OUT.png WIDTH DEF LEF [LEF ...]   (technology LEF first)
"""

import sys

import klayout.db as db
import klayout.lay as lay

# Layers drawn, back to front, with their colours
SHOWN = [
    ("OUTLINE", 0x808080, 0x303030),
    ("M5", 0x2060c0, None),
    ("M6", 0x20a060, None),
    ("M7", 0xc08020, None),
    ("M8", 0x8040a0, None),
    ("M9", 0xa03030, None),
]


def main():
    png, width, def_path, lefs = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4:]

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_obstructions = False
    config.produce_fills = False

    view = lay.LayoutView()
    index = view.load_layout(def_path, options, True)
    layout = view.cellview(index).layout()
    view.max_hier()
    view.clear_layers()
    for name, frame, fill in SHOWN:
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            if info.name != name and not info.name.startswith(name + "."):
                continue
            if info.name.endswith(".PIN") or info.name.endswith(".LABEL"):
                continue
            props = lay.LayerPropertiesNode()
            props.source_cellview = index
            props.source_layer_index = layer
            props.frame_color = frame
            props.fill_color = fill if fill is not None else frame
            props.dither_pattern = 0
            props.width = 1
            view.insert_layer(view.end_layers(), props)

    box = layout.top_cell().bbox()
    height = max(1, int(width * box.height() / max(1, box.width())))
    view.zoom_box(box.to_dtype(layout.dbu))
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.save_image_with_options(png, width, height, 0, 0, 0, db.DBox(), False)


if __name__ == "__main__":
    main()
