# Layout stream of a routed level

import os
import re
import sys

import pya


# Stop with a message and a failing status, which klayout keeps only from os._exit
def fail(message):
    print(f"gds: {message}", flush=True)
    os._exit(1)


# Names given on the command line (-rd)
names = {"def_file", "out", "tech", "layer_map", "lefs", "layouts", "top"}
missing = [name for name in names if name not in globals()]
if missing:
    fail(f"missing {' '.join(sorted(missing))}")

# Read the DEF on the LEF views, taking each macro's layout from its GDS
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config.dup()
config.map_file = layer_map
config.lef_files = lefs.split()
config.macro_layout_files = layouts.split()
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
options.lefdef_config = config
print(f"gds: reading {def_file} with {len(config.lef_files)} LEF and {len(config.macro_layout_files)} GDS files")
layout = pya.Layout(True)
layout.read(def_file, options)

# Merge copies that came in under new names from several streams
# Each memory's stream, and the bank's, holds cells of the same names, which
# the reader keeps apart as NAME$1 and so on. A copy whose shapes and
# instances equal its original's is replaced by the original.
signatures = {}


def signature(cell):
    index = cell.cell_index()
    if index not in signatures:
        parts = []
        for layer in layout.layer_indexes():
            shapes = sorted(str(shape) for shape in cell.shapes(layer).each())
            if shapes:
                info = layout.get_info(layer)
                parts.append((info.layer, info.datatype, tuple(shapes)))
        children = sorted((signature(layout.cell(inst.cell_index)), str(inst.cplx_trans), inst.size()) for inst in cell.each_inst())
        signatures[index] = hash((tuple(parts), tuple(children)))
    return signatures[index]


merged = 0
for copy in [cell for cell in layout.each_cell() if re.search(r"\$\d+$", cell.name)]:
    original = layout.cell(re.sub(r"\$\d+$", "", copy.name))
    if original is None or signature(original) != signature(copy):
        continue
    for parent in list(copy.each_parent_inst()):
        parent.child_inst().cell_index = original.cell_index()
    copy.prune_cell()
    merged += 1
print(f"gds: merged {merged} copies of equal cells")

# Refuse a cell that has no layout
# The memories' own GDS holds a few empty cells of their bit-cell kit.
empty = []
for cell in layout.each_cell():
    if cell.is_empty() and not re.match(r"RM_IHPSG13_\dP_BITKIT_", cell.name):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout, such as {empty[0]}")

# Refuse a second copy of a cell or memory under a new name
copies = [cell.name for cell in layout.each_cell() if re.match(r"(sg13g2_\w+|RM_IHPSG13_1P_\d+x\d+_c\d_bm_bist|l2trk\w*)\$", cell.name)]
if copies:
    fail(f"{len(copies)} cells were copied under new names, such as {copies[0]}")

# Write the stream with the level's cell on top
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"expected the single top cell {top}, found {' '.join(tops)}")
layout.write(out)
print(f"gds: wrote {out}, {layout.cells()} cells")
