# ----------------------------------------------------------------------------
# floorplan.py
# Outline, macros, keep-out, pins and regions of rfix
# ----------------------------------------------------------------------------

import argparse
import json
import math
import os

import odb

# ----------------------------------------------------------------------------
# Targets and grid
# ----------------------------------------------------------------------------

UTILIZATION      = 0.53

# Outline of the level, frozen at RTL freeze from the routed design. A
# level without one is sized from its synthesized netlist.
FROZEN_DIE       = tuple(float(value) for value in os.environ.get("RFIX_DIE", "").split()) or None
ASPECT           = 1.5
KEEPOUT_FRACTION = 0.2
CHANNEL          = 40.0
HALO             = 4.0
PIN_BAND         = 30.0
PIN_BAND_DENSITY = 50
MARGIN_X         = 10.08
MARGIN_Y         = 11.34
TREE_CELLS       = 3000
SITE_WIDTH       = 0.48
ROW_HEIGHT       = 3.78

# Register file, butterfly, sequencer and window share one region, sized
# for the placer's own density with its pin-density allowance
FFT_UNITS   = ["u_regfile", "u_butterfly", "u_window", "u_fft_sequencer"]
FFT_DENSITY = 0.50

# At two lanes, lane l reads SRAM l of either pair, so its detector
# registers sit in the band where SRAM l of pair A faces SRAM l of pair B.
# With the accumulator's lane registers in the band too, the placer counted
# lane 0 at 69% of the band against its target of 62% and did not converge
# (trial rfix16-place-1), so the accumulator follows by connectivity.
LANES      = int(os.environ.get("RFIX_LANES", "1"))
LANE_CELLS = [r"u_detector\.g_lane\[{lane}\]\."]

INPUT_SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
TILE_SRAM  = "RM_IHPSG13_1P_256x32_c2_bm_bist"

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def fmt(value):
    return f"{value:.3f}"


def write_if_changed(path, text):
    """Leaves an unchanged file alone, so that make does not redo the floorplan."""
    if os.path.exists(path):
        with open(path) as old:
            if old.read() == text:
                return
    with open(path, "w") as out:
        out.write(text)


# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

def is_flop(master):
    return master.findMTerm("CLK") is not None and master.getName().startswith(("sg13g2_df", "sg13g2_sdf"))


def is_buffer(master):
    return master.getName().startswith("sg13g2_buf_")


def area_of(master):
    return master.getWidth() * master.getHeight() / 1e6


def scan_twin(db, master):
    return db.findMaster(master.getName().replace("sg13g2_df", "sg13g2_sdf", 1))


def unit_of(inst):
    name = inst.getName()
    return name.split(".")[0] if name.startswith("u_") else "top"


def measure(db, block):
    cells = 0
    cell_area = 0.0
    flops = 0
    scan_growth = 0.0
    buffers = 0
    buffer_area = 0.0
    macro_area = 0.0
    unit_area = {}

    for inst in block.getInsts():
        master = inst.getMaster()
        area = area_of(master)
        if master.isBlock():
            macro_area += area
            continue
        if is_buffer(master):
            buffers += 1
            buffer_area += area
            continue
        growth = 0.0
        if is_flop(master) and not master.getName().startswith("sg13g2_sdf"):
            flops += 1
            growth = area_of(scan_twin(db, master)) - area
            scan_growth += growth
        cells += 1
        cell_area += area
        unit = unit_of(inst)
        unit_area[unit] = unit_area.get(unit, 0.0) + area + growth

    average = cell_area / cells
    return {
        "cells": cells,
        "cell_area_um2": cell_area,
        "abc_buffers": buffers,
        "abc_buffer_area_um2": buffer_area,
        "flops": flops,
        "scan_growth_um2": scan_growth,
        "average_cell_um2": average,
        "tree_cells": TREE_CELLS,
        "tree_area_um2": TREE_CELLS * average,
        "macro_area_um2": macro_area,
        "unit_area_um2": unit_area,
    }


