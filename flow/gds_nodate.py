#!/usr/bin/env python3
"""usage: flow/gds_nodate.py GDS...

MD5 of each GDS file with the date fields of its BGNLIB and BGNSTR records
blanked, and the count of such records, to compare two streams of one
database that differ only in when they were written. A file that does not
start with a HEADER record and end with ENDLIB stops the script."""
import hashlib
import struct
import sys


def digest(path):
    data = bytearray(open(path, "rb").read())
    index = 0
    dated = 0
    kinds = []
    while index + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[index:index + 3])
        if length < 4 or index + length > len(data):
            sys.exit(f"gds_nodate: {path}: bad record at byte {index}")
        kinds.append(kind)
        if kind in (0x01, 0x05):  # BGNLIB, BGNSTR: twelve 2-byte date fields
            data[index + 4:index + length] = bytes(length - 4)
            dated += 1
        index += length
        if kind == 0x04:  # ENDLIB
            break
    if not kinds or kinds[0] != 0x00 or kinds[-1] != 0x04 or not dated:
        sys.exit(f"gds_nodate: {path} is not a GDS stream")
    return hashlib.md5(data).hexdigest(), dated


for path in sys.argv[1:]:
    print(path, *digest(path))
