# ============================================================================
# gds_fixed_dates.py : fixed dates in a GDS library and its cells
# ============================================================================

"""Rewrites the dates of the BGNLIB and BGNSTR records in place.

The stream writer puts the time of the run into every library and cell
header, so two runs of the same layout give different files and a check
that hashes the GDS sees a change. The dates are set to one fixed value.
"""

import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
FIXED_DATE = struct.pack(">6h", 2000, 1, 1, 0, 0, 0) * 2


def fix_dates(path):
    with open(path, "r+b") as stream:
        data = bytearray(stream.read())
        offset = 0
        changed = 0
        while offset + 4 <= len(data):
            length, record = struct.unpack_from(">HB", data, offset)
            if length < 4:
                break
            if record in (BGNLIB, BGNSTR) and length == 4 + len(FIXED_DATE):
                data[offset + 4:offset + length] = FIXED_DATE
                changed += 1
            offset += length
        if offset != len(data) and any(data[offset:]):
            sys.exit(f"{path}: records end at byte {offset} of {len(data)}")
        stream.seek(0)
        stream.write(data)
    print(f"{path}: {changed} library and cell dates fixed")


if __name__ == "__main__":
    for name in sys.argv[1:]:
        fix_dates(name)
