#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# moved_nets.py
# Nets whose pins or wires an ECO changed
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys


def fail(message):
    print(f"MOVED NETS FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF nets
# ----------------------------------------------------------------------------

def read_nets(path):
    """Connections and routing text of every signal net in a DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        fail(f"{path} has no NETS section")
    count = int(match.group(1))
    nets = {}
    for entry in match.group(2).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            fail(f"{path}: cannot read net entry '{entry[:60]}'")
        head, _, rest = entry[2:].partition("\n")
        name, _, pins = head.partition(" ")
        more = re.match(r"((?:\s*\( [^)]*\))*)(.*)", rest, re.S)
        pins = " ".join((pins + more.group(1)).split())
        routing = " ".join(more.group(2).split())
        nets[name] = (frozenset(re.findall(r"\( ([^)]*) \)", pins)), routing)
    if len(nets) != count:
        fail(f"{path} declares {count} nets and holds {len(nets)}")
    return nets


def compare(start, final):
    reconnected = sorted(n for n in final if n not in start or start[n][0] != final[n][0])
    removed = sorted(n for n in start if n not in final)
    moved = sorted(n for n in final if n in start and start[n][0] == final[n][0] and start[n][1] != final[n][1])
    return reconnected, removed, moved


# ----------------------------------------------------------------------------
# Slack of the changed nets
# ----------------------------------------------------------------------------

def net_slack(odb, spef, corner, names, folder, label):
    listing = os.path.join(folder, "nets.txt")
    with open(listing, "w") as handle:
        handle.write("\n".join(names) + "\n")
    output = os.path.join(folder, f"{label}_{corner}.tsv")
    log = os.path.join(folder, f"{label}_{corner}.log")
    env = dict(os.environ, NETS_ODB=odb, NETS_SPEF=spef, NETS_CORNER=corner, NETS_LIST=listing, NETS_OUT=output)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "net_slack.tcl")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", script], env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(output):
        fail(f"slack of {label} at {corner} failed, see {log}")
    slack = {}
    for line in open(output).read().splitlines()[1:]:
        name, _, setup, hold = line.split("\t")
        slack[name] = (setup, hold)
    return slack


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="results folder of the start database")
    parser.add_argument("final", help="results folder of the ECO")
    parser.add_argument("folder", help="folder for the tables")
    parser.add_argument("--no-slack", action="store_true", help="list the nets only")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    start = read_nets(os.path.join(args.start, "6_final.def"))
    final = read_nets(os.path.join(args.final, "6_final.def"))
    reconnected, removed, moved = compare(start, final)
    print(f"MOVED NETS reconnected {len(reconnected)}, removed {len(removed)}, moved by the router {len(moved)}")
    for name in reconnected:
        print(f"reconnected  {name}")
    for name in removed:
        print(f"removed      {name}")
    for name in moved:
        print(f"moved        {name}")
    if args.no_slack:
        return

    names = reconnected + moved
    rows = {}
    for corner in ("slow", "fast"):
        before = net_slack(os.path.join(args.start, "6_final.odb"), os.path.join(args.start, f"6_final_{corner}.spef"),
                           corner, names, args.folder, "start")
        after = net_slack(os.path.join(args.final, "6_final.odb"), os.path.join(args.final, f"6_final_{corner}.spef"),
                          corner, names, args.folder, "eco")
        for name in names:
            rows.setdefault(name, []).extend([before.get(name, ("missing", "missing")), after[name]])

    print(f"{'net':<44} {'kind':<12} {'setup slow':>22} {'hold slow':>22} {'setup fast':>22} {'hold fast':>22}")
    worst_hold_change = 0.0
    for name in names:
        kind = "reconnected" if name in reconnected else "moved"
        cells = []
        slow_before, slow_after, fast_before, fast_after = rows[name]
        for before, after in ((slow_before, slow_after), (fast_before, fast_after)):
            for column in (0, 1):
                old, new = number(before[column]), number(after[column])
                if old is None or new is None:
                    cells.append(f"{before[column]} -> {after[column]}")
                else:
                    cells.append(f"{old:+.4f} -> {new:+.4f}")
                    if column == 1 and kind == "moved":
                        worst_hold_change = min(worst_hold_change, new - old)
        print(f"{name:<44} {kind:<12} {cells[0]:>22} {cells[1]:>22} {cells[2]:>22} {cells[3]:>22}")
    print(f"MOVED NETS worst hold change on a moved net {worst_hold_change:+.4f} ns")


if __name__ == "__main__":
    main()
