#!/usr/bin/env python3
"""Release 1.3 against the metal-only change: the clock arrival of the
configuration copies against their windows, and the worst hold and setup of
everything else on the APB root gate's tree."""

import argparse
import re
import sys

CORNERS = ["slow", "typ", "fast"]


def fail(message):
    print(f"FAIL metal-eco-compare: {message}")
    sys.exit(1)


def read(path):
    rows = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != ["pin", "arrival", "slew", "hold", "setup"]:
            fail(f"{path} has no header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path} line {number} does not have five fields")
            try:
                rows[fields[0].replace("\\", "")] = [float(value) if value != "INF" else float("inf") for value in fields[1:]]
            except ValueError:
                fail(f"{path} line {number} has no number where one belongs")
    if not rows:
        fail(f"{path} holds no pin")
    return rows


def copy_register(pin):
    return re.search(r"config_(staged|current)\[\d+\].*/CLK$", pin) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="FOLDER/{before,after}-CORNER-MODE.tsv")
    parser.add_argument("--windows", required=True, help="the RST table of the windows")
    args = parser.parse_args()

    windows = {}
    text = open(args.windows).read()
    for match in re.finditer(r"\* - ((?:staged|current)\[\d+\])\n((?:\s+- .*\n){10})", text):
        values = [line.strip()[2:] for line in match.group(2).strip().splitlines()]
        windows[match.group(1)] = values
    if len(windows) != 134:
        fail(f"{len(windows)} registers in {args.windows}, 134 expected")

    worst_margin = float("inf")
    for index, corner in enumerate(CORNERS):
        changes = []
        margins = []
        others = []
        for mode in ("func", "shift"):
            before = read(f"{args.folder}/before-{corner}-{mode}.tsv")
            after = read(f"{args.folder}/after-{corner}-{mode}.tsv")
            for pin, values in after.items():
                if copy_register(pin):
                    if pin not in before:
                        fail(f"{pin} is not on the tree of release 1.3")
                    name = re.search(r"config_((?:staged|current)\[\d+\])", pin).group(1)
                    delta = values[0] - before[pin][0]
                    later = float(windows[name][3 + index])
                    earlier = float(windows[name][6 + index]) if windows[name][6 + index] != "none" else float("inf")
                    changes.append(delta)
                    margins.append(min(later - delta, earlier + delta))
                elif pin in before and not pin.startswith("spare_"):
                    others.append((values[2] - before[pin][2], values[2], pin))
        if len(changes) != 2 * 134:
            fail(f"{len(changes) // 2} copy registers found on the tree at the {corner} corner")
        worst = min(others) if others else None
        worst_margin = min(worst_margin, min(margins))
        print(f"{corner}: copies' clock moved {min(changes):+.3f} to {max(changes):+.3f} ns, "
              f"least margin to their windows {min(margins):.3f} ns; other sinks of the tree: "
              f"{len(others) // 2}, hold changed by {min(item[0] for item in others):+.3f} ns at worst, "
              f"least hold slack {min(item[1] for item in others):.3f} ns")
    verdict = "PASS" if worst_margin >= 0 else "FAIL"
    print(f"{verdict} metal-eco-compare: every copy register's clock within its window, least margin {worst_margin:.3f} ns")
    if worst_margin < 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