def output_registers(macro):
    """For each read data pin, the flop that takes it and the cells between."""
    bits = []
    for iterm in macro.getITerms():
        mterm = iterm.getMTerm()
        if not mterm.getName().startswith("A_DOUT"):
            continue
        box = mterm.getBBox()
        flops = []
        between = []
        frontier = [iterm.getNet()]
        for _ in range(3):
            following = []
            for net in frontier:
                if net is None:
                    continue
                for load in net.getITerms():
                    inst = load.getInst()
                    if not load.isInputSignal() or inst.getMaster().isBlock():
                        continue
                    if is_flop(inst.getMaster()):
                        flops.append(inst.getName())
                    elif not is_buffer(inst.getMaster()):
                        between.append(inst.getName())
                        following.append(inst.getFirstOutput().getNet())
                    else:
                        following.append(inst.getFirstOutput().getNet())
            frontier = following
        if flops:
            bits.append(((box.xMin() + box.xMax()) / 2000, flops[0], between))
    return bits


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

def free_core_area(height):
    width = ASPECT * height
    keepout = KEEPOUT_FRACTION * height
    inside_x = max(0.0, keepout - MARGIN_X)
    inside_y = max(0.0, keepout - MARGIN_Y)
    return (width - 2 * MARGIN_X) * (height - 2 * MARGIN_Y) - inside_x * inside_y


def size_outline(total_area):
    needed = total_area / UTILIZATION
    low, high = 100.0, 10000.0
    while high - low > 0.01:
        middle = (low + high) / 2
        if free_core_area(middle) < needed:
            low = middle
        else:
            high = middle
    rows = math.ceil((high - 2 * MARGIN_Y) / ROW_HEIGHT)
    height = 2 * MARGIN_Y + rows * ROW_HEIGHT
    sites = round((ASPECT * height - 2 * MARGIN_X) / SITE_WIDTH)
    width = 2 * MARGIN_X + sites * SITE_WIDTH
    return width, height


# ----------------------------------------------------------------------------
# Placement of macros, pins and regions
# ----------------------------------------------------------------------------

