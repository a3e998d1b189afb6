import argparse
import datetime
import os
import re

import saif
from netlist import LIBERTY_TOKEN, CheckError, fail
from power_breakdown import read_classes, read_groups

RUN_NAMES = {"idle": "idle", "paced": "720p30", "workload": "full load"}
WINDOW_LINE = re.compile(r"^(\w+): window (\w+) ([\d.]+) ns to (\w+) ([\d.]+) ns")


# LIBERTY GROUPS
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty_groups(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tokens = LIBERTY_TOKEN.findall(re.sub(r"/\*.*?\*/", " ", text, flags=re.S))
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [t.strip('"') for t in tokens[index + 2:close] if t not in (",", "\\\n")]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes[token] = arguments
                index = close + 1
        elif index + 2 < len(tokens) and tokens[index + 1] == ":":
            stack[-1].attributes[token] = tokens[index + 2].strip('"')
            index += 3
        else:
            index += 1
    libraries = root.find("library")
    if len(libraries) != 1 or len(stack) != 1:
        raise CheckError(f"{path}: no single library group")
    return libraries[0]


def corner_of(library, path):
    try:
        return (library.arguments[0], float(library.attributes["nom_voltage"]),
                float(library.attributes["nom_temperature"]))
    except (KeyError, IndexError, ValueError):
        raise CheckError(f"{path}: no nominal voltage or temperature")


# SRAM ENERGY PER ACCESS
# The kit's SRAM models give the energy of a clock edge for each state of
# MEN, WEN and REN, as one scalar each. The timing tool weights these states
# with the pins' probabilities as if they were independent, but the wrappers
# gate each macro clock with MEN, so nearly every edge is an access. The
# estimate here counts the edges and splits them by the time that MEN, REN
# and WEN are high.
def scalar(group, kind, path):
    tables = group.find(kind)
    if not tables:
        return 0.0
    values = tables[0].attributes.get("values")
    if tables[0].arguments != ["scalar"] or not values or len(values) != 1:
        raise CheckError(f"{path}: {kind} is a table, not one scalar, which this estimate cannot use")
    return float(values[0])


def conjunction(text, path):
    """The pin states of a condition such as '!A_MEN & A_WEN & !A_REN'."""
    states = {}
    for term in text.replace("(", " ").replace(")", " ").split("&"):
        term = term.strip()
        if not re.fullmatch(r"!?[A-Z_]+", term):
            raise CheckError(f"{path}: cannot read the clock condition '{text}'")
        states[term.lstrip("!")] = not term.startswith("!")
    return states


class MacroModel:
    def __init__(self, path):
        library = read_liberty_groups(path)
        self.path = path
        self.corner = corner_of(library, path)
        if library.attributes.get("capacitive_load_unit") != ["1", "pf"] or \
                library.attributes.get("voltage_unit") != "1V" or library.attributes.get("leakage_power_unit") != "1nW":
            raise CheckError(f"{path}: units other than 1 pF, 1 V and 1 nW")
        cells = library.find("cell")
        if len(cells) != 1:
            raise CheckError(f"{path}: {len(cells)} cells, one expected")
        cell = cells[0]
        self.name = cell.arguments[0]
        self.leakage_w = float(cell.attributes.get("cell_leakage_power", 0)) * 1e-9
        self.clock_states = {}     # clock pin -> list of (pin states, pJ per cycle)
        self.pin_energy = {}       # pin base name -> pJ per toggle, the largest of its states
        self.groups = 0

        pins = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
        for pin in pins:
            base = pin.arguments[0].split("[")[0]
            groups = pin.find("internal_power")
            self.groups += len(groups)
            if pin.attributes.get("clock") == "true":
                if not base.endswith("CLK"):
                    raise CheckError(f"{path}: clock pin {base} has no port prefix")
                self.clock_states[base] = [(conjunction(group.attributes.get("when", ""), path),
                                            scalar(group, "rise_power", path) + scalar(group, "fall_power", path))
                                           for group in groups]
            elif groups:
                self.pin_energy[base] = max((scalar(group, "rise_power", path) + scalar(group, "fall_power", path)) / 2
                                            for group in groups)
        if not self.groups or not self.clock_states:
            raise CheckError(f"{path}: no internal power of a clock pin, so the SRAM figure would be leakage alone")

    def cycle_energy(self, clock, states):
        for condition, energy in self.clock_states[clock]:
            if all(states.get(pin, False) == value for pin, value in condition.items()):
                return energy
        raise CheckError(f"{self.path}: no internal power of {clock} for {states}")


def edge_counts(edges, enabled, writes, reads):
    """Edges in each state of (MEN, WEN, REN), with REN and WEN high only in enabled cycles."""
    enabled = min(edges, enabled)
    reads = min(enabled, reads)
    writes = min(enabled, writes)
    both = max(0.0, reads + writes - enabled)
    return {(True, True, True): both, (True, False, True): reads - both, (True, True, False): writes - both,
            (True, False, False): enabled - reads - writes + both, (False, False, False): edges - enabled}


def sram_power(models, macros, nets, duration, cycles):
    """Per-access estimate of every macro instance, in watts."""
    total = 0.0
    for instance, cell in macros.items():
        model = models.get(cell)
        if model is None:
            raise CheckError(f"{instance} is a {cell}, which no SRAM library describes")
        pins = {key[len(instance) + 1:]: values for key, values in nets.items() if key.startswith(instance + ".")}
        energy_pj = 0.0
        for clock in model.clock_states:
            prefix = clock[:-len("CLK")]
            names = [clock] + [prefix + name for name in ("MEN", "WEN", "REN")]
            missing = [name for name in names if name not in pins]
            if missing:
                raise CheckError(f"no activity of {instance}.{missing[0]}")
            high = [pins[name][1] / duration * cycles for name in names[1:]]
            for (enable, write, read), count in edge_counts(pins[clock][3] / 2, *high).items():
                if count > 0:
                    states = {prefix + "MEN": enable, prefix + "WEN": write, prefix + "REN": read}
                    energy_pj += count * model.cycle_energy(clock, states)
        for name, values in pins.items():
            energy_pj += values[3] * model.pin_energy.get(name.split("[")[0], 0.0)
        total += energy_pj / duration + model.leakage_w
    return total


def read_window(path, run):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read the window of the {run} run {path}: {error}")
    match = WINDOW_LINE.match(text)
    if not match or match.group(1) != run:
        raise CheckError(f"{path}: cannot read '{text.strip()}'")
    return float(match.group(3)), float(match.group(5))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--classes", required=True)
    parser.add_argument("--report-dir", required=True)
    parser.add_argument("--activity-dir", required=True)
    parser.add_argument("--snapshot", required=True, help="routed database the power was taken on")
    parser.add_argument("--lib", required=True, help="standard-cell library of the power figures")
    parser.add_argument("--macro-lib", action="append", required=True)
    parser.add_argument("--clock", required=True, help="clock port, whose toggles count the cycles")
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        if not os.path.exists(arguments.snapshot):
            raise CheckError(f"the routed snapshot {arguments.snapshot} is missing")
        snapshot = datetime.datetime.fromtimestamp(os.path.getmtime(arguments.snapshot), datetime.timezone.utc)
        library, volts, degrees = corner_of(read_liberty_groups(arguments.lib), arguments.lib)
        models = {}
        for path in arguments.macro_lib:
            model = MacroModel(path)
            if model.corner[1:] != (volts, degrees):
                raise CheckError(f"{path} is at {model.corner[1]} V {model.corner[2]} C, the cells at {volts} V {degrees} C")
            models[model.name] = model
        classes = read_classes(arguments.classes)
        macros = {name: entry["cell"] for name, entry in classes.items() if entry["class"] == "macro"}
        if not macros:
            raise CheckError(f"{arguments.classes} places no SRAM")

        rows = []
        for run in arguments.runs:
            start_ns, end_ns = read_window(f"{arguments.activity_dir}/{run}.window", run)
            groups = read_groups(f"{arguments.report_dir}/{run}.power")
            duration, nets = saif.read(f"{arguments.report_dir}/{run}.saif")
            if abs(duration - (end_ns - start_ns) * 1000) > 1000:
                raise CheckError(f"the {run} run's activity covers {duration} ps, its window {end_ns - start_ns} ns")
            scope = [key for key in nets if key.endswith("." + arguments.clock) and key.count(".") == 2]
            if len(scope) != 1:
                raise CheckError(f"no single activity of the clock port {arguments.clock} in the {run} run")
            prefix = scope[0][:-len(arguments.clock)]
            nets = {key[len(prefix):]: values for key, values in nets.items() if key.startswith(prefix)}
            cycles = nets[arguments.clock][3] / 2
            if cycles < 1:
                raise CheckError(f"the clock does not run in the {run} run")
            standard = sum(groups[group] for group in ("Sequential", "Combinational", "Clock"))
            rows.append((run, start_ns, end_ns, standard, sram_power(models, macros, nets, duration, cycles),
                         groups["Macro"]))
    except CheckError as error:
        fail(f"power-figures: {error}")

    lines = [
        f"corner: {library} ({volts:.2f} V, {degrees:.0f} C), parasitics extracted from the routed layout",
        f"snapshot: routed results of {snapshot:%Y-%m-%d %H:%M:%S} UTC",
        "activity: the testbench on the routed netlist, over each run's window",
        "",
        f"{'run':<10} {'window (us)':<28} {'standard cells':>15} {'SRAMs, estimate':>16} {'SRAMs, timing tool':>19}",
    ]
    for run, start_ns, end_ns, standard, sram, sram_tool in rows:
        window = f"{start_ns / 1e3:.1f} to {end_ns / 1e3:.1f} ({(end_ns - start_ns) / 1e3:.1f})"
        lines.append(f"{RUN_NAMES.get(run, run):<10} {window:<28} {1e3 * standard:>12.3f} mW {1e3 * sram:>13.3f} mW "
                     f"{1e3 * sram_tool:>16.3f} mW")
    lines += [
        "",
        "SRAM figures are estimates. The SRAM Liberty gives one scalar energy per clock edge for each state of",
        "MEN, WEN and REN, with no dependence on slew or load, and the layout holds the SRAMs as abstracts.",
        "The estimate counts each macro clock edge as one access, since the wrappers gate that clock with MEN.",
        "The timing tool's figure weights the states as if the pins were independent and is shown for comparison.",
    ]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"  {line}" if line else "")
    print(f"PASS power-figures: {len(rows)} runs, standard cells and SRAMs")


if __name__ == "__main__":
    main()
