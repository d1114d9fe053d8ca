#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# net_wires.py : routed wire length by layer of listed nets
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--table", required=True, help="CSV with a 'net' column, rewritten with wire columns")
args = parser.parse_args()

with open(args.table) as handle:
    rows = list(csv.DictReader(handle))
if not rows:
    sys.exit(f"net wires: FAIL no rows in {args.table}")
wanted = {row["net"] for row in rows}

# Net names in DEF escape brackets and dots as the netlist does
def def_name(name):
    return name.replace("\\", "")

units = None
lengths = {}
in_nets = False
current = None
layer = None
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

with open(args.def_file) as handle:
    for line in handle:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            break
        text = line.strip()
        if text.startswith("- "):
            name = def_name(text.split()[1])
            current = name if name in wanted else None
            layer = None
            if current:
                lengths[current] = {}
            continue
        if current is None:
            continue
        match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)", text)
        if match:
            layer = match.group(1)
        if layer is None:
            continue
        last = None
        for x_text, y_text in point.findall(text):
            x = last[0] if x_text == "*" else float(x_text)
            y = last[1] if y_text == "*" else float(y_text)
            if last is not None:
                span = abs(x - last[0]) + abs(y - last[1])
                lengths[current][layer] = lengths[current].get(layer, 0.0) + span
            last = (x, y)

if units is None:
    sys.exit("net wires: FAIL no UNITS line in the DEF")
missing = [name for name in wanted if def_name(name) not in lengths]
if missing:
    sys.exit(f"net wires: FAIL {len(missing)} nets not found in the DEF, such as {missing[:3]}")

for row in rows:
    layers = lengths[def_name(row["net"])]
    row["wire_um"] = f"{sum(layers.values()) / units:.1f}"
    row["layers"] = " ".join(f"{name}:{value / units:.1f}" for name, value in sorted(layers.items()))

with open(args.table, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
    writer.writeheader()
    writer.writerows(rows)
print(f"net wires: {len(rows)} rows, {len(wanted)} nets measured")
