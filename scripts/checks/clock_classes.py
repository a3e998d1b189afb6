import argparse
import collections

from netlist import CheckError, Design, fail, is_spare, read_liberty


class Classifier:
    def __init__(self, design, macro_cells):
        self.design = design
        self.macro_cells = macro_cells
        self.resolve = design.netlist.resolve
        self.klass = {}            # instance name -> class
        self.clock = {}            # instance name -> clock port
        self.subtree = {}          # instance name -> first gate above it
        self.net_state = {}        # clock net -> (port, first gate or None)

    def is_macro(self, instance):
        return instance.cell in self.macro_cells

    def output_net(self, instance):
        cell = self.design.cell(instance)
        return self.resolve(instance.pins[next(iter(cell.outputs))])

    # CLOCK PORTS
    # Every clock pin is walked back to an input port through buffers,
    # inverters and the clock pins of gates. Anything else on the way is a
    # cell that this check cannot place.
    def clock_ports(self):
        ports = set()
        for instance in self.design.netlist.instances.values():
            cell = self.design.cell(instance)
            if not (cell.is_flop or cell.is_clock_gate or self.is_macro(instance)) or is_spare(instance):
                continue
            for pin in sorted(cell.clock_pins):
                if pin in instance.pins:
                    ports.add(self.walk_back(instance, pin))
        if not ports:
            raise CheckError("no clock pin reaches an input port")
        return sorted(ports)

    def walk_back(self, sink, pin):
        net = self.resolve(sink.pins[pin])
        for _ in range(1000):
            inputs = [port for port in self.design.port_of.get(net, []) if self.design.netlist.ports[port] == "input"]
            if inputs:
                return inputs[0]
            drivers = self.design.drivers.get(net, [])
            if len(drivers) != 1:
                raise CheckError(f"clock pin {sink.name}/{pin} is on net {net} with {len(drivers)} drivers")
            driver, _ = drivers[0]
            cell = self.design.cell(driver)
            if cell.is_buffer or cell.is_inverter:
                net = self.resolve(driver.pins["A"])
            elif cell.is_clock_gate:
                net = self.resolve(driver.pins[next(iter(cell.clock_pins))])
            else:
                raise CheckError(f"cannot place {driver.name} ({driver.cell}) on the clock path of {sink.name}/{pin}")
        raise CheckError(f"clock path of {sink.name}/{pin} does not end")

    # CLOCK NETWORK
    # From each port forward: buffers and inverters before the first gate
    # are the trunk, and everything after it belongs to that gate's subtree.
    def trace(self, port):
        pending = [(self.resolve(port), None)]
        while pending:
            net, gate = pending.pop()
            if net in self.net_state:
                raise CheckError(f"clock net {net} is reached twice")
            self.net_state[net] = (port, gate)
            for instance, pin in self.design.loads.get(net, []):
                cell = self.design.cell(instance)
                if cell.is_buffer or cell.is_inverter:
                    self.place(instance, "trunk" if gate is None else "below", port, gate)
                    pending.append((self.output_net(instance), gate))
                elif cell.is_clock_gate and pin in cell.clock_pins:
                    self.place(instance, "gate", port, gate)
                    pending.append((self.resolve(instance.pins["GCLK"]), gate or instance.name))
                elif cell.is_flop and pin in cell.clock_pins:
                    self.place(instance, "free_flop" if gate is None else "gated_flop", port, gate)
                elif self.is_macro(instance) and pin in cell.clock_pins:
                    self.clock.setdefault(instance.name, port)
                    self.subtree.setdefault(instance.name, gate)
                else:
                    raise CheckError(f"clock net {net} of {port} reaches {instance.name}/{pin} ({instance.cell}), "
                                     "which is neither a clock pin nor a buffer")

    def place(self, instance, klass, port, gate):
        if instance.name in self.klass:
            raise CheckError(f"{instance.name} is reached twice on the clock network")
        self.klass[instance.name] = klass
        self.clock[instance.name] = port
        self.subtree[instance.name] = gate

    # EVERY CELL
    def classify(self):
        for port in self.clock_ports():
            self.trace(port)
        for instance in self.design.netlist.instances.values():
            cell = self.design.cell(instance)
            if instance.name in self.klass:
                continue
            if self.is_macro(instance):
                self.klass[instance.name] = "macro"
            elif is_spare(instance):
                # Spare cells have every input tied, so they only leak, and
                # count with the data logic.
                self.klass[instance.name] = "data"
            elif cell.is_flop or cell.is_clock_gate:
                raise CheckError(f"cannot place {instance.name} ({instance.cell}): its clock pin is on no traced clock net")
            else:
                self.klass[instance.name] = "data"


