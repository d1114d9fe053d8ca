#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# type_nets.py : capture-unit nets found by their function
# ----------------------------------------------------------------------------

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1
CAMERAS = 4

# Sequential cells and macros, whose outputs are the simulation's sources
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fake)")


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

def read_functions(lib_dir):
    """Output pin functions of every combinational cell, as Python expressions."""
    functions = {}
    for path in sorted(Path(lib_dir).glob("asap7sc7p5t_*_SS_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"^\s*cell \((\S+)\)", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            heads = list(re.finditer(r"^\s*pin \((\w+)\)", body, re.M))
            for number, head in enumerate(heads):
                stop = heads[number + 1].start() if number + 1 < len(heads) else len(body)
                block = body[head.end():stop]
                if not re.search(r"direction : output;", block):
                    continue
                function = re.search(r'function : "([^"]*)"', block)
                if function:
                    expr = function.group(1)
                    expr = expr.replace("!", "~").replace("*", "&").replace("+", "|")
                    pins[head.group(1)] = expr
            if pins:
                functions[match.group(1)] = pins
    return functions


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net.startswith("{"):
                for bit, part in enumerate(reversed(net.strip("{}").split(","))):
                    connections[f"{pin}[{bit}]"] = part.strip().lstrip("\\").strip()
            elif net:
                connections[pin] = net.lstrip("\\").strip()
        instances[name.lstrip("\\")] = (master, connections)
    inputs = []
    for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s*)?([^;]+);", text, re.M):
        width, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                inputs += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                inputs.append(name)
    return instances, inputs


def register_name(instance):
    return re.sub(r"\$.*$", "", instance)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# A line start is rare with even odds on every register, so the capture
# units' framing registers lean towards a header inside a live frame. Each
# value is the chance of a 1. The patterns fall into four blocks, in which
# the units' other registers take even odds, lean towards 0, lean towards 1,
# and in the last block every register takes even odds, so that rare values
# such as a short remaining count also occur.
LEANING = {
    "word_valid":        7 / 8,
    "frame_active":      7 / 8,
    "hdr_long":          7 / 8,
    "hdr_uncorrectable": 1 / 8,
    "word_err":          1 / 8,
    "hdr_overlong":      1 / 8,
    "chk":               1 / 8,
}
BLOCKS = 4


def block_bits(rng, chance, width):
    if chance == 7 / 8:
        return (rng.getrandbits(width) & rng.getrandbits(width) & rng.getrandbits(width)) ^ ((1 << width) - 1)
    if chance == 1 / 8:
        return rng.getrandbits(width) & rng.getrandbits(width) & rng.getrandbits(width)
    return rng.getrandbits(width)


def leaning_bits(rng, field, in_unit):
    width = PATTERNS // BLOCKS
    value = 0
    for block, other in enumerate((1 / 2, 1 / 8, 7 / 8, None)):
        if other is None or not in_unit:
            chance = 1 / 2
        else:
            chance = LEANING.get(field, other)
        value |= block_bits(rng, chance, width) << (block * width)
    return value


def simulate(instances, inputs, functions, forced, overrides=None):
    """Net values for random source values, some of them forced, and some
    gate outputs overridden."""
    overrides = overrides or {}
    values = {}
    rng = random.Random(7)
    for name in inputs:
        values[name] = rng.getrandbits(PATTERNS)
    gates = []
    for name, (master, pins) in instances.items():
        if SEQUENTIAL.match(master):
            field = re.sub(r"\[.*$", "", register_name(name).split(".")[-1])
            if "QN" in pins:
                values[pins["QN"]] = leaning_bits(rng, field, name.startswith("u_cap")) ^ MASK
            for pin in ("Q", "GCLK"):
                if pin in pins:
                    values[pins[pin]] = rng.getrandbits(PATTERNS)
        elif master.startswith("TIEHI"):
            values[pins["H"]] = MASK
        elif master.startswith("TIELO"):
            values[pins["L"]] = 0
        elif master in functions:
            gates.append((name, master, pins))
    for register, value in forced.items():
        values[register] = value(values)

    # Macro outputs and any other net without a driving gate
    driven = {pins[pin] for _, master, pins in gates for pin in functions[master] if pin in pins}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net not in values and net not in driven:
                values[net] = rng.getrandbits(PATTERNS)

    # Topological order by repeated passes over the gates still waiting
    waiting = gates
    while waiting:
        left = []
        for name, master, pins in waiting:
            outputs = functions[master]
            names = {pin: net for pin, net in pins.items() if pin not in outputs}
            if not all(net in values for net in names.values()):
                left.append((name, master, pins))
                continue
            scope = {pin: values[net] for pin, net in names.items()}
            for pin, expr in outputs.items():
                if pin in pins:
                    net = pins[pin]
                    values[net] = overrides[net] if net in overrides else eval(expr, {}, scope) & MASK
        if len(left) == len(waiting):
            raise SystemExit(f"type nets: FAIL {len(left)} gates without driven inputs, such as {left[0][0]}")
        waiting = left
    return values


# ----------------------------------------------------------------------------
# Functions of each capture unit
# ----------------------------------------------------------------------------

def find_register(instances, name):
    for instance, (master, pins) in instances.items():
        if register_name(instance) == name and SEQUENTIAL.match(master):
            return instance, pins
    raise SystemExit(f"type nets: FAIL no register {name}")


def matches(values, target, keep):
    """Nets equal to the target or to its complement, with their polarity."""
    ones = bin(target).count("1")
    if ones < 64 or PATTERNS - ones < 64:
        raise SystemExit(f"type nets: FAIL target set in {ones} of {PATTERNS} patterns, too few to tell nets apart")
    found = []
    complement = target ^ MASK
    for net, value in values.items():
        if not keep(net):
            continue
        if value == target:
            found.append((net, 0))
        elif value == complement:
            found.append((net, 1))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = read_functions(args.lib_dir)
    instances, inputs = read_netlist(args.netlist)
    register_outputs = set()
    for master, pins in instances.values():
        if SEQUENTIAL.match(master):
            register_outputs.update(net for pin, net in pins.items() if pin in ("QN", "Q"))

    def value_of(values, register):
        return values[find_register(instances, register)[1]["QN"]] ^ MASK

    # Each unit's line-start enable is read from its DT register, which loads
    # the header's DT at a line start and holds otherwise: with the register
    # forced to the complement of the header's DT, its next value equals the
    # header's DT exactly where a line starts.
    forced = {}
    for camera in range(CAMERAS):
        unit = f"u_cap{camera}"
        current = find_register(instances, f"{unit}.cur_dt[0]")[1]["QN"]
        header = find_register(instances, f"{unit}.hdr_dt[0]")[1]["QN"]
        forced[current] = (lambda header: lambda values: values[header] ^ MASK)(header)
    values = simulate(instances, inputs, functions, forced)

    lines = [f"# Nets of each capture unit found by their function in {args.netlist},",
             "# each with 0 where it equals the function and 1 where it is its complement"]
    starts = {}
    for camera in range(CAMERAS):
        unit = f"u_cap{camera}"
        header_dt = value_of(values, f"{unit}.hdr_dt[0]")
        current_next = values[find_register(instances, f"{unit}.cur_dt[0]")[1]["D"]]
        start = (current_next ^ header_dt) ^ MASK
        word = value_of(values, f"{unit}.word_valid") & (value_of(values, f"{unit}.word_sot") ^ MASK) \
            & value_of(values, f"{unit}.in_payload")
        check = value_of(values, f"{unit}.chk")

        def logic(net):
            return net not in register_outputs or net == check_net

        check_net = find_register(instances, f"{unit}.chk")[1]["QN"]
        for signal, target in (("start", start), ("word", word), ("check", check)):
            found = matches(values, target, logic)
            if not found:
                raise SystemExit(f"type nets: FAIL no net of {unit} carries its {signal} function")
            text = " ".join(f"{{{net} {polarity}}}" for net, polarity in found)
            lines.append(f"set type_found({camera},{signal}) {{{text}}}")
            if signal == "start":
                starts[camera] = (start, found)
            print(f"type nets: {unit} {signal}: {len(found)} nets, set in "
                  f"{bin(target).count('1')} of {PATTERNS} patterns")
    # A packet register whose next state sees the line start through logic
    # of its own, and not only through the nets found, cannot be given the
    # new start by splitting those nets' loads. With the found nets carrying
    # a new start, such a register's next value differs from a load, so it
    # gets a select of its own at its D input.
    rng = random.Random(11)
    overrides = {}
    extras = {}
    for camera, (start, found) in starts.items():
        extras[camera] = rng.getrandbits(PATTERNS)
        joined = start | extras[camera]
        for net, polarity in found:
            overrides[net] = joined ^ MASK if polarity else joined
    joined_values = simulate(instances, inputs, functions, forced, overrides)
    for camera in range(CAMERAS):
        unit = f"u_cap{camera}"
        extra = extras[camera]
        selected = []
        loads = [(f"{unit}.remain[{bit}]", value_of(values, f"{unit}.hdr_wc[{bit}]")) for bit in range(16)]
        loads += [(f"{unit}.crc_acc[{bit}]", MASK) for bit in range(16)]
        loads += [(f"{unit}.crc_hi_wait", 0), (f"{unit}.pkt_err", 0)]
        for register, loaded in loads:
            pin = find_register(instances, register)[1]["D"]
            wanted = (extra & loaded) | ((extra ^ MASK) & values[pin])
            if joined_values[pin] != wanted:
                selected.append(register)
        text = " ".join(selected)
        lines.append(f"set type_select({camera}) {{{text}}}")
        print(f"type nets: {unit} start: {len(selected)} packet registers need a select of their own")
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
