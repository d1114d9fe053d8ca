# ----------------------------------------------------------------------------
# dataflow_picture.py : routed layout coloured by unit and interface
# ----------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import math
import os
import re
import sys
import time

import numpy as np
import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit(f"dataflow_picture: {message}")


# ----------------------------------------------------------------------------
# Units and interfaces
# ----------------------------------------------------------------------------

# Top-level instance and the legend group that it is drawn in
UNITS = {
    "u_cap0":        "capture",
    "u_cap1":        "capture",
    "u_cap2":        "capture",
    "u_cap3":        "capture",
    "u_line_store":  "line_store",
    "u_spill":       "spill",
    "u_frame_table": "frame_table",
    "u_repacer":     "repacer",
    "u_link_tx":     "link",
    "u_link_rx":     "link",
    "u_link_fifo":   "link",
    "u_config":      "config",
}

# Group        colour     legend label
GROUPS = [
    ("capture",     "#2f6fd0", "capture 0-3"),
    ("line_store",  "#33a34f", "line store"),
    ("spill",       "#ec7c00", "spill, AXI"),
    ("frame_table", "#9146cc", "frame table"),
    ("repacer",     "#d6338a", "re-pacer"),
    ("link",        "#12a8b8", "link zone"),
    ("config",      "#b89400", "configuration"),
    ("other",       "#a6a6a6", "no unit"),
]
OTHER = len(GROUPS) - 1

# Legend label     colour     port patterns
PIN_GROUPS = [
    ("cameras",       "#2f6fd0", ["cam*"]),
    ("AXI write",     "#ec7c00", ["m_axi_aw*", "m_axi_w*", "m_axi_b*"]),
    ("AXI read addr", "#7a3db8", ["m_axi_ar*"]),
    ("AXI read data", "#d61a1a", ["m_axi_r*"]),
    ("link",          "#12a8b8", ["link_*"]),
    ("clock, reset",  "#000000", ["clk_*", "rst_*"]),
    ("scan, test",    "#6e6e6e", ["scan_*", "test_mode"]),
]
SPARSE_PINS = {"clock, reset", "scan, test"}

# Nets with more pins than this carry resets or scan enable, which would
# spread one unit's colour over the whole die.
MAX_NET_PINS = 32

# Fill, taps and diodes are not drawn
SKIPPED_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP", "CORE ENDCAP"}


def rgb(colour):
    return np.array([int(colour[i:i + 2], 16) for i in (1, 3, 5)], dtype=np.float32)


# ----------------------------------------------------------------------------
# LEF macros
# ----------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.kind = "CORE"
        self.outputs = set()
        self.clocks = set()


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF file {path}")
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                    pin = None
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
                elif key == "PIN":
                    pin = words[1]
                elif key == "SIZE" and pin is None:
                    macro.size = (float(words[1]), float(words[3]))
                elif key == "CLASS" and pin is None:
                    macro.kind = " ".join(words[1:]).rstrip(" ;")
                elif key == "DIRECTION" and pin is not None:
                    if words[1] == "OUTPUT":
                        macro.outputs.add(pin)
                elif key == "USE" and pin is not None:
                    if words[1] == "CLOCK":
                        macro.clocks.add(pin)

    # SRAM models mark no clock use, so their pins are taken by name
    for macro in macros.values():
        if macro.kind == "BLOCK":
            macro.clocks.update(p for p in ("clk", "rclk", "wclk") if p not in macro.outputs)

    if not any(m.size for m in macros.values()):
        fail("the LEF files define no macro with a size")
    return macros


# ----------------------------------------------------------------------------
# DEF geometry
# ----------------------------------------------------------------------------

# Orientation  x from (x, y)  y from (x, y)
ORIENTATIONS = {
    "N":  ((1, 0),   (0, 1)),
    "S":  ((-1, 0),  (0, -1)),
    "W":  ((0, -1),  (1, 0)),
    "E":  ((0, 1),   (-1, 0)),
    "FN": ((-1, 0),  (0, 1)),
    "FS": ((1, 0),   (0, -1)),
    "FW": ((0, -1),  (-1, 0)),
    "FE": ((0, 1),   (1, 0)),
}
SWAPPED = {"E", "W", "FE", "FW"}