# HIERARCHY
# Cells named inside a unit belong to it. The flow's own cells are given to
# the unit they serve: data buffers to the unit of the cell that drives their
# tree, clock cells below a gate to the unit with most sinks below that gate.
# The trunk, port buffers and cells at the top stay with the top level.
def named_unit(name):
    return name.split(".")[0] if "." in name else None


def units(design, classifier):
    unit = {}
    instances = design.netlist.instances
    for name in instances:
        unit[name] = named_unit(name)

    # A wrapper at the top that holds nothing but clock gates, such as a root
    # gate, belongs to the unit it clocks, not to a unit of its own.
    contents = collections.defaultdict(set)
    for name in instances:
        contents[unit[name]].add(classifier.klass[name])
    for name in instances:
        if unit[name] is not None and contents[unit[name]] <= {"gate", "trunk", "below"}:
            unit[name] = None

    sinks = collections.defaultdict(collections.Counter)
    for name, gate in classifier.subtree.items():
        if gate is not None and unit[name] and classifier.klass.get(name) in ("gated_flop", "macro", "gate"):
            sinks[gate][unit[name]] += 1
    for name, gate in classifier.subtree.items():
        if unit[name] is None and name in classifier.klass:
            owner = name if classifier.klass[name] == "gate" and gate is None else gate
            if owner is not None and sinks[owner]:
                unit[name] = sinks[owner].most_common(1)[0][0]

    def root_unit(instance, depth=0):
        cell = design.cell(instance)
        if unit[instance.name] is not None or depth > 200 or not (cell.is_buffer or cell.is_inverter):
            return unit[instance.name]
        net = design.netlist.resolve(instance.pins["A"])
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        return root_unit(drivers[0][0], depth + 1)

    for name, instance in instances.items():
        if unit[name] is None and classifier.klass[name] == "data":
            unit[name] = root_unit(instance)
    return {name: value or "top" for name, value in unit.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True, help="standard-cell library")
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        design = Design(arguments.netlist, arguments.lib + arguments.macro_lib)
        macro_cells = set(read_liberty(arguments.macro_lib)) if arguments.macro_lib else set()
        classifier = Classifier(design, macro_cells)
        classifier.classify()
        unit = units(design, classifier)
    except CheckError as error:
        fail(f"clock-classes: {error}")

    with open(arguments.output, "w") as output:
        output.write("instance\tcell\tclass\tunit\tclock\tsubtree\n")
        for name, instance in sorted(design.netlist.instances.items()):
            output.write(f"{name}\t{instance.cell}\t{classifier.klass[name]}\t{unit[name]}\t"
                         f"{classifier.clock.get(name, '-')}\t{classifier.subtree.get(name) or '-'}\n")

    counts = collections.Counter((classifier.clock.get(name, "-"), klass) for name, klass in classifier.klass.items())
    for port in sorted({port for port, _ in counts if port != "-"}):
        first = sum(1 for name, klass in classifier.klass.items()
                    if klass == "gate" and classifier.clock[name] == port and classifier.subtree[name] is None)
        print(f"  {port}: {counts[port, 'trunk']} trunk buffers, {first} first gates and "
              f"{counts[port, 'gate'] - first} gates below them, {counts[port, 'below']} buffers below gates, "
              f"{counts[port, 'free_flop']} flops on the free clock, {counts[port, 'gated_flop']} behind gates")
    print(f"PASS clock-classes: {len(classifier.klass)} cells placed, "
          f"{sum(1 for k in classifier.klass.values() if k != 'data')} on the clock network or macros")


if __name__ == "__main__":
    main()
