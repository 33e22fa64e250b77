# ----------------------------------------------------------------------------
# clock_gate.py
# Netlist with one register group behind a new clock gate
# ----------------------------------------------------------------------------

import re
import sys

MODULE   = "rfix_input_buffer"
REGISTER = "staging_data"
CLOCK    = "clk"

# The release's input buffer has no scan_en, so the test enable is driven
# from a sample bit instead. Like scan_en, it is a free input of the miter
# that opens the gate on cycles without a load. The valid and ready bits
# can't stand in, because a load needs them and would hide a wrong enable.
TEST_ENABLE = "s_axis_tdata[0]"

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN  = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_gate.py NETLIST OUTPUT")
    source, target = sys.argv[1:3]
    text = open(source).read()

    header = re.search(r"^module\s+\\?" + MODULE + r"\b", text, re.M)
    if header is None:
        sys.exit(f"{source}: no module {MODULE}")
    end = text.index("\nendmodule", header.end())
    cells = list(CELL.finditer(text, header.end(), end))
    pins = [dict((name, net.strip()) for name, net in PIN.findall(cell.group(3))) for cell in cells]
    drivers = {}
    for index, connections in enumerate(pins):
        for output in ("X", "Y"):
            if output in connections:
                drivers[connections[output]] = index

    # Group flops and their hold multiplexers
    group = [index for index, cell in enumerate(cells)
             if cell.group(1).startswith("sg13g2_dfrbp") and cell.group(2).startswith("\\" + REGISTER + "[")]
    if not group:
        sys.exit(f"{source}: no flops of {REGISTER} in {MODULE}")
    holds = set()
    for index in group:
        if pins[index]["CLK"] != CLOCK:
            sys.exit(f"{source}: {cells[index].group(2)} is not clocked by {CLOCK}")
        driver = drivers.get(pins[index]["D"])
        if driver is None or not cells[driver].group(1).startswith("sg13g2_mux2"):
            sys.exit(f"{source}: {cells[index].group(2)} has no hold multiplexer")
        mux = pins[driver]
        side = "A0" if mux["A0"] == pins[index]["Q"] else "A1" if mux["A1"] == pins[index]["Q"] else None
        if side is None:
            sys.exit(f"{source}: {cells[index].group(2)} is not fed back through its multiplexer")
        holds.add((side, mux["S"]))
    sides = {side for side, _ in holds}
    if len(sides) != 1:
        sys.exit(f"{source}: {REGISTER} holds on both multiplexer inputs")
    side = sides.pop()

    # Synthesis buffers the enable into several select nets. Any one of them
    # serves, and the proof fails if they differ.
    select = sorted(select for _, select in holds)[0]

    # New gate, its enable the group's load enable
    if side == "A1":
        enable = f"  sg13g2_inv_1 u_{REGISTER}_enable (\n    .A({select}),\n    .Y({REGISTER}_enable)\n  );\n"
    else:
        enable = f"  assign {REGISTER}_enable = {select};\n"
    wires = f"\n  wire {REGISTER}_enable;\n  wire {REGISTER}_clk;\n"
    gate = (f"{enable}"
            f"  sg13g2_slgcp_1 u_{REGISTER}_gate (\n"
            f"    .CLK({CLOCK}),\n"
            f"    .GATE({REGISTER}_enable),\n"
            f"    .SCE({TEST_ENABLE}),\n"
            f"    .GCLK({REGISTER}_clk)\n"
            f"  );\n")

    # Group flops moved to the gated clock
    ports = text.index(");", header.end()) + 2
    pieces = [text[:ports], wires]
    last = ports
    for index in group:
        cell = cells[index]
        moved = PIN.sub(lambda pin: f".CLK({REGISTER}_clk)" if pin.group(1) == "CLK" else pin.group(0), cell.group(3))
        pieces.append(text[last:cell.start(3)] + moved)
        last = cell.end(3)
    pieces.append(text[last:end + 1] + gate + text[end + 1:])
    open(target, "w").write("".join(pieces))
    print(f"{target}: {len(group)} flops of {REGISTER} in {MODULE} behind u_{REGISTER}_gate, "
          f"GATE {'inverted ' if side == 'A1' else ''}{select}, SCE {TEST_ENABLE}")


if __name__ == "__main__":
    main()
