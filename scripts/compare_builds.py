#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_builds.py : stage outputs of two builds, byte for byte
# ----------------------------------------------------------------------------

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# Stage outputs of every revision, by folder: the release base and its
# netlist, the netlists of the patched RTL, release 1.3's and 1.4's bases,
# the delivered base, the ECO revision and the 1,200 MHz revision with its
# release 1.4 and final layouts
LAYOUT = ["1_floorplan.odb", "1_floorplan.def", "2_place.odb", "2_place.def",
          "3_detail.odb", "3_detail.def", "4_cts.odb", "5_1_grt.odb", "5_route.odb",
          "6_final.odb", "final.def", "final.v", "final.gds"]
FINAL = ["6_final.odb", "final.def", "final.v", "final.gds"]
STAGES = {
    "synth": ["csb_port.v"],
    "flow": LAYOUT,
    "patched_synth": ["csb_port.v"],
    "frame_synth": ["csb_port.v"],
    "reference": ["csb_port.v"],
    "frame_fix": FINAL,
    "config_type_fix": FINAL,
    "replay_fix": FINAL,
    "eco": FINAL,
    "grade1200": LAYOUT,
    "grade1200_config_type": FINAL,
    "grade1200_replay_fix": FINAL,
}

# GDS records whose payload is a time stamp: BGNLIB and BGNSTR
STAMP_RECORDS = {0x0102, 0x0502}


def gds_digest(path):
    """Digest of a GDS stream with the time stamps of its records blanked."""
    data = bytearray(path.read_bytes())
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        if record in STAMP_RECORDS:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    return hashlib.sha256(data).hexdigest()


def digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", type=Path, help="build folder of the release")
    parser.add_argument("build", type=Path, help="build folder to compare")
    parser.add_argument("--folders", default="synth,flow,eco",
                        help="comma-separated folders to compare (default: synth,flow,eco)")
    parser.add_argument("--rename", action="append", default=[], metavar="OURS=THEIRS",
                        help="folder name in the reference build, where it differs")
    args = parser.parse_args()

    folders = [name for name in args.folders.split(",") if name]
    unknown = [name for name in folders if name not in STAGES]
    if unknown:
        print(f"compare builds: FAIL unknown folders {', '.join(unknown)}")
        return 1
    renamed = dict(item.split("=", 1) for item in args.rename)

    differ = 0
    total = 0
    for folder in folders:
        for name in STAGES[folder]:
            total += 1
            ours = args.build / folder / name
            theirs = args.reference / renamed.get(folder, folder) / name
            if not ours.is_file() or not theirs.is_file():
                print(f"MISSING {folder}/{name}")
                differ += 1
                continue
            same = digest(ours) == digest(theirs)
            note = " (time stamps blanked)" if ours.suffix == ".gds" else ""
            print(f"{'same   ' if same else 'DIFFER '} {folder}/{name}{note}")
            differ += 0 if same else 1

    if differ:
        print(f"compare builds: FAIL {differ} of {total} stage outputs differ or are missing")
        return 1
    print(f"compare builds: pass, all {total} stage outputs equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
