#!/usr/bin/env python3
"""Stream the final DEF to GDS with the ASAP7 layers and merge in the standard cells' layout."""
import argparse
import glob
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
parser.add_argument("--output", required=True, help="GDS to write")
parser.add_argument("--macro-lef", nargs="*", default=[f"{name}.lef" for name in os.environ["MACRO_MASTERS"].split()],
                    help="LEF files of the macros, in the platform's lef folder")
parser.add_argument("--allow-empty", default=r"fake(ram|regfile)_\w+",
                    help="cells that may stay empty: macros that have no layout of their own")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
macro_lefs = [os.path.join(platform, "lef", name) for name in args.macro_lef]
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
for path in [tech_lef, *cell_lefs, *macro_lefs, *cell_gds, args.def_file]:
    if not os.path.isfile(path):
        sys.exit(f"missing input {path}")
if not cell_lefs or not cell_gds:
    sys.exit("no standard-cell LEF or GDS found under " + platform)

# The technology's layer map and reader settings, but LEF paths given in full: the technology file
# names its LEF relative to the DEF's folder, and a DEF read from elsewhere then loses its vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef, *cell_lefs, *macro_lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top_cells = list(layout.top_cells())
if len(top_cells) != 1:
    sys.exit(f"the DEF gave {len(top_cells)} top cells")
top = top_cells[0]
print(f"read {args.def_file}: top cell {top.name}, {layout.cells()} cells")

for path in cell_gds:
    layout.read(path)
    print(f"merged {path}")

# Every cell under the top needs a layout of its own, except the SRAM macros
allowed = re.compile(args.allow_empty)
empty = []
kept_empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.is_empty():
        continue
    (kept_empty if allowed.fullmatch(cell.name) else empty).append(cell.name)
if empty:
    sys.exit(f"{len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}")
for name in sorted(set(kept_empty)):
    print(f"left empty (macro without layout): {name}")

# Library cells that the design doesn't use go
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
if len(list(layout.top_cells())) != 1:
    sys.exit("more than one top cell is left")

# Wires and vias must have arrived: a stream without vias has lost its technology LEF
def has_shapes(number):
    for info in layout.layer_infos():
        if info.layer == number and info.datatype == 0 and not top.begin_shapes_rec(layout.layer(info)).at_end():
            return True
    return False


missing = [name for name, number in (("M2", 20), ("M7", 70), ("V1", 21), ("V2", 25), ("V3", 35),
                                      ("V4", 45), ("V5", 55), ("V6", 65)) if not has_shapes(number)]
if missing:
    sys.exit("the stream has no shapes on " + ", ".join(missing))

layout.write(args.output)
print(f"wrote {args.output}: {len(list(top.each_inst()))} instances in {top.name}")
