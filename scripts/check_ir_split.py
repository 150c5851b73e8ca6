#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_ir_split.py  Static drop of both levels against their shares
# ----------------------------------------------------------------------------
"""Reads the sign-off results of the partition and of the top, and checks
each rail against the level shares and their sum, and the top's bump-pad
sources against the pad grid."""
import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
TOTAL_PCT = 3.0
DROP = re.compile(r"^([-+\d.eE]+) % \(at most ([-+\d.eE]+)\), ([-+\d.eE]+) mV at (\S+)")


class Missing(Exception):
    pass


class Checker:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, text):
        print(f"DROP {'PASS' if ok else 'FAIL'} {name}: {text}")
        self.failed += not ok
        return ok

    def note(self, text):
        print(f"DROP NOTE: {text}")


def load_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"cannot read {path} ({error})")


def load_toml(path):
    try:
        return tomllib.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"cannot read {path} ({error})")


def merged(into, table):
    for key, value in table.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merged(into[key], value)
        else:
            into.setdefault(key, value)
    return into


def load_config(path, seen=()):
    """A sign-off configuration with its included files added, as signoff reads it."""
    if path in seen:
        raise Missing(f"{path} includes itself")
    config = load_toml(path)
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        merged(config, load_config(name, seen + (path,)))
    return config


def share_of(limits):
    value = load_toml(limits).get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise Missing(f"{limits} has no [limits] ir_drop_pct")
    return float(value)


def ir_check(report, path):
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not check.get("items"):
        raise Missing(f"{path} holds no result of the ir check")
    return check


def rail_drop(check, rail, path):
    """(percent, bar, millivolts, instance) of a rail's worst drop."""
    items = [item for item in check["items"] if item.get("name") == f"drop/{rail}"]
    if len(items) != 1:
        raise Missing(f"{path} has no item drop/{rail}")
    item = items[0]
    match = DROP.match(item.get("text", ""))
    if item.get("status") == "error" or not match:
        raise Missing(f"drop/{rail} in {path} was not measured: {item.get('text', '')}")
    return float(match[1]), float(match[2]), float(match[3]), match[4]


def voltage_rows(folder, rail):
    path = Path(folder) / "ir" / f"{rail}.voltage.csv"
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        raise Missing(f"cannot read {path} ({error})")
    if not rows or not {"Instance", "Voltage"} <= rows[0].keys():
        raise Missing(f"{path} has no Instance and Voltage columns")
    return rows, path


# ----------------------------------------------------------------------------
# Bump pads
# ----------------------------------------------------------------------------
def window(values, pitch):
    """Centre and width of the narrowest circular window (modulo pitch) that holds every value."""
    residues = sorted(value % pitch for value in values)
    gaps = [(residues[(index + 1) % len(residues)] - residue) % pitch for index, residue in enumerate(residues)]
    widest = max(range(len(gaps)), key=lambda index: gaps[index])
    if len(residues) == 1:
        return residues[0], 0.0
    start = residues[(widest + 1) % len(residues)]
    width = pitch - gaps[widest]
    return (start + width / 2) % pitch, width


def judge_sources(checker, rail, points, die, pitch, pad):
    name = f"sources/{rail}"
    if not isinstance(points, list) or not points:
        return checker.item(name, False, "the top's configuration has no [power] sources for this rail")
    if not all(isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
               and all(isinstance(value, (int, float)) for value in point[1:]) for point in points):
        return checker.item(name, False, 'sources are not a list of ["layer", x, y]')
    layers = sorted({point[0] for point in points})
    if layers != ["M9"]:
        return checker.item(name, False, f"sources lie on {', '.join(layers)}, the pads connect on M9 only")

    xs = [point[1] for point in points]
    ys = [point[2] for point in points]
    x0, x_width = window(xs, pitch)
    y0, y_width = window(ys, pitch)
    if x_width > pad + 1e-6 or y_width > pad + 1e-6:
        return checker.item(name, False, f"the {len(points)} points spread {x_width:.1f} x {y_width:.1f} um"
                            f" within each {pitch:g} um cell, more than one {pad:g} um pad (sources on every strap?)")

    # Pads by lattice site; straps run along the axis with more distinct values
    pads = {}
    for x, y in zip(xs, ys):
        site = (round((x - x0) / pitch), round((y - y0) / pitch))
        pads.setdefault(site, []).append((x, y))
    along = 1 if len({round(y, 3) for y in ys}) > len({round(x, 3) for x in xs}) else 0
    thin = [site for site, members in pads.items() if len({round(member[1 - along], 3) for member in members}) < 2]

    # A pad wholly over the die must be fed, one that overlaps its edge may be.
    half = pad / 2
    lattice = [(i, j) for i in range(-1, math.ceil(die[0] / pitch) + 2) for j in range(-1, math.ceil(die[1] / pitch) + 2)]
    sites = {(i, j) for i, j in lattice
             if half <= x0 + i * pitch <= die[0] - half and half <= y0 + j * pitch <= die[1] - half}
    edge = {(i, j) for i, j in lattice
            if -half < x0 + i * pitch < die[0] + half and -half < y0 + j * pitch < die[1] + half}
    empty = sorted(sites - pads.keys())
    outside = sorted(pads.keys() - edge)

    origin = f"about ({x0 % pitch:.0f}, {y0 % pitch:.0f}) um"
    if empty:
        where = ", ".join(f"({x0 + i * pitch:.0f}, {y0 + j * pitch:.0f})" for i, j in empty[:4])
        return checker.item(name, False, f"{len(empty)} of {len(sites)} pad sites of the {pitch:g} um grid from"
                            f" {origin} have no source, first at {where} um")
    if outside:
        return checker.item(name, False, f"{len(outside)} pads lie off the {die[0]:g} x {die[1]:g} um die")
    if thin:
        return checker.item(name, False, f"{len(thin)} pads have points on one strap only")
    return checker.item(name, True, f"{len(pads)} pads of {pad:g} um on a {pitch:g} um grid from {origin},"
                        f" {len(points)} points on M9, every site wholly over the die fed")


