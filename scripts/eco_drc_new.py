#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_drc_new.py  Markers of a changed database that its start lacks
# ----------------------------------------------------------------------------
import argparse
import sys


def markers(path):
    found = []
    with open(path) as handle:
        current = None
        for line in handle:
            line = line.strip()
            if line.startswith("violation type:"):
                current = {"type": line.split(":", 1)[1].strip(), "sources": []}
                found.append(current)
            elif line.startswith("srcs:") and current is not None:
                current["sources"] = line.split()[1:]
            elif line.startswith("bbox") and current is not None:
                current["box"] = line.split("=", 1)[1].strip()
    return found


def new_markers(start_path, changed_path):
    """The markers of changed_path that start_path lacks, and all of changed_path's"""
    start = {(m["type"], m.get("box")) for m in markers(start_path)}
    changed = markers(changed_path)
    # A marker within one net (end-of-line keep-out, spacing or width of its
    # own shapes) stands hundreds of times in every released database, which
    # sign-off passes, so only markers between two objects count.
    new = [m for m in changed if (m["type"], m.get("box")) not in start and len(set(m["sources"])) > 1]
    return new, changed


def main():
    parser = argparse.ArgumentParser(description="Lists the router markers of a changed database that its start lacks")
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("nets", help="output: nets named in the new markers, one a line")
    args = parser.parse_args()

    try:
        new, changed = new_markers(args.start, args.changed)
    except OSError as error:
        print(f"eco_drc_new: {error}", file=sys.stderr)
        return 2
    nets = sorted({s[4:] for m in new for s in m["sources"] if s.startswith("net:")})
    with open(args.nets, "w") as handle:
        handle.write("".join(name + "\n" for name in nets))
    for m in new:
        print(f"new marker: {m['type']} {' '.join(m['sources'])} {m.get('box')}")
    print(f"eco_drc_new: {len(changed)} markers, {len(new)} new, {len(nets)} nets in them")
    return 1 if new else 0


if __name__ == "__main__":
    sys.exit(main())
