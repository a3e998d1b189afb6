import argparse
import collections
import json
import re

from netlist import CheckError, fail, is_spare

GROUP_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)
CLOCK_ROWS = (
    ("trunk", "trunk above the gates"),
    ("first_gate", "first gate cells"),
    ("nested_gate", "gate cells below gates"),
    ("below", "nets and buffers below the gates"),
    ("free_clock_pin", "free-clock flops, clock pin"),
    ("free_internal", "free-clock flops, other internal"),
    ("gated_clock_pin", "gated flops, clock pin"),
    ("gated_internal", "gated flops, other internal"),
)
CELL_CLASSES = {"trunk": "trunk", "gate": "clock gate", "below": "below gates", "free_flop": "free-clock flop",
                "gated_flop": "gated flop", "data": "data"}


def read_classes(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the clock classes {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "class", "unit", "clock", "subtree"]:
        raise CheckError(f"{path} has no header of clock classes")
    classes = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        name, cell, klass, unit, clock, subtree = fields
        classes[name] = {"cell": cell, "class": klass, "unit": unit, "clock": clock,
                         "subtree": None if subtree == "-" else subtree}
    if not classes:
        raise CheckError(f"{path} places no cell")
    return classes


def read_instances(path):
    """Internal, switching and leakage power of each instance, in watts."""
    try:
        entries = json.load(open(path))
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the power of each cell {path}: {error}")
    power = {}
    for entry in entries:
        try:
            name = re.sub(r"\\(.)", r"\1", entry["name"])
            power[name] = (float(entry["internal"]), float(entry["switching"]), float(entry["leakage"]))
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"{path}: cannot read {entry}")
    if not power:
        raise CheckError(f"{path} lists no cell")
    return power


