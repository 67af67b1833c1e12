"""Merge a routed DEF with the cells' GDS into one GDS, with KLayout."""

import argparse
import os
import sys

import klayout.db as pya

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt)")
parser.add_argument("--black-box", nargs="*", default=[], help="masters that have no GDS")
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = pya.Technology()
technology.load(args.tech)
options = technology.load_layout_options

# The technology names its LEF relative to the DEF's folder, and a DEF read
# from elsewhere would lose its vias with only a warning, so every LEF is
# given here with its full path.
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False

# Cells come from their GDS, not from the LEF's outlines.
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(args.def_file, options)
top = layout.top_cells()[0]

for path in args.gds:
    layout.read(path)

# Every cell that the DEF places must now have a layout, apart from the
# SRAMs, whose kit views have no GDS.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_instances() == 0:
        if not any(cell.name.startswith(name) for name in args.black_box):
            empty.append(cell.name)
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(set(empty)))}")

# Cells of the libraries that are not placed are dropped.
called = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in called:
        layout.delete_cell(cell.cell_index())

layout.write(args.out)
print(f"wrote {args.out}: top {top.name}, {len(called)} cells")
