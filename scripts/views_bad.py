import argparse
import re
import sys

import klayout.db as db


def group_span(text, name):
    match = re.search(r'\bpin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text)
    if not match:
        sys.exit(f"views_bad: no pin {name}")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return match.start(), index + 1
    sys.exit(f"views_bad: pin {name} is not closed")


# LEF PIN MOVED ALONG ITS EDGE
def move_pin(text, name, distance):
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    start = text.find(f"PIN {name}\n")
    end = text.find(f"END {name}\n", start)
    if not size or start < 0 or end < 0:
        sys.exit(f"views_bad: no pin {name} in the LEF")
    height = float(size.group(2))

    def shifted(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(1, 2, 3, 4))
        if y1 <= 0 or y2 >= height:
            x1, x2 = x1 + distance, x2 + distance
        else:
            y1, y2 = y1 + distance, y2 + distance
        return f"RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"

    body = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shifted, text[start:end])
    return text[:start] + body + text[end:]


# PIN PLAN ENTRY MOVED ALONG ITS EDGE
def move_plan_pin(text, name, distance):
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        fields = line.rstrip("\n").split(",")
        if fields[0] == name and len(fields) == 6:
            along = 4 if fields[2] in ("north", "south") else 5
            fields[along] = f"{float(fields[along]) + distance:.3f}"
            lines[index] = ",".join(fields) + "\n"
            return "".join(lines)
    sys.exit(f"views_bad: no pin {name} in the pin plan")


# LIBERTY PORT REMOVED
def drop_port(text, name):
    start, end = group_span(text, name)
    return text[:start] + text[end:]


# LIBERTY ARC DELAYED
def shift_arc(text, name, delay):
    start, end = group_span(text, name)

    def later(match):
        values = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + delay:.5f}", match.group(2))
        return match.group(1) + values

    body = re.sub(r"(cell_(?:rise|fall)\s*\(\w+\)\s*\{\s*values\s*\()([^;]*)", later, text[start:end])
    if body == text[start:end]:
        sys.exit(f"views_bad: pin {name} has no delay table")
    return text[:start] + body + text[end:]


# LIBERTY PORT CAPACITANCE
def set_capacitance(text, name, capacitance):
    start, end = group_span(text, name)
    body = re.sub(r"^(\s*(?:rise_|fall_)?capacitance\s*:\s*)[-\d.eE]+", lambda match: f"{match.group(1)}{capacitance}",
                  text[start:end], flags=re.M)
    if body == text[start:end]:
        sys.exit(f"views_bad: pin {name} gives no capacitance")
    return text[:start] + body + text[end:]


# LVS NETLIST INSTANCE
def instance_lines(text, cell):
    lines = text.splitlines(keepends=True)
    start = None
    for index, line in enumerate(lines + [""]):
        if start is not None and not line.startswith("+"):
            if "".join(lines[start:index]).split()[-1] == cell:
                return lines, start, index
            start = None
        if line.startswith("X"):
            start = index
    sys.exit(f"views_bad: no instance of {cell} in the netlist")


def drop_instance(text, cell):
    lines, start, end = instance_lines(text, cell)
    return "".join(lines[:start] + lines[end:])


def move_net(text, cell, net, other):
    lines, start, end = instance_lines(text, cell)
    body = re.sub(r"(?<=\s)" + re.escape(net) + r"(?=\s)", other, "".join(lines[start:end]))
    if body == "".join(lines[start:end]):
        sys.exit(f"views_bad: the first {cell} has no pin on {net}")
    return "".join(lines[:start]) + body + "".join(lines[end:])


# FILL SQUARE BESIDE A PIN
# The square stands gap um from the pin along the edge and from the die edge,
# so it overlaps the clearance beside the pin without touching the pin itself.
def add_fill(source, target, lef, name, gap, numbers, datatype):
    with open(lef) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    pin = re.search(r"^\s*PIN " + re.escape(name) + r"\n.*?PORT\s+LAYER\s+(\S+)\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                    text, re.M | re.S)
    if not macro or not size or not pin:
        sys.exit(f"views_bad: no pin {name} in the LEF")
    width, height = float(size.group(1)), float(size.group(2))
    layer = pin.group(1)
    if layer not in numbers:
        sys.exit(f"views_bad: no GDS layer number for {layer}")
    x1, y1, x2, y2 = (float(value) for value in pin.group(2, 3, 4, 5))

    if y1 <= 0 or y2 >= height:
        left = x2 + gap
        bottom = gap if y1 <= 0 else height - gap - 1.0
    else:
        bottom = y2 + gap
        left = gap if x1 <= 0 else width - gap - 1.0

    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(macro.group(1))
    if cell is None:
        sys.exit(f"views_bad: the GDS has no cell {macro.group(1)}")
    index = layout.layer(numbers[layer], datatype)
    cell.shapes(index).insert(db.DBox(left, bottom, left + 1.0, bottom + 1.0))
    layout.write(target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=["move-pin", "move-plan-pin", "drop-port", "shift-arc", "drop-instance",
                                           "move-net", "add-fill", "set-capacitance"])
    parser.add_argument("--pin")
    parser.add_argument("--by", type=float, default=0.0, help="um for a pin or a fill square, ns for an arc, pF for a capacitance")
    parser.add_argument("--lef", help="the pin's shape for a fill square")
    parser.add_argument("--gds-layers", nargs="+", default=[], help="LAYER=NUMBER")
    parser.add_argument("--fill-datatype", type=int)
    parser.add_argument("--cell", help="the first instance of this cell in the LVS netlist")
    parser.add_argument("--net", nargs=2, metavar=("FROM", "TO"))
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    lvs = arguments.change in ("drop-instance", "move-net")
    if (arguments.cell if lvs else arguments.pin) is None:
        parser.error(f"{arguments.change} takes --{'cell' if lvs else 'pin'}")
    if arguments.change == "move-net" and arguments.net is None:
        parser.error("move-net takes --net FROM TO")

    if arguments.change == "add-fill":
        if arguments.lef is None or arguments.fill_datatype is None or not arguments.gds_layers:
            parser.error("add-fill takes --lef, --gds-layers and --fill-datatype")
        numbers = {name: int(number) for name, number in (item.split("=") for item in arguments.gds_layers)}
        add_fill(arguments.source, arguments.target, arguments.lef, arguments.pin, arguments.by, numbers,
                 arguments.fill_datatype)
        return

    with open(arguments.source) as handle:
        text = handle.read()
    if arguments.change == "drop-instance":
        text = drop_instance(text, arguments.cell)
    elif arguments.change == "move-net":
        text = move_net(text, arguments.cell, *arguments.net)
    elif arguments.change == "move-pin":
        text = move_pin(text, arguments.pin, arguments.by)
    elif arguments.change == "move-plan-pin":
        text = move_plan_pin(text, arguments.pin, arguments.by)
    elif arguments.change == "drop-port":
        text = drop_port(text, arguments.pin)
    elif arguments.change == "set-capacitance":
        text = set_capacitance(text, arguments.pin, arguments.by)
    else:
        text = shift_arc(text, arguments.pin, arguments.by)
    with open(arguments.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
