import argparse
import re
import sys

KEEP = ["logic", "ports", "pins", "outline", "clock_tree", "placement"]
KNOWN = re.compile(r"^(start|before, \w+|near its limit|moved|added|resized|left|placed|rerouted|cells moved"
                   r"|after, \w+|hold|reset bound|clock wire over)\b")


# Cells of the start layout that the ECO moved are exceptions, and so are the
# cells it resized and legalization then moved. A cell resized in place is no
# change to the frozen placement, and sign-off fails an exception that matches
# no change. The cells the ECO added are new. A line of an unknown kind, a
# missing closing count or a count that disagrees with the lines stops the
# script.
def read_report(path):
    moved, added, resized = [], [], []
    placed = {}
    summary = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if not KNOWN.match(line):
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            if line.startswith("moved "):
                moved.append(line.split()[1])
            elif line.startswith("added "):
                added.append(line.split()[1])
            elif line.startswith("resized "):
                resized.append(line.split()[1])
            elif line.startswith("placed "):
                match = re.match(r"placed (\S+) \(\S+\) at (-?[\d.]+) (-?[\d.]+)$", line)
                if not match:
                    raise ValueError(f"{path}:{number}: cannot read the place '{line}'")
                placed[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith("cells moved "):
                match = re.match(r"cells moved (\d+) .*added (\d+), resized (\d+), nets rerouted (\d+)", line)
                if not match:
                    raise ValueError(f"{path}:{number}: cannot read the count '{line}'")
                summary = tuple(int(value) for value in match.groups())
    if summary is None:
        raise ValueError(f"{path}: no closing count, the ECO did not finish")
    resized_start = [name for name in resized if name not in added]
    if summary[1] != len(added) or summary[2] != len(set(resized_start)):
        raise ValueError(f"{path}: the count says {summary[1]} added and {summary[2]} resized, the lines "
                         f"{len(added)} and {len(set(resized_start))}")
    return moved, added, resized_start, placed


# Lower-left corner of each named component of a DEF, in um
def read_locations(path, names):
    wanted = {unescape(name) for name in names}
    locations = {}
    scale = None
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as stream:
        for line in stream:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match and unescape(match.group(1)) in wanted:
                    locations[unescape(match.group(1))] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    missing = wanted - set(locations)
    if missing:
        raise ValueError(f"{path}: no placed component {sorted(missing)[0]}")
    return locations


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser(description="The sign-off configuration's [frozen] table from the ECO's report")
    parser.add_argument("--report", required=True, help="the ECO's report")
    parser.add_argument("--start", required=True, help="the routed DEF that the ECO started from")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        moved, added, resized, placed = read_report(arguments.report)
        start = read_locations(arguments.start, resized)
    except (OSError, ValueError) as error:
        print(f"FAIL eco-frozen: {error}")
        return 1
    unplaced = [name for name in resized if unescape(name) not in {unescape(key) for key in placed}]
    if unplaced:
        print(f"FAIL eco-frozen: {arguments.report} gives no place for the resized cell {unplaced[0]}")
        return 1
    placed = {unescape(name): place for name, place in placed.items()}
    shifted = [name for name in resized
               if max(abs(a - b) for a, b in zip(placed[unescape(name)], start[unescape(name)])) > 0.0005]
    names = []
    for name in moved + shifted:
        name = unescape(name)
        if name not in names:
            names.append(name)
    quoted = ",\n".join(f'  "{name}"' for name in names)
    added_text = ", ".join(unescape(name) for name in added) or "none"
    text = f"""# Generated by scripts/eco_frozen.py from the ECO's report; do not edit.
# make eco checks that this file equals the one it writes from the report of
# the run, and make eco-frozen renews it.
[frozen]
start = "{arguments.start}"
keep = [{", ".join(f'"{kind}"' for kind in KEEP)}]
"""
    if names:
        text += f"""except = [
{quoted},
]
reason = "the ECO on the routed layout moves {len(moved)} port buffers beside their pins and resizes {len(resized)} {"cell" if len(resized) == 1 else "cells"} near a limit, of which legalization moved {len(shifted)}, which its report lists; the cells it adds ({added_text}) are new, and antenna diodes that move with a buffer are physical cells that the placement check does not count"
"""
    else:
        text += f"""# The ECO moved no cell of the start layout and resized none in place; the
# cells it adds ({added_text}) are new.
"""
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"eco-frozen: {len(names)} exceptions ({len(moved)} moved, {len(resized)} resized of which "
          f"{len(shifted)} moved), "
          f"{len(added)} added cells not listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
