import argparse

import saif
from netlist import CheckError, fail, read_verilog


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--scope", required=True, help="path of the netlist's top in the activity file")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        netlist = read_verilog(arguments.netlist)
        duration, nets = saif.read(arguments.activity)
    except CheckError as error:
        fail(f"power: {error}")
    prefix = arguments.scope + "."
    activity = {name[len(prefix):]: values for name, values in nets.items() if name.startswith(prefix)}

    # Nets driven by a constant never toggle.
    idle_low = (duration, 0, 0, 0, 0)
    idle_high = (0, duration, 0, 0, 0)

    def lookup(net):
        net = netlist.resolve(net)
        if net in ("1'b0", "1'b1"):
            return idle_low if net == "1'b0" else idle_high
        if net in netlist.constants:
            return idle_low if netlist.constants[net] == "0" else idle_high
        return activity.get(net)

    def entry(name, values):
        t0, t1, tx, tc, ig = values
        return f"({saif.escape(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}) (IG {ig}))"

    # PINS
    lines = []
    missing = []
    pins = 0
    for port in netlist.ports:
        values = lookup(port)
        if values is None:
            missing.append(port)
        else:
            lines.append(entry(port, values))
    instance_blocks = []
    for instance in netlist.instances.values():
        entries = []
        for pin, net in instance.pins.items():
            pins += 1
            values = lookup(net)
            if values is None:
                missing.append(f"{instance.name}/{pin} on {net}")
            else:
                entries.append(entry(pin, values))
        if entries:
            instance_blocks.append(f"(INSTANCE {saif.escape(instance.name)}\n(NET\n" + "\n".join(entries) + "\n)\n)")

    with open(arguments.output, "w") as output:
        output.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        output.write(f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        scopes = arguments.scope.split(".")
        for scope in scopes:
            output.write(f"(INSTANCE {saif.escape(scope)}\n")
        output.write("(NET\n" + "\n".join(lines) + "\n)\n")
        output.write("\n".join(instance_blocks) + "\n")
        output.write(")\n" * len(scopes) + ")\n")

    print(f"{pins} pins and {len(netlist.ports)} ports over {duration} ps, {len(missing)} without activity")
    if missing:
        fail(f"power: {len(missing)} pins have no activity, first {missing[:3]}")


if __name__ == "__main__":
    main()
