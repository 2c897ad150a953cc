# GDS stream of a routed level

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("top")
parser.add_argument("out")
parser.add_argument("--lef", nargs="+", default=[])
parser.add_argument("--gds", nargs="+", default=[])
parser.add_argument("--allow-empty", default=r"^fakeram_")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Read the DEF with the kit's layer map and absolute LEF paths
# The technology file names its LEFs relative to the DEF, so they are given here instead.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
print(f"stream: reading {args.def_file}")
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# Empty the abstract cells, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cell layouts
for path in args.gds:
    print(f"stream: merging {path}")
    layout.read(path)

# Copy the top's tree alone into the output
output = db.Layout()
output.dbu = layout.dbu
top = output.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

# Check every cell for a layout
# The kit's SRAM views have no layout, so they stay black boxes.
errors = 0
allowed = re.compile(args.allow_empty)
for cell in output.each_cell():
    if cell.is_empty() and cell.name != args.top:
        if allowed.search(cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

output.write(args.out)
print(f"stream: wrote {args.out} with {errors} errors")
sys.exit(1 if errors else 0)
