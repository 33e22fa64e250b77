#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_screen.py
# Screened power by group and unit
# ----------------------------------------------------------------------------

import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

from power_breakdown import PHYSICAL, read_instances, table, unit_key

GROUPS = ["clock", "sequential", "combinational", "macro"]
PARTS = ["internal", "switching", "leakage"]


def fail(message):
    print(f"POWER SCREEN FAIL: {message}")
    sys.exit(1)


def read_tsv(path, header):
    if not path.is_file():
        fail(f"no {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        fail(f"{path} does not start with {' '.join(header)}")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"unparsed line in {path}: {line}")
        rows.append(fields)
    if not rows:
        fail(f"{path} has no rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--folder", required=True, help="build folder of the screen")
    parser.add_argument("--baseline", help="power_screen.json of an earlier screen of the same level")
    args = parser.parse_args()
    folder = Path(args.folder)

    # Groups of report_power, in W
    groups = {}
    for fields in read_tsv(folder / "groups.tsv", ["group", "internal_w", "switching_w", "leakage_w", "total_w"]):
        groups[fields[0]] = [float(value) for value in fields[1:]]
    for group in ["total"] + GROUPS:
        if group not in groups:
            fail(f"no {group} group in {folder / 'groups.tsv'}")
    grouped = sum(values[3] for group, values in groups.items() if group != "total")
    if abs(grouped - groups["total"][3]) * 1e3 > 0.01:
        fail(f"groups sum to {grouped * 1e3:.3f} mW against a total of {groups['total'][3] * 1e3:.3f} mW")
    figures = {group: groups[group][3] * 1e3 for group in GROUPS}
    for index, part in enumerate(PARTS):
        figures[part] = groups["total"][index] * 1e3
    figures["total"] = groups["total"][3] * 1e3

    # Instances summed by unit
    rows = read_instances(folder / "instances.tsv")
    by_unit = defaultdict(lambda: [0.0, 0])
    for name, (cell, values) in rows.items():
        key = "physical cells" if PHYSICAL.match(cell) else unit_key(name, cell)
        by_unit[key][0] += values[3] * 1e3
        by_unit[key][1] += 1
    summed = sum(power for power, count in by_unit.values())
    if abs(summed - figures["total"]) > 0.01:
        fail(f"instances sum to {summed:.3f} mW against a total of {figures['total']:.3f} mW")

    names = ["pins", "annotated", "clock_pins", "clock_annotated", "clock_own", "clock_differ"]
    activity = dict(zip(names, [int(value) for value in read_tsv(folder / "activity.tsv", names)[0]]))
    steps = {
        fields[0]: {"seconds": float(fields[1]), "peak_mb": int(fields[2])}
        for fields in read_tsv(folder / "steps.tsv", ["step", "seconds", "peak_mb"])
    }

    # A baseline adds its figure and the change to each line
    base = None
    if args.baseline:
        path = Path(args.baseline)
        if not path.is_file():
            fail(f"no baseline at {path}")
        base = json.loads(path.read_text())
        if base.get("level") != args.level:
            fail(f"baseline {base.get('name')} is of level {base.get('level')}, not {args.level}")

    def line(kind, key, count, power, reference):
        row = [kind, key, count, f"{power:.3f}", f"{100 * power / total:.1f}%"]
        if base is not None:
            before = reference.get(key, 0.0)
            row += [f"{before:.3f}", f"{power - before:+.3f}"]
        return row

    total = figures["total"]
    base_groups = dict(base["groups_mw"], total=base["power_mw"]) if base else {}
    base_units = base["units_mw"] if base else {}
    lines = [line("group", group, "", figures[group], base_groups) for group in GROUPS + PARTS]
    lines += [line("unit", key, count, power, base_units)
              for key, (power, count) in sorted(by_unit.items(), key=lambda item: -item[1][0])]
    lines += [line("unit", key, 0, 0.0, base_units) for key in sorted(base_units) if key not in by_unit]
    lines.append(line("", "total", len(rows), total, base_groups))
    header = ["Kind", "Line", "Cells", "mW", "Share"]
    if base is not None:
        header += [base["name"], "Change"]
    print(table(
        f"Power of {args.name} ({args.level}, {args.database}), typical corner, estimated parasitics, in mW. "
        f"Activity on {activity['annotated']} of {activity['pins']} pins and {activity['clock_annotated']} of "
        f"{activity['clock_pins']} clock pins.",
        header,
        lines,
    ))

    Path(folder / "power_screen.json").write_text(json.dumps({
        "name": args.name,
        "level": args.level,
        "database": args.database,
        "power_mw": total,
        "groups_mw": {key: figures[key] for key in GROUPS + PARTS},
        "units_mw": {key: power for key, (power, count) in by_unit.items()},
        "cells": {key: count for key, (power, count) in by_unit.items()},
        "activity": activity,
        "steps": steps,
        "baseline": base["name"] if base else None,
    }, indent=1))
    print("POWER SCREEN DONE")


if __name__ == "__main__":
    main()
