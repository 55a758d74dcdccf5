#!/usr/bin/env python3
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def main():
    path = sys.argv[1]
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    position = 0
    cleared = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            sys.exit(f"{path}: broken record at byte {position}")
        if record in (BGNLIB, BGNSTR):
            data[position + 4:position + length] = bytes(length - 4)
            cleared += 1
        position += length
        if record == 0x04:
            break
    with open(path, "wb") as handle:
        handle.write(data)
    print(f"{path}: creation and modification dates cleared in {cleared} records")


if __name__ == "__main__":
    main()
