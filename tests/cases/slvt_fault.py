#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_fault.py  Netlist copy with most cells swapped to SLVT
# ----------------------------------------------------------------------------
"""Input for the SLVT share check's own test: it must fail on this copy.

Nine of every ten LVT and RVT instances take their SLVT twin, so the copy
is at about 90% SLVT whatever the original held.
"""
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+_ASAP7_75t_)(?:L|R)(\s+\S+\s*\()", re.M)


def main():
    if len(sys.argv) != 3:
        print("usage: slvt_fault.py NETLIST COPY", file=sys.stderr)
        return 2
    source, copy = sys.argv[1:]
    text = open(source).read()
    count = 0
    swapped = 0

    def swap(match):
        nonlocal count, swapped
        count += 1
        if count % 10 == 0 or match[2].startswith(("FILLER", "TAPCELL", "DECAP")):
            return match[0]
        swapped += 1
        return f"{match[1]}{match[2]}SL{match[3]}"

    faulted = INSTANCE.sub(swap, text)
    if count == 0:
        print(f"slvt_fault: no LVT or RVT instance in {source}", file=sys.stderr)
        return 1
    open(copy, "w").write(faulted)
    print(f"slvt_fault: {swapped} of {count} instances swapped to SLVT in {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
