# ----------------------------------------------------------------------------
# damage.py
# Netlist with swapped gate inputs for the release equivalence
# ----------------------------------------------------------------------------

import re
import sys

MODULE   = "rfix_input_buffer"
REGISTER = "s_axis_tready"

# Input pairs whose swap changes the cell's function
SWAPS = {
    "sg13g2_nand2b_1": ("A_N", "B"),
    "sg13g2_nor2b_1":  ("A", "B_N"),
    "sg13g2_a21oi_1":  ("A1", "B1"),
    "sg13g2_o21ai_1":  ("A1", "B1"),
    "sg13g2_a21o_1":   ("A1", "B1"),
    "sg13g2_mux2_1":   ("A0", "A1"),
}

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN  = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: damage.py NETLIST OUTPUT")
    source, target = sys.argv[1:3]
    text = open(source).read()

    header = re.search(r"^module\s+\\?" + MODULE + r"\b", text, re.M)
    if header is None:
        sys.exit(f"{source}: no module {MODULE}")
    end = text.index("\nendmodule", header.end())
    cells = list(CELL.finditer(text, header.end(), end))
    pins = [dict((name, net.strip()) for name, net in PIN.findall(cell.group(3))) for cell in cells]

    # The gate in front of the ready register, so the miter's ports see the
    # change within a few cycles of reset
    register = [index for index, connections in enumerate(pins) if connections.get("Q") == REGISTER]
    if len(register) != 1:
        sys.exit(f"{source}: no single register drives {REGISTER}")
    data = pins[register[0]]["D"]
    driver = [index for index, connections in enumerate(pins) if data in (connections.get("X"), connections.get("Y"))]
    if len(driver) != 1:
        sys.exit(f"{source}: no single gate drives {data}")
    cell = cells[driver[0]]
    kind, instance = cell.group(1), cell.group(2)
    if kind not in SWAPS:
        sys.exit(f"{source}: {instance} is a {kind}, which has no input pair to swap")

    first, second = SWAPS[kind]
    nets = pins[driver[0]]
    exchange = {first: nets[second], second: nets[first]}
    swapped = PIN.sub(lambda pin: f".{pin.group(1)}({exchange.get(pin.group(1), pin.group(2))})", cell.group(3))
    damaged = text[:cell.start(3)] + swapped + text[cell.end(3):]
    open(target, "w").write(damaged)
    print(f"{target}: {instance} ({kind}) in {MODULE} has {first} and {second} swapped")


if __name__ == "__main__":
    main()
