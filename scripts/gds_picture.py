#!/usr/bin/env python3
# ==============================================================================
# gds_picture.py  Picture of a routed layout
# ==============================================================================
# Usage: $PYTHON_EXE gds_picture.py LAYOUT.gds OUT.png

import os
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1200
MACRO_CELL = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Macro boxes and the die outline go on layer numbers above the sky130 range,
# so they cannot mix with shapes read from the file.
MACRO_LAYER = (1000, 0)
OUTLINE_LAYER = (1001, 0)

# Drawn bottom to top: name, layer, colour, dither pattern, frame width
LAYERS = [
    ("met1", (68, 20), 0x1f77b4, 0, 1),
    ("met2", (69, 20), 0xd62728, 0, 1),
    ("met3", (70, 20), 0x2ca02c, 0, 1),
    ("macro", MACRO_LAYER, 0x333333, 0, 1),
    ("met4", (71, 20), 0x9467bd, 0, 2),
    ("met5", (72, 20), 0xff7f0e, 0, 2),
    ("outline", OUTLINE_LAYER, 0x000000, 1, 2),
]


def fail(message):
    sys.exit(f"gds_picture: {message}")


def main():
    if len(sys.argv) != 3:
        fail("usage: gds_picture.py LAYOUT.gds OUT.png")
    gds, picture = sys.argv[1], sys.argv[2]

    # Input checks
    if not os.path.isfile(gds):
        fail(f"{gds}: no such file")
    if os.path.getsize(gds) == 0:
        fail(f"{gds}: empty file")

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"{gds}: cannot read: {error}")

    # Leftover library cells can also be top cells, so the block is the largest one.
    tops = [cell for cell in layout.top_cells() if not cell.bbox().empty()]
    if not tops:
        fail(f"{gds}: no shapes")
    top = max(tops, key=lambda cell: cell.bbox().area())
    die = top.bbox()

    # Merged streams may carry the macro as a renamed copy such as NAME$1.
    macro_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.split("$")[0] == MACRO_CELL]
    macro_layer = layout.layer(*MACRO_LAYER)
    if macro_cells:
        instances = top.begin_instances_rec()
        instances.targets = macro_cells
        while not instances.at_end():
            box = instances.inst_cell().bbox()
            top.shapes(macro_layer).insert((instances.trans() * instances.inst_trans()) * box)
            instances.next()
    top.shapes(layout.layer(*OUTLINE_LAYER)).insert(die)

    # View setup
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    index = view.show_layout(layout, False)
    view.select_cell(top.cell_index(), index)

    # Only the top cell's own shapes are drawn: standard cells and macro
    # internals would bury the routing at this scale.
    view.min_hier_levels = 0
    view.max_hier_levels = 1

    # Macro boxes cover met1 to met3, which cannot cross a macro anyway, so the
    # pin stubs along the macro edges do not blur the boxes.
    view.clear_layers()
    for name, (number, datatype), colour, pattern, width in LAYERS:
        props = lay.LayerPropertiesNode()
        props.name = name
        props.source = f"{number}/{datatype}@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = pattern
        props.width = width
        view.insert_layer(view.end_layers(), props)

    # Picture size from the die aspect ratio
    margin = 0.01 * max(die.width(), die.height())
    target = die.to_dtype(layout.dbu).enlarged(margin * layout.dbu, margin * layout.dbu)
    height = max(1, round(WIDTH * target.height() / target.width()))
    try:
        view.save_image_with_options(picture, WIDTH, height, 1, 2, 0, target, False)
    except RuntimeError as error:
        fail(f"{picture}: cannot write: {error}")

    print(f"gds_picture: wrote {picture} ({WIDTH} x {height} px)")


if __name__ == "__main__":
    main()
