#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out the dates that the
library and cell headers (BGNLIB, BGNSTR) carry.

    gds_compare.py A.gds B.gds

Prints the number of records and the first differing ones, and exits 1 when
any record other than a date differs or the files hold different numbers of
records. A rebuilt layout streamed on another day compares equal.
"""

import struct
import sys

DATED = (b"\x01\x02", b"\x05\x02")  # BGNLIB, BGNSTR


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise SystemExit(f"gds_compare: {path} ends inside a record header at byte {at}")
        length = struct.unpack(">H", data[at:at + 2])[0]
        kind = data[at + 2:at + 4]
        if length < 4:
            raise SystemExit(f"gds_compare: {path} has a record of length {length} at byte {at}")
        yield kind, b"" if kind in DATED else data[at + 4:at + length]
        at += length


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    count = differing = 0
    first, second = records(sys.argv[1]), records(sys.argv[2])
    while True:
        a, b = next(first, None), next(second, None)
        if a is None and b is None:
            break
        count += 1
        if a is None or b is None:
            print(f"gds_compare: one file ends at record {count}")
            differing += 1
            break
        if a != b:
            differing += 1
            if differing <= 5:
                print(f"gds_compare: record {count} differs (types {a[0].hex()} and {b[0].hex()})")
    print(f"gds_compare: {count} records, {differing} differ with the dates left out")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
