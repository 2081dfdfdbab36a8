#!/usr/bin/env python3
"""Compare two GDSII streams record by record, leaving out only the dates that BGNLIB and BGNSTR carry.

    runs/gds_compare.py A.gds B.gds

A stream written twice from the same database differs only in those dates. Exit 0 and
"GDS SAME" when every other record is equal, 1 and "GDS DIFFER" with the first differing
record otherwise, 2 when a file cannot be read as a stream of records.
"""

import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATED = (BGNLIB, BGNSTR)


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        yield offset, kind, data[offset + 2:offset + length]
        offset += length
        if kind == ENDLIB:
            # Anything after ENDLIB is padding and must be zero.
            if any(data[offset:]):
                raise ValueError(f"{path}: data after ENDLIB at byte {offset}")
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    first, second = sys.argv[1:]
    count = 0
    dated = 0
    try:
        pairs = zip(records(first), records(second))
        for (offset_a, kind_a, body_a), (offset_b, kind_b, body_b) in pairs:
            count += 1
            if kind_a != kind_b or len(body_a) != len(body_b):
                print(f"GDS DIFFER: record {count} (bytes {offset_a} and {offset_b}) has kinds {kind_a:#04x}"
                      f" and {kind_b:#04x}, lengths {len(body_a)} and {len(body_b)}")
                return 1
            if kind_a in DATED:
                dated += 1
                continue
            if body_a != body_b:
                print(f"GDS DIFFER: record {count} (byte {offset_a}, kind {kind_a:#04x}) differs")
                return 1
        # zip stops at the shorter stream: both must end together.
        rest_a = sum(1 for _ in records(first)) - count
        rest_b = sum(1 for _ in records(second)) - count
    except (OSError, ValueError) as error:
        print(f"GDS COMPARE FAIL: {error}")
        return 2
    if rest_a or rest_b:
        print(f"GDS DIFFER: {first} has {rest_a} and {second} {rest_b} records beyond the {count} compared")
        return 1
    print(f"GDS SAME: {count} records, {dated} dated library and structure headers not compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
