#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# chip_track_fault_lef.py  Abstract copy with M7 obstructed over the outline
# ----------------------------------------------------------------------------
"""Input for the chip-track check's own test: it must fail on this abstract.

The M7 obstruction stripes are replaced by one rectangle over the whole
outline, as the abstract writer gives it, which covers the chip's tracks.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: chip_track_fault_lef.py LEF COPY", file=sys.stderr)
        return 2
    source, copy = sys.argv[1:]
    text = open(source).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    block = re.compile(r"(\n\s*LAYER M7 ;\n)(\s*RECT[^\n]*\n)+")
    if not size or not block.search(text):
        print("chip_track_fault_lef.py: no SIZE or no M7 obstruction in %s" % source, file=sys.stderr)
        return 1
    rect = "     RECT  0 0 %s %s ;\n" % (size[1], size[2])
    open(copy, "w").write(block.sub(lambda match: match[1] + rect, text, count=1))
    print("chip_track_fault_lef.py: M7 obstructed over %s x %s um" % (size[1], size[2]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
