#!/usr/bin/env python3
"""Copy a SPEF file with its *DATE line set to a fixed date.

The extraction writes the time of writing into the header's *DATE line, so two
SPEF files of the same database differ there. The hand-off copy gets the fixed
date below instead, as the GDS gets its dates cleared. Stops with an error, and
writes nothing, when the header holds no *DATE line or more than one.
"""
import sys

FIXED = b'*DATE "00:00:00 Thursday January 1, 1970"\n'
HEADER_LINES = 40


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source, "rb") as handle:
        head = [handle.readline() for _ in range(HEADER_LINES)]
        rest = handle.read()
    found = [index for index, line in enumerate(head) if line.startswith(b"*DATE ")]
    if len(found) != 1:
        sys.exit(f"{source}: {len(found)} *DATE lines in the first {HEADER_LINES} lines, expected 1")
    head[found[0]] = FIXED
    with open(target, "wb") as handle:
        handle.write(b"".join(head))
        handle.write(rest)
    print(f"{target}: *DATE line of {source} set to a fixed date")


if __name__ == "__main__":
    main()
