# ----------------------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan targets held on the placed design
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree

try:
    import odb
except ImportError:
    odb = None

UTILIZATION      = 53.0
TOLERANCE        = 3.0
PLACED_ALLOWANCE = 8.0
CHANNEL          = 40.0
CLK_CHAINS       = 7

SOUTH_PORTS = re.compile(r"^(clk|rst_n|ring_.*|scan_.*)$")

# Hold repair puts delay cells into the chains beside the buffers
REPEATERS = ("sg13g2_buf_", "sg13g2_dlygate")

failures = []
passes = []


def check(ok, message):
    (passes if ok else failures).append(message)


def um(value):
    return value / 1000.0


def overlaps(box, area):
    return box.xMax() > area[0] and box.xMin() < area[2] and box.yMax() > area[1] and box.yMin() < area[3]


def level(shape):
    """Routing level of a wire, or of a via's top layer."""
    if shape.isVia():
        via = shape.getTechVia() or (shape.getBlockVia() if isinstance(shape, odb.dbSBox) else shape.getVia())
        return via.getTopLayer().getRoutingLevel()
    return shape.getTechLayer().getRoutingLevel()


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            found = re.match(r"^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def grid_layers(path):
    layers = set()
    with open(path) as source:
        for line in source:
            if re.match(r"^\s*(add_pdn_stripe|add_pdn_ring|add_pdn_connect|define_pdn_grid)\b", line):
                layers.update(re.findall(r"\b(Metal\d|TopMetal\d)\b", line))
    return layers


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def past_buffers(net):
    while True:
        following = None
        for iterm in net.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(REPEATERS):
                following = iterm.getInst().getFirstOutput().getNet()
        if following is None:
            return net
        net = following


def clock_source(iterm):
    for _ in range(100):
        net = iterm.getNet()
        if net is None:
            return ""
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = None
        for candidate in net.getITerms():
            if candidate.isOutputSignal():
                driver = candidate.getInst()
        if driver is None:
            return ""
        iterm = driver.findITerm("CLK") or driver.findITerm("A")
        if iterm is None:
            return ""
    return ""


def scan_loads(net):
    """Scan data pins on a net or behind the buffers that repair put on it."""
    loads = []
    nets = [net]
    while nets:
        current = nets.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SCD":
                loads.append(iterm.getInst())
            elif iterm.getInst().getMaster().getName().startswith(REPEATERS):
                nets.append(iterm.getInst().getFirstOutput().getNet())
    return loads


def reaches_port(net, name, depth=4):
    """Whether a net drives the named output port within a few cells, repeaters aside."""
    if any(bterm.getName() == name for bterm in net.getBTerms()):
        return True
    if depth == 0:
        return False
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() != "SCD":
            output = iterm.getInst().getFirstOutput()
            # Repair and hold buffers on the way do not count against the depth
            step = 0 if iterm.getInst().getMaster().getName().startswith(REPEATERS) else 1
            if output is not None and output.getNet() is not None and reaches_port(output.getNet(), name, depth - step):
                return True
    return False


def trace_chains(block):
    chains = []
    for index in range(8):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = past_buffers(bterm.getNet())
        flops = []
        seen = set()
        while True:
            heads = scan_loads(net)
            if len(heads) != 1 or heads[0].getName() in seen:
                break
            flop = heads[0]
            seen.add(flop.getName())
            flops.append(flop)
            net = flop.findITerm("Q").getNet()
        chains.append(flops)
    return chains


# ----------------------------------------------------------------------------
# GDS layers
# ----------------------------------------------------------------------------

def kit_layers(path, names):
    """GDS layer numbers of the kit's layer names, from its layer properties."""
    numbers = set()
    for entry in xml.etree.ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        found = re.match(r"^(\d+)/\d+", entry.findtext("source") or "")
        if found and name.split(".")[0] in names:
            numbers.add(int(found.group(1)))
    return numbers


def count_shapes(path, numbers):
    """Print the shapes on the given layer numbers of a GDS, through the hierarchy."""
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(path)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in numbers:
            count = 0
            for top in layout.top_cells():
                shapes = top.begin_shapes_rec(index)
                while not shapes.at_end():
                    count += 1
                    shapes.next()
            print(f"{info.layer}/{info.datatype} {count}")
    print("end")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="database, or a GDS with --count-layers")