def oriented(box, orientation):
    if orientation not in ORIENTATIONS:
        fail(f"unknown DEF orientation {orientation}")
    (xx, xy), (yx, yy) = ORIENTATIONS[orientation]
    corners = [(xx * x + xy * y, yx * x + yy * y) for x, y in ((box[0], box[1]), (box[2], box[3]))]
    xs, ys = zip(*corners)
    return min(xs), min(ys), max(xs), max(ys)


def def_statements(stream):
    pending = []
    for line in stream:
        if not pending and line.lstrip().startswith("END"):
            yield line
            continue
        pending.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(pending)
            pending = []


def read_def(path, macros):
    if not os.path.isfile(path):
        fail(f"no DEF file {path}")

    dbu = None
    die = None
    components = []
    pins = []
    seen = set()
    section = None
    with open(path) as stream:
        for statement in def_statements(stream):
            words = statement.split()
            if not words:
                continue
            key = words[0]

            if section is None:
                if key == "UNITS":
                    dbu = float(words[3])
                elif key == "DIEAREA":
                    numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif key in ("COMPONENTS", "PINS"):
                    section = key
                    seen.add(key)
                continue

            if key == "END":
                section = None
                if "COMPONENTS" in seen and "PINS" in seen:
                    break
                continue

            # Components
            if section == "COMPONENTS":
                cell = macros.get(words[2])
                if cell is None:
                    fail(f"no LEF macro {words[2]} for component {words[1]}")
                if cell.kind in SKIPPED_CLASSES:
                    continue
                for i, word in enumerate(words):
                    if word in ("PLACED", "FIXED"):
                        break
                else:
                    fail(f"component {words[1]} is not placed")
                x, y = float(words[i + 2]), float(words[i + 3])
                width, height = cell.size
                if words[i + 5] in SWAPPED:
                    width, height = height, width
                components.append((words[1].replace("\\", ""), cell, x, y, width, height))

            # Pins
            elif section == "PINS":
                use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                if use in ("POWER", "GROUND"):
                    continue
                place = [i for i, w in enumerate(words) if w in ("PLACED", "FIXED")]
                if not place or "LAYER" not in words:
                    fail(f"pin {words[1]} has no placed shape")
                layer = words.index("LAYER")
                i = place[0]
                x, y = float(words[i + 2]), float(words[i + 3])
                shape = [float(words[layer + k]) for k in (3, 4, 7, 8)]
                left, bottom, right, top = oriented(shape, words[i + 5])
                pins.append((words[1], x + left, y + bottom, x + right, y + top))

    if dbu is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    for needed in ("COMPONENTS", "PINS"):
        if needed not in seen:
            fail(f"{path} has no {needed} section")
    if not components:
        fail(f"{path} places no cells")
    if not pins:
        fail(f"{path} has no signal pins")

    scale = 1.0 / dbu
    die = tuple(v * scale for v in die)
    components = [(n, c, x * scale, y * scale, w, h) for n, c, x, y, w, h in components]
    pins = [(n,) + tuple(v * scale for v in box) for n, *box in pins]
    return die, components, pins


# ----------------------------------------------------------------------------
# Netlist connectivity
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
CONSTANT = re.compile(r"\d*'[bdhBDH][0-9a-fA-FxzXZ_]+")
DECLARATIONS = {"module", "input", "output", "inout", "wire", "endmodule", "assign"}


def read_netlist(path, macros):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    with open(path) as stream:
        text = stream.read()

    cells = {}
    net_ids = {}
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if match is None or match.group(1) not in macros:
            continue
        pins = []
        for pin, expression in CONNECTION.findall(match.group(3)):
            for token in expression.strip().strip("{}").split(","):
                token = token.strip()
                if not token or CONSTANT.fullmatch(token):
                    continue
                net = net_ids.setdefault(token.lstrip("\\"), len(net_ids))
                pins.append((pin, net))
        cells[match.group(2).lstrip("\\")] = (macros[match.group(1)], pins)

    if not cells:
        fail(f"{path} holds no instance of a LEF macro")
    return cells, len(net_ids)


