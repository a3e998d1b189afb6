import argparse
import collections
import json
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
from netlist import CheckError, Design, fail, read_liberty  # noqa: E402
from clock_classes import Classifier  # noqa: E402

# A gate whose clock pin is on the trunk is a root gate, and any gate below it
# a leaf gate. Buffers below a root gate are split by whether they reach a
# leaf gate or only flops and macros.
BUFFER_CLASSES = ("trunk", "root_buffer", "root_leaf", "leaf_buffer")
ORDER = ("trunk", "root_gate", "root_buffer", "root_leaf", "leaf_gate", "leaf_buffer",
         "free_flop", "root_flop", "leaf_flop", "macro")


def read_def_locations(path):
    """Lower-left corner of every component, in um."""
    locations = {}
    scale = None
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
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
                if match:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    locations[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    if not locations or scale is None:
        raise CheckError(f"{path}: no placed component")
    return locations


def read_power(path):
    entries = json.load(open(path))
    power = {}
    for entry in entries:
        name = re.sub(r"\\(.)", r"\1", entry["name"])
        power[name] = (float(entry["internal"]), float(entry["switching"]), float(entry["leakage"]))
    return power


class Network:
    def __init__(self, design, classifier, port):
        self.design = design
        self.classifier = classifier
        self.port = port
        self.resolve = design.netlist.resolve
        self.klass = {}       # instance -> fine class
        self.gate = {}        # instance -> nearest gate above (or None)
        self.driver = {}      # clock sink instance -> driving instance (or the port)
        self.sinks = collections.defaultdict(list)   # driver -> clock sinks on its output net
        self.loads = collections.defaultdict(list)   # driver -> every clock-network load
        self.trace()

    def output_net(self, instance):
        cell = self.design.cell(instance)
        return self.resolve(instance.pins[next(iter(cell.outputs))])

    def trace(self):
        pending = [(self.resolve(self.port), None, None, None)]
        parents = {}
        buffers = []
        while pending:
            net, driver, root, leaf = pending.pop()
            for instance, pin in self.design.loads.get(net, []):
                cell = self.design.cell(instance)
                name = instance.name
                self.loads[driver].append(name)
                if cell.is_buffer or cell.is_inverter:
                    klass = "trunk" if root is None else ("leaf_buffer" if leaf else "root_buffer")
                    self.klass[name] = klass
                    self.gate[name] = leaf or root
                    parents[name] = driver
                    buffers.append(name)
                    pending.append((self.output_net(instance), name, root, leaf))
                elif cell.is_clock_gate and pin in cell.clock_pins:
                    self.klass[name] = "root_gate" if root is None else "leaf_gate"
                    self.gate[name] = leaf or root
                    self.driver[name] = driver
                    self.sinks[driver].append(name)
                    parents[name] = driver
                    gclk = self.resolve(instance.pins["GCLK"])
                    if root is None:
                        pending.append((gclk, name, name, None))
                    else:
                        pending.append((gclk, name, root, name))
                elif (cell.is_flop or self.classifier.is_macro(instance)) and pin in cell.clock_pins:
                    if self.classifier.is_macro(instance):
                        self.klass[name] = "macro"
                    else:
                        self.klass[name] = "free_flop" if root is None else ("leaf_flop" if leaf else "root_flop")
                    self.gate[name] = leaf or root
                    self.driver[name] = driver
                    self.sinks[driver].append(name)
        # A buffer below a root gate and above no leaf gate reaches a leaf
        # gate, or flops and macros only.
        reaches_gate = set()
        for name, klass in self.klass.items():
            if klass == "leaf_gate":
                parent = parents.get(name)
                while parent is not None and parent not in reaches_gate and self.klass.get(parent) == "root_buffer":
                    reaches_gate.add(parent)
                    parent = parents.get(parent)
        for name in buffers:
            if self.klass[name] == "root_buffer" and name not in reaches_gate:
                self.klass[name] = "root_leaf"


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def histogram(values, edges):
    counts = collections.Counter()
    for value in values:
        for low, high in edges:
            if low <= value <= high:
                counts[(low, high)] += 1
                break
    return [(f"{low}" if low == high else f"{low}-{high}", counts[(low, high)]) for low, high in edges]


def main():
    parser = argparse.ArgumentParser(description="Clock network of a routed layout by class, driver and place, with the power of each class")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--power-dir", help="folder with RUN.instances.json and RUN.clock_pins.json")
    parser.add_argument("--runs", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        design = Design(arguments.netlist, arguments.lib + arguments.macro_lib)
        macro_cells = set(read_liberty(arguments.macro_lib)) if arguments.macro_lib else set()
        classifier = Classifier(design, macro_cells)
        classifier.classify()
        if arguments.clock not in design.netlist.ports:
            raise CheckError(f"no port {arguments.clock}")
        network = Network(design, classifier, arguments.clock)
        locations = read_def_locations(arguments.def_path)
        missing = [name for name in network.klass if name not in locations]
        if missing:
            raise CheckError(f"{len(missing)} clock cells have no location in the DEF, first {missing[:3]}")
    except (CheckError, OSError) as error:
        fail(f"clock-network: {error}")

    instances = design.netlist.instances
    klass = network.klass
    count = collections.Counter(klass.values())
    print(f"clock network of {arguments.clock} in {arguments.netlist}")
    print("  class          cells")
    for name in ORDER:
        print(f"  {name:<14} {count[name]}")

    # Drivers of flops and macros, and of every clock sink
    flop_drivers = collections.defaultdict(list)
    for sink, driver in network.driver.items():
        if klass[sink] in ("free_flop", "root_flop", "leaf_flop", "macro"):
            flop_drivers[driver].append(sink)
    sizes = collections.Counter(instances[d].cell if d in instances else "port" for d in flop_drivers)
    print(f"  drivers of flops and macros: {len(flop_drivers)}")
    for cell, number in sorted(sizes.items(), key=lambda item: -item[1]):
        print(f"    {cell:<18} {number}")
    by_class = collections.Counter(klass.get(d, "port") for d in flop_drivers)
    print("    by class: " + ", ".join(f"{k} {v}" for k, v in sorted(by_class.items())))

    sinks_per_driver = [len(network.sinks[d]) for d in network.sinks if d is not None]
    print("  clock sinks per driver (every driver on the network): "
          + ", ".join(f"{label}: {number}" for label, number in
                      histogram(sinks_per_driver, [(0, 0), (1, 1), (2, 2), (3, 3), (4, 4), (5, 5), (6, 6), (7, 7),
                                                   (8, 8), (9, 16), (17, 10000)])))
    leaf_sinks = [len(flop_drivers[d]) for d in flop_drivers]
    print("  flops and macros per driver of flops: "
          + ", ".join(f"{label}: {number}" for label, number in
                      histogram(leaf_sinks, [(1, 1), (2, 2), (3, 3), (4, 4), (5, 5), (6, 6), (7, 7), (8, 8),
                                             (9, 16), (17, 10000)])))
    loads_per_buffer = [len(network.loads[b]) for b, k in klass.items() if k in BUFFER_CLASSES]
    print("  loads per buffer: " + ", ".join(f"{label}: {number}" for label, number in
                                            histogram(loads_per_buffer, [(0, 0), (1, 1), (2, 2), (3, 4), (5, 8),
                                                                         (9, 10000)])))

    # Leaf gates: flops behind each, enables, distances
    leaf_gates = [name for name, k in klass.items() if k == "leaf_gate"]
    flops_of = collections.defaultdict(list)
    for name, k in klass.items():
        if k == "leaf_flop":
            flops_of[network.gate[name]].append(name)
    per_gate = [len(flops_of[g]) for g in leaf_gates]
    print(f"  leaf gates: {len(leaf_gates)}, flops behind them {sum(per_gate)}, "
          f"mean {statistics.mean(per_gate) if per_gate else 0:.2f} a gate")
    print("  flops per leaf gate: " + ", ".join(f"{label}: {number}" for label, number in
                                               histogram(per_gate, [(0, 0), (1, 1), (2, 2), (3, 4), (5, 8), (9, 16),
                                                                    (17, 32), (33, 10000)])))
    direct = sum(1 for g in leaf_gates if all(network.driver[f] == g for f in flops_of[g]))
    print(f"  leaf gates that drive all their flops with no buffer: {direct}")
    # An enable is named by the net ahead of any buffers that repair put on it.
    def enable_source(net):
        for _ in range(100):
            drivers = design.drivers.get(net, [])
            if len(drivers) != 1 or not design.cell(drivers[0][0]).is_buffer:
                return net
            net = design.netlist.resolve(drivers[0][0].pins["A"])
        return net
    enables = collections.defaultdict(list)
    for gate in leaf_gates:
        enables[enable_source(design.netlist.resolve(instances[gate].pins["GATE"]))].append(gate)
    shared = {net: gates for net, gates in enables.items() if len(gates) > 1}
    print(f"  leaf gate enables (ahead of buffers): {len(enables)}, shared by more than one gate: {len(shared)} "
          f"({sum(len(g) for g in shared.values())} gates)")
    for net, gates in sorted(shared.items(), key=lambda item: -len(item[1]))[:10]:
        flops = sum(len(flops_of[g]) for g in gates)
        print(f"    {net}: {len(gates)} gates, {flops} flops")
    root_of_leaf = collections.Counter(network.gate[g] for g in leaf_gates)

    gate_flop = []
    spread = []
    for gate in leaf_gates:
        for flop in flops_of[gate]:
            gate_flop.append((distance(locations[gate], locations[flop]), gate, flop))
        if flops_of[gate]:
            xs = [locations[f][0] for f in flops_of[gate]]
            ys = [locations[f][1] for f in flops_of[gate]]
            spread.append((max(xs) - min(xs) + max(ys) - min(ys), gate))
    if gate_flop:
        values = sorted(d for d, _, _ in gate_flop)
        worst = max(gate_flop)
        print(f"  leaf gate to flop distance (um, Manhattan): median {statistics.median(values):.1f}, "
              f"90th percentile {values[int(0.9 * (len(values) - 1))]:.1f}, worst {worst[0]:.1f} "
              f"({worst[1]} to {worst[2]})")
        values = sorted(s for s, _ in spread)
        print(f"  spread of each leaf gate's flops (half perimeter, um): median {statistics.median(values):.1f}, "
              f"90th percentile {values[int(0.9 * (len(values) - 1))]:.1f}, worst {max(spread)[0]:.1f} "
              f"({max(spread)[1]})")
    root_flops = collections.defaultdict(list)
    for name, k in klass.items():
        if k == "root_flop":
            root_flops[network.gate[name]].append(name)
    print("  per root gate: leaf gates, flops with no leaf gate, buffers")
    buffers_of = collections.Counter(network.gate[b] if klass[b] != "leaf_buffer" else None
                                     for b, k in klass.items() if k in ("root_buffer", "root_leaf"))
    leaf_buffers_of = collections.Counter()
    for b, k in klass.items():
        if k == "leaf_buffer":
            leaf_buffers_of[network.gate.get(network.gate[b])] += 1
    for root in sorted(n for n, k in klass.items() if k == "root_gate"):
        print(f"    {root:<32} {root_of_leaf[root]:>5} {len(root_flops[root]):>5} "
              f"{buffers_of[root]:>5} above leaf gates, {leaf_buffers_of[root]:>5} below")

    # Power of each class
    rows = []
    if arguments.power_dir:
        for run in arguments.runs:
            try:
                power = read_power(os.path.join(arguments.power_dir, f"{run}.instances.json"))
                pins = read_power(os.path.join(arguments.power_dir, f"{run}.clock_pins.json"))
            except (OSError, ValueError, KeyError) as error:
                fail(f"clock-network: cannot read the power of the {run} run: {error}")
            total = collections.Counter()
            for name, k in klass.items():
                if name not in power:
                    fail(f"clock-network: {name} has no power in the {run} run")
                internal, switching, leakage = power[name]
                if k in ("free_flop", "root_flop", "leaf_flop"):
                    pin_internal = pins[name][0]
                    total[k + " clock pin"] += pin_internal
                    total[k + " other"] += internal + switching + leakage - pin_internal
                elif k == "macro":
                    continue
                else:
                    total[k + " internal"] += internal + leakage
                    total[k + " net"] += switching
            all_cells = sum(sum(v) for n, v in power.items() if n in instances and n not in
                            {m for m, k in klass.items() if k == "macro"})
            rows.append((run, total, all_cells))
        keys = []
        for name in ORDER:
            if name == "macro":
                continue
            if name.endswith("flop"):
                keys += [name + " clock pin", name + " other"]
            else:
                keys += [name + " internal", name + " net"]
        print("  power (mW)                 " + "".join(f"{run:>10}" for run, _, _ in rows))
        for key in keys:
            print(f"  {key:<26} " + "".join(f"{1e3 * total[key]:>10.3f}" for _, total, _ in rows))
        print(f"  {'clock network, no flops':<26} " + "".join(
            f"{1e3 * sum(v for k, v in total.items() if 'flop' not in k):>10.3f}" for _, total, _ in rows))
        print(f"  {'flops, clock pins':<26} " + "".join(
            f"{1e3 * sum(v for k, v in total.items() if k.endswith('clock pin')):>10.3f}" for _, total, _ in rows))
        print(f"  {'standard cells':<26} " + "".join(f"{1e3 * cells:>10.3f}" for _, _, cells in rows))

    with open(arguments.output, "w") as output:
        output.write("# generated by scripts/clock_network.py\n")
        output.write("instance\tcell\tclass\tgate\tdriver\tx\ty\tsinks\n")
        for name in sorted(klass):
            x, y = locations[name]
            driver = network.driver.get(name, "")
            output.write(f"{name}\t{instances[name].cell}\t{klass[name]}\t{network.gate.get(name) or '-'}\t"
                         f"{driver or '-'}\t{x:.2f}\t{y:.2f}\t{len(network.sinks.get(name, []))}\n")


if __name__ == "__main__":
    main()
