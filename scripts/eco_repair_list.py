#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_repair_list.py  Tie nets to route again, and where to keep them out
# ----------------------------------------------------------------------------
# Reads the new markers of a spare route (those that the released database
# lacks, as eco_drc_new.py finds them). Where every new marker lies between
# a net of the change and held wiring, it writes the changed nets named in
# them, one a line, and adds to the obstruction list a box over each marker
# on its layer, MARGIN um wider on each side, so that their next route keeps
# out of it. A marker that names a cell, or no net of the change, cannot be
# cleared that way, and the script then exits with 3.
import argparse
import re
import sys

from eco_drc_new import new_markers

BOX = re.compile(r"\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)\s*on Layer\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description="Lists the changed nets of new markers and obstructions over them")
    parser.add_argument("start", help="rule check of the released database")
    parser.add_argument("changed", help="rule check of the routed database")
    parser.add_argument("touched", help="nets of the change, one a line")
    parser.add_argument("nets", help="output: changed nets to route again")
    parser.add_argument("obstructions", help="list of LAYER XLO YLO XHI YHI in um, added to")
    parser.add_argument("--margin", type=float, default=0.05)
    args = parser.parse_args()

    try:
        new, _ = new_markers(args.start, args.changed)
        with open(args.touched) as handle:
            touched = {line.strip() for line in handle if line.strip()}
    except OSError as error:
        print(f"eco_repair_list: {error}", file=sys.stderr)
        return 2

    nets = set()
    boxes = []
    for marker in new:
        text = f"{marker['type']} {' '.join(marker['sources'])} {marker.get('box')}"
        cells = [s for s in marker["sources"] if not s.startswith("net:")]
        ours = {s[4:] for s in marker["sources"] if s.startswith("net:") and s[4:].replace("\\", "") in touched}
        match = BOX.search(marker.get("box") or "")
        if cells or not ours or not match:
            print(f"eco_repair_list: cannot clear by routing the change again: {text}")
            return 3
        xlo, ylo, xhi, yhi = (float(v) for v in match.groups()[:4])
        boxes.append(f"{match.group(5)} {xlo - args.margin:.4f} {ylo - args.margin:.4f} "
                     f"{xhi + args.margin:.4f} {yhi + args.margin:.4f}")
        nets |= {name.replace("\\", "") for name in ours}
    if not new:
        print("eco_repair_list: no new markers")
        return 2
    with open(args.nets, "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(nets)))
    with open(args.obstructions, "a") as handle:
        handle.write("".join(box + "\n" for box in boxes))
    print(f"eco_repair_list: {len(new)} new markers, {len(nets)} changed nets to route again, {len(boxes)} obstructions added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
