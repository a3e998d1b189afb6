#!/usr/bin/env python3
"""Masks that a change of the routed layout touched: the wire, via and patch
shapes of every net in two DEFs, compared net by net and counted by layer."""

import argparse
import collections
import re
import sys
import tomllib


CHECK = "masks"


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


def via_layers(lef_paths, def_text):
    """Layers of each via, from the LEF's and the DEF's via definitions."""
    layers = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*;?\s*$(.*?)^\s*END\s+\1", text, re.M | re.S | re.I):
            found = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)
            if found:
                layers[match.group(1)] = found
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section.group(1), re.M | re.S):
            body = match.group(2)
            found = re.findall(r"\+\s*RECT\s+(\S+)", body) + re.findall(r"\+\s*POLYGON\s+(\S+)", body)
            rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
            if rule:
                found = list(rule.groups())
            if found:
                layers[match.group(1)] = sorted(set(found))
    return layers


def net_shapes(def_text, section):
    """Every routing shape of each net in a NETS or SPECIALNETS section."""
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", def_text, re.M | re.S)
    if not match:
        fail(f"no {section} section")
    shapes = {}
    for entry in re.split(r"^\s*-\s+", match.group(1), flags=re.M)[1:]:
        name = entry.split(None, 1)[0]
        items = set()
        for route in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", entry)[1:]:
            route = re.sub(r"\+\s*(SHAPE|MASK|STYLE)\s+\S+", " ", route)
            route = route.split("+", 1)[0].strip().rstrip(";").strip()
            tokens = re.findall(r"\(\s*[^)]*\)|\S+", route)
            if not tokens:
                continue
            layer = tokens[0]
            rest = tokens[1:]
            if section == "SPECIALNETS" and rest and not rest[0].startswith("("):
                width = rest[0]
                rest = rest[1:]
                layer = (layer, width)
            point = None
            for token in rest:
                if token.startswith("("):
                    values = token.strip("() ").split()
                    if point is None:
                        x, y = values[0], values[1]
                    else:
                        x = point[0] if values[0] == "*" else values[0]
                        y = point[1] if values[1] == "*" else values[1]
                    ext = values[2] if len(values) > 2 else ""
                    new = (x, y)
                    if point is not None and new != point:
                        items.add(("wire", layer, tuple(sorted([point, new])), ext))
                    point = new
                elif token == "RECT":
                    continue
                elif token.startswith("MASK") or token.isdigit():
                    continue
                elif point is not None:
                    items.add(("via", token, point))
            rects = re.findall(r"RECT\s*\(\s*([^)]*)\)", route)
            for rect in rects:
                items.add(("patch", layer, point, rect.strip()))
        shapes[name] = items
    return shapes


def shape_layers(item, vias):
    kind = item[0]
    if kind == "via":
        if item[1] not in vias:
            fail(f"via {item[1]} has no definition in the LEF or the DEF")
        return vias[item[1]]
    layer = item[1]
    return [layer[0] if isinstance(layer, tuple) else layer]


# FILL ONLY
# Without its FILLS section the filled DEF must equal the one before, line for
# line, so that no cell, pin, net, wire or via differs.
def check_only_fill(before_text, after_text):
    if re.search(r"^FILLS\s", before_text, re.M):
        fail("the DEF before already has a FILLS section")
    match = re.search(r"^FILLS\s+(\d+)\s*;\n(.*?)^END FILLS\n", after_text, re.M | re.S)
    if not match:
        fail("the DEF after has no FILLS section")
    shapes = collections.Counter()
    for layer, body in re.findall(r"^\s*-\s+LAYER\s+(\S+)(.*?);", match.group(2), re.M | re.S):
        shapes[layer] += len(re.findall(r"RECT|POLYGON", body))
    if sum(shapes.values()) == 0:
        fail("the FILLS section holds no shape")
    rest = after_text[:match.start()] + after_text[match.end():]
    before_lines = before_text.splitlines()
    rest_lines = rest.splitlines()
    for number, (old, new) in enumerate(zip(before_lines, rest_lines), 1):
        if old != new:
            fail(f"outside FILLS the DEF differs at line {number}: '{old[:60]}' against '{new[:60]}'")
    if len(before_lines) != len(rest_lines):
        fail(f"outside FILLS the DEF has {len(rest_lines)} lines, {len(before_lines)} before")
    print("fill shapes: " + ", ".join(f"{layer} {count}" for layer, count in sorted(shapes.items())))
    print(f"outside FILLS the DEF equals the one before, {len(before_lines)} lines")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration whose [frozen] layers must not change")
    parser.add_argument("--nets", help="the nets that the change may touch, one a line")
    parser.add_argument("--only-fill", action="store_true", help="the change may add a FILLS section and nothing else")
    args = parser.parse_args()
    global CHECK
    if args.only_fill:
        CHECK = "fill-masks"
    with open(args.config, "rb") as handle:
        frozen = tomllib.load(handle).get("frozen", {}).get("layers")
    if not frozen:
        fail(f"{args.config} lists no frozen layers")

    before_text = open(args.before).read()
    after_text = open(args.after).read()
    if args.only_fill:
        check_only_fill(before_text, after_text)
    vias = via_layers(args.lef, before_text)
    vias.update(via_layers([], after_text))

    allowed = None
    if args.nets:
        allowed = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
        if not allowed:
            fail(f"{args.nets} lists no net")
    outside = []
    changed = collections.Counter()
    nets_changed = collections.Counter()
    total = collections.Counter()
    for section in ("NETS", "SPECIALNETS"):
        before = net_shapes(before_text, section)
        after = net_shapes(after_text, section)
        if not before:
            fail(f"no net in the {section} section of {args.before}")
        for name in set(before) | set(after):
            old = before.get(name, set())
            new = after.get(name, set())
            for item in new:
                for layer in shape_layers(item, vias):
                    total[layer] += 1
            touched = set()
            for item in old ^ new:
                for layer in shape_layers(item, vias):
                    changed[layer] += 1
                    touched.add(layer)
            for layer in touched:
                nets_changed[layer] += 1
            if touched and allowed is not None and section == "NETS" and name.replace("\\", "") not in allowed:
                outside.append(name)

    print(f"{'layer':<12} {'shapes changed':>15} {'nets':>6} {'shapes after':>13}")
    for layer in sorted(total, key=lambda name: (name.startswith("Top"), name)):
        print(f"{layer:<12} {changed[layer]:>15} {nets_changed[layer]:>6} {total[layer]:>13}")
    masks = sorted(layer for layer in changed if changed[layer])
    print(f"masks changed: {' '.join(masks) if masks else 'none'}")
    if outside:
        fail(f"{len(outside)} nets outside the change have other wires, first {sorted(outside)[:5]}")
    unknown = [layer for layer in frozen if layer not in total]
    if unknown:
        fail(f"frozen layers with no shape in {args.after}: {' '.join(unknown)}")
    broken = [layer for layer in frozen if changed[layer]]
    if broken:
        fail(f"frozen layers changed: {' '.join(broken)}")
    scope = f", no net outside the {len(allowed)} of the change rerouted" if allowed is not None else ""
    print(f"PASS {CHECK}: {' '.join(frozen)} unchanged, {len(masks)} masks changed{scope}")


if __name__ == "__main__":
    main()
