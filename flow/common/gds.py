import argparse
import os
import sys
import tempfile

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
parser.add_argument("--gds", action="append", default=[], help="cell layouts")
parser.add_argument("--block-gds", action="append", default=[], help="layouts of hardened blocks")
parser.add_argument("--allow-empty", action="append", default=[], help="cells that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# READ THE DEF
# Cells come in as empty placeholders and take their layout from the GDS files below.
# The layer map is the platform's, and the LEF files are given whole, since the
# technology file names them relative to a folder of its own.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
for path in args.gds:
    layout.read(path)

# BLOCK LAYOUTS
# A block's layout fills its placeholder. Cells that are already drawn here (the kit's
# cells and common vias) are emptied in the block's copy first, since reading adds the
# content of a cell to that of the cell with its name.
for path in args.block_gds:
    block = db.Layout()
    block.read(path)
    for cell in block.each_cell():
        here = layout.cell(cell.name)
        if here is not None and not here.is_empty():
            cell.clear()
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, "block.gds")
        block.write(copy)
        layout.read(copy)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        if not any(cell.name.startswith(prefix) for prefix in args.allow_empty):
            missing.append(cell.name)
if missing:
    print("cells without layout: " + " ".join(sorted(missing)), file=sys.stderr)
    sys.exit(1)

# Cells stay as instances.
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.delete()

# No time stamps, so that the same layout gives the same file.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"wrote {args.out}: top {top.name}, {layout.cells()} cells")
