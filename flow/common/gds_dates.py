#!/usr/bin/env python3
"""Set every date in a GDS file to zero, in place.

The stream writer stores the time of writing in the library's BGNLIB record
and in each structure's BGNSTR record. Two streams of the same layout then
differ in those bytes alone, and a check that identifies a GDS by its
checksum takes the second stream for another layout. This script walks the
file record by record and zeroes the 12 date words of each BGNLIB and BGNSTR
record; nothing else changes. It fails on a record that does not parse, on a
file without BGNLIB or ENDLIB, and on anything after ENDLIB but zero padding.

Usage: gds_dates.py FILE.gds [FILE.gds ...]
"""

import mmap
import sys

HEADER, BGNLIB, BGNSTR, ENDLIB = 0x00, 0x01, 0x05, 0x04
DATE_RECORD_LENGTH = 28  # 4-byte header and 12 two-byte words


def zero_dates(path):
    with open(path, "r+b") as stream:
        data = mmap.mmap(stream.fileno(), 0)
        size = len(data)
        position = 0
        dates = 0
        ended = False
        kinds = []
        while position + 4 <= size:
            length = (data[position] << 8) | data[position + 1]
            kind = data[position + 2]
            if length < 4 or length % 2 or position + length > size:
                raise SystemExit(f"{path}: record of length {length} at byte {position} does not parse")
            if kind in (BGNLIB, BGNSTR):
                if length != DATE_RECORD_LENGTH:
                    raise SystemExit(f"{path}: date record of length {length} at byte {position}")
                data[position + 4:position + length] = bytes(length - 4)
                dates += 1
            if len(kinds) < 2:
                kinds.append(kind)
            position += length
            if kind == ENDLIB:
                ended = True
                break
        if not ended:
            raise SystemExit(f"{path}: no ENDLIB record")
        if kinds != [HEADER, BGNLIB]:
            raise SystemExit(f"{path}: does not open with HEADER and BGNLIB")
        if any(data[position:size]):
            raise SystemExit(f"{path}: data after ENDLIB")
        data.flush()
        data.close()
    return dates


def main(paths):
    if not paths:
        raise SystemExit("usage: gds_dates.py FILE.gds [FILE.gds ...]")
    for path in paths:
        print(f"gds_dates: {path}: {zero_dates(path)} date records set to zero")


if __name__ == "__main__":
    main(sys.argv[1:])
