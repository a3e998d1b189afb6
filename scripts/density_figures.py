"""Density of each layer in a merged GDS, over the die and by window.

The windows follow the kit's density deck: 800 x 800 um at a step of 400 um
from the lower left corner, and one more row and column flush with the top
and right edges where the steps fall short of them.
"""
import argparse
import sys

import klayout.db as db

LAYERS = [  # name, drawing, fill, slit
    ("Activ", (1, 0), (1, 22), None),
    ("GatPoly", (5, 0), (5, 22), None),
    ("Metal1", (8, 0), (8, 22), (8, 24)),
    ("Metal2", (10, 0), (10, 22), (10, 24)),
    ("Metal3", (30, 0), (30, 22), (30, 24)),
    ("Metal4", (50, 0), (50, 22), (50, 24)),
    ("Metal5", (67, 0), (67, 22), (67, 24)),
    ("TopMetal1", (126, 0), (126, 22), (126, 24)),
    ("TopMetal2", (134, 0), (134, 22), (134, 24)),
]


def starts(length, size, step):
    if length <= size:
        return [0.0]
    values = [index * step for index in range(int((length - size) // step) + 1)]
    if values[-1] + size < length:
        values.append(length - size)
    return values


def layer_region(layout, top, spec, box=None):
    region = db.Region()
    for pair in spec:
        if pair is None:
            continue
        index = layout.find_layer(*pair)
        if index is None:
            continue
        if box is None:
            region += db.Region(top.begin_shapes_rec(index))
        else:
            region += db.Region(top.begin_shapes_rec_touching(index, box))
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--die", type=float, nargs=2, required=True, help="width and height, um")
    parser.add_argument("--window", type=float, default=800.0)
    parser.add_argument("--step", type=float, default=400.0)
    parser.add_argument("--output", required=True, help="table, tab-separated")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"density_figures: no cell {arguments.top} in {arguments.gds}")
    dbu = layout.dbu
    width, height = arguments.die
    die_area = width * height
    windows = [(x, y) for y in starts(height, arguments.window, arguments.step)
               for x in starts(width, arguments.window, arguments.step)]

    rows = ["layer\tglobal %\tfill %\tleast window %\tat\tgreatest window %\tat\twindows"]
    for name, drawing, fill, slit in LAYERS:
        metal = layer_region(layout, top, [drawing, fill]).merged()
        if slit is not None:
            metal -= layer_region(layout, top, [slit])
        fill_area = layer_region(layout, top, [fill]).merged().area() * dbu * dbu
        densities = []
        for x, y in windows:
            box = db.Box(round(x / dbu), round(y / dbu), round((x + arguments.window) / dbu),
                         round((y + arguments.window) / dbu))
            inside = metal & db.Region(box)
            densities.append((inside.area() * dbu * dbu / (arguments.window * arguments.window), x, y))
        least = min(densities)
        greatest = max(densities)
        rows.append(f"{name}\t{100 * metal.area() * dbu * dbu / die_area:.2f}\t{100 * fill_area / die_area:.2f}\t"
                    f"{100 * least[0]:.2f}\t{least[1]:.0f},{least[2]:.0f}\t{100 * greatest[0]:.2f}\t"
                    f"{greatest[1]:.0f},{greatest[2]:.0f}\t{len(densities)}")
        print(rows[-1], flush=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
