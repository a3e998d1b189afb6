"""The block draws nothing on the chip's layers.

TopVia2 and TopMetal2 belong to the chip (the specification's floorplan
section and the integration notes). The check counts every shape on those
layers, any datatype, in the merged GDS below its top cell, the SRAMs and
other cells included, and fails on the first one it finds.

It stands in for the kit's TopMetal2 density rule (TM2.c), which sign-off's
density run judges over the block alone: the block must leave TopMetal2 free
for the chip, which meets that rule over the whole die.
"""
import argparse
import sys

import klayout.db as db

CHIP_LAYERS = {133: "TopVia2", 134: "TopMetal2"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:  # an unreadable GDS is a failed check
        print(f"FAIL chip-layers: {arguments.gds} can't be read ({error})")
        return 1
    top = layout.cell(arguments.top)
    if top is None:
        print(f"FAIL chip-layers: no cell {arguments.top} in {arguments.gds}")
        return 1
    cells = len(list(top.called_cells())) + 1
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in CHIP_LAYERS:
            continue
        shapes = top.begin_shapes_rec(index)
        count = 0
        first = None
        while not shapes.at_end():
            if first is None:
                box = shapes.shape().bbox().transformed(shapes.trans())
                first = (shapes.cell().name, box.left * layout.dbu, box.bottom * layout.dbu)
            count += 1
            shapes.next()
        if count:
            found.append((f"{CHIP_LAYERS[info.layer]} ({info.layer}/{info.datatype})", count, first))
    total = sum(count for _, count, _ in found)
    print(f" read {arguments.gds}: top cell {arguments.top} and {cells - 1} cells below it")
    for name, count, (cell, x, y) in found:
        print(f" {name}: {count} shapes, the first in {cell} at {x:.3f}, {y:.3f} um")
    if total:
        print(f"FAIL chip-layers: {total} shapes on the chip's layers")
        return 1
    print(f"PASS chip-layers: no shape on TopVia2 or TopMetal2 in {cells} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