def clock_nets(cells, net_count):
    drivers = collections.defaultdict(list)
    clock = np.zeros(net_count, dtype=bool)
    for name, (macro, pins) in cells.items():
        for pin, net in pins:
            if pin in macro.outputs:
                drivers[net].append(name)
            elif pin in macro.clocks:
                clock[net] = True

    # Walk back from every clock pin through the buffers that drive it
    clock_cells = set()
    pending = list(np.nonzero(clock)[0])
    while pending:
        net = pending.pop()
        for name in drivers.get(net, ()):
            macro, pins = cells[name]
            if name in clock_cells or macro.kind == "BLOCK":
                continue
            clock_cells.add(name)
            if macro.clocks:
                continue
            for pin, source in pins:
                if pin not in macro.outputs and not clock[source]:
                    clock[source] = True
                    pending.append(source)
    return clock, clock_cells


# ----------------------------------------------------------------------------
# Unit of every cell
# ----------------------------------------------------------------------------

def assign_units(cells, net_count):
    clock, clock_cells = clock_nets(cells, net_count)
    prefixes = list(UNITS)

    fanout = np.zeros(net_count, dtype=np.int64)
    for macro, pins in cells.values():
        for _, net in pins:
            fanout[net] += 1
    usable = ~clock & (fanout <= MAX_NET_PINS)

    net_cells = collections.defaultdict(list)
    cell_nets = {}
    for name, (macro, pins) in cells.items():
        if name in clock_cells:
            continue
        nets = sorted({net for _, net in pins if usable[net]})
        cell_nets[name] = nets
        for net in nets:
            net_cells[net].append(name)

    # Seeds are the cells that still carry a top-level instance name
    no_unit = len(prefixes)
    label = {}
    for name in sorted(cell_nets):
        top = name.split(".", 1)[0]
        if "." in name:
            label[name] = prefixes.index(top) if top in UNITS else no_unit

    # Multi-source breadth-first walk, level by level. A cell reached from
    # several units in one level takes the unit with the most paths to it.
    visited = np.zeros(net_count, dtype=bool)
    frontier = sorted(label)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        reached = set()
        for name in frontier:
            unit = label[name]
            for net in cell_nets[name]:
                if visited[net]:
                    continue
                reached.add(net)
                for neighbour in net_cells[net]:
                    if neighbour not in label:
                        votes[neighbour][unit] += 1
        visited[list(reached)] = True
        frontier = []
        for name in sorted(votes):
            count = votes[name]
            label[name] = max(count, key=lambda unit: (count[unit], -unit))
            frontier.append(name)

    return label, clock_cells, int(np.count_nonzero(usable))


# ----------------------------------------------------------------------------
# Canvas
# ----------------------------------------------------------------------------

# Bitmap font cell in pixels, and the ink colour
TEXT_SIZE = (8, 13)
INK = np.array([32, 32, 32], dtype=np.float32)


def draw_texts(canvas, texts):
    height, width, _ = canvas.shape
    layout = db.Layout()
    layout.dbu = 1.0
    top = layout.create_cell("legend")
    layer = layout.layer(1, 0)
    for text, x, y in texts:
        label = db.Text(text, db.Trans(db.Vector(x, height - y)))
        label.valign = db.Text.VAlignTop
        top.shapes(layer).insert(label)

    # The viewer's own bitmap font stays legible at the small README size,
    # where scaled vector text does not.
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(layout, False)
    view.add_missing_layers()
    view.max_hier()
    pixels = view.get_pixels_with_options(width, height, 1, 1, 1.0, db.DBox(0, 0, width, height))
    raw = np.frombuffer(pixels.to_bytes()[8:], dtype=np.uint32).reshape(height, width)
    ink = (raw & 0xFF).astype(np.float32) < 128
    canvas[ink] = INK


def fill_box(canvas, left, top, right, bottom, colour):
    height, width, _ = canvas.shape
    left, right = max(0, int(left)), min(width, int(right))
    top, bottom = max(0, int(top)), min(height, int(bottom))
    if right > left and bottom > top:
        canvas[top:bottom, left:right] = colour


def frame_box(canvas, left, top, right, bottom, colour):
    fill_box(canvas, left, top, right, top + 1, colour)
    fill_box(canvas, left, bottom - 1, right, bottom, colour)
    fill_box(canvas, left, top, left + 1, bottom, colour)
    fill_box(canvas, right - 1, top, right, bottom, colour)


