#!/usr/bin/env python3
# GDS date clearing

import struct
import sys

# Dated records: BGNLIB and BGNSTR, each twelve 2-byte fields of modification and access time
DATED = {0x01, 0x05}


def clear_dates(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    offset = 0
    cleared = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"gds_clear_dates: bad record of {length} bytes at offset {offset} in {path}")
        if record in DATED:
            if length != 28:
                raise SystemExit(f"gds_clear_dates: dated record of {length} bytes at offset {offset} in {path}")
            data[offset + 4:offset + 28] = bytes(24)
            cleared += 1
        if record == 0x04:
            break
        offset += length
    else:
        raise SystemExit(f"gds_clear_dates: no ENDLIB record in {path}")
    with open(path, "wb") as handle:
        handle.write(data)
    print(f"gds_clear_dates: cleared {cleared} dated records in {path}")


for path in sys.argv[1:]:
    clear_dates(path)