def fed_by(check, rail):
    """What the run fed the rail from, as its ir note says."""
    for note in check.get("notes", []):
        for part in re.split(r"[:;]\s*", note):
            if part.startswith(f"{rail} "):
                return part.strip()
    return ""


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("partition", nargs="?", default="build/signoff/prach_occ-a", help="partition's sign-off folder")
    parser.add_argument("top", nargs="?", default="build/signoff/prach_top-a", help="top's sign-off folder")
    parser.add_argument("--config", default="signoff/prach_top.toml",
                        help="top's sign-off configuration, read with its included files")
    parser.add_argument("--partition-limits", default="signoff/prach_occ.limits.toml")
    parser.add_argument("--top-limits", default="signoff/prach_top.limits.toml")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die of the top in um, when its report has no placement figures")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail in um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size in um")
    args = parser.parse_args()
    checker = Checker()

    try:
        shares = {"partition": share_of(args.partition_limits), "top": share_of(args.top_limits)}
        folders = {"partition": Path(args.partition), "top": Path(args.top)}
        reports = {level: load_json(folder / "report.json") for level, folder in folders.items()}
        checks = {level: ir_check(reports[level], folders[level] / "report.json") for level in folders}
        config = load_config(args.config)
    except Missing as error:
        checker.item("input", False, str(error))
        print("DROP FAIL: the inputs are incomplete")
        return 1

    for level, expected in (("partition", "prach_occ"), ("top", "prach_top")):
        found = reports[level].get("top")
        checker.item(f"{level}/design", found == expected, f"{folders[level]} is a run of {found}"
                     + ("" if found == expected else f", not of {expected}"))

    figures = reports["top"].get("figures", {})
    die = args.die or (figures.get("die_width_um"), figures.get("die_height_um"))
    if not all(isinstance(value, (int, float)) for value in die):
        checker.item("input", False, "the top's report has no die_width_um and die_height_um; give --die")
        print("DROP FAIL: the inputs are incomplete")
        return 1

    for rail in RAILS:
        drops = {}
        try:
            for level in ("partition", "top"):
                drops[level] = rail_drop(checks[level], rail, folders[level] / "report.json")
            rows, csv_path = voltage_rows(folders["top"], rail)
        except Missing as error:
            checker.item(f"input/{rail}", False, str(error))
            continue

        for level in ("partition", "top"):
            percent, bar, millivolts, instance = drops[level]
            text = f"{percent:.3g}% ({millivolts:.3g} mV at {instance}), share {shares[level]:g}%"
            if abs(bar - shares[level]) > 1e-9:
                checker.item(f"{level}/{rail}", False, f"{text}, but the run judged it against {bar:g}%")
            else:
                checker.item(f"{level}/{rail}", percent <= shares[level], text)

        partition, top = drops["partition"][0], drops["top"][0]
        checker.item(f"sum/{rail}", partition + top <= TOTAL_PCT,
                     f"{partition:.3g}% + {top:.3g}% = {partition + top:.3g}% (limit {TOTAL_PCT:g}%)")

        # Drop of the top at the partitions' own pins, for the split
        supply = drops["top"][2] / drops["top"][0] * 100 / 1000
        at_pins = [abs(float(row["Voltage"]) - (supply if rail == "VDD" else 0.0)) for row in rows
                   if re.fullmatch(r"u_occ\d+", row["Instance"].replace("\\", ""))]
        if not at_pins:
            checker.item(f"input/{rail}", False, f"{csv_path} holds no row of the partitions u_occ0 to u_occ3")
        else:
            worst = 100 * max(at_pins) / supply
            checker.note(f"{rail} at the partition pins drops {worst:.3g}% at the top, so the partitions'"
                         f" cells see at most {worst + partition:.3g}%")

    # ------------------------------------------------------------------------
    # How each run fed its rails
    # ------------------------------------------------------------------------
    sources = config.get("power", {}).get("sources", {})
    for rail in RAILS:
        points = sources.get(rail)
        judge_sources(checker, rail, points, die, args.pitch, args.pad)
        said = fed_by(checks["top"], rail)
        count = len(points) if isinstance(points, list) else 0
        checker.item(f"run/top/{rail}", said == f"{rail} at the {count} points of power.sources",
                     f"the top's run fed {said or 'an unknown source'}, the configuration has {count} points")
        said = fed_by(checks["partition"], rail)
        checker.item(f"run/partition/{rail}", bool(re.fullmatch(rf"{rail} over its \d+ pin shapes on M6", said)),
                     f"the partition's run fed {said or 'an unknown source'}")

    if checker.failed:
        print(f"DROP FAIL: {checker.failed} items failed")
        return 1
    print("DROP PASS: both levels and their sum within the shares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
