# ----------------------------------------------------------------------------
# damage.py
# Damaged views that the read-back check must reject
# ----------------------------------------------------------------------------

import os
import re
import shutil
import sys

MOVED_PIN   = "s_axis_tvalid"
ARC_PIN     = "m_axis_tready"
ARC_CORNER  = "slow_1p08V_125C"
SPEF_CORNER = "fast_1p32V_m40C"


def move_pin(text):
    """LEF with one west pin moved onto the east edge."""
    width = float(re.search(r"\n\s*SIZE\s+(\S+)\s+BY", text).group(1))
    start = text.index(f"\n  PIN {MOVED_PIN}\n")
    end = text.index(f"\n  END {MOVED_PIN}\n", start)

    def to_east(match):
        x_low, y_low, x_high, y_high = (float(value) for value in match.groups())
        depth = x_high - x_low
        return f"RECT  {width - depth:g} {y_low:g} {width:g} {y_high:g} ;"

    pin, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", to_east, text[start:end])
    if count == 0:
        sys.exit(f"no shape of {MOVED_PIN} in the LEF")
    return text[:start] + pin + text[end:]


def drop_setup_arc(text):
    """Liberty without the setup arc of one input."""
    start = text.index(f'pin("{ARC_PIN}") {{')
    arc = re.compile(r"\n(\s*)timing\(\) \{\n[^{}]*timing_type : setup_rising;")
    match = arc.search(text, start)
    if match is None:
        sys.exit(f"no setup arc on {ARC_PIN}")
    depth, position = 0, text.index("{", match.start())
    while True:
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                break
        position += 1
    return text[:match.start()] + text[position + 1:]


def drop_net(text):
    """SPEF without its first net."""
    start = text.index("\n*D_NET ")
    end = text.index("\n*END\n", start) + len("\n*END")
    print(f"removed from the SPEF: {text[start + 1:text.index(chr(10), start + 1)]}")
    return text[:start] + text[end:]


def main():
    source, target = sys.argv[1:3]
    os.makedirs(os.path.join(target, "sdc"), exist_ok=True)
    damaged = {
        "rfix.lef": move_pin,
        f"rfix_{ARC_CORNER}.lib": drop_setup_arc,
        f"rfix_{SPEF_CORNER}.spef": drop_net,
    }
    for folder, _, names in os.walk(source):
        relative = os.path.relpath(folder, source)
        if relative.split(os.sep)[0] == "work":
            continue
        for name in names:
            path = os.path.join(relative, name)
            if name in damaged and relative == ".":
                with open(os.path.join(source, name)) as original:
                    text = damaged[name](original.read())
                with open(os.path.join(target, name), "w") as copy:
                    copy.write(text)
            else:
                os.makedirs(os.path.join(target, relative), exist_ok=True)
                os.symlink(os.path.abspath(os.path.join(source, path)), os.path.join(target, path))
    print(f"damaged {', '.join(damaged)} in {target}")


if __name__ == "__main__":
    main()
