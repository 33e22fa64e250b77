# ----------------------------------------------------------------------------
# views_pins.py
# Pin table of the integration notes from the views
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_views

BEGIN = ".. begin of the generated pin table of {level}"
END   = ".. end of the generated pin table of {level}"

EDGE_ORDER = {"west": 0, "south": 1, "east": 2, "north": 3}


def clock_of(port, modes):
    """Clock that times a port, as the resolved constraints of each mode give it."""
    (clocks, delays, cases, bounded), (shift_clocks, shift_delays, shift_cases, _) = modes["func"], modes["shift"]
    if port in clocks.values():
        return "clock"
    if port in delays:
        return ", ".join(sorted(clock for _, clock in delays[port]))
    if port in shift_delays:
        return ", ".join(sorted(clock for _, clock in shift_delays[port])) + " (shift)"
    if port in cases and port in shift_cases:
        return "static"
    if port in bounded:
        return "asynchronous"
    return "none"


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description="Pin table of the integration notes from the views")
    parser.add_argument("views", help="folder of the views, as make views writes it")
    parser.add_argument("document", help="document holding the level's generated pin table")
    parser.add_argument("--level", default=os.environ.get("LEVEL", "rfix"), help="level whose table is rewritten")
    parser.add_argument("--design", default=os.environ.get("RFIX_DESIGN", "design.json"),
                        help="design JSON of the level, relative to the root")
    arguments = parser.parse_args()
    views, document, level = arguments.views, arguments.document, arguments.level
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    top, ports = check_views.read_rtl(root, arguments.design)
    macro = check_views.read_lef(os.path.join(views, "rfix.lef"))
    modes = {mode: check_views.read_resolved_sdc(os.path.join(views, "sdc", f"rfix_{mode}_resolved.sdc"))
             for mode in ("func", "shift")}
    width, height = macro["size"]

    rows = []
    for port, direction in ports.items():
        layer, box = macro["pins"][port]["shapes"][0]
        edge = check_views.edge_of(box, width, height)
        x, y = centre(box)
        along = y if edge in ("west", "east") else x
        rows.append((EDGE_ORDER.get(edge, 4), along, [port, edge, layer, f"{x:.2f}", f"{y:.2f}", direction, clock_of(port, modes)]))
    rows.sort(key=lambda row: (row[0], row[1]))

    supply_rows = []
    for supply in check_views.SUPPLIES:
        straps = sorted({box for layer, box in macro["pins"][supply]["shapes"]
                         if layer == check_views.SUPPLY_LAYER and box[3] - box[1] > height / 2})
        short = [box for box in straps if box[3] < height]
        strap_width = straps[0][2] - straps[0][0]
        pitch = straps[1][0] - straps[0][0]
        supply_rows.append([supply, check_views.SUPPLY_LAYER, len(straps), f"{strap_width:.2f}", f"{pitch:.2f}",
                            f"{straps[0][0]:.2f} to {straps[-1][2]:.2f}", len(short),
                            f"{short[0][3]:.2f}" if short else "none"])

    begin, end = BEGIN.format(level=level), END.format(level=level)
    command = "make views-pins" if level == "rfix" else f"make LEVEL={level} views-pins"
    lines = [begin, ""]
    lines += textwrap.wrap(f"The tables below are generated from the abstract and the resolved constraints of "
                           f"``{level}`` by ``{command}``, which rewrites them. Positions are the centres of the "
                           f"pin shapes in micrometres from the lower left corner of the outline.", 76)
    lines += [""]
    lines += table(f"Signal pins of {level}", ["Pin", "Side", "Layer", "x (um)", "y (um)", "Direction", "Clock"],
                   [row[2] for row in rows])
    lines += ["The supply straps run from the south edge to the north edge, except",
              "those that end below the keep-out.", ""]
    lines += table(f"Supply straps of {level}", ["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "x range (um)",
                                                 "Below keep-out", "Their top (um)"], supply_rows)
    lines += [end]

    # Whole lines only, since one level's name begins another's
    with open(document) as source:
        text = source.read()
    pattern = re.compile("^" + re.escape(begin) + "$.*?^" + re.escape(end) + "$", re.S | re.M)
    if not pattern.search(text):
        sys.exit(f"{document} has no generated pin table of {level} to replace")
    text = pattern.sub(lambda match: "\n".join(lines), text)
    with open(document, "w") as target:
        target.write(text)
    print(f"pin table of {level}, {len(rows)} pins and {len(supply_rows)} supplies, written to {document}")


if __name__ == "__main__":
    main()
