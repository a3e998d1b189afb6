#!/usr/bin/env python3
"""Write a speed grade's design description from design.json.

The grade's description is design.json with the core clock's period and the
flow's constraints of that grade, read from constraints/venc_grade_GRADE.sdc.
With --check, compare with the committed file instead and fail on any
difference, so that a stale description stops the build.
"""
import argparse
import json
import re
import sys


def period(grade):
    path = f"constraints/venc_grade_{grade}.sdc"
    found = re.findall(r"^set clk_period ([0-9.]+)\s*$", open(path).read(), re.M)
    if len(found) != 1:
        sys.exit(f"FAIL grade-design: {path} sets clk_period {len(found)} times")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    design = json.load(open("design.json"))
    ns = period(args.grade)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit("FAIL grade-design: design.json has no single clk entry")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = ns
    design["flow"]["sdc"] = [f"constraints/venc_grade_{args.grade}.sdc", "constraints/venc_func.sdc"]
    text = json.dumps(design, indent=2) + "\n"
    if args.check:
        try:
            committed = open(args.output).read()
        except OSError:
            committed = ""
        if committed != text:
            sys.exit(f"FAIL grade-design: {args.output} is not design.json at the grade's period {ns} ns, "
                     "make grade-designs renews it")
        print(f"PASS grade-design: {args.output} is design.json with clk at {ns} ns")
        return
    open(args.output, "w").write(text)
    print(f"grade-design: wrote {args.output} with clk at {ns} ns")


if __name__ == "__main__":
    main()
