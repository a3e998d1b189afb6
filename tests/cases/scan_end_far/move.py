import re
import sys

# A copy of the delivered DEF with the pin of scan_out[0] moved to the west
# end of the south edge, far from its chain's end.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(-\s+scan_out\[0\]\s+\+\s+NET\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))", re.S)
moved, count = pattern.subn(lambda match: match.group(1) + "20000" + match.group(3), text, count=1)
if count != 1:
    sys.exit(f"scan_end_far: no placed pin scan_out[0] in {source}")
open(target, "w").write(moved)
