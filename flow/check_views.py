# ----------------------------------------------------------------------------
# check_views.py
# Hand-off views read back against the RTL ports
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import struct
import sys

TOP = "rfix"

# Corner, supply, temperature and the SPEF capacitance scale
CORNERS = {
    "slow_1p08V_125C": (1.08, 125.0, 1.12),
    "fast_1p32V_m40C": (1.32, -40.0, 0.88),
}

# Edge and layer of each interface
SIDES = [
    (re.compile(r"^s_axis_"),                    "west",  "Metal3"),
    (re.compile(r"^m_axis_"),                    "east",  "Metal3"),
    (re.compile(r"^(clk|rst_n|ring_.*|scan_.*)$"), "south", "Metal2"),
]

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
TOP_LAYER = "TopMetal2"
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# GDS layer numbers of the kit, for the labels
GDS_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}

PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
LISTED = 12

failures = []


class Unparsed(Exception):
    pass


def report(ok, message):
    print(("PASS  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def report_all(name, problems, summary):
    for problem in problems[:LISTED]:
        report(False, f"{name}: {problem}")
    if len(problems) > LISTED:
        report(False, f"{name}: and {len(problems) - LISTED} more")
    if not problems:
        report(True, f"{name}: {summary}")


def bits(name, width):
    if width is None:
        return [name]
    low, high = sorted(width)
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def side_of(port):
    for pattern, side, layer in SIDES:
        if pattern.match(port):
            return side, layer
    return None, None


# ----------------------------------------------------------------------------
# RTL ports
# ----------------------------------------------------------------------------

def read_rtl(root, design_json):
    with open(os.path.join(root, design_json)) as source:
        design = json.load(source)
    top = design["top"]
    for path in design["files"]:
        with open(os.path.join(root, path)) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        header = re.search(r"\bmodule\s+%s\b\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\);" % re.escape(top), text, re.S)
        if header:
            break
    else:
        raise Unparsed(f"no module {top} in the files of {design_json}")
    ports = {}
    for declaration in header.group(2).split(","):
        match = re.fullmatch(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*", declaration)
        if not match:
            raise Unparsed(f"port declaration '{declaration.strip()}' of {top}")
        direction, high, low, name = match.groups()
        width = (int(high), int(low)) if high else None
        for bit in bits(name, width):
            ports[bit] = direction
    return top, ports


# ----------------------------------------------------------------------------
# Constraints as written by OpenSTA
# ----------------------------------------------------------------------------

def read_resolved_sdc(path):
    """Clock of each port's delays, clock source ports, case analysis and bounded inputs."""
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    clocks, delays, cases, bounded = {}, {}, {}, set()
    for line in text.splitlines():
        line = line.strip()
        command = line.split(" ", 1)[0]
        if command == "create_clock":
            match = re.fullmatch(r"create_clock -name (\S+) -period [0-9.]+ (?:-waveform \{[^}]*\} )?\[get_ports \{(\S+)\}\]", line)
            if not match:
                raise Unparsed(f"{path}: {line}")
            clocks[match.group(1)] = match.group(2)
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"\S+ -?[0-9.]+ -clock \[get_clocks \{(\S+)\}\] .*?\[get_ports \{([^}]+)\}\]", line)
            if not match:
                raise Unparsed(f"{path}: {line}")
            for port in match.group(2).split():
                delays.setdefault(port, set()).add((command, match.group(1)))
        elif command == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", line)
            if not match:
                raise Unparsed(f"{path}: {line}")
            cases[match.group(2)] = match.group(1)
        elif command == "set_max_delay" and "-from" in line:
            bounded.update(re.findall(r"get_ports \{([^}]+)\}", line.split("-to")[0]))
    if not clocks or not delays:
        raise Unparsed(f"{path}: no clocks or no port delays")
    return clocks, delays, cases, bounded


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path):
    """Macro size, pins with direction, use and shapes by layer, obstructions by layer."""
    with open(path) as source:
        words = re.sub(r"#[^\n]*", "", source.read()).split()
    position = 0

    def statement():
        nonlocal position
        end = words.index(";", position)
        found = words[position:end]
        position = end + 1
        return found

    def rectangles(end_word):
        nonlocal position
        shapes, layer = [], None
        while words[position] != end_word:
            word = words[position]
            if word == "LAYER":
                layer = statement()[1]
            elif word == "RECT":
                values = statement()[1:]
                if values and values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise Unparsed(f"{path}: RECT {' '.join(values)}")
                shapes.append((layer, tuple(float(value) for value in values)))
            elif word in ("WIDTH", "CLASS"):
                statement()
            else:
                raise Unparsed(f"{path}: {word} in a port or obstruction")
        position += 1
        return shapes

    macro = None
    try:
        while position < len(words):
            word = words[position]
            if word == "MACRO":
                name = words[position + 1]
                position += 2
                macro = {"name": name, "pins": {}, "obstructions": []}
                while not (words[position] == "END" and words[position + 1] == name):
                    word = words[position]
                    if word == "SIZE":
                        found = statement()
                        macro["size"] = (float(found[1]), float(found[3]))
                    elif word == "CLASS":
                        macro["class"] = statement()[1]
                    elif word in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                        statement()
                    elif word == "PIN":
                        pin_name = words[position + 1]
                        position += 2
                        pin = {"shapes": []}
                        while not (words[position] == "END" and words[position + 1] == pin_name):
                            word = words[position]
                            if word == "PORT":
                                position += 1
                                pin["shapes"] += rectangles("END")
                            elif word in ("DIRECTION", "USE", "SHAPE"):
                                pin[word.lower()] = statement()[1]
                            elif word.startswith("ANTENNA"):
                                statement()
                            else:
                                raise Unparsed(f"{path}: {word} in pin {pin_name}")
                        position += 2
                        macro["pins"][pin_name] = pin
                    elif word == "OBS":
                        position += 1
                        macro["obstructions"] += rectangles("END")
                    else:
                        raise Unparsed(f"{path}: {word} in macro {name}")
                position += 2
            elif word == "UNITS":
                position = words.index("UNITS", position + 1) + 1
            elif word == "END" and words[position + 1] == "LIBRARY":
                position += 2
                break
            else:
                statement()
    except (ValueError, IndexError):
        raise Unparsed(f"{path}: ends inside a statement or section")
    if macro is None or "size" not in macro:
        raise Unparsed(f"{path}: no macro with a size")
    return macro


def covers(shapes, box):
    """Whether one rectangle of shapes contains box."""
    return any(shape[0] <= box[0] and shape[1] <= box[1] and shape[2] >= box[2] and shape[3] >= box[3] for shape in shapes)


def edge_of(box, width, height):
    if box[0] == 0.0:
        return "west"
    if box[2] == width:
        return "east"
    if box[1] == 0.0:
        return "south"
    if box[3] == height:
        return "north"
    return "inside"


def check_lef(path, ports):
    macro = read_lef(path)
    width, height = macro["size"]
    report(macro["name"] == TOP and macro.get("class") == "BLOCK",
           f"lef: macro {macro['name']} of class {macro.get('class')}, {width} x {height} um")

    problems = []
    for port, direction in ports.items():
        pin = macro["pins"].get(port)
        side, layer = side_of(port)
        if pin is None:
            problems.append(f"{port} has no pin")
            continue
        if pin.get("direction", "").lower() != direction:
            problems.append(f"{port} is {pin.get('direction')}, the RTL has {direction}")
        if pin.get("use", "SIGNAL") != "SIGNAL":
            problems.append(f"{port} has use {pin.get('use')}")
        if not pin["shapes"]:
            problems.append(f"{port} has no shape")
        for shape_layer, box in pin["shapes"]:
            found = edge_of(box, width, height)
            if found != side:
                problems.append(f"{port} on the {found} side, specified {side}")
            if shape_layer != layer:
                problems.append(f"{port} on {shape_layer}, specified {layer}")
    extra = [name for name in macro["pins"] if name not in ports and name not in SUPPLIES]
    problems += [f"{name} is no port of the RTL" for name in extra]
    report_all("lef", problems, f"{len(ports)} ports, each on its side and layer with the RTL's direction")

    for supply, use in SUPPLIES.items():
        pin = macro["pins"].get(supply, {"shapes": []})
        straps = [box for layer, box in pin["shapes"] if layer == SUPPLY_LAYER and box[3] - box[1] > height / 2]
        wrong = [layer for layer, box in pin["shapes"] if layer != SUPPLY_LAYER]
        report(pin.get("use") == use and straps and not wrong,
               f"lef: {supply} is a {use.lower()} pin with {len(straps)} {SUPPLY_LAYER} straps over half the height")

    obstructions = {}
    for layer, box in macro["obstructions"]:
        obstructions.setdefault(layer, []).append(box)
    outline = (0.0, 0.0, width, height)
    missing = [layer for layer in BLOCK_LAYERS if not covers(obstructions.get(layer, []), outline)]
    report(not missing, "lef: " + (f"{', '.join(missing)} not obstructed over the outline" if missing
                                   else f"{BLOCK_LAYERS[0]} to {BLOCK_LAYERS[-1]} obstructed over the outline"))

    top_shapes = obstructions.get(TOP_LAYER, [])
    keepout = top_shapes[0] if len(top_shapes) == 1 else None
    corner = keepout is not None and keepout[2] == width and keepout[3] == height and \
        min(keepout[2] - keepout[0], keepout[3] - keepout[1]) >= height / 5
    report(corner, f"lef: {TOP_LAYER} obstructed only in a north-east keep-out of at least a fifth of the height"
           + (f" ({keepout[2] - keepout[0]:.2f} x {keepout[3] - keepout[1]:.2f} um)" if keepout else ""))
    if corner:
        open_layers = [layer for layer in obstructions if not covers(obstructions[layer], keepout)]
        report(not open_layers, "lef: keep-out obstructed on every layer"
               + (f", but not on {', '.join(open_layers)}" if open_layers else f" ({len(obstructions)} layers)"))
    return macro


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def read_liberty(path):
    """Groups as (kind, arguments, attributes, children), attributes as name to value."""
    with open(path) as source:
        text = source.read()
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unparsed(f"{path}: unreadable text at offset {position}")
        token = match.group(0)
        if "\n" in token and not token.startswith("/*") and token.strip() == "":
            tokens.append("\n")
        elif token.strip() and not token.startswith("/*") and token != "\\\n":
            tokens.append(token)
        position = match.end()
    position = 0

    def skip_lines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def group_body():
        nonlocal position
        attributes, children = {}, []
        while True:
            skip_lines()
            if position >= len(tokens):
                raise Unparsed(f"{path}: a group is not closed")
            token = tokens[position]
            if token == "}":
                position += 1
                return attributes, children
            name = token
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "\n", "}"):
                    value.append(tokens[position])
                    position += 1
                if tokens[position] == ";":
                    position += 1
                if not value:
                    raise Unparsed(f"{path}: attribute {name} has no value")
                attributes[name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append((name, arguments) + group_body())
                elif position < len(tokens) and tokens[position] in (";", "\n"):
                    position += 1
                    attributes.setdefault(name, arguments)
                else:
                    raise Unparsed(f"{path}: {name}(...) is followed by {tokens[position]}")
            else:
                raise Unparsed(f"{path}: {name} is followed by {tokens[position]}")

    try:
        skip_lines()
        if tokens[position] != "library" or tokens[position + 1] != "(":
            raise Unparsed(f"{path}: no library group")
        end = tokens.index(")", position)
        library_name = tokens[position + 2].strip('"')
        if tokens[end + 1] != "{":
            raise Unparsed(f"{path}: library ({library_name}) opens no group")
        position = end + 2
        attributes, children = group_body()
        skip_lines()
        if position != len(tokens):
            raise Unparsed(f"{path}: text after the library group")
    except IndexError:
        raise Unparsed(f"{path}: ends inside a group")
    return library_name, attributes, children


def liberty_pins(cell):
    pins, supplies = {}, {}
    for kind, arguments, attributes, children in cell[3]:
        if kind == "pin":
            pins[arguments[0]] = (attributes, children)
        elif kind == "pg_pin":
            supplies[arguments[0]] = attributes
        elif kind == "bus":
            for member, member_arguments, member_attributes, member_children in children:
                if member == "pin":
                    merged = dict(attributes)
                    merged.update(member_attributes)
                    pins[member_arguments[0]] = (merged, member_children)
    return pins, supplies


def check_liberty(path, corner, ports, clocks, delays):
    name = f"liberty {corner}"
    library, attributes, children = read_liberty(path)
    voltage, temperature, _ = CORNERS[corner]
    found_corner = (float(attributes.get("nom_voltage", "nan")), float(attributes.get("nom_temperature", "nan")))
    report(found_corner == (voltage, temperature),
           f"{name}: library {library} at {found_corner[0]} V and {found_corner[1]} C, expected {voltage} V and {temperature} C")
    cells = [child for child in children if child[0] == "cell"]
    report(len(cells) == 1 and cells[0][1] == [TOP],
           f"{name}: one cell, {', '.join(cell[1][0] for cell in cells) or 'none'}")
    if not cells:
        return
    pins, supplies = liberty_pins(cells[0])

    problems = []
    for port, direction in ports.items():
        if port not in pins:
            problems.append(f"{port} has no pin")
        elif pins[port][0].get("direction") != direction:
            problems.append(f"{port} is {pins[port][0].get('direction')}, the RTL has {direction}")
    problems += [f"{pin} is no port of the RTL" for pin in pins if pin not in ports]
    report_all(name, problems, f"{len(ports)} ports with the RTL's direction")

    for clock, port in clocks.items():
        attributes = pins.get(port, ({}, []))[0]
        report(attributes.get("clock") == "true", f"{name}: {port} is the clock pin of {clock}")

    problems = []
    timed = 0
    for port, constraints in sorted(delays.items()):
        if port not in pins:
            continue
        arcs = {(timing[2].get("related_pin"), timing[2].get("timing_type"))
                for timing in pins[port][1] if timing[0] == "timing"}
        for command, clock in sorted(constraints):
            source = clocks.get(clock)
            timed += 1
            if command == "set_input_delay":
                for check in ("setup", "hold"):
                    if not arcs & {(source, f"{check}_rising"), (source, f"{check}_falling")}:
                        problems.append(f"{port} has no {check} arc to {source}")
            elif not arcs & {(source, "rising_edge"), (source, "falling_edge")}:
                problems.append(f"{port} has no clock-to-output arc from {source}")
    report_all(name, problems, f"{timed} timed ports with arcs against their clocks")

    wrong = [supply for supply, use in SUPPLIES.items()
             if supplies.get(supply, {}).get("pg_type") != ("primary_power" if use == "POWER" else "primary_ground")]
    report(not wrong, f"{name}: supply pins " + (f"missing or of the wrong type: {', '.join(wrong)}" if wrong else ", ".join(SUPPLIES)))


# ----------------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;:.=#]", re.S)


def read_netlist(path, top):
    """Ports by bit, nets by bit, and cell counts by master, of the top module."""
    with open(path) as source:
        text = source.read()
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise Unparsed(f"{path}: unreadable text at offset {position}: {text[position:position + 30]!r}")
        token = match.group(0)
        if not token[0].isspace() and not token.startswith("//") and not token.startswith("/*"):
            tokens.append(token)
        position = match.end()

    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        elif token == "endmodule" and not current:
            statements.append([token])
        else:
            current.append(token)
    if current:
        raise Unparsed(f"{path}: text after the last statement")

    ports, nets, masters, used = {}, set(), {}, set()
    inside = False
    for statement in statements:
        head = statement[0]
        if head == "module":
            inside = statement[1] == top
            continue
        if head == "endmodule" or not inside:
            inside = False if head == "endmodule" else inside
            continue
        width = None
        rest = statement[1:]
        if head in ("input", "output", "inout", "wire"):
            if rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            names = [plain(word) for word in rest if word != ","]
            for name in names:
                for bit in bits(name, width):
                    nets.add(bit)
                    if head != "wire":
                        ports[bit] = head
        elif head == "assign":
            used.update(net_bits(rest))
        elif len(statement) >= 3 and statement[2] == "(":
            masters[head] = masters.get(head, 0) + 1
            index = 3
            while index < len(statement):
                if statement[index] == ".":
                    depth, index = 0, index + 3
                    connection = []
                    while True:
                        word = statement[index]
                        if word == "(":
                            depth += 1
                        elif word == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        connection.append(word)
                        index += 1
                    used.update(net_bits(connection))
                index += 1
        else:
            raise Unparsed(f"{path}: statement '{' '.join(statement[:6])}'")
    if not ports:
        raise Unparsed(f"{path}: no module {top} with ports")
    undeclared = sorted(used - nets)
    return ports, nets, masters, undeclared


def is_name(word):
    return word[0] == "\\" or word[0].isalpha() or word[0] == "_"


def plain(word):
    return word[1:] if word.startswith("\\") else word


def net_bits(connection):
    found = []
    index = 0
    while index < len(connection):
        word = connection[index]
        if is_name(word):
            if index + 1 < len(connection) and connection[index + 1] == "[":
                found.append(f"{plain(word)}[{connection[index + 2]}]")
                index += 3
            else:
                found.append(plain(word))
        index += 1
    return found


def check_netlist(path, label, top, ports):
    name = f"netlist {label}"
    found_ports, nets, masters, undeclared = read_netlist(path, top)
    problems = [f"{port} has no port" for port in ports if port not in found_ports]
    problems += [f"{port} is {found_ports[port]}, the RTL has {direction}"
                 for port, direction in ports.items() if port in found_ports and found_ports[port] != direction]
    problems += [f"{port} is no port of the RTL" for port in found_ports if port not in ports and port not in SUPPLIES]
    problems += [f"net {net} is connected but not declared" for net in undeclared]
    report_all(name, problems, f"{len(ports)} ports with the RTL's direction, "
               f"{sum(masters.values())} cells, {len(nets)} nets, every connection declared")
    physical = sum(count for master, count in masters.items() if PHYSICAL.match(master))
    return nets, physical


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

def read_spef(path):
    """Capacitance unit and the names of the nets."""
    names, nets = {}, []
    unit = None
    section = "header"
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("*C_UNIT"):
                match = re.fullmatch(r"\*C_UNIT ([0-9.]+) PF", line)
                if not match:
                    raise Unparsed(f"{path}:{number}: {line}")
                unit = float(match.group(1))
            elif line in ("*NAME_MAP", "*PORTS"):
                section = line
            elif line.startswith("*D_NET"):
                section = "net"
                parts = line.split()
                if len(parts) != 3:
                    raise Unparsed(f"{path}:{number}: {line}")
                nets.append(names.get(parts[1], parts[1]))
            elif line in ("*CONN", "*CAP", "*RES", "*END"):
                continue
            elif section == "*NAME_MAP":
                parts = line.split(" ", 1)
                if len(parts) != 2 or not parts[0].startswith("*"):
                    raise Unparsed(f"{path}:{number}: {line}")
                names[parts[0]] = parts[1].replace("\\", "")
            elif section == "*PORTS":
                if len(line.split()) < 2:
                    raise Unparsed(f"{path}:{number}: {line}")
            elif section == "net":
                if not re.match(r"(\*[IP] \S+ [IOB]\b|\d+ \S+( \S+)? -?[0-9.eE+-]+$|\*[A-Z_]+ )", line):
                    raise Unparsed(f"{path}:{number}: {line}")
            elif not line.startswith(("*", "//")):
                raise Unparsed(f"{path}:{number}: {line}")
    if unit is None or not nets:
        raise Unparsed(f"{path}: no *C_UNIT or no nets")
    return unit, [net.replace("\\", "") for net in nets]


def check_spef(path, corner, nets):
    name = f"spef {corner}"
    unit, found = read_spef(path)
    expected = CORNERS[corner][2]
    report(unit == expected, f"{name}: capacitance unit {unit} PF, expected {expected} PF")
    found_set = set(found)
    problems = [f"net {net} of the netlist is missing" for net in sorted(nets - found_set)]
    problems += [f"net {net} is not in the netlist" for net in sorted(found_set - nets)]
    if len(found) != len(found_set):
        problems.append(f"{len(found) - len(found_set)} nets appear twice")
    report_all(name, problems, f"{len(found)} nets, every net of the netlist")


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def read_gds(path):
    """Database unit in microns, structure names, the top structure, and the labels of the top."""
    with open(path, "rb") as source:
        data = source.read()
    position = 0
    unit = None
    structures, referenced, labels = [], set(), {}
    current = None
    text = None
    while position + 4 <= len(data):
        length, record, kind = struct.unpack_from(">HBB", data, position)
        if length < 4 or position + length > len(data):
            raise Unparsed(f"{path}: broken record at offset {position}")
        body = data[position + 4:position + length]
        if record == 0x03:
            user, meters = struct.unpack(">dd", bytes(ibm_to_ieee(body[0:8]) + ibm_to_ieee(body[8:16])))
            unit = meters * 1e6
        elif record == 0x06:
            current = body.rstrip(b"\0").decode()
            structures.append(current)
            labels[current] = []
        elif record == 0x12:
            referenced.add(body.rstrip(b"\0").decode())
        elif record == 0x0C:
            text = {}
        elif text is not None and record == 0x0D:
            text["layer"] = struct.unpack(">h", body)[0]
        elif text is not None and record == 0x10:
            text["xy"] = struct.unpack(">ii", body[:8])
        elif text is not None and record == 0x19:
            text["string"] = body.rstrip(b"\0").decode()
        elif record == 0x11 and text is not None:
            labels[current].append(text)
            text = None
        elif record == 0x04:
            break
        position += length
    else:
        raise Unparsed(f"{path}: no end of library")
    tops = [name for name in structures if name not in referenced]
    if unit is None or len(tops) != 1:
        raise Unparsed(f"{path}: no units or not exactly one top structure")
    return unit, structures, tops[0], labels[tops[0]]


def ibm_to_ieee(value):
    """An 8-byte GDS real as an IEEE double."""
    sign = value[0] & 0x80
    exponent = (value[0] & 0x7F) - 64
    mantissa = int.from_bytes(value[1:8], "big") / float(1 << 56)
    number = mantissa * 16.0 ** exponent
    return struct.pack(">d", -number if sign else number)


def check_gds(path, ports, size):
    unit, structures, top, labels = read_gds(path)
    report(top == TOP, f"gds: top structure {top}")
    fill = sorted(name for name in structures if re.match(r"sg13g2_fill_", name))
    report(bool(fill), f"gds: filler cells {', '.join(fill) or 'missing'}")
    width, height = size
    tolerance = 1.0
    problems = []
    by_name = {}
    for label in labels:
        by_name.setdefault(label.get("string"), []).append(label)
    for port in ports:
        side, layer = side_of(port)
        found = by_name.get(port, [])
        if not found:
            problems.append(f"{port} has no label")
        for label in found:
            x, y = (value * unit for value in label["xy"])
            edge = "west" if x < tolerance else "east" if x > width - tolerance else \
                   "south" if y < tolerance else "north" if y > height - tolerance else "inside"
            if edge != side:
                problems.append(f"{port} labelled on the {edge} side, specified {side}")
            if GDS_LAYERS.get(label.get("layer")) != layer:
                problems.append(f"{port} labelled on layer {label.get('layer')}, specified {layer}")
    for supply in SUPPLIES:
        if not any(GDS_LAYERS.get(label.get("layer")) == SUPPLY_LAYER for label in by_name.get(supply, [])):
            problems.append(f"{supply} has no {SUPPLY_LAYER} label")
    report_all("gds", problems, f"{len(ports)} port labels on their sides and layers, supplies on {SUPPLY_LAYER}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back against the RTL ports")
    parser.add_argument("views", help="folder of the views, as make views writes it")
    parser.add_argument("--root", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    parser.add_argument("--design", default=os.environ.get("RFIX_DESIGN", "design.json"),
                        help="design JSON of the level, relative to the root")
    arguments = parser.parse_args()
    views = arguments.views

    def run(label, step, *values):
        try:
            return step(*values)
        except Unparsed as error:
            report(False, f"{label}: unparsed {error}")
        except (OSError, ValueError, KeyError, IndexError, UnicodeDecodeError) as error:
            report(False, f"{label}: {type(error).__name__} {error}")
        return None

    rtl = run("rtl", read_rtl, arguments.root, arguments.design)
    if rtl is None:
        print("VIEWS FAIL")
        return 1
    top, ports = rtl
    report(True, f"rtl: {len(ports)} port bits of {top}")

    constraints = run("sdc func", read_resolved_sdc, os.path.join(views, "sdc", "rfix_func_resolved.sdc"))
    if constraints:
        clocks, delays, _, _ = constraints
        stray = sorted(port for port in delays if port not in ports)
        report(not stray, "sdc func: " + (f"delays on {', '.join(stray)}, which are no ports" if stray else
                                          f"{len(delays)} ports timed against {', '.join(sorted(clocks))}"))
    run("sdc shift", read_resolved_sdc, os.path.join(views, "sdc", "rfix_shift_resolved.sdc"))
    for mode in ("func", "shift", "common"):
        path = os.path.join(views, "sdc", f"rfix_{mode}.sdc")
        report(os.path.isfile(path) and os.path.getsize(path) > 0, f"sdc: {path} present")

    macro = run("lef", check_lef, os.path.join(views, "rfix.lef"), ports)

    for corner in CORNERS:
        if constraints:
            run(f"liberty {corner}", check_liberty, os.path.join(views, f"rfix_{corner}.lib"), corner, ports, clocks, delays)
        else:
            report(False, f"liberty {corner}: not checked, since the functional constraints could not be read")

    logic = run("netlist logic", check_netlist, os.path.join(views, "rfix_logic.v"), "logic", top, ports)
    full = run("netlist physical", check_netlist, os.path.join(views, "rfix.v"), "physical", top, ports)
    if logic:
        report(logic[1] == 0, f"netlist logic: {logic[1]} physical cells")
    if full:
        report(full[1] > 0, f"netlist physical: {full[1]} physical cells (fill and antenna diodes)")
    if logic and full:
        differ = sorted((full[0] ^ logic[0]) - set(SUPPLIES))
        report(not differ, "netlist: both netlists have the same signal nets"
               + (f", but not {', '.join(differ[:LISTED])}" if differ else ""))

    for corner in CORNERS:
        if logic:
            run(f"spef {corner}", check_spef, os.path.join(views, f"rfix_{corner}.spef"), corner, logic[0])
        else:
            report(False, f"spef {corner}: not checked, since the netlist could not be read")

    if macro:
        run("gds", check_gds, os.path.join(views, "rfix.gds"), ports, macro["size"])
    else:
        report(False, "gds: not checked, since the LEF gave no outline")

    print("VIEWS FAIL" if failures else "VIEWS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
