import argparse
import fnmatch
import hashlib
import json
import math
import os
import re
import shlex
import subprocess
import sys

import klayout.db as db

DIGITS = 3  # LEF and DEF positions, in um


class ViewError(Exception):
    pass


def words_of(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", " ", text)
    return text.replace(";", " ; ").split()


def rounded(values):
    return tuple(round(value, DIGITS) for value in values)


# DEF PINS
# DEF places a pin's shapes relative to its location, turned by its orientation.
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    words = words_of(path)
    scale = None
    die = None
    pins = {}
    at = 0
    while at < len(words):
        word = words[at]
        if word == "UNITS" and words[at + 1:at + 3] == ["DISTANCE", "MICRONS"]:
            scale = float(words[at + 3])
        elif word == "DIEAREA":
            numbers = [float(value) for value in words[at + 1:at + 11] if re.fullmatch(r"-?[\d.]+", value)]
            die = tuple(numbers[:4])
        elif word == "PINS" and words[at - 1] != "END":
            at = read_def_pins(words, at + 3, pins)
            continue
        elif word == "END" and words[at + 1] == "PINS":
            break
        at += 1
    if scale is None or die is None:
        raise ViewError(f"{path} has no units or die area")
    if not pins:
        raise ViewError(f"{path} has no pins")
    die = tuple(value / scale for value in die)
    for pin in pins.values():
        pin["shapes"] = {(layer, rounded(value / scale for value in box)) for layer, box in pin["shapes"]}
    return die, pins


def read_def_pins(words, at, pins):
    while words[at] == "-":
        name = words[at + 1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        ports = []
        at += 2
        while words[at] != ";":
            if words[at] == "DIRECTION":
                pin["direction"] = words[at + 1]
            elif words[at] == "USE":
                pin["use"] = words[at + 1]
            elif words[at] == "PORT":
                ports.append({"boxes": [], "place": None})
            elif words[at] == "LAYER":
                if not ports:
                    ports.append({"boxes": [], "place": None})
                if words[at + 2] != "(" or words[at + 6] != "(":
                    raise ViewError(f"DEF pin {name}: unparsed shape {' '.join(words[at:at + 10])}")
                numbers = [float(words[at + offset]) for offset in (3, 4, 7, 8)]
                ports[-1]["boxes"].append((words[at + 1], numbers))
                at += 10
                continue
            elif words[at] in ("PLACED", "FIXED", "COVER"):
                ports[-1]["place"] = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
                at += 6
                continue
            at += 1
        for port in ports:
            if port["place"] is None:
                raise ViewError(f"DEF pin {name} has a shape without a location")
            x, y, turn = port["place"]
            if turn not in TURNS:
                raise ViewError(f"DEF pin {name} has the unknown orientation {turn}")
            for layer, (x1, y1, x2, y2) in port["boxes"]:
                corners = [TURNS[turn](*corner) for corner in ((x1, y1), (x2, y2))]
                xs = sorted(x + corner[0] for corner in corners)
                ys = sorted(y + corner[1] for corner in corners)
                pin["shapes"].add((layer, (xs[0], ys[0], xs[1], ys[1])))
        pins[name] = pin
        at += 1
    return at


# LEF ABSTRACT
def read_lef(path):
    words = words_of(path)
    macro = None
    pins = {}
    obstructions = {}
    at = 0
    while at < len(words):
        word = words[at]
        if word == "MACRO" and macro is None:
            macro = {"name": words[at + 1], "size": None, "origin": (0.0, 0.0)}
        elif macro and word == "SIZE":
            macro["size"] = (float(words[at + 1]), float(words[at + 3]))
        elif macro and word == "ORIGIN":
            macro["origin"] = (float(words[at + 1]), float(words[at + 2]))
        elif macro and word == "PIN":
            at = read_lef_pin(words, at, pins)
            continue
        elif macro and word == "OBS":
            at += 1
            layer = None
            while words[at] != "END":
                if words[at] == "LAYER":
                    layer = words[at + 1]
                    obstructions.setdefault(layer, [])
                elif words[at] == "RECT":
                    obstructions[layer].append(tuple(float(value) for value in words[at + 1:at + 5]))
                    at += 5
                    continue
                at += 1
        at += 1
    if macro is None or macro["size"] is None:
        raise ViewError(f"{path} has no macro with a size")
    ox, oy = macro["origin"]
    for pin in pins.values():
        pin["shapes"] = {(layer, rounded((x1 - ox, y1 - oy, x2 - ox, y2 - oy))) for layer, (x1, y1, x2, y2) in pin["shapes"]}
    return macro, pins, obstructions


def read_lef_pin(words, at, pins):
    name = words[at + 1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    layer = None
    at += 2
    while not (words[at] == "END" and words[at + 1] == name):
        if words[at] == "DIRECTION":
            pin["direction"] = words[at + 1]
        elif words[at] == "USE":
            pin["use"] = words[at + 1]
        elif words[at] == "LAYER" and words[at - 1] in (";", "PORT"):
            layer = words[at + 1]
        elif words[at] == "RECT":
            if layer is None:
                raise ViewError(f"LEF pin {name} has a shape without a layer")
            pin["shapes"].add((layer, tuple(float(value) for value in words[at + 1:at + 5])))
            at += 5
            continue
        at += 1
    pins[name] = pin
    return at + 2


def side(box, width, height):
    x1, y1, x2, y2 = box
    edges = [name for name, touches in (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0), ("north", y2 >= height)) if touches]
    return edges[0] if len(edges) == 1 else None


def check_lef(arguments, die, def_pins, report):
    macro, lef_pins, obstructions = read_lef(arguments.lef)
    width, height = die[2] - die[0], die[3] - die[1]
    misses = []
    outline = tuple(arguments.outline)
    if max(abs(a - b) for a, b in zip(macro["size"], (width, height))) > 0.001:
        misses.append(f"size {macro['size'][0]} x {macro['size'][1]} um, the routed die is {width} x {height}")
    if max(abs(a - b) for a, b in zip(macro["size"], outline)) > 0.05:
        misses.append(f"size {macro['size'][0]} x {macro['size'][1]} um, the outline is {outline[0]} x {outline[1]}")

    for name in sorted(set(def_pins) - set(lef_pins)):
        misses.append(f"pin {name} of the DEF is missing")
    for name in sorted(set(lef_pins) - set(def_pins)):
        misses.append(f"pin {name} is not in the DEF")

    offset = (die[0], die[1], die[0], die[1])
    by_edge = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        expected = {(layer, rounded(a - b for a, b in zip(box, offset))) for layer, box in def_pin["shapes"]}
        if lef_pin["shapes"] != expected:
            moved = sorted(lef_pin["shapes"] ^ expected)[0]
            misses.append(f"pin {name}: shapes differ from the DEF's, first {moved[0]} {moved[1]}")
        if (lef_pin["direction"], lef_pin["use"]) != (def_pin["direction"], def_pin["use"]):
            misses.append(f"pin {name}: {lef_pin['direction']} {lef_pin['use']}, the DEF has {def_pin['direction']} {def_pin['use']}")
        if lef_pin["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, _ in lef_pin["shapes"]}
            if layers != {arguments.supply_layer}:
                misses.append(f"supply pin {name} is on {sorted(layers)}, not on {arguments.supply_layer} alone")
            by_edge.setdefault(("supply", arguments.supply_layer), []).append(name)
            continue
        for layer, box in lef_pin["shapes"]:
            edge = side(box, width, height)
            if edge is None or edge != side(box, *macro["size"]):
                misses.append(f"pin {name} on {layer} at {box} lies on no single edge")
                continue
            by_edge.setdefault((edge, layer), []).append(name)

    plan_misses = check_pin_plan(arguments.pin_plan, lef_pins)
    misses.extend(plan_misses)
    access_misses = check_pin_access(lef_pins, obstructions, macro["size"], arguments.pin_clearance)
    misses.extend(access_misses)

    supplies = [name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")]
    if not supplies:
        misses.append("no supply pin")
    for layer in arguments.obstruction_layers:
        if layer not in obstructions:
            misses.append(f"no obstruction on {layer}")
    for layer in sorted(set(obstructions) - set(arguments.obstruction_layers)):
        misses.append(f"obstruction on {layer}, which belongs to the chip")

    report(f"LEF {macro['name']}: {macro['size'][0]} x {macro['size'][1]} um, {len(lef_pins)} pins, "
           f"obstructions on {', '.join(sorted(obstructions))}")
    for (edge, layer), names in sorted(by_edge.items()):
        report(f"  {edge:6} {layer:10} {len(names):4} pins")
    report(f"  pin plan {arguments.pin_plan}: {len(plan_misses)} signal pins off the plan")
    report(f"  pin access: {len(access_misses)} faults in the obstructions around the signal pins")

    try:
        misses.extend(check_fill(arguments, lef_pins, obstructions, macro, die, report))
    except ViewError as error:
        misses.append(str(error))
    return misses


# PIN PLAN
# Every signal pin of the abstract has one shape, centred where the frozen pin
# plan puts it and on the plan's layer.
def read_pin_plan(path):
    plan = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("port,"):
            continue
        fields = line.split(",")
        if len(fields) != 6:
            raise ViewError(f"{path} line {number}: cannot parse '{line}'")
        port, _group, _edge, layer, x, y = fields
        plan[port] = (layer, float(x), float(y))
    if not plan:
        raise ViewError(f"{path} holds no pins")
    return plan


def check_pin_plan(path, lef_pins):
    plan = read_pin_plan(path)
    misses = []
    signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(plan) - set(signals)):
        misses.append(f"pin {name} of the pin plan is missing")
    for name in sorted(set(signals) - set(plan)):
        misses.append(f"pin {name} is not in the pin plan")
    for name in sorted(set(plan) & set(signals)):
        shapes = signals[name]["shapes"]
        layer, x, y = plan[name]
        if len(shapes) != 1:
            misses.append(f"pin {name} has {len(shapes)} shapes, the pin plan one")
            continue
        shape_layer, (x1, y1, x2, y2) = next(iter(shapes))
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        if shape_layer != layer or max(abs(centre[0] - x), abs(centre[1] - y)) > 0.0005:
            misses.append(f"pin {name} on {shape_layer} at {centre[0]:.3f} {centre[1]:.3f}, "
                          f"the pin plan has {layer} at {x:.3f} {y:.3f}")
    return misses


# PIN ACCESS
# No obstruction on a signal pin's layer may overlap the pin or the clearance
# beside it along its edge, and the obstruction must cover the rest of the
# die: its area may fall short of the die by those openings alone.
def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def check_pin_access(lef_pins, obstructions, size, clearance):
    width, height = size
    misses, openings = [], {}
    for name in sorted(lef_pins):
        pin = lef_pins[name]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            if y1 <= 0 or y2 >= height:
                keep_clear = (x1 - clearance, y1, x2 + clearance, y2)
            else:
                keep_clear = (x1, y1 - clearance, x2, y2 + clearance)
            openings[layer] = openings.get(layer, 0.0) + (keep_clear[2] - keep_clear[0]) * (keep_clear[3] - keep_clear[1])
            if any(overlap(keep_clear, box) for box in obstructions.get(layer, [])):
                misses.append(f"pin {name} on {layer} lies under an obstruction")
    for layer, boxes in sorted(obstructions.items()):
        covered = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes)
        if covered < width * height - openings.get(layer, 0.0) - 0.01:
            misses.append(f"obstruction on {layer} covers {covered:.1f} um2, the die less the pin openings "
                          f"{width * height - openings.get(layer, 0.0):.1f} um2")
    return misses


# METAL FILL
# The openings are the die less each layer's obstructions, so they come from
# the LEF as delivered. A fill shape that touches an opening counts, since the
# chip's wire may end at the opening's edge.
# The fill regions read their shapes from the layout on demand, so the layout
# is kept until the check is done.
def read_fill(path, cell_name, numbers, datatype):
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    for index, number in enumerate(numbers.values()):
        layer_map.map(db.LayerInfo(number, datatype), index)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise ViewError(f"cannot read the GDS {path}: {str(error).splitlines()[0]}")
    cell = layout.cell(cell_name)
    if cell is None:
        raise ViewError(f"the GDS {path} has no cell {cell_name}")
    fill = {}
    for name, number in numbers.items():
        index = layout.find_layer(db.LayerInfo(number, datatype))
        fill[name] = db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))
        fill[name].merged_semantics = False
    return layout, fill