def read_groups(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read the power report {path}: {error}")
    groups = {match[0]: float(match[4]) for match in GROUP_LINE.findall(text)}
    for group in ("Sequential", "Combinational", "Clock", "Macro"):
        if group not in groups:
            raise CheckError(f"{path} has no {group} group")
    return groups


def breakdown(classes, power, clock_pins, groups, name):
    """Power of one run by class, by unit and by first gate, in watts."""
    by_class = collections.Counter()
    by_unit = collections.Counter()
    by_subtree = collections.Counter()
    cells = collections.Counter()
    macros = 0.0
    layout_only = 0

    for instance, (internal, switching, leakage) in power.items():
        entry = classes.get(instance)
        if entry is None:
            # Fill and antenna cells are in the layout but not in the netlist.
            # A diode's pin draws a few picowatts from its net, which go with
            # the data nets.
            if abs(internal) + abs(switching) > 1e-8:
                raise CheckError(f"{name} run: {instance} draws {1e6 * (internal + switching):.3f} uW "
                                 "but is not in the netlist")
            by_class["data"] += internal + switching
            by_class["leakage"] += leakage
            by_unit["top"] += internal + switching + leakage
            layout_only += 1
            continue
        klass = entry["class"]
        if klass == "macro":
            macros += internal + switching + leakage
            continue
        clock = entry["clock"]
        subtree = entry["subtree"]
        by_class["leakage"] += leakage
        by_unit[entry["unit"]] += internal + switching + leakage
        cells[entry["cell"], klass] += internal + switching + leakage

        if klass == "trunk":
            by_class[clock, "trunk"] += internal + switching
        elif klass == "below":
            by_class[clock, "below"] += internal + switching
        elif klass == "gate":
            # The gate's switching power is its output net, below the gate.
            by_class[clock, "first_gate" if subtree is None else "nested_gate"] += internal
            by_class[clock, "below"] += switching
        elif klass in ("free_flop", "gated_flop"):
            if instance not in clock_pins:
                raise CheckError(f"{name} run: no clock-pin power of {instance}")
            clock_pin = min(clock_pins[instance][0], internal)
            prefix = "free" if klass == "free_flop" else "gated"
            by_class[clock, prefix + "_clock_pin"] += clock_pin
            by_class[clock, prefix + "_internal"] += internal - clock_pin
            by_class["data"] += switching
        elif klass == "data":
            by_class["data"] += internal + switching
        else:
            raise CheckError(f"{name} run: {instance} has the unknown class {klass}")

        if klass != "data":
            owner = subtree or (instance if klass == "gate" else None)
            if owner is not None:
                by_subtree[classes[owner]["unit"], classes[owner]["clock"]] += internal + switching + leakage

    missing = [instance for instance in classes if instance not in power]
    if missing:
        raise CheckError(f"{name} run: {len(missing)} cells of the netlist have no power, first {missing[:3]}")
    # Spare flops count with the data logic, and their tied clock pins draw no
    # clock-pin power of their own.
    extra = [instance for instance in clock_pins if not is_spare(instance) and (instance not in classes
             or classes[instance]["class"] not in ("free_flop", "gated_flop", "macro"))]
    if extra:
        raise CheckError(f"{name} run: the clock-pin pass lists cells that are no flops, first {extra[:3]}")

    # The cells must add up to the report's groups, or a cell was lost.
    standard = sum(groups[group] for group in ("Sequential", "Combinational", "Clock"))
    total = sum(by_class.values())
    if abs(total - standard) > 1e-3 * standard + 1e-9:
        raise CheckError(f"{name} run: the cells add up to {1e3 * total:.4f} mW, the report to {1e3 * standard:.4f} mW")
    if abs(macros - groups["Macro"]) > 1e-3 * groups["Macro"] + 1e-9:
        raise CheckError(f"{name} run: the macros add up to {1e3 * macros:.4f} mW, the report to {1e3 * groups['Macro']:.4f} mW")
    return {"class": by_class, "unit": by_unit, "subtree": by_subtree, "cells": cells,
            "standard": standard, "macros": macros, "layout_only": layout_only}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--classes", required=True)
    parser.add_argument("--report-dir", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="tables as tab-separated text")
    arguments = parser.parse_args()

    try:
        classes = read_classes(arguments.classes)
        results = {}
        for run in arguments.runs:
            stem = f"{arguments.report_dir}/{run}"
            results[run] = breakdown(classes, read_instances(stem + ".instances.json"),
                                     read_instances(stem + ".clock_pins.json"), read_groups(stem + ".power"), run)
    except CheckError as error:
        fail(f"power-breakdown: {error}")

    runs = arguments.runs
    rows = []

    def table(title, keys, figure, label):
        print(f"  {title:<44}" + "".join(f"{run:>17}" for run in runs))
        for key in keys:
            values = [figure(results[run], key) for run in runs]
            if not any(values):
                continue
            shares = [100.0 * value / results[run]["standard"] for value, run in zip(values, runs)]
            print(f"    {label(key):<42}" + "".join(f"{1e3 * v:>9.3f} {s:>5.1f}%" for v, s in zip(values, shares)))
            rows.append([title, label(key)] + [f"{1e3 * v:.4f}" for v in values])

    # BY CLASS
    ports = sorted({key[0] for result in results.values() for key in result["class"] if isinstance(key, tuple)},
                   key=lambda port: -sum(result["class"][port, "free_clock_pin"] + result["class"][port, "gated_clock_pin"]
                                         for result in results.values()))
    keys = [(port, row) for port in ports for row, _ in CLOCK_ROWS] + ["data", "leakage"]
    text = dict(CLOCK_ROWS)
    table("power by class, mW and share of the run", keys, lambda result, key: result["class"][key],
          lambda key: f"{key[0]} {text[key[1]]}" if isinstance(key, tuple) else
          {"data": "data nets and combinational cells", "leakage": "leakage"}[key])

    # BY UNIT
    units = sorted({unit for result in results.values() for unit in result["unit"]},
                   key=lambda unit: (unit == "top", unit))
    table("power by unit, mW", units, lambda result, unit: result["unit"][unit],
          lambda unit: "top level" if unit == "top" else unit)

    # SUBTREES OF THE FIRST GATES
    subtrees = sorted({key for result in results.values() for key in result["subtree"]})
    table("first gates with everything below, by unit", subtrees, lambda result, key: result["subtree"][key],
          lambda key: f"{key[0]} on {key[1]}")

    # LARGEST CELL TYPES
    last = results[runs[-1]]
    largest = [key for key, _ in last["cells"].most_common(8)]
    table(f"largest cell types in the {runs[-1]} run", largest, lambda result, key: result["cells"][key],
          lambda key: f"{key[0]}, {CELL_CLASSES[key[1]]}")

    for run in runs:
        result = results[run]
        print(f"  {run}: standard cells {1e3 * result['standard']:.3f} mW, SRAM macros {1e3 * result['macros']:.3f} mW, "
              f"{result['layout_only']} fill and diode cells outside the netlist")
    with open(arguments.output, "w") as output:
        output.write("\t".join(["table", "row"] + [f"{run}_mw" for run in runs]) + "\n")
        for row in rows:
            output.write("\t".join(row) + "\n")
    print(f"PASS power-breakdown: {len(classes)} cells in {len(runs)} runs add up to the report's standard-cell power")


if __name__ == "__main__":
    main()