parser.add_argument("--config", default="flow/config.mk")
parser.add_argument("--pdn", default="flow/pdn.tcl")
parser.add_argument("--final", action="store_true", help="hold the routed layout too")
parser.add_argument("--legal", action="store_true", help="cells are legalized, so hold them by their outlines")
parser.add_argument("--gds", help="GDS of the final layout")
parser.add_argument("--count-layers", help=argparse.SUPPRESS)
args = parser.parse_args()

if args.count_layers:
    count_shapes(args.layout, {int(number) for number in args.count_layers.split(",")})
    sys.exit(0)
if args.final and not args.gds:
    parser.error("--final needs --gds")

database = odb.dbDatabase.create()
odb.read_db(database, args.layout)
block = database.getChip().getBlock()

die = block.getDieArea()
core = block.getCoreArea()
die_box = (um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax()))
core_box = (um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax()))
height = die_box[3] - die_box[1]
width = die_box[2] - die_box[0]
side = height / 5

check(abs(width / height - 1.5) < 0.002, f"outline {width:.2f} x {height:.2f} um is 3:2")

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

keepout = None
for blockage in block.getBlockages():
    box = blockage.getBBox()
    if not blockage.isSoft() and box.xMax() == die.xMax() and box.yMax() == die.yMax():
        keepout = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
check(keepout is not None, "keep-out blockage at the north-east corner")
if keepout is None:
    keepout = (die.xMax() - int(side * 1000), die.yMax() - int(side * 1000), die.xMax(), die.yMax())
check(um(keepout[2] - keepout[0]) >= side - 0.005 and um(keepout[3] - keepout[1]) >= side - 0.005,
      f"keep-out {um(keepout[2] - keepout[0]):.2f} x {um(keepout[3] - keepout[1]):.2f} um, side at least {side:.2f}")

obstructed = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if overlaps(obstruction.getBBox(), keepout)}
routing = {layer.getName() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"}
check(routing <= obstructed, f"keep-out closed to routing on {', '.join(sorted(routing))}")

rows_inside = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), keepout)]
check(not rows_inside, f"no rows in the keep-out ({len(rows_inside)} found)")

# A globally placed cell may lie up to a row past the edge until
# legalization, which has no rows inside to put it on. Cells are held by
# their centres with that allowance, and macros by their outlines. The
# final layout holds every cell by its outline.
allowance = 3780
cells_inside = []
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.getMaster().isBlock() or args.final or args.legal:
        inside = overlaps(box, keepout)
    else:
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        inside = x >= keepout[0] + allowance and y >= keepout[1] + allowance
    if inst.isPlaced() and inside:
        cells_inside.append(inst.getName())
if args.final or args.legal:
    named = ": " + " ".join(cells_inside[:3]) if cells_inside else ""
    check(not cells_inside, f"no cells or macros in the keep-out ({len(cells_inside)} found{named})")
else:
    check(not cells_inside, f"no cell centres or macros in the keep-out ({len(cells_inside)} found)")

# Signal shapes above Metal5 are counted in the same pass. A path shape is
# read before the next one is fetched, because its proxy does not keep the
# path alive.
top_signal_level = database.getTech().findLayer("Metal5").getRoutingLevel()
wires_inside = 0
high_signals = {}


def tally(net, shape):
    global wires_inside
    wires_inside += overlaps(shape, keepout)
    if args.final and net.getSigType() not in ("POWER", "GROUND") and level(shape) > top_signal_level:
        high_signals[net.getName()] = high_signals.get(net.getName(), 0) + 1


