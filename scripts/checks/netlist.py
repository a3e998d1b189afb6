import re
import sys


class CheckError(Exception):
    pass


# LIBERTY
# Groups and simple attributes are enough to tell each cell's pins and kind.
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]!]*|-?\d[\w.+-]*|\\\n|[{}();:,]|\S', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.clock_pins = set()
        self.functions = {}
        self.is_flop = False
        self.is_clock_gate = False

    @property
    def is_buffer(self):
        return self._single_function("A")

    @property
    def is_inverter(self):
        return self._single_function("!A")

    def _single_function(self, text):
        if len(self.outputs) != 1 or self.inputs != {"A"}:
            return False
        function = self.functions.get(next(iter(self.outputs)), "")
        return re.sub(r"[\s()]", "", function) == text


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read the cell library {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        tokens = LIBERTY_TOKEN.findall(text)
        _liberty_groups(tokens, cells, path)
    if not cells:
        raise CheckError("no cell found in the cell libraries")
    return cells


def _liberty_groups(tokens, cells, path):
    stack = []
    cell = None
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            kind, _ = stack.pop()
            if kind == "cell":
                cell = None
            index += 1
            continue
        if index + 1 < count and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [t.strip('"') for t in tokens[index + 2:close] if t != ","]
            if close + 1 < count and tokens[close + 1] == "{":
                stack.append((token, arguments))
                if token == "cell":
                    cell = Cell(arguments[0])
                    cells[cell.name] = cell
                elif cell is not None and token == "ff":
                    cell.is_flop = True
                index = close + 2
            else:
                index = close + 1
                if index < count and tokens[index] == ";":
                    index += 1
            continue
        if index + 2 < count and tokens[index + 1] == ":":
            value = tokens[index + 2].strip('"')
            group, names = stack[-1] if stack else ("", [])
            if cell is not None and group in ("pin", "bus"):
                for name in names:
                    if token == "direction" and value == "input":
                        cell.inputs.add(name)
                    elif token == "direction" and value == "output":
                        cell.outputs.add(name)
                    elif token == "function":
                        cell.functions[name] = value
                    elif token == "clock" and value == "true":
                        cell.clock_pins.add(name)
            elif cell is not None and group == "cell" and token == "clock_gating_integrated_cell":
                cell.is_clock_gate = True
            index += 3
            if index < count and tokens[index] == ";":
                index += 1
            continue
        index += 1


# VERILOG
# A character outside these tokens stands alone and stops the parse.
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[{}()\[\]:;,.=]|\S")


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}             # pin bit name -> net bit name


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}            # port bit name -> direction
        self.ranges = {}           # bus name -> (msb, lsb)
        self.instances = {}
        self.aliases = {}          # net bit -> net bit it is assigned from
        self.constants = {}        # net bit -> '0' or '1'

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def connectivity(self, library):
        """Drivers and loads of every net, with assigned names merged."""
        drivers = {}
        loads = {}
        for instance in self.instances.values():
            cell = library.get(instance.cell)
            if cell is None:
                raise CheckError(f"cell {instance.cell} of {instance.name} is in no library")
            for pin, net in instance.pins.items():
                net = self.resolve(net)
                base = pin.split("[")[0]
                if base in cell.outputs:
                    drivers.setdefault(net, []).append((instance, pin))
                elif base in cell.inputs:
                    loads.setdefault(net, []).append((instance, pin))
                else:
                    raise CheckError(f"pin {pin} of {instance.name} ({instance.cell}) has no direction in the library")
        return drivers, loads


