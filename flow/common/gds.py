# GDS of a finished layout: the DEF's wiring with the cells' own GDS merged in
import os
import re
import sys

import pya

tech_file = os.environ["KLAYOUT_TECH"]
def_file = os.environ["DEF_FILE"]
top_name = os.environ["TOP_CELL"]
out_file = os.environ["GDS_OUT"]
lef_files = os.environ["LEF_FILES"].split()
cell_gds = os.environ["CELL_GDS"].split()
block_gds = os.environ.get("BLOCK_GDS", "").split()
allow_empty = re.compile(os.environ.get("ALLOW_EMPTY", "^$"))
pin_cells = re.compile(os.environ.get("PIN_CELLS", "^$"))

for name in [tech_file, def_file] + lef_files + cell_gds + block_gds:
    if not os.path.exists(name):
        print(f"FAIL: missing {name}")
        sys.exit(1)

# The LEF paths are given in full here, because the technology file's own paths count from the
# DEF's folder, and a DEF streamed from elsewhere would lose its vias with only a warning.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top_name).cell_index()

# Cells stand as their LEF abstracts until their GDS replaces them. Vias from the DEF are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for name in cell_gds:
    layout.read(name)

# A hardened block's GDS carries the standard cells it uses too, so its copies overwrite the
# ones read above instead of adding their shapes a second time.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in block_gds:
    layout.read(name, block_options)

# A macro without a GDS of its own gets its LEF pins drawn, as the sign-off deck reads a black
# box at the level that holds it. Left empty, it loses them in every level above, where the
# vias onto its supply pins stand alone and break M4.W.3.
def lef_pins(lef_name, macro):
    pins = []
    in_macro = in_port = False
    layer = None
    for line in open(lef_name):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == macro
        elif in_macro and words[:2] == ["END", macro]:
            in_macro = False
        elif in_macro and words[0] == "PORT":
            in_port = True
        elif in_macro and in_port and words[0] == "END":
            in_port = False
        elif in_macro and in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_macro and in_port and words[0] == "RECT":
            pins.append((layer, [float(value) for value in words[1:5]]))
    return pins

lef_layers = {
    name: (int(number), int(datatype))
    for name, number, datatype in re.findall(r"'(M\d) : (\d+)/(\d+)'", open(tech_file).read())
}
for cell in layout.each_cell():
    if not pin_cells.match(cell.name):
        continue
    drawn = 0
    for lef_name in lef_files:
        for layer_name, (left, bottom, right, top) in lef_pins(lef_name, cell.name):
            layer = layout.layer(pya.LayerInfo(*lef_layers[layer_name]))
            cell.shapes(layer).insert(pya.DBox(left, bottom, right, top))
            drawn += 1
    print(f"cell {cell.name} drawn as its LEF pins, {drawn} rectangles")
    if drawn == 0:
        print(f"FAIL: no LEF pins found for {cell.name}")
        sys.exit(1)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        if allow_empty.match(cell.name):
            print(f"empty cell {cell.name} has no GDS of its own (allowed)")
        else:
            print(f"FAIL: cell {cell.name} has no GDS")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"FAIL: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

result.write(out_file + ".tmp.gds")
os.replace(out_file + ".tmp.gds", out_file)
print(f"wrote {out_file} with {result.cells()} cells")
