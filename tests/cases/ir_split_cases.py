#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_split_cases.py  Sign-off drop results for the split check's test
# ----------------------------------------------------------------------------
"""Writes hand-made sign-off results of both levels in the layout of
signoff's report.json and ir/NET.voltage.csv, with the top's bump sources.

    clean/           within every share, bumps as top_bump_sources.tcl gives them
    partition_over/  partition VDD at 0.62% of its 0.5% share
    every_strap/     top fed on every M9 strap instead of at the pads

The split check must pass the first and fail the other two.
"""
import json
import sys
from pathlib import Path

SUPPLY = 0.70
DIE = (327.94, 165.24)
CORE_Y0, CORE_Y1 = 1.08, 164.16

# Centres of the top grid's M9 straps, 3 um wide on an 8 um pitch for each net
STRAPS = {"VDD": [5.864 + 8 * k for k in range(41)], "VSS": [1.864 + 8 * k for k in range(41)]}
ORIGINS = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}
PITCH, PAD, STEP = 50.0, 16.0, 4.0


def bump_points(rail):
    points = []
    x0, y0 = ORIGINS[rail]
    x = x0
    while x < DIE[0]:
        y = y0
        while y < DIE[1]:
            for centre in STRAPS[rail]:
                if abs(centre - x) > PAD / 2:
                    continue
                point = y - PAD / 2 + STEP / 2
                while point < y + PAD / 2:
                    if CORE_Y0 <= point <= CORE_Y1:
                        points.append(["M9", round(centre, 3), round(point, 3)])
                    point += STEP
            y += PITCH
        x += PITCH
    return points


def strap_points(rail):
    return [["M9", round(centre, 3), round(CORE_Y0 + 2 + STEP * k, 3)]
            for centre in STRAPS[rail] for k in range(int((CORE_Y1 - CORE_Y0 - 2) / STEP))]


def item(rail, percent, bar, instance, x, y):
    status = "pass" if percent <= bar else "fail"
    millivolts = percent / 100 * SUPPLY * 1000
    return {"name": f"drop/{rail}", "status": status,
            "text": f"{percent:.5g} % (at most {bar:.5g}), {millivolts:.3g} mV at {instance} ({x:g}, {y:g})"}


def report(name, top, bar, drops, fed, die):
    items = [item(rail, drops[rail][0], bar, *drops[rail][1:]) for rail in ("VDD", "VSS")]
    worst = max(drops[rail][0] for rail in drops)
    ir = {"status": "fail" if any(entry["status"] == "fail" for entry in items) else "pass", "seconds": 41.2,
          "items": items,
          "figures": {"ir_drop_pct": {"value": worst, "recorded": False, "scale": None},
                      "ir_drop_mv": {"value": worst / 100 * SUPPLY * 1000, "recorded": False, "scale": None}},
          "notes": ["static, with ideal supplies: " + "; ".join(fed[rail] for rail in ("VDD", "VSS"))]}
    placement = {"status": "pass", "seconds": 6.0, "items": [{"name": "placed", "status": "pass", "text": "0 instances are not placed"}],
                 "figures": {f"die_{axis}_um": {"value": value, "recorded": False, "scale": None}
                             for axis, value in zip(("width", "height"), die)},
                 "notes": []}
    checks = {"placement": placement, "ir": ir}
    return {"version": "hand-made", "name": name, "top": top,
            "verdict": "FAIL" if ir["status"] == "fail" else "PARTIAL", "release": False,
            "not_run": ["bench", "drc", "lvs"],
            "figures": {key: value["value"] for check in checks.values() for key, value in check["figures"].items()},
            "checks": checks, "inputs": {}}


def voltages(folder, rail, rows):
    path = folder / "ir" / f"{rail}.voltage.csv"
    path.parent.mkdir(parents=True, exist_ok=True)
    lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
    for instance, x, y, percent in rows:
        drop = percent / 100 * SUPPLY
        lines.append(f"{instance},{rail},M1,{x},{y},{SUPPLY - drop if rail == 'VDD' else drop:.6f}")
    path.write_text("\n".join(lines) + "\n")


def write_case(root, partition_vdd, sources):
    root.mkdir(parents=True, exist_ok=True)
    partition_drops = {"VDD": (partition_vdd, "u_window/u_peak.u_macro", 56.563, 106.8),
                       "VSS": (0.37, "u_window/u_energy.u_macro", 40.1, 104.2)}
    top_drops = {"VDD": (1.62, "u_thrtab/_0412_", 310.4, 100.2), "VSS": (1.48, "u_rptmerge/_2210_", 318.2, 140.6)}

    occ = root / "prach_occ-a"
    fed = {rail: f"{rail} over its 47 pin shapes on M6" for rail in ("VDD", "VSS")}
    occ.mkdir(parents=True, exist_ok=True)
    (occ / "report.json").write_text(json.dumps(report("prach_occ-a", "prach_occ", 0.5, partition_drops, fed, (64.8, 127.44)), indent=1) + "\n")
    for rail, (percent, instance, x, y) in partition_drops.items():
        voltages(occ, rail, [(instance, x, y, percent), ("u_sort/_1033_", 20.5, 80.1, percent / 2)])

    top = root / "prach_top-a"
    fed = {rail: f"{rail} at the {len(sources[rail])} points of power.sources" for rail in ("VDD", "VSS")}
    top.mkdir(parents=True, exist_ok=True)
    (top / "report.json").write_text(json.dumps(report("prach_top-a", "prach_top", 2.5, top_drops, fed, DIE), indent=1) + "\n")
    for rail, (percent, instance, x, y) in top_drops.items():
        rows = [(instance, x, y, percent)]
        rows += [(f"u_occ{index}", 5.6 + 74.7 * index + 32.4, 85.3, 0.9 + 0.1 * index) for index in range(4)]
        voltages(top, rail, rows)

    lines = ["# Hand-made [power] table of the top for the split check's test", "[power]"]
    for rail in ("VDD", "VSS"):
        lines.append(f"sources.{rail} = {json.dumps(sources[rail])}")
    (root / "prach_top.toml").write_text("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 2:
        print("usage: ir_split_cases.py FOLDER", file=sys.stderr)
        return 2
    out = Path(sys.argv[1])
    bumps = {rail: bump_points(rail) for rail in ("VDD", "VSS")}
    write_case(out / "clean", 0.42, bumps)
    write_case(out / "partition_over", 0.62, bumps)
    write_case(out / "every_strap", 0.42, {rail: strap_points(rail) for rail in ("VDD", "VSS")})
    print(f"ir_split_cases: clean, partition_over and every_strap written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
