#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_abstract.py  Released obstructions in an ECO'd partition's abstract
# ----------------------------------------------------------------------------
# An ECO routes inside its released drawn extent, so the new abstract's
# obstructions lie inside the released ones, but can be smaller where a
# rerouted wire no longer reaches the edge of the old box. The top's layout
# was made with the released abstract, so the new abstract takes the
# released obstructions back: they cover every new shape, and the top and
# an integrator see the abstract unchanged. Any other difference between the
# two abstracts (pins, size, names), or a new obstruction reaching outside
# the released one, stops the build.
import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def sections(path):
    """Lines before, inside and after the OBS section of the one macro."""
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    start = next((i for i, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        raise ValueError(f"{path}: no OBS section")
    end = next((i for i in range(start + 1, len(lines)) if lines[i].strip() == "END"), None)
    if end is None:
        raise ValueError(f"{path}: OBS section without END")
    return lines[:start], lines[start:end + 1], lines[end + 1:]


def boxes(obs):
    found = {}
    layer = None
    for line in obs:
        words = line.split()
        if words and words[0] == "LAYER":
            layer = words[1]
            continue
        match = RECT.match(line)
        if match:
            found.setdefault(layer, []).append(tuple(float(v) for v in match.groups()))
    return found


def inside(box, boxes_of_layer):
    x1, y1, x2, y2 = box
    return any(a <= x1 + 1e-6 and b <= y1 + 1e-6 and x2 <= c + 1e-6 and y2 <= d + 1e-6 for a, b, c, d in boxes_of_layer)


def main():
    parser = argparse.ArgumentParser(description="Puts the released obstructions into an ECO'd abstract")
    parser.add_argument("--released", required=True, help="the released level's LEF")
    parser.add_argument("--lef", required=True, help="the ECO'd level's LEF, rewritten in place")
    args = parser.parse_args()
    try:
        old_head, old_obs, old_tail = sections(args.released)
        new_head, new_obs, new_tail = sections(args.lef)
    except (OSError, ValueError) as error:
        print(f"eco_abstract: {error}", file=sys.stderr)
        return 2

    def body(lines):
        return [line for line in lines if not line.startswith("#")]

    if body(old_head) != body(new_head) or old_tail != new_tail:
        print("eco_abstract: the abstracts differ outside their obstructions", file=sys.stderr)
        return 1
    old_boxes, new_boxes = boxes(old_obs), boxes(new_obs)
    outside = [(layer, box) for layer, items in new_boxes.items() for box in items
               if not inside(box, old_boxes.get(layer, []))]
    if outside:
        print(f"eco_abstract: {len(outside)} new obstructions reach outside the released ones, "
              f"first {outside[0][0]} {outside[0][1]}", file=sys.stderr)
        return 1
    changed = old_obs != new_obs
    with open(args.lef, "w") as handle:
        handle.writelines(new_head + old_obs + new_tail)
    print(f"eco_abstract: {args.lef} takes the released obstructions"
          f" ({'they covered the new ones' if changed else 'equal'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
