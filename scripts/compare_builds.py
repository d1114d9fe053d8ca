#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_builds.py : stage outputs of two builds, byte for byte
# ----------------------------------------------------------------------------

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# Stage outputs of the base and of the ECO revision, by folder
STAGES = {
    "synth": ["csb_port.v"],
    "flow": ["1_floorplan.odb", "1_floorplan.def", "2_place.odb", "2_place.def",
             "3_detail.odb", "3_detail.def", "4_cts.odb", "5_1_grt.odb", "5_route.odb",
             "6_final.odb", "final.def", "final.v", "final.gds"],
    "eco": ["6_final.odb", "final.def", "final.v", "final.gds"],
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
    args = parser.parse_args()

    differ = 0
    for folder, names in STAGES.items():
        for name in names:
            ours = args.build / folder / name
            theirs = args.reference / folder / name
            if not ours.is_file() or not theirs.is_file():
                print(f"MISSING {folder}/{name}")
                differ += 1
                continue
            same = digest(ours) == digest(theirs)
            note = " (time stamps blanked)" if ours.suffix == ".gds" else ""
            print(f"{'same   ' if same else 'DIFFER '} {folder}/{name}{note}")
            differ += 0 if same else 1

    total = sum(len(names) for names in STAGES.values())
    if differ:
        print(f"compare builds: FAIL {differ} of {total} stage outputs differ or are missing")
        return 1
    print(f"compare builds: pass, all {total} stage outputs equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
