#!/usr/bin/env python3
"""SHA-256 of a GDS file with the date stamps of its library and structures
(the BGNLIB and BGNSTR records) set to zero, so that two streams of the same
layout written at different times give the same digest.

Usage: gds_digest.py GDS [GDS ...]; with two or more files it fails unless all
digests are equal. It fails on a record that runs past the end of the file.
"""
import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def digest(path):
    data = open(path, "rb").read()
    hasher = hashlib.sha256()
    offset = records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: a record header runs past the end at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            if length == 0:
                break  # padding after ENDLIB
            raise ValueError(f"{path}: a record of {length} bytes runs past the end at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        hasher.update(record)
        offset += length
        records += 1
    return hasher.hexdigest(), records


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 2
    digests = set()
    for path in sys.argv[1:]:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: FAIL {error}")
            return 2
        digests.add(value)
        print(f"{value}  {records} records  {path}")
    if len(sys.argv) > 2:
        print("gds_digest: " + ("PASS, equal but for date stamps" if len(digests) == 1 else "FAIL, the layouts differ"))
        return 0 if len(digests) == 1 else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
