#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# watch.py
# Watched register references for RTL or a netlist
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

WATCH = Path(__file__).with_name("watch.txt")
START = Path(__file__).with_name("start.txt")
TOP = "rfix"


def read_watch():
    entries = []
    for number, line in enumerate(WATCH.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 5:
            sys.exit(f"{WATCH}:{number}: expected 5 fields, found {len(fields)}")
        name, bits, rtl, flop, offset = fields
        entries.append((name, int(bits), rtl, flop, int(offset)))
    if not entries:
        sys.exit(f"{WATCH}: no registers listed")
    return entries


def read_start():
    entries = []
    for number, line in enumerate(START.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2:
            sys.exit(f"{START}:{number}: expected 2 fields, found {len(fields)}")
        entries.append((fields[0], int(fields[1])))
    return entries


# Each module as its cell instances by type and by escaped name
def read_modules(netlist):
    modules = {}
    text = Path(netlist).read_text()
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.M | re.S):
        body = match.group(0)
        escaped = set(re.findall(r"^\s*\S+\s+\\(\S+)\s+\(", body, re.M))
        plain = dict((name, kind) for kind, name in re.findall(r"^\s*(\S+)\s+(\w+)\s+\(", body, re.M))
        modules[match.group(1).lstrip("\\")] = (escaped, plain)
    if TOP not in modules:
        sys.exit(f"{netlist}: no module {TOP}")
    return modules


def flop_reference(modules, name, pin="Q"):
    """dut.\\u_a.name$_DFF_ .Q in a flat netlist, dut.u_a.\\name$_DFF_ .Q in a hierarchical one."""
    escaped, plain = modules[TOP]
    if name in escaped:
        return f"dut.\\{name} .{pin}"
    instance, _, local = name.partition(".")
    kind = plain.get(instance, "").lstrip("\\")
    if kind in modules and local in modules[kind][0]:
        return f"dut.{instance}.\\{local} .{pin}"
    return None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: watch.py rtl|NETLIST OUTPUT")
    view, output = sys.argv[1], sys.argv[2]
    entries = read_watch()
    lines = []
    missing = []
    modules = None if view == "rtl" else read_modules(view)

    for name, bits, rtl, flop, offset in entries:
        if modules is None:
            value = f"dut.{rtl}"
        else:
            references = []
            for bit in reversed(range(bits)):
                flop_name = flop.replace("#", str(bit + offset)) if "#" in flop else flop
                reference = flop_reference(modules, flop_name)
                if reference is None:
                    missing.append(flop_name)
                references.append(reference or "1'bx")
            value = "{" + ", ".join(references) + "}"
        lines.append(f"wire [{bits - 1}:0] watch_{name} = {value};")

    # Start values for a netlist view: each listed flop takes 0 at its first
    # clock edge, through its D pin, and runs free after it
    if modules is not None:
        for number, (pattern, bits) in enumerate(read_start()):
            for bit in range(bits):
                flop_name = pattern.replace("#", str(bit)) if "#" in pattern else pattern
                data = flop_reference(modules, flop_name, "D")
                clock = flop_reference(modules, flop_name, "CLK")
                if data is None:
                    missing.append(flop_name)
                    continue
                lines += [
                    f"initial begin : start_{number}_{bit}",
                    f"  force {data} = 1'b0;",
                    f"  @(posedge {clock});",
                    "  #0.05;",
                    f"  release {data};",
                    "end",
                ]

    if missing:
        for flop_name in missing:
            print(f"no flop {flop_name} in {view}")
        sys.exit(f"{len(missing)} watched flops are missing from {view}")
    Path(output).write_text("\n".join(lines) + "\n")
    print(f"{len(entries)} watched registers from {'the RTL' if modules is None else view}")


if __name__ == "__main__":
    main()
