"""Set the dates of a GDS file's library and structures to zero, in place.

The stream writer stamps BGNLIB and each BGNSTR with the time of writing, so two streams of the same DEF differ in
those bytes only. With the dates at zero (what KLayout writes when its gds2_write_timestamps option is off), two
builds of the same commit can be compared by the SHA-256 of their GDS. The file must be a GDS stream that begins
with a HEADER record and ends with ENDLIB; anything else stops the script with an error and leaves the file as it was.
"""
import os
import sys

HEADER, BGNLIB, ENDLIB, BGNSTR = 0x00, 0x01, 0x04, 0x05


def zero_dates(data):
    """Zero the 12 date fields of each BGNLIB and BGNSTR record; return the number of records changed."""
    if len(data) < 4 or data[2] != HEADER:
        raise ValueError("not a GDS stream: the first record is not HEADER")
    offset = 0
    changed = 0
    while True:
        if offset + 4 > len(data):
            raise ValueError(f"stream ends at byte {offset} without ENDLIB")
        length = (data[offset] << 8) | data[offset + 1]
        record = data[offset + 2]
        if length < 4 or length % 2 or offset + length > len(data):
            raise ValueError(f"bad record length {length} at byte {offset}")
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of {length} bytes at byte {offset}, expected 28")
            data[offset + 4:offset + 28] = bytes(24)
            changed += 1
        offset += length
        if record == ENDLIB:
            return changed


def main():
    if len(sys.argv) != 2:
        print("usage: python3 scripts/gds_dates.py FILE.gds")
        print("  sets the library's and every structure's dates to zero, in place")
        return 2
    path = sys.argv[1]
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    try:
        changed = zero_dates(data)
    except ValueError as error:
        print(f"gds_dates: {path}: {error}")
        return 1
    temporary = path + ".dates"
    with open(temporary, "wb") as handle:
        handle.write(data)
    os.replace(temporary, path)
    print(f"gds_dates: {path}: {changed} date records set to zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
