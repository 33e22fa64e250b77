#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# size_by_unit.py
# Cell count and area by unit, synthesized and routed
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

# Plan estimates in placed cells, 31,000 in all
PLAN = {
    "u_input_buffer": 900,
    "u_window": 1600,
    "u_regfile": 5200,
    "u_butterfly": 5500,
    "u_fft_sequencer": 700,
    "u_power": 1800,
    "u_tile_buffer": 600,
    "u_detector": 3800,
    "u_cluster": 2300,
    "u_accumulator": 4300,
    "u_record_out": 800,
    "u_config_ring": 500,
}
PLAN_TREE_AND_REPAIR = 3000

MODULE = re.compile(r"^module\s+\\?([^\s(]+)")
CELL = re.compile(r"^  (\\?\S+) +(\\?\S+) *\($")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
LIBERTY_AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")


def fail(message):
    print(f"SIZE FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Routed database, run inside openroad -python
# ----------------------------------------------------------------------------

def dump_database(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units / units
        print(f"INST\t{inst.getName()}\t{master.getName()}\t{master.getType()}\t{area:.4f}")
    print("DONE")


# ----------------------------------------------------------------------------
# Liberty areas
# ----------------------------------------------------------------------------

def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as liberty:
            for line in liberty:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = LIBERTY_AREA.match(line)
                if match and cell is not None and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = match.group(1)
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            match = CELL.match(line)
            if match and current is not None:
                master = match.group(1).lstrip("\\")
                name = match.group(2).lstrip("\\")
                modules[current].append((master, name))
    if not modules:
        fail(f"no module in {path}")
    return modules


def flatten(modules, module, prefix, cells):
    for master, name in modules[module]:
        full = prefix + name
        if master in modules:
            flatten(modules, master, full + ".", cells)
        else:
            cells.append((master, full))


def synthesized(path):
    modules = read_netlist(path)
    top = next(iter(modules))
    units = [name for master, name in modules[top] if master in modules]
    if not units:
        fail(f"no unit kept as a module under {top} in {path}")
    cells = []
    flatten(modules, top, "", cells)
    return units, cells


def unit_of(name, units):
    for unit in units:
        if name.startswith(unit + ".") or name.startswith(unit + "/"):
            return unit
    return None


# ----------------------------------------------------------------------------
# Tally
# ----------------------------------------------------------------------------

def tally_synthesis(units, cells, areas):
    count = Counter()
    buffers = Counter()
    area = Counter()
    macros = Counter()
    names = set()
    for master, name in cells:
        if master not in areas:
            fail(f"no Liberty area for {master} ({name})")
        names.add(name)
        unit = unit_of(name, units) or "top"
        if master.startswith("RM_"):
            macros["count"] += 1
            macros["area"] += areas[master]
            continue
        count[unit] += 1
        area[unit] += areas[master]
        if master.startswith("sg13g2_buf_"):
            buffers[unit] += 1
    return count, buffers, area, macros, names


def tally_routed(units, instances, names):
    count = Counter()
    area = Counter()
    for name, master, kind, cell_area in instances:
        plain = name.replace("\\", "")
        unit = unit_of(plain, units)
        if kind == "CORE_SPACER":
            group = ("fill", None)
        elif kind == "CORE_ANTENNACELL":
            group = ("antenna", None)
        elif kind in ("CORE_WELLTAP", "ENDCAP"):
            group = ("tap", None)
        elif kind == "BLOCK":
            group = ("macro", None)
        elif plain.split("/")[-1].startswith(("clkbuf_", "clkload", "delaybuf_")):
            group = ("clock", None)
        elif master.startswith("sg13g2_tie"):
            group = ("tie", unit or "top")
        elif plain in names:
            group = ("netlist", unit or "top")
        else:
            group = ("repair", unit or "top")
        count[group] += 1
        area[group] += cell_area
    return count, area


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def whole(value):
    return f"{value:,.0f}"


def rst_table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda row: ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths))).rstrip()
    return "\n".join([f".. table:: {title}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    if len(sys.argv) > 2 and sys.argv[1] == "--dump":
        dump_database(sys.argv[2])
        return

    parser = argparse.ArgumentParser(description="Cell count and area by unit")
    parser.add_argument("results", help="flow results folder holding 1_2_yosys.v and 6_final.odb")
    parser.add_argument("--database", help="routed database, if not the results folder's 6_final.odb")
    parser.add_argument("--run", required=True, help="run name for the table title")
    args = parser.parse_args()

    # The ECO stage writes its database into a variant of its own, while
    # synthesis stays in the base variant
    results = Path(args.results)
    netlist = results / "1_2_yosys.v"
    database = Path(args.database) if args.database else results / "6_final.odb"
    for path in (netlist, database):
        if not path.is_file():
            fail(f"no {path}")
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        fail("FLOW_HOME and PDK_ROOT must be set")
    libraries = [Path(flow_home) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += sorted((Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib").glob("RM_IHPSG13_1P_*x32_c2_bm_bist_typ_1p20V_25C.lib"))
    for path in libraries:
        if not path.is_file():
            fail(f"no Liberty {path}")

    # Synthesis
    units, cells = synthesized(netlist)
    areas = liberty_areas(libraries)
    synth_count, synth_buffers, synth_area, synth_macros, names = tally_synthesis(units, cells, areas)

    # Routed database in its own openroad session
    dump = subprocess.run(["openroad", "-python", "-exit", __file__, "--dump", str(database)],
                          capture_output=True, text=True)
    if dump.returncode != 0 or "DONE" not in dump.stdout.splitlines():
        fail(f"openroad could not read {database}: {dump.stderr.strip()[-400:]}")
    instances = []
    for line in dump.stdout.splitlines():
        if line.startswith("INST\t"):
            _, name, master, kind, cell_area = line.split("\t")
            instances.append((name, master, kind, float(cell_area)))
    if not instances:
        fail(f"no instance in {database}")
    routed_count, routed_area = tally_routed(units, instances, names)

    # Every synthesized unit must be found again after routing
    for unit in units:
        if routed_count[("netlist", unit)] == 0:
            fail(f"no routed cell of {unit} in {database}")

    # Rows by unit in data-flow order, then the top level
    order = [unit for unit in PLAN if unit in units] + [unit for unit in units if unit not in PLAN] + ["top"]
    rows = []
    total = Counter()
    for unit in order:
        kinds = [("netlist", unit), ("tie", unit), ("repair", unit)]
        placed = sum(routed_count[kind] for kind in kinds)
        placed_area = sum(routed_area[kind] for kind in kinds)
        label = "top-level logic" if unit == "top" else f"``{unit}``"
        plan = whole(PLAN[unit]) if unit in PLAN else ""
        rows.append([label, plan, whole(synth_count[unit]), whole(synth_buffers[unit]), whole(synth_area[unit]),
                     whole(placed), whole(routed_count[("tie", unit)]), whole(routed_count[("repair", unit)]),
                     whole(placed_area)])
        total["synth"] += synth_count[unit]
        total["buffers"] += synth_buffers[unit]
        total["synth_area"] += synth_area[unit]
        total["placed"] += placed
        total["ties"] += routed_count[("tie", unit)]
        total["repair"] += routed_count[("repair", unit)]
        total["placed_area"] += placed_area

    for label, group, plan in (("clock tree", "clock", whole(PLAN_TREE_AND_REPAIR)),
                               ("antenna diodes", "antenna", ""),
                               ("tap cells", "tap", "")):
        key = (group, None)
        rows.append([label, plan, "", "", "", whole(routed_count[key]), "", "", whole(routed_area[key])])
        total["placed"] += routed_count[key]
        total["placed_area"] += routed_area[key]

    rows.append(["total, fill aside", whole(sum(PLAN.values()) + PLAN_TREE_AND_REPAIR), whole(total["synth"]),
                 whole(total["buffers"]), whole(total["synth_area"]), whole(total["placed"]), whole(total["ties"]),
                 whole(total["repair"]), whole(total["placed_area"])])
    rows.append(["fill", "", "", "", "", whole(routed_count[("fill", None)]), "", "", whole(routed_area[("fill", None)])])
    rows.append(["SRAM macros", "5", whole(synth_macros["count"]), "", whole(synth_macros["area"]),
                 whole(routed_count[("macro", None)]), "", "", whole(routed_area[("macro", None)])])

    header = ["Unit", "Plan", "Synthesis", "Buffers", "Area (um2)", "Routed", "Ties", "Repair", "Area (um2)"]
    command = f"python3 flow/size_by_unit.py {args.results}"
    if args.database:
        command += f" --database {args.database}"
    print(f"..\n   Generated by {command} --run {args.run}\n")
    print(rst_table(f"Cells by unit, run {args.run}", header, rows))


if __name__ == "__main__":
    main()
