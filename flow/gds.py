#!/usr/bin/env python3
# ============================================================================
# gds.py : routed DEF and kit cells to one GDS
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--block", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# DEF with its LEF views
# ----------------------------------------------------------------------------
# The LEF files are named in full. Left to find them beside the DEF, the
# reader would drop every via of the technology with only a warning.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = args.map
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: the DEF has no cell {args.top}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Each cell that the DEF placed holds its LEF abstract. The abstract is
# cleared and the cell of the same name in the kit's GDS fills it. Vias
# stay, since the DEF reader draws them as cells of their own.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for gds in args.gds:
    layout.read(gds)

# A hardened block's GDS repeats the kit cells and vias that are already
# here. Its abstract is set aside, the block is read without the cells
# that exist, so that each keeps one copy, and its instances are moved
# onto the block's own cell.
skip = db.LoadLayoutOptions()
skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for gds in args.block:
    block_layout = db.Layout()
    block_layout.read(gds)
    name = block_layout.top_cell().name
    abstract = layout.cell(name)
    if abstract is None:
        sys.exit(f"gds: the DEF places no {name} from {gds}")
    abstract.name = f"{name}_abstract"
    layout.read(gds, skip)
    drawn = layout.cell(name)
    for parent in [layout.cell(index) for index in abstract.caller_cells()]:
        for instance in list(parent.each_inst()):
            if instance.cell_index == abstract.cell_index():
                instance.cell_index = drawn.cell_index()
    abstract.delete()

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
# Only the design's top cell and what it instantiates go into the stream.
stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(args.top)
stream_top.copy_tree(top)

# Every cell that the DEF places needs a layout. Deeper down, the SRAMs
# hold empty placeholder cells of their own, which are left as they are.
placed = [stream.cell(index) for index in stream_top.each_child_cell()]
empty = sorted(cell.name for cell in placed if cell.is_empty())
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells: {', '.join(empty[:10])}")

stream.write(args.out)
instances = sum(1 for _ in stream_top.each_inst())
print(f"gds: {args.out}, top cell {args.top}, {instances} instances, "
      f"{stream.cells()} cells")
