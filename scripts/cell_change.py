#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_change.py : placed cells of two layouts compared by kind
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Fill, taps and macros are not counted, as in the ECO scripts' reports
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
MACRO = re.compile(r"^fake")


def kind(master):
    if master.startswith("SDF"):
        return "register"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith("HB"):
        return "hold"
    if master.startswith(("BUF", "CKBUF")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


def components(path):
    """Placed cells of a DEF: name to master and place."""
    cells = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             pending, re.S)
            pending = ""
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if PHYSICAL.match(master) or MACRO.match(master):
                continue
            cells[name] = (master, int(x), int(y), orient)
    if not cells:
        raise SystemExit(f"cell change: FAIL no placed cells read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the changed layout")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    added = Counter(kind(final[name][0]) for name in final if name not in start)
    removed = Counter(kind(start[name][0]) for name in start if name not in final)
    resized = Counter()
    moved = Counter()
    for name in start.keys() & final.keys():
        if start[name][0] != final[name][0]:
            resized[kind(start[name][0])] += 1
        if start[name][1:] != final[name][1:]:
            moved[kind(final[name][0])] += 1

    kinds = sorted(set(added) | set(removed) | set(resized) | set(moved))
    print(f"cell change: {args.start} -> {args.final}")
    print(f"{'kind':<12} {'added':>7} {'resized':>8} {'moved':>7} {'removed':>8}")
    for name in kinds:
        print(f"{name:<12} {added[name]:>7} {resized[name]:>8} {moved[name]:>7} {removed[name]:>8}")
    total = sum(added.values()) + sum(resized.values()) + sum(moved.values()) + sum(removed.values())
    print(f"{'all':<12} {sum(added.values()):>7} {sum(resized.values()):>8} {sum(moved.values()):>7} "
          f"{sum(removed.values()):>8}")
    print(f"changed {total} of {len(start)} start cells, {100.0 * total / len(start):.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
