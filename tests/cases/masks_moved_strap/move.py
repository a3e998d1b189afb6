#!/usr/bin/env python3
"""A copy of a DEF whose first TopMetal1 stripe of the special nets lies one
track to the west, for the failing case of the mask comparison."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
start = text.index("\nSPECIALNETS")
match = re.compile(r"(TopMetal1 \d+ \+ SHAPE STRIPE \( )(\d+)( \d+ \) \( )(\d+)( \d+ \))").search(text, start)
if not match:
    sys.exit(f"no TopMetal1 wire in the special nets of {source}")
moved = (match.group(1) + str(int(match.group(2)) - 2280) + match.group(3) +
         str(int(match.group(4)) - 2280) + match.group(5))
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"moved {match.group(0)} to {moved}")