def render(die, blocks, units, pins, page_width, title):
    die_left, die_bottom, die_right, die_top = die
    die_width, die_height = die_right - die_left, die_top - die_bottom

    # Page layout
    char_width, line_height = TEXT_SIZE
    margin = 4
    bar = max(5, page_width // 60)
    gap = 8
    swatch = 10
    labels = [g[2] for g in GROUPS] + [g[0] for g in PIN_GROUPS]
    legend_width = swatch + 4 + char_width * max(len(t) for t in labels)
    title_height = line_height + 4 if title else 0
    die_px = page_width - 2 * margin - 2 * bar - gap - legend_width
    if die_px < 40:
        fail(f"--width {page_width} leaves no room for the die beside the legend")
    scale = die_px / die_width
    die_py = int(round(die_height * scale))
    x0 = margin + bar
    y0 = margin + title_height + bar
    page_height = y0 + die_py + bar + margin

    canvas = np.full((page_height, page_width, 3), 255, dtype=np.float32)
    background = rgb("#f3f3f3")
    fill_box(canvas, x0, y0, x0 + die_px, y0 + die_py, background)

    # Cells, by area share in each pixel. Pixels are split into sub-pixels of
    # at most 0.1 um, well under the 0.27-um row, so that each share is close.
    supersample = max(2, min(8, math.ceil(1.0 / (scale * 0.1))))
    fine = scale * supersample
    grid = np.full((die_py * supersample, die_px * supersample), -1, dtype=np.int8)
    for group, x, y, width, height in units:
        left = int(round((x - die_left) * fine))
        right = max(left + 1, int(round((x + width - die_left) * fine)))
        top = int(round((die_top - y - height) * fine))
        bottom = max(top + 1, int(round((die_top - y) * fine)))
        grid[top:bottom, left:right] = group

    shares = np.zeros((die_py, die_px, len(GROUPS)), dtype=np.float32)
    for index in range(len(GROUPS)):
        block = (grid == index).reshape(die_py, supersample, die_px, supersample)
        shares[:, :, index] = block.mean(axis=(1, 3))
    total = shares.sum(axis=2)
    colours = np.stack([rgb(g[1]) for g in GROUPS])
    mixed = shares @ colours / np.maximum(total, 1e-6)[:, :, None]

    # Shares are scaled by 1.8 before blending, because cells fill only about
    # half of a placed area and that area should show its unit's full colour.
    alpha = np.minimum(1.0, 1.8 * total)[:, :, None]
    region = canvas[y0:y0 + die_py, x0:x0 + die_px]
    region[:] = region * (1 - alpha) + mixed * alpha

    # Macros
    for group, x, y, width, height in blocks:
        left = x0 + (x - die_left) * scale
        right = x0 + (x + width - die_left) * scale
        top = y0 + (die_top - y - height) * scale
        bottom = y0 + (die_top - y) * scale
        tint = rgb(GROUPS[group][1])
        fill_box(canvas, left, top, right, bottom, 0.22 * tint + 0.78 * 255)
        frame_box(canvas, round(left), round(top), round(right), round(bottom), 0.55 * tint)

    frame_box(canvas, x0 - 1, y0 - 1, x0 + die_px + 1, y0 + die_py + 1, rgb("#202020"))

    # Pins as bars outside their edge. Where groups interleave on one edge the
    # later group in the legend is drawn on top, and the sparse groups are
    # drawn last and three pixels wide so that a single pin shows.
    ordered = sorted(pins, key=lambda p: (PIN_GROUPS[p[0]][0] in SPARSE_PINS, p[0]))
    for group, left, bottom, right, top in ordered:
        colour = rgb(PIN_GROUPS[group][1])
        reach = 1 if PIN_GROUPS[group][0] in SPARSE_PINS else 0
        column = int(x0 + ((left + right) / 2 - die_left) * scale)
        row = int(y0 + (die_top - (bottom + top) / 2) * scale)
        edge = min(
            (left - die_left, "west"),
            (die_right - right, "east"),
            (bottom - die_bottom, "south"),
            (die_top - top, "north"),
        )[1]
        if edge == "west":
            fill_box(canvas, x0 - 1 - bar, row - reach, x0 - 1, row + reach + 1, colour)
        elif edge == "east":
            fill_box(canvas, x0 + die_px + 1, row - reach, x0 + die_px + 1 + bar, row + reach + 1, colour)
        elif edge == "south":
            fill_box(canvas, column - reach, y0 + die_py + 1, column + reach + 1, y0 + die_py + 1 + bar, colour)
        else:
            fill_box(canvas, column - reach, y0 - 1 - bar, column + reach + 1, y0 - 1, colour)

    # Legend
    texts = []
    if title:
        texts.append((title, margin, margin))
    legend_x = x0 + die_px + bar + gap
    y = y0
    rows = [("units", None)] + [(g[2], g[1]) for g in GROUPS]
    rows += [("", None), ("pins", None)] + [(g[0], g[1]) for g in PIN_GROUPS]
    rows += [("", None), (f"{die_width:.0f} x {die_height:.0f} um", None)]
    for text, colour in rows:
        if colour is None:
            texts.append((text, legend_x, y))
        else:
            top = y + (line_height - swatch) // 2
            fill_box(canvas, legend_x, top, legend_x + swatch, top + swatch, rgb(colour))
            texts.append((text, legend_x + swatch + 4, y))
        y += line_height + 2
    if y > page_height:
        fail(f"--width {page_width} makes the die too short for the legend")
    draw_texts(canvas, texts)

    return np.clip(canvas + 0.5, 0, 255).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    argb = (
        (np.uint32(0xFF) << 24)
        | (image[:, :, 0].astype(np.uint32) << 16)
        | (image[:, :, 1].astype(np.uint32) << 8)
        | image[:, :, 2].astype(np.uint32)
    )
    header = np.array([width, height], dtype=np.uint32).tobytes()
    buffer = lay.PixelBuffer.from_bytes(header + argb.tobytes())
    buffer.transparent = False
    directory = os.path.dirname(os.path.abspath(path))
    os.makedirs(directory, exist_ok=True)
    buffer.write_png(path)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the routed flat Verilog netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = time.time()
    macros = read_lefs(args.lef)
    die, components, pins = read_def(args.def_file, macros)
    cells, net_count = read_netlist(args.netlist, macros)
    label, clock_cells, walked = assign_units(cells, net_count)

    # Cells and macros by group
    prefixes = list(UNITS) + ["no unit"]
    groups = [g[0] for g in GROUPS]
    group_of = [groups.index(UNITS[p]) for p in UNITS] + [OTHER]
    blocks = []
    drawn = []
    per_unit = collections.Counter()
    unknown = []
    for name, cell, x, y, width, height in components:
        if name in clock_cells:
            continue
        if name not in cells:
            unknown.append(name)
        unit = label.get(name, len(UNITS))
        if cell.kind == "BLOCK":
            blocks.append((group_of[unit], x, y, width, height))
        else:
            drawn.append((group_of[unit], x, y, width, height))
            per_unit[prefixes[unit]] += 1

    if unknown:
        fail(f"{len(unknown)} placed cells are not in {args.netlist}, such as {', '.join(unknown[:3])}")
    empty = [p for p in UNITS if per_unit[p] == 0]
    if empty:
        fail(f"no cell coloured for {', '.join(empty)}")

    # Pins by interface
    placed_pins = []
    unmatched = []
    for name, left, bottom, right, top in pins:
        port = name.split("[")[0]
        for index, (_, _, patterns) in enumerate(PIN_GROUPS):
            if any(fnmatch.fnmatchcase(port, p) for p in patterns):
                placed_pins.append((index, left, bottom, right, top))
                break
        else:
            unmatched.append(name)
    if unmatched:
        fail(f"{len(unmatched)} pins match no interface, such as {', '.join(unmatched[:5])}")

    image = render(die, blocks, drawn, placed_pins, args.width, args.title)
    write_png(args.out, image)

    # Summary
    grey = per_unit["no unit"]
    rows = [("cells drawn", len(drawn), f"{len(blocks)} macros, {len(clock_cells)} clock cells left out")]
    rows += [("nets walked", walked, f"of {net_count}")]
    rows += [(prefix, per_unit[prefix], "") for prefix in UNITS]
    rows += [("no unit", grey, f"{100.0 * grey / len(drawn):.1f}%")]
    rows += [("pins", len(placed_pins), "")]
    print(f"dataflow_picture: {args.out}, {image.shape[1]} x {image.shape[0]} px")
    for item, count, note in rows:
        print(f"  {item:<14} {count:>7}  {note}".rstrip())
    print(f"  {'seconds':<14} {time.time() - start:>7.1f}", flush=True)


if __name__ == "__main__":
    main()
