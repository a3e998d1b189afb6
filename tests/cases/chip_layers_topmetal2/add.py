"""Bad input of the chip-layers check: the delivered GDS with one 10 x 10 um
TopMetal2 square (134/0) at the die's centre, as if the block drew a strap of
the chip's layer. Written to the build folder; the check must fail on it."""
import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
box = top.bbox()
centre = box.center()
half = round(5.0 / layout.dbu)
top.shapes(layout.layer(134, 0)).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
layout.write(target)
print(f"one TopMetal2 square added at the centre of {top_name}, written to {target}")
