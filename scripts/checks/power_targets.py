import argparse
import re

from netlist import fail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True)
    parser.add_argument("--target", action="append", required=True, help="RUN=MAXIMUM_MW, RUN as the figures name it with _ for a space")
    arguments = parser.parse_args()

    try:
        text = open(arguments.figures).read()
    except OSError as error:
        fail(f"power-targets: {error}")
    figures = {}
    for line in text.splitlines():
        match = re.match(r"^(idle|720p30|full load)\s+\S+ to \S+ \(\S+\)\s+([0-9.]+) mW", line)
        if match:
            figures[match.group(1)] = float(match.group(2))

    missed = []
    for target in arguments.target:
        run, limit = target.rsplit("=", 1)
        run = run.replace("_", " ")
        if run not in figures:
            fail(f"power-targets: {arguments.figures} has no standard-cell figure for {run}")
        met = figures[run] <= float(limit)
        print(f"  {run}: {figures[run]:.3f} mW, target at most {float(limit):.3f} mW, {'met' if met else 'missed'}")
        if not met:
            missed.append(run)
    if missed:
        print(f"FAIL power-targets: {', '.join(missed)} above the target")
        raise SystemExit(1)
    print(f"PASS power-targets: {len(arguments.target)} standard-cell figures within their targets")


if __name__ == "__main__":
    main()
