"""Open the obstructions of an abstract LEF around its signal pins.

The abstract blocks every used layer over the whole die. On the layer of each
signal pin the obstruction is cut back from the pin's shape and from a
clearance beside it along the edge, so that a chip router which honours
obstructions can reach the pin from the die edge. The cut never goes past the
pin's inner end, where the block's own wire continues.
"""
import argparse
import re
import sys


def pin_cuts(text, width, height, clearance):
    cuts = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        body = match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                if y1 <= 0 or y2 >= height:
                    box = (max(0.0, x1 - clearance), y1 if y1 > 0 else 0.0, min(width, x2 + clearance), y2)
                    if y2 >= height:
                        box = (box[0], y1, box[2], height)
                elif x1 <= 0 or x2 >= width:
                    box = (x1 if x1 > 0 else 0.0, max(0.0, y1 - clearance), x2, min(height, y2 + clearance))
                    if x2 >= width:
                        box = (x1, box[1], width, box[3])
                else:
                    sys.exit(f"lef_pin_access: pin {match.group(1)} lies on no die edge")
                cuts.setdefault(layer, []).append(box)
    return cuts


def subtract(rect, cuts):
    """The rectangle less the cut boxes, as rectangles merged across rows."""
    x1, y1, x2, y2 = rect
    ys = sorted({y1, y2} | {value for box in cuts for value in (box[1], box[3]) if y1 < value < y2})
    rows = []
    for bottom, top in zip(ys, ys[1:]):
        covered = sorted((box[0], box[2]) for box in cuts if box[1] <= bottom and box[3] >= top)
        free, start = [], x1
        for left, right in covered:
            if left > start:
                free.append((start, left))
            start = max(start, right)
        if start < x2:
            free.append((start, x2))
        rows.append((bottom, top, free))
    rectangles, open_spans = [], {}
    for bottom, top, free in rows:
        spans = {}
        for span in free:
            spans[span] = open_spans.pop(span, bottom)
        for (left, right), start in open_spans.items():
            rectangles.append((left, start, right, bottom))
        open_spans = spans
    for (left, right), start in open_spans.items():
        rectangles.append((left, start, right, ys[-1]))
    return sorted(rectangles, key=lambda box: (box[1], box[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clearance", type=float, required=True, help="um beside each pin along its edge")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        sys.exit("lef_pin_access: the LEF has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    cuts = pin_cuts(text, width, height, arguments.clearance)
    if not cuts:
        sys.exit("lef_pin_access: no signal pin found")

    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obstruction:
        sys.exit("lef_pin_access: the LEF has no obstruction")
    lines, layer, opened = [], None, 0
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            lines.append(line)
        elif words[:1] == ["RECT"] and layer in cuts:
            rect = tuple(float(value) for value in words[1:5])
            pieces = subtract(rect, cuts[layer])
            opened += 1
            lines.extend(f"     RECT  {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;" for a, b, c, d in pieces)
        else:
            lines.append(line)
    if opened != len(cuts):
        sys.exit(f"lef_pin_access: {len(cuts)} pin layers, {opened} obstruction rectangles opened")
    text = text[:obstruction.start(1)] + "\n".join(lines) + "\n" + text[obstruction.end(1):]
    with open(arguments.target, "w") as out:
        out.write(text)
    print(f"lef_pin_access: {sum(len(boxes) for boxes in cuts.values())} pins opened on {', '.join(sorted(cuts))}")


if __name__ == "__main__":
    main()