def check_fill(arguments, lef_pins, obstructions, macro, die, report):
    misses = []
    for layer in sorted(set(obstructions) - set(arguments.gds_layers)):
        misses.append(f"obstruction layer {layer} has no GDS layer number")
    numbers = {layer: number for layer, number in arguments.gds_layers.items() if layer in obstructions}
    layout, fill = read_fill(arguments.gds, arguments.cell, numbers, arguments.fill_datatype)
    dbu = layout.dbu

    def box(x1, y1, x2, y2):
        return db.DBox(x1, y1, x2, y2).moved(die[0], die[1]).to_itype(dbu)

    ox, oy = macro["origin"]
    total, faults = 0, 0
    for layer in sorted(numbers):
        blocked = db.Region()
        for x1, y1, x2, y2 in obstructions[layer]:
            blocked.insert(box(x1 - ox, y1 - oy, x2 - ox, y2 - oy))
        openings = db.Region(box(0.0, 0.0, *macro["size"])) - blocked
        shapes = fill[layer]
        hits = shapes.interacting(openings)
        total += shapes.count()
        report(f"  fill   {layer:10} {shapes.count():7} shapes, {hits.count()} in a pin opening")
        if hits.is_empty():
            continue

        # Pins of each opening
        pins = [(name, box(*rectangle)) for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")
                for pin_layer, rectangle in pin["shapes"] if pin_layer == layer]
        found = []
        for opening in openings.each_merged():
            inside = hits.interacting(db.Region(opening))
            if inside.is_empty():
                continue
            names = sorted(name for name, pin_box in pins if opening.touches(pin_box))
            where = f"the opening of pin {' and '.join(names)}" if names else "an opening at no pin"
            for polygon in inside.each():
                centre = polygon.bbox().center().to_dtype(dbu)
                found.append((names, centre.x - die[0], centre.y - die[1], where))
        for _names, x, y, where in sorted(found):
            misses.append(f"fill on {layer} at {x:.3f} {y:.3f} lies in {where}")
        faults += len(found)

    report(f"  fill in {arguments.gds} cell {arguments.cell}: {total} shapes of datatype {arguments.fill_datatype} "
           f"read, {faults} in a pin opening")
    return misses


