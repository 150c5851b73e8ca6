#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_without.py  Copy of a SPEF without the listed nets
# ----------------------------------------------------------------------------
import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Copies a SPEF, leaving out the parasitics of the listed nets")
    parser.add_argument("spef")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.nets) as handle:
        dropped = {plain(line.strip()) for line in handle if line.strip()}
    names = {}
    left_out = 0
    skipping = False
    section = None
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                skipping = plain(names.get(key, key)) in dropped
                left_out += skipping
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    if section != "nets":
        print(f"spef_without: no nets in {args.spef}", file=sys.stderr)
        return 1
    print(f"spef_without: {left_out} of the listed nets left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
