# ----------------------------------------------------------------------------
# load_gds.py : hand-off GDS opened and its contents counted
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--views", default="build/flow/views", help="folder of the hand-off views")
parser.add_argument("--lef", help="abstract to hold the pins to, if not the one beside the GDS")
parser.add_argument("--top", default="csb_port", help="expected top cell")
parser.add_argument("--tech", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt"),
                    help="the platform's KLayout technology file, for layer names")
args = parser.parse_args()

failures = 0


def verdict(ok, item, text):
    global failures
    print(f"{'pass' if ok else 'FAIL'}  {item:<13} {text}")
    if not ok:
        failures += 1


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

gds_file = os.path.join(args.views, "csb_port.gds")
lef_file = args.lef or os.path.join(args.views, "csb_port.lef")
for path in (gds_file, lef_file):
    if not os.path.isfile(path):
        sys.exit(f"gds load: no file {path}")

layout = db.Layout()
layout.read(gds_file)
print(f"gds {gds_file}, {os.path.getsize(gds_file) / 1e6:.1f} MB, "
      f"{layout.cells()} cells, database unit {layout.dbu * 1000:g} nm")

tops = [cell.name for cell in layout.top_cells()]
verdict(tops == [args.top], "top", f"top cells {', '.join(tops)}, expected {args.top}")
if not layout.has_cell(args.top):
    sys.exit(f"gds load: no cell {args.top}")
top = layout.cell(args.top)
box = top.dbbox()
print(f"top cell {top.name}, {box.width():.2f} x {box.height():.2f} um from ({box.left:g}, {box.bottom:g})")

# ----------------------------------------------------------------------------
# Cells placed in the top
# ----------------------------------------------------------------------------

instances = collections.Counter()
for instance in top.each_inst():
    instances[instance.cell.name] += instance.cell_inst.size()

standard = re.compile(r"_ASAP7_75t_[A-Z]+$")
physical = re.compile(r"^(FILLER|TAPCELL|DECAP)")
macro_counts = {"fakeram_256x128": 16, "fakeram7_128x64": 2, "fakeregfile_64x64": 2}

groups = collections.defaultdict(dict)
for name, count in instances.items():
    if name in macro_counts:
        group = "macro"
    elif standard.search(name):
        group = "physical" if physical.match(name) else "logic"
    elif name.startswith("VIA"):
        group = "via"
    else:
        group = "other"
    groups[group][name] = count

for group in ("logic", "physical", "via", "other"):
    cells = groups.get(group, {})
    print(f"{group:<9} {len(cells):4d} cells {sum(cells.values()):9d} instances")
biggest = sorted(groups.get("logic", {}).items(), key=lambda item: -item[1])[:5]
print("most used " + ", ".join(f"{name} {count}" for name, count in biggest))
physical_cells = sorted(groups.get("physical", {}).items())
print("physical " + ", ".join(f"{name} {count}" for name, count in physical_cells))
verdict(not groups.get("other"), "cells", f"{len(groups.get('other', {}))} cells outside the kit "
        f"{sorted(groups.get('other', {}))[:5]}")

# Kit cells with layout
empty = [name for group in ("logic", "physical") for name in groups.get(group, {})
         if layout.cell(name).is_empty()]
verdict(not empty, "layout", f"{len(empty)} standard cells without layout {sorted(empty)[:5]}")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit ships no layout for its SRAM and register-file models, so each must
# stay an empty cell that the chip fills in.
for name, expected in macro_counts.items():
    count = instances.get(name, 0)
    present = layout.has_cell(name)
    blank = present and layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0
    verdict(count == expected and blank, "macro",
            f"{name:<18} {count:3d} instances, expected {expected}, "
            f"{'empty cell' if blank else 'cell with layout' if present else 'no cell'}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Layer names from the technology
layer_names = {}
if os.path.isfile(args.tech):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    for line in config.layer_map.to_string().splitlines():
        match = re.match(r"\s*(\S+)\s*:\s*(\d+)/(\d+)", line)
        if match:
            layer_names[(int(match.group(2)), int(match.group(3)))] = match.group(1)

# Pin rectangles of the abstract
lef_pins = collections.defaultdict(list)
with open(lef_file) as source:
    lef_text = source.read()
for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", lef_text, re.M | re.S):
    layer = None
    for line in match.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            lef_pins[match.group(1)].append((layer, db.DBox(*map(float, words[1:5]))))
print(f"abstract {lef_file}, {len(lef_pins)} pins")

labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = layer_names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
    shapes = top.shapes(index)
    texts = [shape for shape in shapes.each(db.Shapes.STexts)]
    if texts or name.endswith(".PIN"):
        print(f"  layer {name:<10} {info.layer}/{info.datatype:<4} "
              f"{shapes.size() - len(texts):6d} shapes {len(texts):6d} labels")
    for shape in texts:
        labels.setdefault(shape.text_string, []).append((name.split(".")[0], shape.dtext.position()))

# A label counts only where it sits on a rectangle of its own pin, on the same metal.
if labels:
    missing = sorted(set(lef_pins) - set(labels))
    extra = sorted(set(labels) - set(lef_pins))
    misplaced = []
    for pin, places in labels.items():
        rectangles = lef_pins.get(pin, [])
        for metal, point in places:
            if not any(layer == metal and rectangle.contains(point) for layer, rectangle in rectangles):
                misplaced.append(pin)
                break
    verdict(not missing and not extra, "labels",
            f"{len(labels)} pin labels in {top.name}, {len(missing)} pins without a label {missing[:5]}, "
            f"{len(extra)} labels of no pin {extra[:5]}")
    verdict(not misplaced, "labels",
            f"{len(labels) - len(misplaced)} labels on their pin in the abstract, "
            f"{len(misplaced)} elsewhere {sorted(misplaced)[:5]}")
else:
    print(f"no labels in {top.name}, so the pins are not checked")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if failures:
    sys.exit(f"gds load: {failures} failed")
print("gds load: passed")