for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            tally(net, box)
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            segment = odb.dbWirePathShape()
            while paths.getNextShape(segment):
                tally(net, segment.shape)
check(wires_inside == 0, f"no wires in the keep-out ({wires_inside} found)")

pins_inside = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins()
               for box in bpin.getBoxes() if overlaps(box, keepout)]
check(not pins_inside, f"no pins in the keep-out ({len(pins_inside)} found)")

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

cell_area = 0
macro_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller() or master.getType() == "CORE_WELLTAP" or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
inside_core = (max(0, core.xMax() - keepout[0]) * max(0, core.yMax() - keepout[1]))
free = core.dx() * core.dy() - inside_core
utilization = 100.0 * (cell_area + macro_area) / free
# The outline is sized for 53% of the routed design. Before the tree and
# the last repairs a placed design holds about a tenth less (47.5% of the
# frozen outline in run route-2 at global placement), so it may lie up to
# PLACED_ALLOWANCE below the target.
if args.final:
    low, high = UTILIZATION - TOLERANCE, UTILIZATION + TOLERANCE
else:
    low, high = UTILIZATION - PLACED_ALLOWANCE, UTILIZATION + TOLERANCE
check(low <= utilization <= high,
      f"utilization {utilization:.1f}% within {low:.0f} to {high:.0f}%")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        found = re.search(r"u_tile_sram_(\w\d)|u_input_sram", inst.getName())
        macros[found.group(1) or "input" if found else inst.getName()] = inst
check(sorted(macros) == ["a0", "a1", "b0", "b1", "input"], f"five SRAMs found ({', '.join(sorted(macros))})")

boxes = {name: inst.getBBox() for name, inst in macros.items()}
orients = {name: inst.getOrient() for name, inst in macros.items()}

expected = {"a0": "R0", "a1": "R0", "b0": "MX", "b1": "MX", "input": "MX"}
for name, orient in expected.items():
    if name in orients:
        check(orients[name] == orient, f"SRAM {name} is {orients[name]}, expected {orient}")

if sorted(macros) == ["a0", "a1", "b0", "b1", "input"]:
    check(boxes["input"].xMin() == core.xMin(), "input SRAM flush with the west core edge")
    check(boxes["input"].yMin() >= boxes["b0"].yMax() + CHANNEL * 1000 - 1,
          "input SRAM above the south strip and pair B's channel")
    for name in ("a0", "a1"):
        check(boxes[name].yMax() == core.yMax(), f"SRAM {name} flush with the north core edge")
    for name in ("b0", "b1"):
        check(boxes[name].yMin() == core.yMin(), f"SRAM {name} flush with the south core edge")
    check(boxes["b1"].xMax() == core.xMax(), "pair B ends at the south-east corner")
    check(keepout[0] - boxes["a1"].xMax() >= CHANNEL * 1000 - 1,
          f"pair A ends {um(keepout[0] - boxes['a1'].xMax()):.2f} um west of the keep-out")

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a = boxes[first]
            b = boxes[second]
            gap_x = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
            gap_y = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
            check(max(gap_x, gap_y) >= CHANNEL * 1000 - 1,
                  f"SRAMs {first} and {second} {um(max(gap_x, gap_y)):.2f} um apart")

if args.final:
    for name, box in sorted(boxes.items()):
        gap = max(keepout[0] - box.xMax(), keepout[1] - box.yMax())
        check(gap >= CHANNEL * 1000 - 1, f"SRAM {name} {um(gap):.2f} um from the keep-out")

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

wrong_side = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        if name.startswith("s_axis_"):
            ok = box.xMin() == die.xMin()
        elif name.startswith("m_axis_"):
            ok = box.xMax() == die.xMax() and box.yMax() <= keepout[1]
        elif SOUTH_PORTS.match(name):
            ok = box.yMin() == die.yMin() and "b0" in boxes and box.xMax() <= boxes["b0"].xMin()
        else:
            ok = False
        if not ok:
            wrong_side.append(name)