# KIT CELL NETLISTS
# A subcircuit holds devices when one of its lines is a device, or an
# instance of a subcircuit that holds devices.
def cdl_lines(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    for line in text.replace("\n+", " ").splitlines():
        words = line.split()
        if words and not words[0].startswith("*"):
            yield words


def instance_words(words):
    kept = [word for word in words if "=" not in word and word != "/"]
    if len(kept) < 2:
        raise ViewError(f"unparsed instance line {' '.join(words[:6])}")
    return kept[0][1:], kept[-1], kept[1:-1]


def read_cell_netlists(paths):
    cells = {}
    for path in paths:
        cell = None
        for words in cdl_lines(path):
            keyword = words[0].upper()
            if keyword == ".SUBCKT":
                cell = {"ports": [word for word in words[2:] if "=" not in word], "devices": set(), "children": []}
                cells[words[1]] = cell
            elif keyword == ".ENDS":
                cell = None
            elif cell is None or keyword.startswith("."):
                continue
            elif keyword.startswith("X"):
                cell["children"].append(instance_words(words)[1])
            elif keyword[0] in "MDQRCLJ":
                cell["devices"].add(keyword[0])
            else:
                raise ViewError(f"{path}: unparsed line {' '.join(words[:6])}")
    for cell in cells.values():
        for child in cell["children"]:
            if child not in cells:
                raise ViewError(f"a subcircuit instance of {child} has no definition in the cell netlists")

    def holds_devices(name, seen=()):
        cell = cells[name]
        return bool(cell["devices"]) or any(holds_devices(child, seen + (name,))
                                            for child in cell["children"] if child not in seen)

    for name, cell in cells.items():
        cell["holds devices"] = holds_devices(name)
        cell["diodes only"] = cell["devices"] == {"D"} and not cell["children"]
    return cells


def read_cell_lefs(paths):
    masters = {}
    for path in paths:
        words = words_of(path)
        at = 0
        while at < len(words):
            if words[at] == "PROPERTYDEFINITIONS":
                at = words.index("PROPERTYDEFINITIONS", at + 1)
            if words[at] != "MACRO":
                at += 1
                continue
            name = words[at + 1]
            master = {"class": None, "pins": {}}
            at += 2
            while not (words[at] == "END" and words[at + 1] == name):
                if words[at] == "CLASS" and master["class"] is None:
                    master["class"] = words[at + 1]
                elif words[at] == "PIN":
                    pin_name = words[at + 1]
                    pin = {"direction": None, "use": "SIGNAL"}
                    at += 2
                    while not (words[at] == "END" and words[at + 1] == pin_name):
                        if words[at] in ("DIRECTION", "USE"):
                            pin[words[at].lower()] = words[at + 1]
                        at += 1
                    master["pins"][pin_name] = pin
                elif words[at] == "OBS":
                    while words[at] != "END":
                        at += 1
                at += 1
            masters[name] = master
            at += 2
    return masters


# DEF CONNECTIONS
def def_tokens(path):
    try:
        handle = open(path)
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if not line.lstrip().startswith("#"):
                yield from line.replace(";", " ; ").split()


def read_def_connections(path):
    components = {}
    connections = {}
    wildcards = []
    nets = set()
    tokens = def_tokens(path)
    previous = None
    for token in tokens:
        if previous != "END" and token == "COMPONENTS":
            read_components(tokens, components)
        elif previous != "END" and token in ("NETS", "SPECIALNETS"):
            read_connections(tokens, connections, wildcards, nets)
        previous = token
    if not components or not nets:
        raise ViewError(f"{path} has no components or no nets")
    return components, connections, wildcards, nets


def read_components(tokens, components):
    for token in tokens:
        if token == "END":
            next(tokens)
            return
        if token == "-":
            name, master = next(tokens), next(tokens)
            components[name] = master
            for token in tokens:
                if token == ";":
                    break
    raise ViewError("the DEF ends inside its components")


def read_connections(tokens, connections, wildcards, nets):
    for token in tokens:
        if token == "END":
            next(tokens)
            return
        if token != "-":
            continue
        net = next(tokens)
        nets.add(net)
        token = next(tokens)
        while token == "(":
            instance, pin = next(tokens), next(tokens)
            while token != ")":
                token = next(tokens)
            if instance == "PIN":
                connections.setdefault(("PIN", net), []).append(pin)
            elif "*" in instance:
                wildcards.append((instance, pin, net))
            else:
                connections[(instance, pin)] = net
            token = next(tokens)
        while token != ";":
            token = next(tokens)
    raise ViewError("the DEF ends inside its nets")


# LVS NETLIST
# Every DEF cell with devices in the kit's cell netlists must appear once,
# with its master, each pin on the net that the DEF gives it, and an open
# pin on a net of its own. Decaps, diodes, ties and macros count apart, and
# spares are the logic cells under the spare name rule.
SPARE_NAME = re.compile(r"spare_\d{4}_\d{4}_")


def cell_kind(name, master, lef, cell):
    signals = [pin for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    if lef["class"] == "BLOCK":
        return "macros"
    if not signals:
        return "decaps"
    if cell["diodes only"]:
        return "diodes"
    if all(pin["direction"] == "OUTPUT" for pin in signals):
        return "ties"
    return "spares" if SPARE_NAME.match(name) else "logic"


def read_lvs_netlist(path, top):
    ports = None
    inside = False
    instances = []
    for words in cdl_lines(path):
        keyword = words[0].upper()
        if keyword == ".SUBCKT" and words[1] == top:
            if ports is not None:
                raise ViewError(f"{path} defines {top} twice")
            ports = words[2:]
            inside = True
        elif keyword == ".SUBCKT":
            inside = False
        elif keyword == ".ENDS":
            inside = False
        elif ports is not None and inside and keyword.startswith("X"):
            instances.append(instance_words(words))
        elif ports is not None and inside:
            raise ViewError(f"{path}: unparsed line in {top}: {' '.join(words[:6])}")
    if ports is None:
        raise ViewError(f"{path} has no subcircuit {top}")
    return ports, instances


def check_lvs_netlist(arguments, def_pins, report):
    cells = read_cell_netlists(arguments.cell_netlists)
    lefs = read_cell_lefs(arguments.lefs)
    components, connections, wildcards, def_nets = read_def_connections(arguments.routed_def)
    ports, instances = read_lvs_netlist(arguments.lvs_netlist, arguments.cell)
    misses = []

    # PORTS
    for name in sorted(set(def_pins) - set(ports)):
        misses.append(f"port {name} of the DEF is missing")
    for name in sorted(set(ports) - set(def_pins)):
        misses.append(f"port {name} is not in the DEF")
    if len(ports) != len(set(ports)):
        misses.append("a port is listed twice")

    # A net that reaches a port takes the port's name, since the subcircuit
    # has no other way to join them.
    port_of = {}
    for net in sorted(def_nets):
        joined = connections.get(("PIN", net), [])
        if len(joined) > 1:
            misses.append(f"DEF net {net} joins the ports {', '.join(joined)}")
        port_of[net] = joined[0] if joined else net

    # INSTANCES
    expected = {}
    left_out = {}
    for name, master in components.items():
        if master not in cells:
            raise ViewError(f"cell {master} of {name} is in no cell netlist")
        if master not in lefs:
            raise ViewError(f"cell {master} of {name} is in no LEF")
        if cells[master]["holds devices"]:
            expected[name] = master
        else:
            left_out[master] = left_out.get(master, 0) + 1

    written = {}
    uses = {}
    for name, master, nets in instances:
        written.setdefault(name, []).append((master, nets))
        for net in nets:
            uses[net] = uses.get(net, 0) + 1
    for name in sorted(written):
        if len(written[name]) > 1:
            misses.append(f"instance {name} appears {len(written[name])} times")
    for name in sorted(set(expected) - set(written)):
        misses.append(f"instance {name} ({expected[name]}) of the DEF is missing")
    for name in sorted(set(written) - set(expected)):
        if name in components:
            misses.append(f"instance {name} ({components[name]}) holds no devices")
        else:
            misses.append(f"instance {name} is not in the DEF")

    # CONNECTIONS
    counts = dict.fromkeys(("logic", "decaps", "diodes", "spares", "ties", "macros"), 0)
    signals = opens = supplies = 0
    for name in sorted(set(expected) & set(written)):
        master, nets = written[name][0]
        if master != expected[name]:
            misses.append(f"instance {name} is a {master}, the DEF has {expected[name]}")
            continue
        cell, lef = cells[master], lefs[master]
        counts[cell_kind(name, master, lef, cell)] += 1
        if len(nets) != len(cell["ports"]):
            misses.append(f"instance {name} has {len(nets)} connections, {master} has {len(cell['ports'])} ports")
            continue
        for port, net in zip(cell["ports"], nets):
            pin = port.replace("<", "[").replace(">", "]")
            if pin not in lef["pins"]:
                raise ViewError(f"port {port} of {master} in the cell netlist is no pin of its LEF")
            want = connections.get((name, pin))
            if want is None:
                matches = {wildcard_net for pattern, wildcard_pin, wildcard_net in wildcards
                           if wildcard_pin == pin and fnmatch.fnmatchcase(name, pattern)}
                if len(matches) > 1:
                    misses.append(f"instance {name} pin {pin} matches the DEF nets {', '.join(sorted(matches))}")
                    continue
                want = matches.pop() if matches else None
            if lef["pins"][pin]["use"] in ("POWER", "GROUND"):
                supplies += 1
                if want is None:
                    misses.append(f"instance {name} supply pin {pin} is on no DEF net")
                elif net != port_of.get(want, want):
                    misses.append(f"instance {name} pin {pin} is on {net}, the DEF has {want}")
                continue
            signals += 1
            if want is None:
                opens += 1
                if uses[net] > 1 or net in def_nets or net in ports:
                    misses.append(f"instance {name} pin {pin} is open in the DEF, but on {net} in the netlist")
            elif net != port_of[want]:
                misses.append(f"instance {name} pin {pin} is on {net}, the DEF has {port_of[want]}")

    # NAMES
    # SPICE readers ignore case and some drop the backslash of an escaped
    # name, so no two names may differ by those alone.
    folded = {}
    for name in list(uses) + list(ports) + [f"X{name}" for name in written]:
        folded.setdefault(name.replace("\\", "").upper(), set()).add(name)
    for names in folded.values():
        if len(names) > 1:
            misses.append(f"the names {' and '.join(sorted(names)[:2])} differ only by case or escapes")

    report(f"LVS netlist {os.path.basename(arguments.lvs_netlist)}: {len(written)} instances of the DEF's "
           f"{len(components)}, {', '.join(f'{kind} {count}' for kind, count in counts.items())}")
    report(f"  cells without devices, left out: {', '.join(f'{count} {master}' for master, count in sorted(left_out.items()))}")
    report(f"  {signals} signal pins on the DEF's nets ({opens} open), {supplies} supply pins on "
           f"{', '.join(sorted({net for _, _, net in wildcards}))}")
    return misses


# LIBERTY
def read_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    widths = {}
    for name, body in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if not start or not end:
            raise ViewError(f"{path}: bus type {name} has no bit range")
        widths[name] = (int(start.group(1)), int(end.group(1)))
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)

    pins = {}
    buses = {}
    capacitances = {}
    for group in re.finditer(r'(\bbus|\bpin)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text):
        kind, name = group.groups()
        body = text[group.end():matching_brace(text, group.end() - 1)]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        direction = direction.group(1) if direction else None
        values = [float(value) for value in re.findall(r"^\s*(?:rise_|fall_)?capacitance\s*:\s*([-\d.eE]+)", body, re.M)]
        if values:
            capacitances[name] = max(values)
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", body)
            if not bus_type or bus_type.group(1) not in widths:
                raise ViewError(f"{path}: bus {name} has no known bus type")
            buses[name] = widths[bus_type.group(1)]
            for bit in bit_range(*buses[name]):
                pins[f"{name}[{bit}]"] = direction
        elif direction:
            pins[name] = direction
    return pins, buses, float(voltage.group(1)) if voltage else None, capacitances


def matching_brace(text, at):
    depth = 0
    for index in range(at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ViewError("unbalanced braces in the Liberty file")


def bit_range(start, end):
    step = 1 if end >= start else -1
    return range(start, end + step, step)


def check_liberty_ports(path, voltage, def_pins, report, limits=None):
    pins, buses, nominal, capacitances = read_liberty(path)
    misses = []
    for name, limit in sorted((limits or {}).items()):
        if name not in capacitances:
            misses.append(f"port {name} gives no capacitance")
            continue
        if capacitances[name] > limit:
            misses.append(f"port {name} presents {capacitances[name]:.4f} pF, more than {limit} pF")
        report(f"Liberty {os.path.basename(path)}: port {name} presents {capacitances[name]:.4f} pF (at most {limit} pF)")
    signals = {name: pin["direction"].lower() for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signals) - set(pins)):
        misses.append(f"port {name} is missing")
    for name in sorted(set(pins) - set(signals)):
        misses.append(f"port {name} is not in the layout")
    for name in sorted(set(signals) & set(pins)):
        if pins[name] != signals[name]:
            misses.append(f"port {name} is an {pins[name]}, the layout has an {signals[name]}")
    if nominal is None or abs(nominal - voltage) > 0.001:
        misses.append(f"nominal voltage {nominal} V, the corner's is {voltage} V")
    report(f"Liberty {os.path.basename(path)}: {len(pins)} ports, {len(buses)} buses, {nominal} V")
    return misses, pins, buses


# TIMING
def write_wrapper(path, top, cell, pins, buses):
    declared = []
    connections = []
    for name in sorted(buses):
        start, end = buses[name]
        direction = pins[f"{name}[{start}]"]
        declared.append(f"  {direction} [{start}:{end}] {name};")
        connections.append(f"    .{name}({name})")
    for name in sorted(pins):
        if "[" in name and name.split("[")[0] in buses:
            continue
        declared.append(f"  {pins[name]} {name};")
        connections.append(f"    .{name}({name})")
    ports = sorted(set(name.split("[")[0] for name in pins))
    with open(path, "w") as handle:
        handle.write(f"module {top} ({', '.join(ports)});\n")
        handle.write("\n".join(declared) + "\n")
        handle.write(f"  {cell} u_block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


def write_wrapper_sdc(source, path):
    kept = []
    budget_sources = 0
    with open(source) as handle:
        for line in handle:
            if re.match(r"\s*source\s+\S*sdc\.tcl", line):
                budget_sources += 1
                continue
            kept.append(line)
    if not budget_sources:
        raise ViewError(f"{source} sources no file of port budget procedures")
    with open(path, "w") as handle:
        handle.writelines(kept)


def run_sta(command, environment, log):
    settings = dict(os.environ)
    settings.pop("VENC_SCAN_FREE", None)
    settings.update(environment)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(shlex.split(command) + [os.path.join(os.path.dirname(__file__), "check_views.tcl")],
                                    env=settings, stdout=handle, stderr=subprocess.STDOUT, timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise ViewError(f"the timer did not finish ({error}), see {log}")
    if result.returncode != 0 or not os.path.exists(environment["VENC_CHECK_OUT"]):
        with open(log) as handle:
            lines = [line.rstrip() for line in handle if "FAIL" in line or "Error" in line or "ERROR" in line]
        raise ViewError(f"the timer stopped ({'; '.join(lines[-3:]) or 'exit ' + str(result.returncode)}), see {log}")


def read_slacks(path):
    ports = {}
    references = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) == 5:
                ports[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif fields[0] == "reference" and len(fields) == 4:
                references[fields[1]] = (float(fields[2]), float(fields[3]))
            else:
                raise ViewError(f"{path}: unparsed line {line.strip()!r}")
    return ports, references


def read_signoff(path):
    clocks = {}
    references = {}
    outputs = {}
    inputs = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ViewError(f"cannot read the sign-off timing figures {path}: {error.strerror}")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                clock = next((field[7:] for field in fields if field.startswith("clocks:")), None)
                port = next((field[6:] for field in fields if field.startswith("ports:")), None)
                if clock is None or port is None:
                    raise ViewError(f"{path}: unparsed port delay {line.strip()!r}")
                clocks[port] = clock
            elif fields[0] == "reference":
                references[fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "slack" and fields[2] in ("output setup", "output hold"):
                side = "max" if fields[1] == "max" else "min"
                outputs.setdefault((fields[5], side), []).append(float(fields[4]))
            elif fields[0] == "slack":
                side = "max" if fields[1] == "max" else "min"
                inputs.setdefault((fields[6], side), []).append(float(fields[4]))
    if not clocks or not references or not outputs:
        raise ViewError(f"{path} holds no port delays, reference arrivals or output slacks")
    return clocks, references, {key: min(values) for key, values in outputs.items()}, \
        {key: min(values) for key, values in inputs.items()}


def check_signoff_layout(folder, routed_def, report):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            inputs = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        raise ViewError(f"cannot read the sign-off report {path}: {error}")
    with open(routed_def, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if digest not in inputs.values():
        raise ViewError(f"the sign-off run in {folder} judged another layout than {routed_def}")
    report(f"sign-off run in {folder} judged this layout")


def check_timing(arguments, corner, signoff_corner, view, pins, buses, report, work):
    misses = []
    table = os.path.join(arguments.signoff, "timing", "func", signoff_corner, "sta.tsv")
    clocks, references, signoff_outputs, signoff_inputs = read_signoff(table)
    libraries = arguments.libs[corner].split()

    # BLOCK WITH THE SIGN-OFF PARASITICS
    block_out = os.path.join(work, f"block_{corner}.tsv")
    run_sta(arguments.block_sta, {
        "VENC_CHECK_ROLE": "block", "VENC_CHECK_LIBS": " ".join(libraries), "VENC_CHECK_LEFS": " ".join(arguments.lefs),
        "VENC_CHECK_DEF": arguments.routed_def, "VENC_CHECK_SDC": arguments.sdc, "VENC_CHECK_OUT": block_out,
        "VENC_CHECK_SPEF": os.path.join(arguments.signoff, "parasitics", f"{signoff_corner}.spef"),
        "VENC_CHECK_REFERENCES": " ".join(pin for pin, _ in references.values()),
    }, os.path.join(work, f"block_{corner}.log"))
    block, arrivals = read_slacks(block_out)

    # The block's own timing must reproduce sign-off before it can stand in for it.
    for clock, (pin, mean) in references.items():
        early, late = arrivals[pin]
        if abs((early + late) / 2 - mean) > arguments.reproduce:
            misses.append(f"{clock} arrives at {pin} at {(early + late) / 2:.4f} ns, sign-off has {mean:.4f}")
    worst = 0.0
    for (port, side), value in signoff_outputs.items():
        if port not in block:
            misses.append(f"sign-off times port {port}, which the layout lacks")
            continue
        own = block[port][1 if side == "max" else 2]
        worst = max(worst, abs(own - value))
    if worst > arguments.reproduce:
        misses.append(f"the block's output slacks differ from sign-off's by up to {worst * 1000:.1f} ps")
    looser = [port for (port, side), value in signoff_inputs.items()
              if port in block and block[port][1 if side == "max" else 2] > value + arguments.reproduce]
    if looser:
        misses.append(f"the block's slack at {len(looser)} inputs exceeds a sign-off path from them, first {looser[0]}")
    report(f"  {corner}: block timing reproduces sign-off's {len(signoff_outputs)} output slacks within "
           f"{worst * 1000:.1f} ps and its reference arrivals")

    # WRAPPER AROUND THE VIEW
    top = "venc_view_top"
    wrapper = os.path.join(work, f"wrapper_{corner}.v")
    wrapper_sdc = os.path.join(work, "wrapper_func.sdc")
    write_wrapper(wrapper, top, arguments.cell, pins, buses)
    write_wrapper_sdc(arguments.sdc, wrapper_sdc)
    view_out = os.path.join(work, f"view_{corner}.tsv")
    run_sta(arguments.view_sta, {
        "VENC_CHECK_ROLE": "view", "VENC_CHECK_LIBS": " ".join(libraries[:1] + [view]), "VENC_CHECK_TOP": top,
        "VENC_CHECK_WRAPPER": wrapper, "VENC_CHECK_SDC": wrapper_sdc, "VENC_CHECK_OUT": view_out,
    }, os.path.join(work, f"view_{corner}.log"))
    wrapped, _ = read_slacks(view_out)

    # COMPARISON
    # Outputs take sign-off's own slacks, inputs the block's timing above,
    # because sign-off lists an input only where it starts an endpoint's worst path.
    rows = []
    skipped = []
    for port in sorted(clocks):
        if port not in block or port not in wrapped:
            misses.append(f"port {port} is missing from the {'view' if port in block else 'block'}")
            continue
        direction = block[port][0]
        pin, _ = references[clocks[port]]
        early, late = arrivals[pin]
        for side, index in (("max", 1), ("min", 2)):
            if direction == "output":
                reference = signoff_outputs.get((port, side), math.inf)
                shift = late if side == "max" else -early
            else:
                reference = block[port][index]
                shift = -late if side == "max" else early
            value = wrapped[port][index] + shift
            if math.isinf(reference) and math.isinf(value):
                skipped.append(port)
                continue
            rows.append((port, side, reference, value))
    out = os.path.join(work, f"compare_{corner}.tsv")
    with open(out, "w") as handle:
        handle.write("port\tcheck\tsign-off ns\tview ns\tdifference ps\n")
        for port, side, reference, value in rows:
            handle.write(f"{port}\t{'setup' if side == 'max' else 'hold'}\t{reference:.4f}\t{value:.4f}\t{(value - reference) * 1000:.1f}\n")

    groups = {}
    for port, side, reference, value in rows:
        difference = value - reference
        if math.isinf(reference) or math.isinf(value):
            misses.append(f"port {port} {'setup' if side == 'max' else 'hold'} is timed in only one of block and view")
            continue
        key = (port.split("_")[0], side)
        if key not in groups or abs(difference) > abs(groups[key][1]):
            groups[key] = (port, difference, reference)
        if abs(difference) > arguments.tolerance:
            misses.append(f"port {port} {'setup' if side == 'max' else 'hold'} slack {value:.3f} ns "
                          f"in the view, {reference:.3f} ns at sign-off")
    report(f"  {corner}: {len(rows)} port checks compared, {len(set(skipped))} ports untimed in both "
           f"(table {out})")
    report(f"  {'interface':10} {'check':6} {'worst port':18} {'sign-off ns':>11} {'view - sign-off':>16}")
    for (group, side), (port, difference, reference) in sorted(groups.items()):
        report(f"  {group:10} {'setup' if side == 'max' else 'hold':6} {port:18} {reference:11.3f} "
               f"{difference * 1000:13.1f} ps")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="routed_def", required=True)
    parser.add_argument("--outline", type=float, nargs=2, required=True, help="die width and height, um")
    parser.add_argument("--pin-plan", required=True, help="frozen pin plan table")
    parser.add_argument("--pin-clearance", type=float, required=True, help="um beside each signal pin")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--obstruction-layers", nargs="+", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--gds-layers", nargs="+", required=True, help="LAYER=NUMBER")
    parser.add_argument("--fill-datatype", type=int, required=True)
    parser.add_argument("--liberty", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--voltage", action="append", required=True, help="CORNER=VOLTS")
    parser.add_argument("--max-capacitance", action="append", default=[], help="PORT=PF, the most a port may present")
    parser.add_argument("--libs", action="append", required=True, help="CORNER='FILES', cells first")
    parser.add_argument("--signoff-corner", action="append", required=True, help="CORNER=NAME")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--lvs-netlist", required=True)
    parser.add_argument("--cell-netlists", nargs="+", required=True, help="the kit's CDL of the cells and macros")
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off run")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--block-sta", required=True)
    parser.add_argument("--view-sta", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance", type=float, default=0.050, help="ns")
    parser.add_argument("--reproduce", type=float, default=0.002, help="ns")
    arguments = parser.parse_args()
    for name in ("liberty", "voltage", "libs", "signoff_corner"):
        setattr(arguments, name, dict(item.split("=", 1) for item in getattr(arguments, name)))
    if not all(re.fullmatch(r"[\w\[\]]+=[\d.]+", item) for item in arguments.max_capacitance):
        parser.error("--max-capacitance takes PORT=PF")
    arguments.max_capacitance = {name: float(value) for name, value in (item.split("=") for item in arguments.max_capacitance)}
    if not all(re.fullmatch(r"\w+=\d+", item) for item in arguments.gds_layers):
        parser.error("--gds-layers takes LAYER=NUMBER")
    arguments.gds_layers = {name: int(number) for name, number in (item.split("=") for item in arguments.gds_layers)}
    os.makedirs(arguments.work, exist_ok=True)

    misses = {}

    def report(line):
        print(line, flush=True)

    try:
        die, def_pins = read_def(arguments.routed_def)
    except ViewError as error:
        print(f"FAIL views: {error}")
        sys.exit(1)

    try:
        check_signoff_layout(arguments.signoff, arguments.routed_def, report)
    except ViewError as error:
        print(f"FAIL views: {error}")
        sys.exit(1)

    try:
        misses["lef"] = check_lef(arguments, die, def_pins, report)
    except ViewError as error:
        misses["lef"] = [str(error)]

    try:
        misses["lvs"] = check_lvs_netlist(arguments, def_pins, report)
    except ViewError as error:
        misses["lvs"] = [str(error)]

    for corner, view in sorted(arguments.liberty.items(), reverse=True):
        key = f"liberty {corner}"
        try:
            misses[key], pins, buses = check_liberty_ports(view, float(arguments.voltage[corner]), def_pins, report,
                                                           arguments.max_capacitance)
            misses[key] += check_timing(arguments, corner, arguments.signoff_corner[corner], view, pins, buses, report,
                                        arguments.work)
        except (ViewError, KeyError) as error:
            misses.setdefault(key, []).append(f"{type(error).__name__ if isinstance(error, KeyError) else ''}{error}")

    failed = [name for name, found in misses.items() if found]
    for name in failed:
        for miss in misses[name][:10]:
            print(f"  {name}: {miss}")
        if len(misses[name]) > 10:
            print(f"  {name}: {len(misses[name]) - 10} more")
    if failed:
        print(f"FAIL views: {', '.join(failed)}")
        sys.exit(1)
    print(f"PASS views: {', '.join(misses)}")


if __name__ == "__main__":
    main()
