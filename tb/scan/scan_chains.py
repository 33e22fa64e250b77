# ----------------------------------------------------------------------------
# scan_chains.py
# Scan chains traced from the netlist, checked against simulation
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys

CHAINS      = 8
CORE_CHAINS = 7
CONE_LIMIT  = 2000

# Held at 1 while shifting
HELD_PORTS  = {"scan_mode", "scan_en"}

# The cuts of scan_stitch.tcl give core chains within one flop of each other.
# A cut that would split a synchronizer pair moves one flop later, so a chain
# can gain a flop at its end and lose one at its start, and two core chains
# may differ by three.
BALANCE_ALLOWANCE = 3

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?)
  | (?P<integer>\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

def read_cells(paths):
    """Output pins of every cell model, and whether it holds state."""
    cells = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            outputs = set()
            inputs = set()
            for kind, names in re.findall(r"^\s*(output|input)\b(?:\s+(?:wire|reg))?\s*(?:\[[^\]]*\])?\s*([^;]*);", body, re.M):
                pins = {pin.strip() for pin in names.split(",") if pin.strip()}
                (outputs if kind == "output" else inputs).update(pins)
            sequential = bool(re.search(r"\bihp_(dff|latch)\w*\s*\(", body)) or name.startswith("RM_")
            cells[name] = {"outputs": outputs, "inputs": inputs, "sequential": sequential}
    if not cells:
        raise NetlistError("no cell models read")
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    for match in TOKEN.finditer(text):
        if text[position:match.start()].strip():
            raise NetlistError(f"unexpected text {text[position:match.start()].strip()[:40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "name":
            value = re.sub(r"\s+", "", value)
        yield kind, value
    if text[position:].strip():
        raise NetlistError(f"unexpected text {text[position:].strip()[:40]!r}")


def statements(text):
    statement = []
    for kind, value in tokens(text):
        if value == ";" and kind == "symbol":
            yield statement
            statement = []
        else:
            statement.append((kind, value))
    if statement and statement != [("name", "endmodule")]:
        raise NetlistError("netlist ends inside a statement")


def nets_of(expression):
    """Net names in a connection: a net, a bit, a constant or a concatenation."""
    nets = []
    for kind, value in expression:
        if kind in ("escaped", "name"):
            nets.append(value)
        elif kind == "number":
            nets.append("'const")
        elif value not in ("{", "}", ","):
            raise NetlistError(f"unexpected {value!r} in a connection")
    return nets


def read_netlist(path, cells):
    ports = {}
    instances = {}
    assigns = []
    modules = 0
    for statement in statements(open(path).read()):
        head = statement[0][1]
        if head == "endmodule":
            statement = statement[1:]
            if not statement:
                continue
            head = statement[0][1]
        if head == "module":
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module in the netlist")
        elif head in ("input", "output", "inout"):
            names = [value for kind, value in statement[1:] if kind in ("name", "escaped")]
            width = [int(value) for kind, value in statement[1:6] if kind == "integer"]
            for name in names:
                if width:
                    for bit in range(min(width), max(width) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
        elif head == "wire":
            continue
        elif head == "assign":
            equal = [value for _, value in statement].index("=")
            target = nets_of(statement[1:equal])
            source = nets_of(statement[equal + 1:])
            if len(target) != 1 or len(source) != 1:
                raise NetlistError(f"assign of more than one bit: {' '.join(v for _, v in statement)[:80]}")
            assigns.append((target[0], source[0]))
        else:
            cell = head
            if cell not in cells:
                raise NetlistError(f"no model of cell {cell}")
            name = statement[1][1]
            pins = {}
            index = 3
            while index < len(statement) - 1:
                if statement[index][1] == ",":
                    index += 1
                    continue
                if statement[index][1] != "." or statement[index + 2][1] != "(":
                    raise NetlistError(f"unexpected connection in instance {name}")
                pin = statement[index + 1][1]
                depth = 0
                end = index + 2
                while True:
                    value = statement[end][1]
                    if value == "(":
                        depth += 1
                    elif value == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = nets_of(statement[index + 3:end])
                index = end + 1
            instances[name] = {"cell": cell, "pins": pins}
    if modules != 1:
        raise NetlistError("no module in the netlist")
    return ports, instances, assigns


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

class Design:

    def __init__(self, ports, instances, assigns, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.drivers = {}
        self.assigned = dict(assigns)
        for net, direction in ports.items():
            if direction == "input":
                self.drive(net, ("port", net))
        for name, instance in instances.items():
            outputs = cells[instance["cell"]]["outputs"]
            for pin, nets in instance["pins"].items():
                if pin in outputs:
                    for net in nets:
                        self.drive(net, ("pin", name, pin))
        self.scan_flops = sorted(name for name, instance in instances.items()
                                 if "SCD" in cells[instance["cell"]]["inputs"])
        self.scan_flop_set = set(self.scan_flops)

    def drive(self, net, driver):
        if net == "'const":
            return
        if net in self.drivers:
            raise NetlistError(f"net {net} has more than one driver")
        self.drivers[net] = driver

    def sources(self, net):
        """Scan flops and ports that reach a net through combinational cells."""
        found = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net == "'const":
                continue
            seen.add(net)
            if len(seen) > CONE_LIMIT:
                found.add(("cone", f"over {CONE_LIMIT} nets"))
                break
            if net in self.assigned:
                stack.append(self.assigned[net])
                continue
            driver = self.drivers.get(net)
            if driver is None:
                found.add(("undriven", net))
            elif driver[0] == "port":
                if driver[1] not in HELD_PORTS:
                    found.add(("port", driver[1]))
            else:
                instance = self.instances[driver[1]]
                cell = self.cells[instance["cell"]]
                if driver[1] in self.scan_flop_set and driver[2] == "Q":
                    found.add(("flop", driver[1]))
                elif cell["sequential"]:
                    found.add(("cell", f"{driver[1]} ({instance['cell']}.{driver[2]})"))
                else:
                    for pin, nets in instance["pins"].items():
                        if pin in cell["inputs"]:
                            stack.extend(nets)
        return found

    def trace(self):
        chains = []
        problems = []
        for chain in range(CHAINS):
            flops = []
            start = f"scan_in[{chain}]"
            net = f"scan_out[{chain}]"
            where = f"scan_out[{chain}]"
            while True:
                found = self.sources(net)
                if len(found) != 1:
                    listed = ", ".join(f"{kind} {name}" for kind, name in sorted(found)[:4]) or "nothing"
                    problems.append(f"chain {chain}: {where} is reached from {listed}")
                    break
                kind, name = found.pop()
                if kind == "port" and name == start:
                    break
                if kind != "flop":
                    problems.append(f"chain {chain}: {where} is reached from {kind} {name}")
                    break
                if name in flops:
                    problems.append(f"chain {chain}: loop through {name}")
                    break
                flops.append(name)
                pins = self.instances[name]["pins"]
                if len(pins.get("SCD", [])) != 1:
                    problems.append(f"chain {chain}: {name} has no scan data net")
                    break
                net = pins["SCD"][0]
                where = f"{name}.SCD"
            chains.append(list(reversed(flops)))
        return chains, problems


def trace_command(arguments):
    try:
        cells = read_cells(arguments.cells)
        design = Design(*read_netlist(arguments.netlist, cells), cells)
        chains, problems = design.trace()
    except (NetlistError, OSError, IndexError, ValueError) as error:
        print(f"ERROR netlist {arguments.netlist}: {error}")
        return 1

    # Every scan flop in exactly one chain
    owner = {}
    for chain, flops in enumerate(chains):
        for flop in flops:
            if flop in owner:
                problems.append(f"{flop} is in chains {owner[flop]} and {chain}")
            else:
                owner[flop] = chain
    outside = [flop for flop in design.scan_flops if flop not in owner]
    for flop in outside[:8]:
        problems.append(f"{flop} is in no chain")
    if len(outside) > 8:
        problems.append(f"{len(outside) - 8} more scan flops are in no chain")

    json.dump({"netlist": arguments.netlist,
               "scan_flops": len(design.scan_flops),
               "chains": chains,
               "problems": problems},
              open(arguments.output, "w"), indent=1)
    print(f"{len(design.scan_flops)} scan flops, chains of {', '.join(str(len(flops)) for flops in chains)}")
    return 0


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def limits_command(arguments):
    """Zero-fill cycles of the core and ring groups in the bench."""
    structure = json.load(open(arguments.chains))
    chains = structure["chains"]

    # Twice the traced length is ample for a chain that simulates as traced.
    # A chain that could not be traced may be any length up to every flop.
    if structure["problems"]:
        limit = structure["scan_flops"] + 8
        print(limit, limit)
    else:
        core = max(len(flops) for flops in chains[:CORE_CHAINS])
        ring = len(chains[CORE_CHAINS])
        print(2 * core + 16, 2 * ring + 16)
    return 0


def report_command(arguments):
    structure = json.load(open(arguments.chains))
    chains = structure["chains"]
    problems = list(structure["problems"])

    shifted = {}
    verdicts = []
    for log in arguments.logs:
        verdict = None
        for line in open(log, errors="replace"):
            match = re.match(r"CHAIN (\d+) LENGTH (-?\d+) COMPARED (\d+) ERRORS (\d+)\s*$", line)
            if match:
                shifted[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            match = re.match(r"SCAN BENCH (PASS|FAIL)\s*$", line)
            if match:
                verdict = match.group(1)
        if verdict is None:
            problems.append(f"no bench verdict in {log}")
        verdicts.append(verdict)
    passed = bool(verdicts) and all(verdict == "PASS" for verdict in verdicts)

    # One line per chain
    failed = bool(problems)
    for chain in range(CHAINS):
        clock = "clk" if chain < CORE_CHAINS else "ring_clk"
        netlist_length = len(chains[chain])
        if chain not in shifted:
            print(f"chain {chain}  {clock:<8}  netlist {netlist_length:>4}  shifted    -  no result  FAIL")
            failed = True
            continue
        length, compared, errors = shifted[chain]
        good = (errors == 0 and length == netlist_length and length > 0 and compared >= 2 * length)
        failed |= not good
        print(f"chain {chain}  {clock:<8}  netlist {netlist_length:>4}  shifted {length:>4}  "
              f"pattern {compared:>5} bits  errors {errors:>3}  {'pass' if good else 'FAIL'}")

    # Balance of the core chains
    lengths = [len(flops) for flops in chains[:CORE_CHAINS]]
    spread = max(lengths) - min(lengths)
    print(f"core chains {min(lengths)} to {max(lengths)} flops, spread {spread}, allowance {BALANCE_ALLOWANCE}")
    if spread > BALANCE_ALLOWANCE:
        failed = True
    print(f"{structure['scan_flops']} scan flops, {sum(len(flops) for flops in chains)} in chains")

    for problem in problems:
        print(f"ERROR {problem}")
    print("SCAN SHIFT PASS" if passed and not failed else "SCAN SHIFT FAIL")
    return 0 if passed and not failed else 1


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan chains of the rfix netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="trace the chains from the netlist")
    trace.add_argument("netlist")
    trace.add_argument("output")
    trace.add_argument("cells", nargs="+")
    limits = commands.add_parser("limits", help="zero-fill cycles for the bench")
    limits.add_argument("chains")
    report = commands.add_parser("report", help="compare the chains with the shift log")
    report.add_argument("chains")
    report.add_argument("logs", nargs="+")
    arguments = parser.parse_args()
    command = {"trace": trace_command, "limits": limits_command, "report": report_command}
    return command[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
