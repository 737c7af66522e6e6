#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gds_stamp.py    Fixed date stamps in GDS streams
# ----------------------------------------------------------------------

import argparse
import os
import struct
import sys
from pathlib import Path

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
INT16  = 0x02

# Modification and access time of BGNLIB, creation and modification time
# of BGNSTR: year, month, day, hour, minute, second each. The stream
# writer puts the wall clock there, so two writes of one layout differ.
# The Unix epoch is a valid date for every reader.
FIXED_DATE = struct.pack(">12h", 1970, 1, 1, 0, 0, 0, 1970, 1, 1, 0, 0, 0)


def fail(message):
    print(f"GDS STAMP FAIL: {message}")
    sys.exit(1)


def stamp(path):
    original = Path(path).read_bytes()
    data = bytearray(original)
    header = struct.Struct(">HBB").unpack_from

    # A stream opens with HEADER and BGNLIB and closes with ENDLIB, after
    # which only the zero padding of a tape block may follow.
    if len(data) < 4 or header(data, 0)[1:] != (HEADER, INT16):
        fail(f"{path}: not a GDS stream (no HEADER record at its start)")
    kinds = []
    dates = []
    offset = 0
    while offset + 4 <= len(data):
        length, kind, datatype = header(data, offset)
        if length < 4 or length % 2 or offset + length > len(data):
            fail(f"{path}: record of {length} bytes at byte {offset} does not fit the stream")
        if len(kinds) < 2:
            kinds.append(kind)
        if kind == BGNLIB or kind == BGNSTR:
            if datatype != INT16 or length != 4 + len(FIXED_DATE):
                fail(f"{path}: date record of type {kind:#04x} at byte {offset} has {length} bytes")
            dates.append(offset)
        offset += length
        if kind == ENDLIB:
            break
    else:
        fail(f"{path}: no ENDLIB, the stream is cut short")
    if kinds != [HEADER, BGNLIB]:
        fail(f"{path}: not a GDS stream (no BGNLIB after its HEADER)")
    if any(data[offset:]):
        fail(f"{path}: {len(data) - offset} bytes after ENDLIB")

    for offset in dates:
        data[offset + 4:offset + 4 + len(FIXED_DATE)] = FIXED_DATE

    # Written beside the stream and moved over it, so that a stopped run
    # never leaves half a file
    if data != original:
        temporary = Path(f"{path}.stamp")
        temporary.write_bytes(data)
        os.chmod(temporary, Path(path).stat().st_mode)
        os.replace(temporary, path)
    return len(dates) - 1


def main():
    parser = argparse.ArgumentParser(description="Set the date stamps of GDS streams to a fixed date, in place")
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()

    for path in args.gds:
        if not Path(path).is_file():
            fail(f"missing {path}")
        structures = stamp(path)
        print(f"GDS STAMP {path}: library and {structures} structures dated 1970-01-01")


if __name__ == "__main__":
    main()
