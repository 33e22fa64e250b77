#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# triage.py
# Failing paths and pins grouped by unit and cause
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Stage share of wire delay above which a path counts as wire-limited
WIRE_SHARE = 0.3
# Load per stage above which a drive-1 or drive-2 cell counts as weak
WEAK_LOAD_FF = 100.0
HIGH_FANOUT = 6


class Unparsed(Exception):
    pass


# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^\s*((?:{NUMBER}\s+){{0,5}})(.*?)\s*$")
PIN = re.compile(r"^([\^v])\s+(\S+)\s+\((\S+)\)$")
PORT = re.compile(r"^([\^v])\s+(\S+)\s+\((in|out)\)$")
REMARKS = (
    "clock ", "data arrival time", "data required time", "library ", "output external delay",
    "input external delay", "clock uncertainty", "clock reconvergence pessimism", "time borrowed",
    "max_delay", "min_delay", "path delay", "source latency", "network latency", "propagated",
)
HEADERS = ("Startpoint:", "Endpoint:", "Path Group:", "Path Type:", "Corner:", "Scene:", "Fanout", "Cap ", "Slew ", "Delay ", "Time ", "Pin ")


def read_paths(path):
    paths = []
    current = None
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or set(text) <= set("-") or text.startswith("[WARNING") or text.startswith("[INFO"):
            continue
        if text.startswith("Startpoint:"):
            current = {"start": text.split()[1], "end": None, "group": None, "slack": None, "stages": [], "check": ""}
            paths.append(current)
            section = "launch"
            continue
        if current is None:
            if text.startswith(("worst slack", "tns", "wns", "report_")) or "report_checks" in text:
                continue
            raise Unparsed(f"{path}:{number}: text before the first path: {text}")
        if text.startswith("Endpoint:"):
            current["end"] = text.split()[1]
            continue
        if text.startswith("(") and text.endswith(")"):
            if "check" in text:
                current["check"] = text.strip("()")
            continue
        if text.startswith("Path Group:"):
            current["group"] = text.split(":", 1)[1].strip()
            continue
        if text.startswith(HEADERS):
            continue
        match = ROW.match(line)
        values = [float(value) for value in match.group(1).split()]
        description = match.group(2)
        if description.startswith("slack ("):
            current["slack"] = values[-1]
            section = None
            continue
        if description == "data arrival time":
            section = "required"
            continue
        if re.sub(r"^[\^v]\s+", "", description).startswith(REMARKS):
            continue
        pin = PIN.match(description) or PORT.match(description)
        if not pin:
            raise Unparsed(f"{path}:{number}: unknown line: {text}")
        name, cell = pin.group(2), pin.group(3)
        if section == "launch":
            if cell in ("in", "out") and name == current["start"]:
                section = "data"
            elif name.startswith(current["start"] + "/"):
                section = "data"
                continue
            else:
                continue
        if section != "data":
            continue
        # Fanout, cap, slew, delay, time on a driver; slew, delay, time on a load
        if len(values) == 5:
            fanout, cap, slew, delay, _ = values
            current["stages"].append({"pin": name, "cell": cell, "fanout": int(fanout), "cap": cap,
                                      "slew": slew, "cell_delay": delay, "wire_delay": 0.0})
        elif len(values) == 3:
            slew, delay, _ = values
            if current["stages"]:
                current["stages"][-1]["wire_delay"] += delay
        elif len(values) == 4 and cell in ("in", "out"):
            continue
        else:
            raise Unparsed(f"{path}:{number}: {len(values)} figures on a pin line: {text}")
    for item in paths:
        if item["end"] is None or item["slack"] is None:
            raise Unparsed(f"{path}: path from {item['start']} has no endpoint or slack")
    return paths


def unit_of(name):
    match = re.match(r"^(u_[A-Za-z0-9_]+)", name)
    return match.group(1) if match else "top"


def drive_of(cell):
    match = re.search(r"_(\d+)$", cell)
    return int(match.group(1)) if match else 0


def endpoint_class(path):
    end = path["end"]
    if "recovery" in path["check"] or "removal" in path["check"]:
        return "reset pin"
    if "u_macro" in end:
        return "SRAM input"
    if "/" not in end and "." not in end and "$" not in end:
        return "output port"
    return "register"