check(not wrong_side, f"pins on their sides ({len(wrong_side)} misplaced: {' '.join(wrong_side[:5])})")

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

settings = read_settings(args.config)
check(settings.get("MAX_ROUTING_LAYER") == "Metal5",
      f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, expected Metal5")
layers = grid_layers(args.pdn)
check("TopMetal2" not in layers, f"power grid script draws on {', '.join(sorted(layers))}, never TopMetal2")

top_metal2 = 0
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "TopMetal2":
                top_metal2 += 1
check(top_metal2 == 0, f"no TopMetal2 shapes in the grid ({top_metal2} found)")

if args.final:
    named = ": " + " ".join(sorted(high_signals)[:3]) if high_signals else ""
    check(not high_signals, f"signal wires on Metal1 to Metal5 only ({sum(high_signals.values())} shapes above{named})")
    high_pins = {bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins()
                 for box in bpin.getBoxes()
                 if bterm.getSigType() not in ("POWER", "GROUND") and level(box) > top_signal_level}
    check(not high_pins, f"signal pins on Metal1 to Metal5 only ({len(high_pins)} above)")

# ----------------------------------------------------------------------------
# Final GDS
# ----------------------------------------------------------------------------

# klayout is read by the kit's Python, so the shapes are counted in a
# process of its own
if args.final:
    layer_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    numbers = kit_layers(layer_file, {"TopMetal2", "TopVia2"})
    check(len(numbers) == 2, f"TopMetal2 and TopVia2 found in {layer_file} as layers {sorted(numbers)}")
    command = [os.environ.get("PYTHON_EXE", "python3"), os.path.abspath(__file__), args.gds,
               "--count-layers", ",".join(str(number) for number in sorted(numbers))]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    counted = dict(re.findall(r"^(\d+/\d+) (\d+)$", result.stdout, re.M))
    complete = result.returncode == 0 and result.stdout.rstrip().endswith("end")
    check(complete, f"GDS {args.gds} read{'' if complete else ': ' + (result.stderr.strip().splitlines() or [''])[-1]}")
    shapes = sum(int(count) for count in counted.values())
    named = " on " + " ".join(sorted(layer for layer, count in counted.items() if int(count))) if shapes else ""
    check(complete and shapes == 0, f"no TopMetal2 or TopVia2 shapes in the GDS ({shapes} found{named})")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

chains = trace_chains(block)
if any(chains):
    scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None)
    check(sum(len(chain) for chain in chains) == scan_flops,
          f"8 chains hold all {scan_flops} scan flops ({sum(len(chain) for chain in chains)} traced)")
    domains = [{clock_source(flop.findITerm("CLK")) for flop in chain} for chain in chains]
    check(all(domain == {"clk"} for domain in domains[:CLK_CHAINS]), "chains 0 to 6 hold clk flops only")
    check(domains[CLK_CHAINS] == {"ring_clk"}, "chain 7 holds ring_clk flops only")
    lengths = [len(chain) for chain in chains[:CLK_CHAINS]]
    check(max(lengths) - min(lengths) <= 2, f"clk chains balanced ({min(lengths)} to {max(lengths)} flops)")
    ends = [index for index, chain in enumerate(chains)
            if chain and reaches_port(chain[-1].findITerm("Q").getNet(), f"scan_out[{index}]")]
    check(len(ends) == 8, f"chain tails reach their scan_out ({len(ends)} of 8)")
    tails = [chain[-1].findITerm("Q").getNet().getName() for chain in chains if chain]
    check(not any(re.search(r"(^|[./])meta$", tail) for tail in tails),
          "no chain ends on a synchronizer's first stage")
else:
    passes.append("scan chains not stitched yet")

for message in passes:
    print(f"pass  {message}")
for message in failures:
    print(f"FAIL  {message}")
print("FLOORPLAN CHECK " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
