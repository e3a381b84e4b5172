#!/usr/bin/env python3
# ==============================================================================
# layout_picture.py  Layout picture with cells coloured by unit
# ==============================================================================
# Usage: $PYTHON_EXE layout_picture.py boxes.tsv picture.png

import os
import sys

import klayout.db as db
import klayout.lay as lay

# Units by instance name prefix, first match wins
UNITS = [
    ("g_bank[0]",         "list bank 0",    0x4e79a7),
    ("g_bank[1]",         "list bank 1",    0x76b7b2),
    ("u_halo_engine",     "halo engine",    0xe15759),
    ("u_ingest",          "ingest",         0xf28e2b),
    ("u_buffer_ctrl",     "buffer control", 0xedc948),
    ("u_drain",           "drain",          0x59a14f),
    ("u_ring",            "ring node",      0xb07aa1),
    ("u_cdc",             "ring node",      0xb07aa1),
    ("u_regs",            "core registers", 0xff9da7),
    ("u_tile",            "read capture",   0x9c755f),
    ("u_halo_model",      "read capture",   0x9c755f),
]
OTHER = 0xbab0ac
MACRO = 0x3b3b3b


def unit_of(name):
    clean = name.replace("\\", "")
    for prefix, _, colour in UNITS:
        if clean.startswith(prefix):
            return colour
    return OTHER


# Only registers keep their unit's name after flattening, so the other cells
# are drawn in grey under them.


def main():
    boxes, picture = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("bsu")
    colours = sorted({colour for _, _, colour in UNITS} | {OTHER, MACRO})
    layers = {colour: layout.layer(index + 1, 0) for index, colour in enumerate(colours)}
    die_layer = layout.layer(100, 0)

    with open(boxes) as stream:
        for line in stream:
            kind, name, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
            box = db.DBox(float(x0), float(y0), float(x1), float(y1))
            if kind == "die":
                layer = die_layer
            elif kind == "macro":
                layer = layers[MACRO]
            else:
                layer = layers[unit_of(name)]
            top.shapes(layer).insert(box)

    # Render through a scratch file beside the picture
    scratch = picture + ".oas"
    layout.write(scratch)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(scratch, False)
    view.max_hier()
    view.clear_layers()

    for colour, layer in [(OTHER, layers[OTHER])] + [(c, l) for c, l in layers.items() if c != OTHER] + [(0x000000, die_layer)]:
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if layer == die_layer else 0
        view.insert_layer(view.end_layers(), props)

    view.zoom_fit()
    view.save_image(picture, 1200, 800)
    os.remove(scratch)


if __name__ == "__main__":
    main()