def cause_of(path):
    stages = path["stages"]
    if not stages:
        return "no data stages", ""
    wire = sum(stage["wire_delay"] for stage in stages)
    cell = sum(stage["cell_delay"] for stage in stages)
    worst = max(stages, key=lambda stage: stage["cell_delay"] + stage["wire_delay"])
    weak = [stage for stage in stages if drive_of(stage["cell"]) <= 2 and stage["cap"] > WEAK_LOAD_FF]
    detail = f"{worst['cell']} fanout {worst['fanout']} {worst['cap']:.0f} fF"
    if weak and sum(stage["cell_delay"] for stage in weak) > 0.3 * cell:
        return "weak driver on long wire", f"{len(weak)} stages, worst {detail}"
    if wire > WIRE_SHARE * (wire + cell):
        return "wire delay", detail
    if worst["fanout"] >= HIGH_FANOUT:
        return "fanout", detail
    return "cell delay", f"{len(stages)} stages, worst {detail}"


# ----------------------------------------------------------------------------
# Electrical reports
# ----------------------------------------------------------------------------

CHECK_ROW = re.compile(rf"^(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+\((VIOLATED|MET)\)$")


def read_checks(path):
    found = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or set(text) <= set("-") or text.startswith("[WARNING") or text.startswith("Pin "):
            continue
        if text in ("max slew", "max capacitance", "max fanout"):
            continue
        match = CHECK_ROW.match(text)
        if not match:
            raise Unparsed(f"{path}:{number}: unknown line: {text}")
        if match.group(5) == "VIOLATED":
            found[match.group(1)] = (float(match.group(3)), float(match.group(2)))
    return found


# ----------------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------------

def read_report(path):
    report = json.loads(Path(path).read_text())
    if "checks" not in report:
        raise Unparsed(f"{path}: no checks")
    failed = []
    for group in ("slack", "electrical"):
        if group not in report["checks"]:
            raise Unparsed(f"{path}: no {group} check")
        for item in report["checks"][group]["items"]:
            if item["status"] != "pass":
                failed.append((group, item["name"], item["text"]))
    return report, failed



# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

SPEF_UNITS = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """Each net's total capacitance (fF), summed resistance (ohm)."""
    names = {}
    nets = {}
    scale = {"C": None, "R": None}
    net = None
    section = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith(("*C_UNIT", "*R_UNIT")):
                fields = line.split()
                if len(fields) != 3 or fields[2] not in SPEF_UNITS:
                    raise Unparsed(f"{path}:{number}: unit line: {line.strip()}")
                scale[line[1]] = float(fields[1]) * SPEF_UNITS[fields[2]]
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]) * scale["C"], 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*CC")):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) != 4:
                    raise Unparsed(f"{path}:{number}: resistor line: {line.strip()}")
                nets[net][1] += float(fields[3]) * scale["R"]
            elif net is None:
                match = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
    if None in scale.values() or not nets:
        raise Unparsed(f"{path}: no units or no nets")
    return nets


def read_def_lengths(path):
    """Each net's routed length per layer (um) and via count per cut layer."""
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    nets = {}
    inside = False
    net = None
    unit = None
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                unit = float(text.split()[3])
            elif text.startswith("NETS "):
                inside = True
            elif text.startswith("END NETS"):
                break
            elif inside and text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                nets[net] = defaultdict(float)
            elif inside and net is not None:
                match = re.match(r"^(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)$", text)
                if not match or "RECT" in match.group(2):
                    continue
                layer, rest = match.groups()
                x = y = None
                corners = []
                for px, py in point.findall(rest):
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    corners.append((x, y))
                for (x0, y0), (x1, y1) in zip(corners, corners[1:]):
                    nets[net][layer] += (abs(x1 - x0) + abs(y1 - y0)) / unit
                via = re.search(r"\)\s+[Vv]ia(\d)", rest)
                if via:
                    nets[net][f"Via{via.group(1)}"] += 1
    if unit is None or not nets:
        raise Unparsed(f"{path}: no units or no nets")
    return nets


