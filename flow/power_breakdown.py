#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py
# Power by group, unit, clock root and register
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_HZ = 120e6

UNITS = {
    "u_regfile": "register file",
    "u_butterfly": "butterfly",
    "u_window": "window",
    "u_input_buffer": "input buffer",
    "u_power": "power stage",
    "u_tile_buffer": "tile buffer",
    "u_detector": "detector",
    "u_cluster": "cluster",
    "u_accumulator": "accumulator",
    "u_record_out": "record output",
    "u_fft_sequencer": "sequencer",
    "u_config_ring": "configuration ring",
}

GROUPS = ["clock", "sequential", "combinational", "macro", "internal", "switching", "leakage"]

# Fill, taps and antenna diodes are not in the written netlist
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp)")

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCK_NET = re.compile(r"^clknet_(?:leaf_\d+_|\d+_\d+_\d+_|\d+_\d+__leaf_|\d+_)(.+)$")
BIT = re.compile(r"(\[\d+\])+(\$\S*)?$|\$\S*$")


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").strip()


def unit_of(name):
    head = re.split(r"[./]", name, maxsplit=1)[0]
    return UNITS.get(head, None)


def unit_key(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAM macros"
    if re.match(r"^clk(buf|load)", name):
        return "clock tree"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gates"
    return unit_of(name) or "top level and repair"


def clock_root(net, drivers, netlist):
    """Clock port or clock gate that a clock net comes from, through buffers and inverters"""
    net = plain(net)
    for _ in range(100):
        if net not in drivers:
            return net
        name = drivers[net]
        cell, pins = netlist[name]
        if cell.startswith("sg13g2_slgcp"):
            return name.rsplit(".u_cell", 1)[0]
        if not re.match(r"sg13g2_(buf|inv|dlygate)", cell) or "A" not in pins:
            return net
        net = pins["A"]
    fail(f"clock net {net} loops through buffers")


def register_group(name):
    unit, _, local = name.partition(".")
    if not local:
        unit, local = "(top)", name
    if re.fullmatch(r"_\d+_", local):
        return f"{unit}.(unnamed)"
    local = re.sub(r"\$_\w+$", "", local)
    local = re.sub(r"\[\d+\]$", "", local)
    local = re.sub(r"\[\d+\]", "[*]", local)
    return f"{unit}.{local}"


def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        instances[plain(name)] = (cell, pins)
    if not instances:
        fail(f"no instance read from {path}")
    return instances


def read_drivers(netlist):
    drivers = {}
    for name, (cell, pins) in netlist.items():
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    return drivers


def read_activity(path):
    activity = {}
    for line in Path(path).read_text().splitlines():
        match = ACTIVITY.match(line)
        if match:
            key = match.group(1).replace("\\", "")
            activity[key] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity read from {path}")
    return activity


def read_instances(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("instance\tcell\tinternal_w"):
        fail(f"{path} has no instance table")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {path}: {line}")
        rows[fields[0]] = (fields[1], [float(value) for value in fields[2:]])
    return rows


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        out.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)))
    out += [rule, ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--instances", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--activity", required=True, help="sign-off activity/activity.tcl")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--registers", type=int, default=30)
    parser.add_argument("--json")
    args = parser.parse_args()

    figures = json.loads(Path(args.report).read_text()).get("figures", {})
    for group in ["power"] + GROUPS:
        if f"{group}_power_mw" not in figures and group != "power":
            fail(f"no {group}_power_mw in {args.report}")
    if "power_mw" not in figures:
        fail(f"no power_mw in {args.report}")

    rows = read_instances(args.instances)
    activity = read_activity(args.activity)
    netlist = read_netlist(args.netlist)
    drivers = read_drivers(netlist)
    rows = {name: row for name, row in rows.items() if not (PHYSICAL.match(row[0]) and name not in netlist)}
    missing = [name for name in rows if name not in netlist]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")

    # Units, with the clock tree and the macros apart
    by_unit = defaultdict(lambda: [0.0, 0])
    by_root = defaultdict(lambda: [0.0, 0, 0, 0.0])
    total = 0.0
    for name, (cell, values) in rows.items():
        power = values[3]
        total += power
        key = unit_key(name, cell)
        if key == "clock tree":
            pins = netlist[name][1]
            output = pins.get("X") or pins.get("Y") or ""
            root = clock_root(output, drivers, netlist) if output else "(dummy loads)"
            root = re.sub(r"\[\d+\]", "[*]", root)
            by_root[root][0] += power
            by_root[root][1] += 1
        by_unit[key][0] += power
        by_unit[key][1] += 1
    if abs(total * 1e3 - figures["power_mw"]) > 0.01:
        fail(f"instances sum to {total * 1e3:.3f} mW against power_mw {figures['power_mw']:.3f}")

    # Registers by clock root and by group
    registers = defaultdict(lambda: {"count": 0, "power": 0.0, "toggles": 0.0, "root": set()})
    for name, (cell, values) in rows.items():
        if not re.match(r"sg13g2_s?dfrbp", cell):
            continue
        pins = netlist[name][1]
        root = re.sub(r"\[\d+\]", "[*]", clock_root(pins.get("CLK", ""), drivers, netlist))
        by_root[root][2] += 1
        by_root[root][3] += values[3]
        key = f"{name}.Q"
        if key not in activity:
            fail(f"no activity on {key}")
        group = registers[register_group(name)]
        group["count"] += 1
        group["power"] += values[3]
        group["toggles"] += activity[key][0]
        group["root"].add(root)

    out = []
    out.append(table(
        "Sign-off's groups, in mW.",
        ["Group", "mW"],
        [[group, f"{figures[group + '_power_mw']:.3f}"] for group in GROUPS] + [["total", f"{figures['power_mw']:.3f}"]],
    ))
    out.append(table(
        "Instances summed by unit, in mW.",
        ["Unit", "Cells", "mW", "Share"],
        [[key, count, f"{power * 1e3:.3f}", f"{100 * power / total:.1f}%"]
         for key, (power, count) in sorted(by_unit.items(), key=lambda item: -item[1][0])],
    ))
    out.append(table(
        "Clock roots: tree cells and registers below each, in mW.",
        ["Root", "Tree cells", "Tree mW", "Registers", "Register mW"],
        [[root, cells, f"{tree * 1e3:.3f}", count, f"{regs * 1e3:.3f}"]
         for root, (tree, cells, count, regs) in sorted(by_root.items(), key=lambda item: -(item[1][0] + item[1][3]))
         if count or cells],
    ))
    ranked = []
    for name, group in registers.items():
        gated = all(root != "clk" for root in group["root"])
        change = group["toggles"] / group["count"] / (2 * CLOCK_HZ)
        ranked.append((name, group, gated, change))
    ungated = [item for item in ranked if not item[2]]
    ungated.sort(key=lambda item: -item[1]["power"] * (1 - min(item[3], 1)))
    free_tree, free_cells, free_sinks, free_registers = by_root.get("clk", [0.0, 0, 0, 0.0])
    per_sink = free_tree / free_sinks if free_sinks else 0.0
    out.append(table(
        "Registers on the free-running clock, by group, ranked by register power times the share of cycles on which a bit holds. "
        "The tree share is the free-running tree's power divided evenly over its registers.",
        ["Register group", "Bits", "Register mW", "Tree share mW", "Bit changes per cycle"],
        [[name, group["count"], f"{group['power'] * 1e3:.3f}", f"{group['count'] * per_sink * 1e3:.3f}", f"{change:.3f}"]
         for name, group, gated, change in ungated[: args.registers]],
    ))
    memories = []
    for name, (cell, values) in sorted(rows.items()):
        if not cell.startswith("RM_IHPSG13"):
            continue
        duty = {}
        for pin in ("A_MEN", "A_REN", "A_WEN"):
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"no activity on {key}")
            duty[pin] = activity[key][1]
        memories.append([name.split(".")[-2], f"{duty['A_MEN']:.3f}", f"{duty['A_REN']:.3f}",
                         f"{duty['A_WEN']:.3f}", f"{round(duty['A_MEN'] - duty['A_REN'] - duty['A_WEN'], 3) + 0.0:+.3f}",
                         f"{values[3] * 1e3:.3f}"])
    if len(memories) != 5:
        fail(f"{len(memories)} SRAM macros in the power table, not 5")
    out.append(table(
        "SRAM enable duty against access duty (share of time high), and macro power in mW.",
        ["SRAM", "Enable", "Read", "Write", "Enable less access", "mW"],
        memories,
    ))
    print("\n".join(out))

    if args.json:
        Path(args.json).write_text(json.dumps({
            "groups": {group: figures[group + "_power_mw"] for group in GROUPS},
            "total_mw": figures["power_mw"],
            "units": {key: power * 1e3 for key, (power, count) in by_unit.items()},
            "roots": {root: [tree * 1e3, cells, count, regs * 1e3] for root, (tree, cells, count, regs) in by_root.items()},
            "registers": {name: [group["count"], group["power"] * 1e3, change, gated] for name, group, gated, change in ranked},
        }, indent=1))
    print("POWER BREAKDOWN DONE")


if __name__ == "__main__":
    main()
