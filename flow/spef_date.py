#!/usr/bin/env python3
"""Set the *DATE line of a SPEF file to a fixed date, in place.

The extraction writes the time of writing into the header's *DATE line, so two
SPEF files of the same database would differ there. Stops with an error, and
leaves the file as it is, when the header holds no *DATE line or more than one.
"""
import os
import sys

FIXED = b'*DATE "00:00:00 Thursday January 1, 1970"\n'
HEADER_LINES = 40


def main():
    path = sys.argv[1]
    temporary = path + ".date"
    with open(path, "rb") as source:
        head = [source.readline() for _ in range(HEADER_LINES)]
        found = [index for index, line in enumerate(head) if line.startswith(b"*DATE ")]
        if len(found) != 1:
            sys.exit(f"{path}: {len(found)} *DATE lines in the first {HEADER_LINES} lines, expected 1")
        head[found[0]] = FIXED
        with open(temporary, "wb") as target:
            target.write(b"".join(head))
            while True:
                block = source.read(1 << 20)
                if not block:
                    break
                target.write(block)
    os.replace(temporary, path)
    print(f"{path}: *DATE line set to a fixed date")


if __name__ == "__main__":
    main()