def plan(block, width, height, unit_area):
    core = (MARGIN_X, MARGIN_Y, width - MARGIN_X, height - MARGIN_Y)
    rows_from_bottom = lambda y: core[1] + snap_up(y - core[1], ROW_HEIGHT)

    keepout_side = KEEPOUT_FRACTION * height
    keepout = (
        core[0] + snap_down(width - keepout_side - core[0], SITE_WIDTH),
        core[1] + snap_down(height - keepout_side - core[1], ROW_HEIGHT),
        width,
        height,
    )

    macros = {}
    by_master = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            by_master.setdefault(inst.getMaster().getName(), []).append(inst)
    input_sram = by_master[INPUT_SRAM][0]
    tiles = {inst.getName().split(".")[-2][-2:]: inst for inst in by_master[TILE_SRAM]}
    tile_width = tiles["a0"].getMaster().getWidth() / 1000
    tile_height = tiles["a0"].getMaster().getHeight() / 1000
    input_height = input_sram.getMaster().getHeight() / 1000

    # Pair B alone on the south edge, ending at the south-east corner
    b1_x = core[2] - tile_width
    b0_x = snap_down(b1_x - CHANNEL - tile_width, SITE_WIDTH)
    macros["b0"] = (tiles["b0"], b0_x, core[1], "MX")
    macros["b1"] = (tiles["b1"], b1_x, core[1], "MX")

    # Pair A on the north edge, a channel west of the keep-out
    a_y = core[3] - tile_height
    a1_x = snap_down(keepout[0] - CHANNEL - tile_width, SITE_WIDTH)
    a0_x = snap_down(a1_x - CHANNEL - tile_width, SITE_WIDTH)
    macros["a0"] = (tiles["a0"], a0_x, a_y, "R0")
    macros["a1"] = (tiles["a1"], a1_x, a_y, "R0")

    # The channels between macros carry wires only. Cells there would sit
    # far from their logic on rails that reach the grid only at the ends.
    channels = [
        (a0_x + tile_width, a_y, a1_x, core[3]),
        (a1_x + tile_width, a_y, keepout[0], core[3]),
        (b0_x + tile_width, core[1], b1_x, core[1] + tile_height),
    ]

    # Input SRAM on the west edge, above a strip as tall as pair B and its channel
    input_y = rows_from_bottom(core[1] + tile_height + CHANNEL)
    macros["input"] = (input_sram, core[0], input_y, "MX")
    input_top = input_y + input_height

    # Register file region above the input SRAM's pins and their channel. It
    # fills the west edge up to the north core edge beside pair A, and runs
    # east below pair A's channel for the rest of its area.
    fft_area = sum(area for unit, area in unit_area.items() if unit in FFT_UNITS)
    region_area = fft_area / FFT_DENSITY
    fft_y0 = rows_from_bottom(input_top + CHANNEL)
    west_x1 = core[0] + snap_down(a0_x - CHANNEL - core[0], SITE_WIDTH)
    below_a = core[1] + snap_down(a_y - CHANNEL - core[1], ROW_HEIGHT)
    west_area = (west_x1 - core[0]) * (core[3] - fft_y0)
    if region_area <= west_area:
        extent = snap_up(region_area / (core[3] - fft_y0), SITE_WIDTH)
        fft_boxes = [(core[0], fft_y0, core[0] + extent, core[3])]
    else:
        extent = snap_up((region_area - west_area) / (below_a - fft_y0), SITE_WIDTH)
        fft_boxes = [(core[0], fft_y0, west_x1, core[3]), (west_x1, fft_y0, west_x1 + extent, below_a)]

    # Output registers in the first row outside each macro's pin edge, and
    # the cells that feed them in the row beyond
    registers = []
    for name, (inst, x, y, orient) in macros.items():
        master = inst.getMaster()
        if orient == "MX":
            first = rows_from_bottom(y + master.getHeight() / 1000)
            second = first + ROW_HEIGHT
        else:
            first = core[1] + snap_down(y - core[1], ROW_HEIGHT) - ROW_HEIGHT
            second = first - ROW_HEIGHT
        for pin_x, flop, between in output_registers(inst):
            column = core[0] + snap_down(x + pin_x - core[0], SITE_WIDTH)
            registers.append((flop, column, first))
            registers += [(cell, column, second) for cell in between]

    # Pins by interface
    south_end = b0_x - CHANNEL
    south_length = south_end - core[0]
    # Scan pins west in the gap, ring pins beside them, and the clock at the
    # east end, nearest the die centre
    pins = {
        "s_axis": ("left", input_top, input_top + 260.0),
        "m_axis": ("right", core[1] + tile_height + CHANNEL, keepout[1] - CHANNEL),
        "scan": ("bottom", core[0] + 20.0, core[0] + 0.45 * south_length),
        "ring": ("bottom", core[0] + 0.50 * south_length, core[0] + 0.80 * south_length),
        "clock": ("bottom", core[0] + 0.85 * south_length, south_end - 10.0),
    }

    # Cells that abut an SRAM on a side without pins break the kit's Metal1
    # and well spacing to the macro's own shapes (M1.b, M1.e, NBL.c, NBL.d
    # and NW.b1 in run route-2), so those sides get a halo. The pin edge
    # keeps its output registers in the first row.
    halos = []
    for inst, x, y, orient in macros.values():
        x1 = x + inst.getMaster().getWidth() / 1000
        y1 = y + inst.getMaster().getHeight() / 1000
        # The side halos reach past the corners, where a cell touching only
        # the corner broke M1.b and NW.a in run route-5
        bottom = max(core[1], y - HALO)
        top = min(core[3], y1 + HALO)
        halos.append((max(core[0], x - HALO), bottom, x, top))
        halos.append((x1, bottom, min(core[2], x1 + HALO), top))
        if orient == "MX":
            halos.append((x, max(core[1], y - HALO), x1, y))
        else:
            halos.append((x, y1, x1, min(core[3], y1 + HALO)))
    halos = [box for box in halos if box[2] - box[0] > 0.01 and box[3] - box[1] > 0.01]

    # Lane regions over the x overlap of the two SRAMs of a lane, from the
    # pin edge of pair B to that of pair A
    lane_boxes = []
    if LANES == 2:
        for lane in range(2):
            south = macros[f"b{lane}"]
            north = macros[f"a{lane}"]
            x0 = core[0] + snap_up(max(south[1], north[1]) - core[0], SITE_WIDTH)
            x1 = core[0] + snap_down(min(south[1], north[1]) + tile_width - core[0], SITE_WIDTH)
            y0 = rows_from_bottom(core[1] + tile_height + 2 * ROW_HEIGHT)
            y1 = core[1] + snap_down(a_y - 2 * ROW_HEIGHT - core[1], ROW_HEIGHT)
            if x1 - x0 < 40.0:
                raise SystemExit(f"lane {lane}: SRAMs {north[0].getName()} and {south[0].getName()} overlap by {x1 - x0:.1f} um only")
            lane_boxes.append((x0, y0, x1, y1))

    # Global routing overflowed along the pin edge of pair A, where the
    # SRAM pins meet the logic that the placer packs below them, so the band
    # below that edge takes cells at half density
    pin_bands = [(a0_x, a_y - PIN_BAND, a1_x + tile_width, a_y)]

    return {
        "die": (0.0, 0.0, width, height),
        "core": core,
        "keepout": keepout,
        "keepout_side": keepout_side,
        "halos": halos,
        "pin_bands": pin_bands,
        "macros": {name: (inst.getName(), inst.getMaster().getName(), x, y, orient)
                   for name, (inst, x, y, orient) in macros.items()},
        "channels": channels,
        "fft_boxes": fft_boxes,
        "lane_boxes": lane_boxes,
        "registers": registers,
        "pins": pins,
    }


