# ==============================================================================
# gds.py  Stream the final DEF to GDS with KLayout
# ==============================================================================

import os
import re
import sys

import klayout.db as db

build = os.environ.get("BUILD", "build/bsu")
pdk = os.environ["PDK_ROOT"] + "/sky130A"
platform = os.environ["FLOW_HOME"] + "/platforms/sky130hd"
top = "bsu"
sram = "sky130_sram_2kbyte_1rw1r_32x512_8"

definition = f"{build}/final.def"
output = f"{build}/final.gds"
technology = f"{build}/klayout.lyt"

lefs = [f"{platform}/lef/sky130_fd_sc_hd.tlef",
        f"{platform}/lef/sky130_fd_sc_hd_merged.lef",
        f"{build}/views/{sram}.lef"]
cell_gds = [f"{pdk}/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds",
            f"{pdk}/libs.ref/sky130_sram_macros/gds/{sram}.gds"]

# ------------------------------------------------------------------------------
# Run-time technology
# ------------------------------------------------------------------------------

# KLayout resolves relative LEF paths from the DEF's real folder, and a path
# that it misses only warns while the GDS loses its vias. They are absolute.
with open(f"{platform}/sky130hd.lyt") as handle:
    text = handle.read()
for lef in lefs:
    if not os.path.exists(lef):
        sys.exit(f"gds: no LEF {lef}")
entries = "".join(f"<lef-files>{os.path.abspath(lef)}</lef-files>" for lef in lefs)
text = re.sub(r"<lef-files>.*?</lef-files>", entries, text)

# The platform maps no metal fill, and writes pin labels as plain text. Fill
# goes to the kit's fill layers, and labels to the pin purpose, where the
# extractor takes them as ports.
fill = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}
extra = "".join(f";'{layer}.FILL : {number}/28'" for layer, number in fill.items())
text = re.sub(r"'(met\d|li1)\.label : (\d+)/5'", r"'\1.label : \2/16'", text)
text = text.replace(")</layer-map>\n   <dbu>", f"{extra})</layer-map>\n   <dbu>", 1)
if "met1.FILL" not in text:
    sys.exit("gds: the platform's layer map has changed, no fill entries added")
with open(technology, "w") as handle:
    handle.write(text)

# ------------------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------------------

tech = db.Technology()
tech.load(technology)
options = tech.load_layout_options

layout = db.Layout()
layout.read(definition, options)
top_index = layout.cell(top).cell_index()

# Cells from the LEF abstracts are emptied and refilled from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is placed nowhere")
        errors += 1
# Every via of the technology LEF that the routing uses must have a cell
with open(definition) as handle:
    used = set(re.findall(r"(?<!VIARULE )\b(L1M1_PR|M1M2_PR|M2M3_PR|M3M4_PR|M4M5_PR)\w*", handle.read()))
vias = {cell.name for cell in merged.each_cell() if cell.name.startswith("VIA_")}
for via in sorted(used):
    if not any(name.startswith(f"VIA_{via}") for name in vias):
        print(f"gds: via {via} has no layout, the technology LEF was not read")
        errors += 1
if errors:
    sys.exit(1)

merged.write(output)
print(f"gds: wrote {output}, {merged.cells()} cells, {len(vias)} via cells")
