# ----------------------------------------------------------------------------
# gds_dates.py  Fixed library and cell dates in a GDS file
# ----------------------------------------------------------------------------
"""Rewrites the modification and access dates of BGNLIB and of every BGNSTR
record of each GDS file named, in place, to 1970-01-01 00:00:00, so that
the same layout always gives the same bytes. The whole file is read as GDS
records first, and a file that is not a complete GDS stream is left as it
is and fails: gds_dates.py FILE.gds..."""

import mmap
import os
import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
ENDLIB = 0x0400
BGNSTR = 0x0502

# Year, month, day, hour, minute, second, twice (modified, accessed)
FIXED_DATES = struct.pack(">12h", 1970, 1, 1, 0, 0, 0, 1970, 1, 1, 0, 0, 0)


def date_offsets(data, name):
    """Offsets of the date fields of BGNLIB and every BGNSTR, after the
    whole stream has been read as records."""
    offsets = []
    position = 0
    size = len(data)
    records = 0
    while True:
        if position + 4 > size:
            raise ValueError(f"{name}: the stream ends at byte {position} without ENDLIB")
        length, kind = struct.unpack_from(">HH", data, position)
        if records == 0 and (kind != HEADER or length != 6):
            raise ValueError(f"{name}: no GDS HEADER record at the start")
        if length < 4 or length % 2:
            raise ValueError(f"{name}: record 0x{kind:04x} at byte {position} has a length of {length}")
        if position + length > size:
            raise ValueError(f"{name}: the stream ends inside record 0x{kind:04x} at byte {position}, without ENDLIB")
        if records == 1 and kind != BGNLIB:
            raise ValueError(f"{name}: the HEADER is not followed by BGNLIB")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{name}: record 0x{kind:04x} at byte {position} has a length of {length}, not 28")
            offsets.append(position + 4)
        records += 1
        position += length
        if kind == ENDLIB:
            break

    # Some writers pad the stream to a whole block with zeros
    if any(data[position:]):
        raise ValueError(f"{name}: {size - position} bytes after ENDLIB are not padding")
    return offsets


def main():
    if len(sys.argv) < 2:
        print("usage: gds_dates.py FILE.gds...")
        return 2
    for name in sys.argv[1:]:
        try:
            if os.path.getsize(name) == 0:
                raise ValueError(f"{name}: the file is empty")
            with open(name, "r+b") as handle:
                with mmap.mmap(handle.fileno(), 0) as data:
                    offsets = date_offsets(data, name)
                    changed = 0
                    for offset in offsets:
                        if data[offset:offset + 24] != FIXED_DATES:
                            data[offset:offset + 24] = FIXED_DATES
                            changed += 1
                    data.flush()
        except (OSError, ValueError) as error:
            print(f"GDS DATES ERROR {error}")
            return 1
        print(f"gds dates: {name}: {len(offsets) - 1} cells, {changed} of {len(offsets)} date records rewritten")
    return 0


if __name__ == "__main__":
    sys.exit(main())