def pin_groups(block):
    groups = {"s_axis": [], "m_axis": [], "ring": [], "scan": [], "clock": []}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if name.startswith("s_axis_"):
            groups["s_axis"].append(name)
        elif name.startswith("m_axis_"):
            groups["m_axis"].append(name)
        elif name.startswith("ring_"):
            groups["ring"].append(name)
        elif name.startswith("scan_"):
            groups["scan"].append(name)
        else:
            groups["clock"].append(name)
    return {group: sorted(names) for group, names in groups.items()}


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------

def write_outline(path, layout):
    die = layout["die"]
    core = layout["core"]
    keepout = layout["keepout"]
    text = (
        "# Generated by flow/floorplan.py from the synthesized netlist\n"
        f"export DIE_AREA  = {' '.join(fmt(v) for v in die)}\n"
        f"export CORE_AREA = {' '.join(fmt(v) for v in core)}\n"
        f"export PLACE_PINS_ARGS = -exclude top:{fmt(keepout[0])}-{fmt(die[2])}"
        f" -exclude right:{fmt(keepout[1])}-{fmt(die[3])}\n"
    )
    write_if_changed(path, text)


def write_floorplan(path, layout):
    lines = [
        "# Generated by flow/floorplan.py from the synthesized netlist",
        "",
        "set block [ord::get_db_block]",
        "set tech  [ord::get_db_tech]",
        "set dbu   [$tech getDbUnitsPerMicron]",
        "",
        "proc to_dbu {values} {",
        "  global dbu",
        "  lmap value $values {expr {round($value * $dbu)}}",
        "}",
        "",
        "# Macros",
    ]
    for name, (inst, master, x, y, orient) in layout["macros"].items():
        lines.append(f"place_macro -macro_name {{{inst}}} -location {{{fmt(x)} {fmt(y)}}} "
                     f"-orientation {orient} -exact")
        lines.append(f"[$block findInst {{{inst}}}] setPlacementStatus LOCKED")

    keepout = layout["keepout"]
    lines += [
        "",
        "# Keep-out of the process monitor, closed to cells and to wires on every layer",
        f"set keepout [to_dbu {{{' '.join(fmt(v) for v in keepout)}}}]",
        "odb::dbBlockage_create $block {*}$keepout",
        f"foreach layer {{{' '.join(ROUTING_LAYERS)}}} {{",
        "  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout",
        "}",
        "",
        "# Channels between macros, closed to cells",
    ]
    lines += [f"odb::dbBlockage_create $block {{*}}[to_dbu {{{' '.join(fmt(v) for v in box)}}}]"
              for box in layout["channels"]]
    lines += ["", "# SRAM halos on the sides without pins, closed to cells"]
    lines += [f"odb::dbBlockage_create $block {{*}}[to_dbu {{{' '.join(fmt(v) for v in box)}}}]"
              for box in layout["halos"]]
    lines += ["", "# Band below the pin edge of pair A, at reduced density"]
    for box in layout["pin_bands"]:
        lines.append(f"set band [odb::dbBlockage_create $block {{*}}[to_dbu {{{' '.join(fmt(v) for v in box)}}}]]")
        lines.append(f"$band setMaxDensity {PIN_BAND_DENSITY}")
    lines += [
        "",
        "# Register file region",
        "set region [odb::dbRegion_create $block fft]",
    ]
    lines += [f"odb::dbBox_create $region {{*}}[to_dbu {{{' '.join(fmt(v) for v in box)}}}]"
              for box in layout["fft_boxes"]]
    lines += [
        "set group [odb::dbGroup_create $region fft]",
        "foreach inst [$block getInsts] {",
        f"  if {{[regexp {{^({'|'.join(FFT_UNITS)})\\.}} [$inst getName]]}} {{",
        "    $group addInst $inst",
        "  }",
        "}",
    ]
    for lane, box in enumerate(layout["lane_boxes"]):
        pattern = "|".join(cells.format(lane=lane) for cells in LANE_CELLS)
        lines += [
            "",
            f"# Lane {lane} region",
            f"set region [odb::dbRegion_create $block lane{lane}]",
            f"odb::dbBox_create $region {{*}}[to_dbu {{{' '.join(fmt(v) for v in box)}}}]",
            f"set group [odb::dbGroup_create $region lane{lane}]",
            "foreach inst [$block getInsts] {",
            f"  if {{[regexp {{^({pattern})}} [string map {{\\\\ {{}}}} [$inst getName]]]}} {{",
            "    $group addInst $inst",
            "  }",
            "}",
        ]

    write_if_changed(path, "\n".join(lines) + "\n")


