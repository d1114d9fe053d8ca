#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# replay_nets.py : frame-table and channel nets found by their function
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from type_nets import MASK, find_register, matches, read_functions, read_netlist, simulate  # noqa: E402

CAMERAS = 4
TABLE = "u_frame_table"


def channel(camera):
    return f"u_repacer.g_channel[{camera}].u_channel"


def majority(a, b, c):
    return (a & b) | (a & c) | (b & c)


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
        if master.startswith(("SDF", "DFF", "DHL", "DLL", "ICG", "fake")):
            register_outputs.update(net for pin, net in pins.items() if pin in ("QN", "Q"))
    values = simulate(instances, inputs, functions, {})

    def value(register):
        return values[find_register(instances, register)[1]["QN"]] ^ MASK

    def equal(registers, number):
        result = MASK
        for bit, register in enumerate(registers):
            result &= value(register) if (number >> bit) & 1 else value(register) ^ MASK
        return result

    targets = {}

    # Operation states and the operation's camera
    op_state = [f"{TABLE}.op_state[{bit}]" for bit in range(3)]
    op_camera = [f"{TABLE}.op_camera[{bit}]" for bit in range(2)]
    targets["take_data"] = equal(op_state, 6)
    targets["claim_write"] = equal(op_state, 2)
    for camera in range(CAMERAS):
        targets[f"camera_{camera}"] = equal(op_camera, camera)

    # The buffer after the operation's buffer reaches its camera's BUF_COUNT
    buffer = [value(f"{TABLE}.op_buffer[{bit}]") for bit in range(5)]
    count = [0] * 6
    for camera in range(CAMERAS):
        selected = targets[f"camera_{camera}"]
        for bit in range(6):
            count[bit] |= selected & value(f"u_config.g_camera[{camera}].buf_count[{bit}]")
    carry = MASK
    following = []
    for bit in range(5):
        following.append(buffer[bit] ^ carry)
        carry &= buffer[bit]
    following.append(carry)
    at_least = following[0] | (count[0] ^ MASK)
    for bit in range(1, 6):
        at_least = majority(following[bit], count[bit] ^ MASK, at_least)
    targets["wrap"] = at_least

    # Each replay pointer plus one, bits 1 to 4
    for camera in range(CAMERAS):
        pointer = [value(f"{TABLE}.replay_ptr[{5 * camera + bit}]") for bit in range(5)]
        carry = pointer[0]
        for bit in range(1, 5):
            targets[f"following_{camera}_{bit}"] = pointer[bit] ^ carry
            carry &= pointer[bit]

    # Each channel in FRAME_TAKING, and the frame table's answer to it
    take_camera = [f"{TABLE}.take_camera[{bit}]" for bit in range(2)]
    for camera in range(CAMERAS):
        state = [f"{channel(camera)}.frame_state[{bit}]" for bit in range(3)]
        targets[f"taking_{camera}"] = equal(state, 1)
        targets[f"answer_{camera}"] = value(f"{TABLE}.take_valid") & equal(take_camera, camera)

    def logic(net):
        return net not in register_outputs

    lines = [f"# Nets found by their function in {args.netlist}, each with 0",
             "# where it equals the function and 1 where it is its complement"]
    for name, target in targets.items():
        found = matches(values, target, logic)
        text = " ".join(f"{{{net} {polarity}}}" for net, polarity in found)
        lines.append(f"set replay_found({name}) {{{text}}}")
        print(f"replay nets: {name}: {len(found)} nets, set in {bin(target).count('1')} patterns")
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
