# ----------------------------------------------------------------------------
# gds.py : final DEF merged with the cell layouts into GDS
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", nargs="*", default=[])
args = parser.parse_args()

# Layer map, pin and label datatypes from the platform's technology. The LEF
# files are named in full, since the technology's own paths count from the
# folder of the DEF and vias go missing without them.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

# Cells come in empty from the DEF and take their shapes from the kit's GDS
# below, so every cell stays an instance of its library cell.
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds: the DEF gave {len(tops)} top cells")
top = tops[0]
placed = {layout.cell(index).name for index in top.called_cells()}

for path in args.gds:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name not in placed:
            continue
        target = layout.cell(cell.name)
        if not target.is_empty():
            continue
        for index in library.layer_indexes():
            info = library.get_info(index)
            target.shapes(layout.layer(info)).insert(cell.shapes(index))

# Every placed cell needs a layout, except the macros whose kit ships none
missing = []
for name in sorted(placed):
    cell = layout.cell(name)
    if cell.is_empty() and cell.child_cells() == 0:
        if not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty):
            missing.append(name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(args.out)
print(f"gds: {args.out} with {len(placed)} cells under {top.name}")