def write_registers(path, layout):
    lines = [
        "# Generated by flow/floorplan.py from the synthesized netlist",
        "",
        "# Output registers at the SRAM pins, which detailed placement legalizes",
        "set block [ord::get_db_block]",
        "set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]",
        "foreach {name x y} {",
    ]
    lines += [f"  {{{name}}} {fmt(x)} {fmt(y)}" for name, x, y in layout["registers"]]
    lines += [
        "} {",
        "  set inst [$block findInst $name]",
        "  if {$inst ne \"NULL\"} {",
        "    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]",
        "  }",
        "}",
    ]
    write_if_changed(path, "\n".join(lines) + "\n")


def write_pins(path, layout, groups):
    lines = ["# Generated by flow/floorplan.py from the synthesized netlist", ""]
    for group, (side, start, end) in layout["pins"].items():
        names = " ".join(f"{{{name}}}" for name in groups[group])
        lines.append(f"# {group.replace('_', ' ')} pins")
        lines.append(f"set_io_pin_constraint -region {side}:{fmt(start)}-{fmt(end)} -pin_names {{{names}}}")
        lines.append("")
    write_if_changed(path, "\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("out", nargs="?")
parser.add_argument("--die", nargs=2, type=float, help="outline in um in place of the frozen one")
parser.add_argument("--trial", action="store_true", help="size the outline from the synthesized netlist")
parser.add_argument("--routed", action="store_true", help="print the outline that the routed database gives")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()

# Outline at 53% of a routed design, counting its cells and macros as placed
if args.routed:
    routed = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            routed += area_of(master)
    width, height = size_outline(routed)
    print(f"routed area {routed:.0f} um2, die {width:.2f} x {height:.2f} um, "
          f"utilization {100 * routed / free_core_area(height):.2f}%")
    raise SystemExit(0)

figures = measure(database, block)
total = figures["cell_area_um2"] + figures["scan_growth_um2"] + figures["tree_area_um2"] + figures["macro_area_um2"]

if args.die:
    width, height = args.die
elif args.trial or FROZEN_DIE is None:
    width, height = size_outline(total)
else:
    width, height = FROZEN_DIE

layout = plan(block, width, height, figures["unit_area_um2"])

core = layout["core"]
inside = max(0.0, core[2] - layout["keepout"][0]) * max(0.0, core[3] - layout["keepout"][1])
free = (core[2] - core[0]) * (core[3] - core[1]) - inside
figures.update({
    "planned_area_um2": total,
    "die_um": [width, height],
    "core_um": list(core),
    "keepout_um": list(layout["keepout"]),
    "keepout_side_um": layout["keepout_side"],
    "free_core_area_um2": free,
    "planned_utilization": total / free,
    "macros": layout["macros"],
    "channels": layout["channels"],
    "fft_boxes": layout["fft_boxes"],
    "lane_boxes": layout["lane_boxes"],
    "cells_at_sram_pins": len(layout["registers"]),
    "pins": layout["pins"],
})

os.makedirs(args.out, exist_ok=True)
write_outline(os.path.join(args.out, "outline.mk"), layout)
write_floorplan(os.path.join(args.out, "rfix_floorplan.tcl"), layout)
write_registers(os.path.join(args.out, "rfix_registers.tcl"), layout)
write_pins(os.path.join(args.out, "rfix_pins.tcl"), layout, pin_groups(block))
write_if_changed(os.path.join(args.out, "floorplan.json"), json.dumps(figures, indent=2) + "\n")

print(f"die {width:.2f} x {height:.2f} um, planned utilization {100 * total / free:.1f}%")