class Design:
    """A netlist with its library, its drivers and loads, and clock tracing."""

    def __init__(self, netlist_path, library_paths):
        self.library = read_liberty(library_paths)
        self.netlist = read_verilog(netlist_path)
        self.drivers, self.loads = self.netlist.connectivity(self.library)
        self.port_of = {}
        for port, direction in self.netlist.ports.items():
            self.port_of.setdefault(self.netlist.resolve(port), []).append(port)

    def cell(self, instance):
        return self.library[instance.cell]

    def flops(self):
        return [i for i in self.netlist.instances.values() if self.cell(i).is_flop]

    def untied_inputs(self, instance):
        """Input pins of a cell that no tie cell drives."""
        untied = []
        for pin in sorted(self.cell(instance).inputs):
            net = self.netlist.resolve(instance.pins[pin]) if pin in instance.pins else None
            drivers = self.drivers.get(net, []) if net else []
            if len(drivers) != 1 or not re.fullmatch(r"sg13g2_tie(lo|hi)", drivers[0][0].cell):
                untied.append(pin)
        return untied

    def clock_source(self, instance, pin):
        """The clock port behind a clock pin, and the clock gates passed on the way."""
        net = self.netlist.resolve(instance.pins[pin])
        gates = []
        for _ in range(1000):
            inputs = [p for p in self.port_of.get(net, []) if self.netlist.ports[p] == "input"]
            if inputs:
                return inputs[0], gates
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, gates
            driver, _ = drivers[0]
            cell = self.cell(driver)
            if cell.is_buffer or cell.is_inverter:
                net = self.netlist.resolve(driver.pins["A"])
            elif cell.is_clock_gate:
                gates.append(driver)
                net = self.netlist.resolve(driver.pins[next(iter(cell.clock_pins))])
            else:
                return None, gates
        return None, gates


def _bits(name, ranges, low=None, high=None):
    if low is None:
        if name not in ranges:
            return [name]
        high, low = ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_verilog(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read the netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise CheckError(f"{path}: expected '{token}' near '{' '.join(tokens[position - 3:position + 3])}'")
        position += 1

    def expression():
        """A connection: net, bit, range, constant or concatenation, as bits."""
        nonlocal position
        token = tokens[position]
        if token == "{" and tokens[position + 1].isdigit() and tokens[position + 2] == "{":
            count = int(tokens[position + 1])
            position += 2
            bits = expression()
            expect("}")
            return bits * count
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits.extend(expression())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if "'" in token:
            position += 1
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            if value[0] in "bB":
                binary = digits
            elif value[0] in "hH":
                binary = "".join(format(int(d, 16), "04b") for d in digits)
            else:
                binary = format(int(digits), "b")
            binary = binary.zfill(int(width))[-int(width):]
            return [f"1'b{b}" for b in binary]
        name = name_of(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                return _bits(name, netlist.ranges, low, high)
            position += 3
            return [f"{name}[{high}]"]
        return _bits(name, netlist.ranges)

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            if netlist.top is not None:
                raise CheckError(f"{path}: more than one module, the netlist must be flat")
            netlist.top = name_of(tokens[position + 1])
            position = tokens.index(";", position) + 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            msb = lsb = None
            if tokens[position] == "[":
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = name_of(tokens[position])
                    if msb is not None:
                        netlist.ranges[name] = (msb, lsb)
                    if token != "wire":
                        for bit in _bits(name, netlist.ranges):
                            netlist.ports[bit] = token
                position += 1
            position += 1
        elif token == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise CheckError(f"{path}: assignment of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                if source.startswith("1'b"):
                    netlist.constants[target] = source[3:]
                else:
                    netlist.aliases[target] = source
        elif token == "endmodule":
            position += 1
        else:
            cell = token
            name = name_of(tokens[position + 1])
            position += 2
            expect("(")
            instance = Instance(name, cell)
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                bits = expression() if tokens[position] != ")" else []
                expect(")")
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        instance.pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            expect(")")
            expect(";")
            if name in netlist.instances:
                raise CheckError(f"{path}: instance {name} appears twice")
            netlist.instances[name] = instance
    if netlist.top is None or not netlist.instances:
        raise CheckError(f"{path}: no module with instances")
    return netlist


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def is_spare(instance):
    """Spare cells for metal-only changes, by the naming rule of the spare cell plan."""
    return getattr(instance, "name", instance).startswith("spare_")
