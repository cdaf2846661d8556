#!/usr/bin/env python3
"""Sets the modification and access dates of a GDSII library and its structures to zero."""
import argparse
import os
import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATE_BYTES = 24


def clear_dates(data, path):
    position = 0
    cleared = 0
    first = True
    while True:
        if position + 4 > len(data):
            sys.exit(f"FAIL: {path}: stream ends at byte {position} without ENDLIB")
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            sys.exit(f"FAIL: {path}: record 0x{record:04x} at byte {position} has a bad length of {length}")
        if first and record != HEADER:
            sys.exit(f"FAIL: {path}: first record is 0x{record:04x}, not HEADER")
        first = False
        if record in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                sys.exit(f"FAIL: {path}: date record at byte {position} has a length of {length}")
            data[position + 4:position + length] = bytes(DATE_BYTES)
            cleared += 1
        position += length
        if record == ENDLIB:
            return cleared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="GDSII file, rewritten in place")
    args = parser.parse_args()

    with open(args.gds, "rb") as handle:
        data = bytearray(handle.read())
    cleared = clear_dates(data, args.gds)

    # written beside and renamed, so that a reader never sees half a file
    with open(args.gds + ".new", "wb") as handle:
        handle.write(data)
    os.replace(args.gds + ".new", args.gds)
    print(f"{args.gds}: dates of {cleared} records set to zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
