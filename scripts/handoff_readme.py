#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_readme.py  Completeness check and README of a hand-off set
# ----------------------------------------------------------------------------
import argparse
import hashlib
import pathlib
import subprocess
import sys

LEVELS = ("prach_occ", "prach_top")
CORNERS = (("slow", "SS, 0.63 V, 100 C"), ("typical", "TT, 0.70 V, 25 C"), ("fast", "FF, 0.77 V, 0 C"))
MODES = ("func", "shift")
REVISIONS = {"a": "A", "b": "B"}

# Content of each file, and whether it rests on the macros' typical-only views
KINDS = (
    ("{level}.gds", "Layout{merged}", False),
    ("{level}.lef", "Abstract with pins, obstructions and supply pins", False),
    ("{level}_{corner}.lib", "Timing model at {condition}", True),
    ("{level}_{corner}.latency", "Mean register clock arrival at {condition}, ps", False),
    ("{level}.v", "Final netlist with scan chains, without fill and taps", False),
    ("{level}_{corner}.spef", "Extracted parasitics for {condition}", False),
    ("{level}_pins.txt", "Pin table: side, layer, centre and size in um", False),
    ("{level}_pins.def", "PINS section of the final DEF with its header", False),
    ("{level}_{mode}.sdc", "Resolved constraints of the {mode} mode", False),
    ("{level}_spares.txt", "Spare cell map: instance, cell, place of its origin in um", False),
)


def expected_files():
    files = []
    for level in LEVELS:
        for pattern, content, estimate in KINDS:
            if "{corner}" in pattern:
                for corner, condition in CORNERS:
                    files.append((pattern.format(level=level, corner=corner),
                                  content.format(condition=condition), estimate))
            elif "{mode}" in pattern:
                for mode in MODES:
                    files.append((pattern.format(level=level, mode=mode), content.format(mode=mode), estimate))
            else:
                merged = " with the partitions' streams merged in" if level == "prach_top" else ""
                files.append((pattern.format(level=level), content.format(merged=merged), estimate))
    return files


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def source_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "not a git checkout"
    return f"{commit} with local changes" if changes else commit


def table(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("variant", choices=sorted(REVISIONS))
    args = parser.parse_args()

    files = expected_files()
    missing = [name for name, _, _ in files
               if not (args.folder / name).is_file() or (args.folder / name).stat().st_size == 0]
    for name in missing:
        print(f"HANDOFF FAIL: {args.folder / name} is missing or empty")
    if missing:
        print(f"HANDOFF FAIL: {len(missing)} of {len(files)} files missing")
        return 1

    # The kit has one set of extraction rules, so the corners' SPEF must be
    # one extraction.
    for level in LEVELS:
        sums = {digest(args.folder / f"{level}_{corner}.spef") for corner, _ in CORNERS}
        if len(sums) != 1:
            print(f"HANDOFF FAIL: the SPEF files of {level} differ between corners")
            return 1

    revision = REVISIONS[args.variant]
    lines = [
        f"Shandong-PRACH hand-off, revision {revision}",
        "=" * len(f"Shandong-PRACH hand-off, revision {revision}"),
        "",
        f"This set holds the views of the top prach_top and of its partition prach_occ, revision {revision}",
        f"(variant {args.variant}), built from commit {source_commit()} by make handoff VARIANT={args.variant}.",
        "Times are in ps and capacitances in fF. The files are listed below.",
        "",
    ]
    rows = [("File", "Content", "Estimate")]
    rows += [(name, content, "near the macros" if estimate else "") for name, content, estimate in files]
    lines += table(rows)

    lines += [
        "",
        "The kit has one set of extraction rules, which serves every corner, so the three SPEF files of a",
        "level hold the same extraction and are byte for byte the same file.",
        "",
        "The SRAM macros (fakeram7_64x28, fakeram_32x46, fakeregfile_128x64) have a Liberty view at the",
        "typical corner only, which serves all three corners. Every figure of timing or power that involves",
        "them is therefore an estimate, at every corner. In this set that is any arc of the Liberty models",
        "whose path passes through a macro or ends at one. The SDC files derate the macros' arcs by 10%",
        "instead of the 5% of every other cell and net for that reason.",
        "",
        "The mean clock arrival at the registers of each level is listed below, in ps.",
        "",
    ]
    rows = [("Level",) + tuple(corner for corner, _ in CORNERS)]
    for level in LEVELS:
        rows.append((level,) + tuple((args.folder / f"{level}_{corner}.latency").read_text().strip()
                                     for corner, _ in CORNERS))
    lines += table(rows)

    (args.folder / "README.rst").write_text("\n".join(lines) + "\n")
    print(f"HANDOFF PASS: {len(files)} files and README.rst in {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
