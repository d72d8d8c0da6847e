#!/usr/bin/env python3
# GDS merge

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

# Find the macros that the DEF places
with open(args.def_file) as def_text:
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", def_text.read(), re.MULTILINE))
macro_lefs = []
for master in sorted(masters):
    path = os.path.join(platform, "lef", master + ".lef")
    if master.startswith("fakeram") and os.path.exists(path):
        macro_lefs.append(path)
macro_names = {os.path.basename(path)[:-4] for path in macro_lefs}

# Read the DEF with the platform's layer map
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + cell_lefs + macro_lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
print(f"merge_gds: reading {args.def_file}")
layout.read(args.def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"merge_gds: expected one top cell, found {len(top_cells)}")
top = top_cells[0]

# Empty the abstract views of cells and macros
# The macros stay empty, because the kit ships no layout for them. Drawn from
# their LEF, a quarter of their M4 pins would stand 24 nm from a supply stripe
# of the same abstract and break the M4 spacing rule on their own.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    cell.clear()

# Load the cell layouts into the empty views
for path in cell_gds:
    print(f"merge_gds: reading {path}")
    layout.read(path)

# Check that every cell has a layout
used = [layout.cell(index) for index in top.called_cells()]
missing = [cell.name for cell in used
           if cell.is_empty() and not cell.name.startswith("VIA") and cell.name not in macro_names]
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# Keep only the top cell's tree
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(args.out)
print(f"merge_gds: wrote {args.out} with {len(macro_names)} macros left empty ({', '.join(sorted(macro_names))})")
