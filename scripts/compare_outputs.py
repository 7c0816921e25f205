#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_outputs.py    Stage outputs of two build trees, byte for byte
# ----------------------------------------------------------------------------

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDSII records whose 12 words of dates change with every write
DATED_RECORDS = {0x0102, 0x0502}


def gds_digest(path):
    """Hash of a GDSII stream with the library and structure dates left out."""
    digest = hashlib.sha256()
    data = path.read_bytes()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        digest.update(record[:4] if kind in DATED_RECORDS else record)
        position += length
        if kind == 0x0400:
            break
    return digest.hexdigest()


def file_digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare stage outputs of a build tree with a reference tree")
    parser.add_argument("--reference", required=True, help="build folder of the reference tree")
    parser.add_argument("--build", required=True, help="build folder to compare")
    parser.add_argument("files", nargs="+", help="paths inside both build folders")
    args = parser.parse_args()

    reference, build = Path(args.reference), Path(args.build)
    differ = 0
    for name in args.files:
        paths = (reference / name, build / name)
        missing = [str(path) for path in paths if not path.is_file()]
        if missing:
            print(f"MISSING {name}: {', '.join(missing)}")
            differ += 1
            continue
        try:
            same = file_digest(paths[0]) == file_digest(paths[1])
        except ValueError as error:
            print(f"ERROR {name}: {error}")
            differ += 1
            continue
        print(f"{'same' if same else 'DIFFERS'} {name}")
        differ += 0 if same else 1
    if differ:
        sys.exit(f"compare_outputs: {differ} of {len(args.files)} outputs differ or are missing")
    print(f"compare_outputs: all {len(args.files)} outputs equal")


if __name__ == "__main__":
    main()