def parasitics(arguments):
    import numpy

    extracted = read_spef(arguments.extracted)
    bins = [0, 5, 10, 20, 50, 100, 200, float("inf")]
    for estimate_file in arguments.estimates:
        estimated = read_spef(estimate_file)
        common = [net for net in estimated if net in extracted and estimated[net][0] > 0]
        rows = []
        for low, high in zip(bins, bins[1:]):
            chosen = [net for net in common if low <= extracted[net][0] < high]
            if chosen:
                ratio = sum(extracted[net][0] for net in chosen) / sum(estimated[net][0] for net in chosen)
                rows.append([f"{low} to {high}", len(chosen), f"{ratio:.3f}"])
        ratio = sum(extracted[net][0] for net in common) / sum(estimated[net][0] for net in common)
        rows.append(["all", len(common), f"{ratio:.3f}"])
        print(f"Extracted over estimated capacitance, {estimate_file}")
        print(table(["Extracted (fF)", "Nets", "Ratio"], rows))
        print()

    if arguments.routed:
        lengths = read_def_lengths(arguments.routed)
        layers = sorted({key for net in lengths.values() for key in net if not key.startswith("Via")})
        vias = sorted({key for net in lengths.values() for key in net if key.startswith("Via")})
        names = [net for net in lengths if net in extracted and any(lengths[net].get(layer) for layer in layers)]
        wires = numpy.array([[lengths[net].get(layer, 0.0) for layer in layers] for net in names])
        cuts = numpy.array([[lengths[net].get(via, 0.0) for via in vias] for net in names])
        capacitance = numpy.array([extracted[net][0] for net in names])
        resistance = numpy.array([extracted[net][1] for net in names])
        per_um, *_ = numpy.linalg.lstsq(wires, capacitance, rcond=None)
        ohms, *_ = numpy.linalg.lstsq(numpy.hstack([wires, cuts]), resistance, rcond=None)
        rows = [[layer, f"{wires[:, index].sum():,.0f}", f"{per_um[index]:.4f}", f"{ohms[index]:.4f}"]
                for index, layer in enumerate(layers)]
        rows += [[via, f"{cuts[:, index].sum():,.0f}", "", f"{ohms[len(layers) + index]:.2f}"]
                 for index, via in enumerate(vias)]
        print(f"Least-squares fit over {len(names)} routed nets of {arguments.routed}")
        print(table(["Layer", "Length (um) or cuts", "C (fF/um)", "R (ohm/um or ohm)"], rows))
    return 0

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Group failing paths and pins by unit and cause")
    commands = parser.add_subparsers(dest="command", required=True)
    paths = commands.add_parser("paths", help="failing paths and electrical pins")
    paths.add_argument("report", help="sign-off's report.json, or - for none")
    paths.add_argument("paths", nargs="+", help="path reports (report_checks -fields {slew cap fanout})")
    paths.add_argument("--checks", nargs="*", default=None,
                       help="max_slew.rpt and max_capacitance.rpt; default: beside the first path report")
    wires = commands.add_parser("parasitics", help="estimated against extracted parasitics")
    wires.add_argument("extracted", help="SPEF of the routed layout")
    wires.add_argument("estimates", nargs="*", help="SPEF files of estimate_parasitics -spef_file")
    wires.add_argument("--routed", help="DEF of the routed layout, for a fit per layer")
    arguments = parser.parse_args()

    try:
        if arguments.command == "parasitics":
            return parasitics(arguments)
        if arguments.report != "-":
            report, failed = read_report(arguments.report)
            print(f"Sign-off items that fail ({report.get('verdict', 'no verdict')}):")
            for group, name, text in failed:
                print(f"  {group} {name}: {text}")
            print()

        groups = defaultdict(list)
        count = 0
        for path_file in arguments.paths:
            for path in read_paths(path_file):
                count += 1
                if path["slack"] >= 0:
                    continue
                cause, detail = cause_of(path)
                groups[(unit_of(path["end"]), endpoint_class(path), cause)].append((path["slack"], path["end"], detail))
        rows = []
        for (unit, kind, cause), items in sorted(groups.items(), key=lambda entry: min(item[0] for item in entry[1])):
            worst = min(items)
            rows.append([unit, kind, cause, len(items), f"{worst[0]:.3f}", worst[1], worst[2]])
        print(f"Failing paths: {sum(len(items) for items in groups.values())} of {count} in the reports")
        if rows:
            print(table(["Unit", "Endpoint", "Cause", "Paths", "Worst (ns)", "Worst endpoint", "Worst stage"], rows))
        print()

        checks = arguments.checks
        if checks is None:
            folder = Path(arguments.paths[0]).parent
            checks = [folder / name for name in ("max_slew.rpt", "max_capacitance.rpt")]
        pins = defaultdict(list)
        for check_file in checks:
            kind = "capacitance" if "capacitance" in Path(check_file).name else "slew"
            for pin, (value, limit) in read_checks(check_file).items():
                pins[(unit_of(pin), kind)].append((value - limit, pin, value, limit))
        rows = []
        for (unit, kind), items in sorted(pins.items()):
            worst = max(items)
            rows.append([unit, kind, len(items), worst[1], f"{worst[2]:.3f}", f"{worst[3]:.3f}"])
        print(f"Electrical pins over their limit: {sum(len(items) for items in pins.values())}")
        if rows:
            print(table(["Unit", "Check", "Pins", "Worst pin", "Value", "Limit"], rows))
    except (Unparsed, OSError, ValueError, KeyError) as error:
        print(f"TRIAGE FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
