# ----------------------------------------------------------------------------
# damage.py
# Damaged netlist that the scan shift simulation must reject
# ----------------------------------------------------------------------------

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "tb", "scan"))

import scan_chains

SKIP_CHAIN    = 3
SKIP_INDEX    = 100
CAPTURE_CHAIN = 5
CAPTURE_INDEX = 300


def reconnect(text, instance, pin, net):
    """Text of the netlist with one pin of one instance on another net."""
    written = instance[1:] if instance.startswith("\\") else instance
    start = re.search(r"\s" + re.escape(instance) + (r"\s" if instance.startswith("\\") else r"\b") + r"\s*\(", text)
    if start is None:
        sys.exit(f"no instance {written} in the netlist")
    end = text.index(";", start.end())
    statement = text[start.end():end]
    net_text = net + " " if net.startswith("\\") else net
    changed, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, lambda match: f".{pin}({net_text})", statement)
    if count != 1:
        sys.exit(f"instance {written} has no single {pin} pin")
    return text[:start.end()] + changed + text[end:]


def main():
    source, target = sys.argv[1:3]
    libraries = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = scan_chains.read_cells([
        os.path.join(libraries, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        os.path.join(libraries, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x32_c2_bm_bist.v"),
        os.path.join(libraries, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
    ])
    design = scan_chains.Design(*scan_chains.read_netlist(source, cells), cells)
    chains, problems = design.trace()
    if problems:
        sys.exit(f"the netlist to damage is already broken: {problems[0]}")
    text = open(source).read()

    # Chain 3 passes over one flop, which is then in no chain
    skipped = chains[SKIP_CHAIN][SKIP_INDEX]
    follower = chains[SKIP_CHAIN][SKIP_INDEX + 1]
    text = reconnect(text, follower, "SCD", design.instances[skipped]["pins"]["SCD"][0])

    # One flop of chain 5 loses its scan enable, so it captures D while shifting
    capturing = chains[CAPTURE_CHAIN][CAPTURE_INDEX]
    text = reconnect(text, capturing, "SCE", "1'b0")

    open(target, "w").write(text)
    print(f"chain {SKIP_CHAIN} skips {skipped}, {capturing} of chain {CAPTURE_CHAIN} has SCE low")


if __name__ == "__main__":
    main()
