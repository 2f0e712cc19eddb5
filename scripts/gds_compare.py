#!/usr/bin/env python3
"""Compare two GDS files record by record, allowing only the dates of the library and structure headers.

Usage: scripts/gds_compare.py A.gds B.gds

A rebuilt layout repeats the flow's database exactly but writes new dates into the BGNLIB and BGNSTR
records, so a byte comparison always differs. Exit status 0 when every other record is equal, 1 when any
record, the record count or the record structure differs, 2 when a file cannot be read.
"""
import sys

DATED = {b"\x01\x02", b"\x05\x02"}  # BGNLIB, BGNSTR


def records(path):
    data = open(path, "rb").read()
    pos = 0
    out = []
    while pos < len(data):
        length = int.from_bytes(data[pos:pos + 2], "big")
        if length < 4 or pos + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {pos}")
        out.append((data[pos + 2:pos + 4], data[pos + 4:pos + length]))
        pos += length
        if out[-1][0] == b"\x04\x00":  # ENDLIB; what follows is padding
            break
    if not out or out[-1][0] != b"\x04\x00":
        raise ValueError(f"{path}: no ENDLIB record")
    return out


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    try:
        first, second = records(sys.argv[1]), records(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"GDS COMPARE FAIL: {error}")
        return 2
    dated = other = 0
    for (kind_a, body_a), (kind_b, body_b) in zip(first, second):
        if kind_a == kind_b and body_a == body_b:
            continue
        if kind_a == kind_b and kind_a in DATED:
            dated += 1
        else:
            other += 1
    print(f"records: {len(first)} and {len(second)}; differing only in dates: {dated}; other differences: {other}")
    if other or len(first) != len(second):
        print("GDS COMPARE FAIL: the layouts differ")
        return 1
    print("GDS COMPARE PASS: equal but for header dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
