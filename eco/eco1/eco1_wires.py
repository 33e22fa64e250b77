# ----------------------------------------------------------------------------
# eco1_wires.py
# Held wiring and splice of the rerouted nets
# ----------------------------------------------------------------------------

# Runs inside OpenROAD (openroad -python -exit eco1_wires.py), with its
# arguments in the environment:
#   ECO1_STEP=hold    ECO1_ODB, ECO1_DEF, ECO1_NETS, ECO1_OUT_DEF
#   ECO1_STEP=splice  ECO1_ODB, ECO1_ROUTED_DEF, ECO1_NETS, ECO1_OUT_ODB
#   ECO1_STEP=boxes   ECO1_ODB, ECO1_DEF, ECO1_NETS, ECO1_OUT_JSON

import json
import os
import re
import sys

import odb


def fail(message):
    print(f"ECO1 FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF regular wiring
# ----------------------------------------------------------------------------

ROUTING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def net_entries(path):
    """Text of each entry of the NETS section, by net name."""
    text = open(path).read()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        fail(f"{path} has no NETS section")
    entries = {}
    for entry in re.split(r";\s*\n", match.group(2)):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            fail(f"{path}: cannot read net entry '{entry[:60]}'")
        entries[entry[2:].split(None, 1)[0]] = entry
    if len(entries) != int(match.group(1)):
        fail(f"{path} declares {match.group(1)} nets and holds {len(entries)}")
    return entries


def parse_entry(entry):
    """Non-default rule and wiring paths of one NETS entry."""
    tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
    rule = None
    paths = []
    index = 0
    routing = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            index += 2
            routing = keyword in ROUTING_KEYWORDS
            if keyword == "NONDEFAULTRULE":
                rule = tokens[index]
                index += 1
            elif routing:
                index = start_path(tokens, index, paths)
            continue
        if routing and token == "NEW":
            index = start_path(tokens, index + 1, paths)
            continue
        if not routing:
            index += 1
            continue
        path = paths[-1]
        if token == "(":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            index += 1
            path["items"].append(("POINT", values))
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                fail(f"cannot read RECT in '{entry[:60]}'")
            path["items"].append(("RECT", [int(value) for value in tokens[index + 2:index + 6]]))
            index += 7
        elif token == "VIRTUAL":
            path["items"].append(("VIRTUAL", tokens[index + 2:index + 4]))
            index += 5
        elif token in ("MASK", "STYLE"):
            fail(f"unexpected {token} in '{entry[:60]}'")
        else:
            orient = None
            if index + 1 < len(tokens) and tokens[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orient = tokens[index + 1]
            if orient not in (None, "N"):
                fail(f"rotated via {token} in '{entry[:60]}'")
            path["items"].append(("VIA", token))
            index += 2 if orient else 1
    return rule, paths


def start_path(tokens, index, paths):
    path = {"layer": tokens[index], "taper": False, "items": []}
    index += 1
    if tokens[index] == "TAPER":
        path["taper"] = True
        index += 1
    elif tokens[index] == "TAPERRULE":
        fail("TAPERRULE is not handled")
    paths.append(path)
    return index


def coordinates(values, last):
    """A DEF point, where * repeats the previous coordinate."""
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) > 2 else None
    return x, y, extension


# ----------------------------------------------------------------------------
# Hold: every other net becomes special with its shapes
# ----------------------------------------------------------------------------

def find_via(block, tech, name):
    via = tech.findVia(name)
    if via:
        return via
    via = block.findVia(name)
    if via:
        return via
    fail(f"via {name} not found")


def hold(database, def_path, changed, out_def):
    block = database.getChip().getBlock()
    tech = database.getTech()
    entries = net_entries(def_path)
    held = 0
    boxes = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        name = net.getName()
        if name in changed:
            continue
        if name not in entries:
            fail(f"net {name} is not in {def_path}")
        rule_name, paths = parse_entry(entries[name])
        rule = block.findNonDefaultRule(rule_name) if rule_name else None
        if rule_name and not rule:
            fail(f"non-default rule {rule_name} of {name} not found")
        swire = odb.dbSWire_create(net, "ROUTED") if paths else None
        for path in paths:
            layer = tech.findLayer(path["layer"])
            if not layer:
                fail(f"layer {path['layer']} of {name} not found")
            boxes += add_path(block, tech, SpecialSink(swire), layer, path, rule, name)
        if net.getWire():
            odb.dbWire_destroy(net.getWire())
        net.clearGuides()
        net.setSpecial()
        held += 1
    odb.write_def(block, out_def)
    print(f"ECO1 HOLD: {held} nets held as special wiring with {boxes} shapes, {len(changed)} nets left to route")


class SpecialSink:
    """Creates each shape as a special box of the net."""

    def __init__(self, swire):
        self.swire = swire

    def box(self, layer, x1, y1, x2, y2):
        odb.dbSBox_create(self.swire, layer, x1, y1, x2, y2, "NONE")

    def via(self, via, x, y):
        odb.dbSBox_create(self.swire, via, x, y, "NONE")


class ListSink:
    """Collects each shape as a layer name and a box."""

    def __init__(self):
        self.shapes = []

    def box(self, layer, x1, y1, x2, y2):
        self.shapes.append([layer.getName(), x1, y1, x2, y2])

    def via(self, via, x, y):
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer and layer.getType() == "CUT":
                self.shapes.append([layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()])


def add_path(block, tech, sink, layer, path, rule, name):
    width = layer.getWidth()
    if rule and not path["taper"]:
        layer_rule = rule.getLayerRule(layer)
        if layer_rule:
            width = layer_rule.getWidth()
    last = None
    count = 0
    for kind, values in path["items"]:
        if kind == "POINT":
            point = coordinates(values, last)
            if last is not None and last[3] == layer.getName():
                add_segment(sink, layer, last, point, width, name)
                count += 1
            last = (point[0], point[1], point[2], layer.getName())
        elif kind == "VIA":
            via = find_via(block, tech, values)
            sink.via(via, last[0], last[1])
            count += 1
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
            width = layer.getWidth()
            if rule and not path["taper"]:
                layer_rule = rule.getLayerRule(layer)
                if layer_rule:
                    width = layer_rule.getWidth()
            last = (last[0], last[1], None, layer.getName())
        elif kind == "RECT":
            x1, y1, x2, y2 = values
            sink.box(layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)
            count += 1
        elif kind == "VIRTUAL":
            last = None
    return count


def add_segment(sink, layer, start, end, width, name):
    half = width // 2
    start_extension = half if start[2] is None else start[2]
    end_extension = half if end[2] is None else end[2]
    (x1, y1), (x2, y2) = start[:2], end[:2]
    if y1 == y2:
        if x1 > x2:
            (x1, start_extension), (x2, end_extension) = (x2, end_extension), (x1, start_extension)
        box = (x1 - start_extension, y1 - half, x2 + end_extension, y1 + half)
    elif x1 == x2:
        if y1 > y2:
            (y1, start_extension), (y2, end_extension) = (y2, end_extension), (y1, start_extension)
        box = (x1 - half, y1 - start_extension, x1 + half, y2 + end_extension)
    else:
        fail(f"diagonal segment in {name}")
    sink.box(layer, *box)


# ----------------------------------------------------------------------------
# Splice: the routed nets' wiring into the patched database
# ----------------------------------------------------------------------------

def splice(database, routed_def, changed, out_odb):
    block = database.getChip().getBlock()
    tech = database.getTech()
    entries = net_entries(routed_def)
    for name in changed:
        net = block.findNet(name)
        if not net:
            fail(f"net {name} not found")
        if net.getWire():
            fail(f"net {name} is still routed in the patched database")
        if name not in entries:
            fail(f"net {name} is not in {routed_def}")
        rule_name, paths = parse_entry(entries[name])
        if rule_name:
            fail(f"net {name} has a non-default rule")
        if not paths:
            fail(f"net {name} was not routed")
        wire = odb.dbWire_create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        for path in paths:
            layer = tech.findLayer(path["layer"])
            encoder.newPath(layer, "ROUTED")
            last = None
            for kind, values in path["items"]:
                if kind == "POINT":
                    x, y, extension = coordinates(values, last)
                    if extension is None:
                        encoder.addPoint(x, y)
                    else:
                        encoder.addPoint(x, y, extension, 0)
                    last = (x, y)
                elif kind == "VIA":
                    via = find_via(block, tech, values)
                    if isinstance(via, odb.dbTechVia):
                        encoder.addTechVia(via)
                    else:
                        encoder.addVia(via)
                elif kind == "RECT":
                    encoder.addRect(*values)
                else:
                    fail(f"{kind} in the routing of {name}")
        encoder.end()
        print(f"ECO1 SPLICE: {name}, {len(paths)} paths")
    odb.write_db(database, out_odb)


# ----------------------------------------------------------------------------
# Boxes: cells and wiring of the changed nets for a picture
# ----------------------------------------------------------------------------

def boxes(database, def_path, changed, out_json, margin_um=12):
    block = database.getChip().getBlock()
    tech = database.getTech()
    units = block.getDbUnitsPerMicron()
    entries = net_entries(def_path)
    nets = {}
    cells = set()
    for name in changed:
        net = block.findNet(name)
        if not net or name not in entries:
            fail(f"net {name} not found")
        rule_name, paths = parse_entry(entries[name])
        sink = ListSink()
        for path in paths:
            add_path(block, tech, sink, tech.findLayer(path["layer"]), path, None, name)
        nets[name] = sink.shapes
        for iterm in net.getITerms():
            cells.add(iterm.getInst().getName())
    shapes = [shape for net_shapes in nets.values() for shape in net_shapes]
    if not shapes:
        fail("the changed nets have no wiring")
    margin = int(margin_um * units)
    window = [min(shape[1] for shape in shapes) - margin, min(shape[2] for shape in shapes) - margin,
              max(shape[3] for shape in shapes) + margin, max(shape[4] for shape in shapes) + margin]
    instances = []
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMax() < window[0] or box.xMin() > window[2] or box.yMax() < window[1] or box.yMin() > window[3]:
            continue
        master = inst.getMaster().getName()
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        instances.append({"name": inst.getName(), "master": master, "changed": inst.getName() in cells,
                          "box": [box.xMin(), box.yMin(), box.xMax(), box.yMax()]})
    with open(out_json, "w") as handle:
        json.dump({"units": units, "window": window, "nets": nets, "cells": instances}, handle)
    print(f"ECO1 BOXES: {len(shapes)} shapes of {len(nets)} nets, {len(instances)} cells")


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

def main():
    step = os.environ["ECO1_STEP"]
    changed = [line.strip() for line in open(os.environ["ECO1_NETS"]) if line.strip()]
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["ECO1_ODB"])
    if step == "hold":
        hold(database, os.environ["ECO1_DEF"], set(changed), os.environ["ECO1_OUT_DEF"])
    elif step == "boxes":
        boxes(database, os.environ["ECO1_DEF"], changed, os.environ["ECO1_OUT_JSON"])
    elif step == "splice":
        splice(database, os.environ["ECO1_ROUTED_DEF"], changed, os.environ["ECO1_OUT_ODB"])
    else:
        fail(f"unknown step {step}")


main()
