# Stream a routed level to GDS

import os
import re
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = os.environ["FLOW_LEVEL"]
def_file = os.environ["FLOW_DEF"]
gds_file = os.environ["FLOW_GDS"]
lef_files = [os.path.abspath(name) for name in os.environ["FLOW_LEFS"].split()]
cell_layouts = os.environ["FLOW_CELL_GDS"].split()
allowed_empty = re.compile(os.environ.get("FLOW_EMPTY_CELLS", "fakeram_.*|fakeregfile_.*"))
drawn_pins = os.environ.get("FLOW_DRAWN_PINS", "0") == "1"

# read the DEF with the platform's layer map and the LEF of every cell
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
layout = pya.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}")

# Empty the cells that the DEF made from LEF and fill each from the first
# layout that has it. Marked as ghost cells, they are the only ones that a
# later layout fills, so the cells that a block's GDS brings again are not
# drawn twice, and its vias stay the DEF's, which have the same names.
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for file_name in cell_layouts:
    layout.read(file_name, merge_options)
    print(f"gds: merged {file_name}")

# keep the design's own tree
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != design:
        if allowed_empty.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: ERROR no layout for {cell.name}")
            errors += 1

# Draw the port shapes as metal too. The DEF's pins land on the pin datatype
# alone, and a wire from the level above may end on the outer part of a pin,
# past the wire that reaches it from inside.
if drawn_pins:
    copied = 0
    for info in list(result.layer_infos()):
        if info.datatype != 251:
            continue
        source = result.layer(info)
        target = result.layer(info.layer, 0)
        for shape in top.shapes(source).each():
            if shape.is_box() or shape.is_polygon():
                top.shapes(target).insert(shape)
                copied += 1
    print(f"gds: {copied} pin shapes drawn as metal")

options = pya.SaveLayoutOptions()
options.format = "GDS2"

# write no dates, so that a rebuilt level gives the same GDS
options.gds2_write_timestamps = False
result.write(gds_file, options)
print(f"gds: wrote {gds_file} with {errors} errors")
sys.exit(1 if errors else 0)
