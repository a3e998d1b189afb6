#!/usr/bin/env python3
import argparse
import collections
import re

FLOP = re.compile(r"sg13g2_s?dfrbp")
GATE = "sg13g2_slgcp_1"
MACRO = re.compile(r"RM_IHPSG13_")


def cell_areas(path):
    areas = {}
    cell = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
    return areas


def instances(path):
    text = open(path).read()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        yield master, name.lstrip("\\"), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    areas = cell_areas(args.lib)
    gated_nets = set()
    cells = list(instances(args.netlist))
    for master, name, pins in cells:
        if master == GATE:
            gated_nets.add(pins.get("GCLK"))

    units = collections.defaultdict(lambda: collections.Counter())
    for master, name, pins in cells:
        unit = name.split(".")[0] if "." in name else args.top
        row = units[unit]
        if MACRO.match(master):
            row["macros"] += 1
            continue
        row["cells"] += 1
        row["area"] += areas.get(master, 0.0)
        if FLOP.match(master):
            row["flops"] += 1
            if pins.get("CLK") in gated_nets:
                row["gated"] += 1
        if master == GATE:
            row["gates"] += 1

    total = collections.Counter()
    print(f"{'unit':<14}{'cells':>8}{'area um2':>12}{'flops':>8}{'gated':>8}{'gates':>7}{'macros':>7}")
    for unit in sorted(units):
        row = units[unit]
        total.update(row)
        print(f"{unit:<14}{row['cells']:>8}{row['area']:>12.0f}{row['flops']:>8}{row['gated']:>8}{row['gates']:>7}{row['macros']:>7}")
    print(f"{'total':<14}{total['cells']:>8}{total['area']:>12.0f}{total['flops']:>8}{total['gated']:>8}{total['gates']:>7}{total['macros']:>7}")
    share = 100.0 * total["gated"] / max(total["flops"], 1)
    print(f"flops behind a clock gate: {share:.1f}%")


if __name__ == "__main__":
    main()
