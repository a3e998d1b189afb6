import argparse
import re

from netlist import CheckError, Design, fail, is_spare


def successors(design, net, index):
    """Scan data inputs and scan outputs reached from a net through buffers and inverters."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in design.port_of.get(net, []):
            if port == f"scan_out[{index}]":
                found.append(("port", port, inversions))
        for instance, pin in design.loads.get(net, []):
            cell = design.cell(instance)
            if cell.is_flop and pin == "SCD":
                found.append(("flop", instance, inversions))
            elif cell.is_buffer or cell.is_inverter:
                output = next(iter(cell.outputs))
                if output in instance.pins:
                    step = 1 if cell.is_inverter else 0
                    frontier.append((design.netlist.resolve(instance.pins[output]), inversions + step))
    return found


def trace(design, index):
    net = design.netlist.resolve(f"scan_in[{index}]")
    flops = []
    inversions = 0
    while True:
        found = successors(design, net, index)
        if len(found) != 1:
            names = [item[1].name if item[0] == "flop" else item[1] for item in found]
            where = flops[-1].name if flops else f"scan_in[{index}]"
            raise CheckError(f"chain {index} has {len(found)} successors after {where}: {names[:4]}")
        kind, target, steps = found[0]
        inversions += steps
        if kind == "port":
            return flops, inversions
        if target in flops:
            raise CheckError(f"chain {index} loops at {target.name}")
        flops.append(target)
        net = design.netlist.resolve(target.pins["Q"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--include", required=True)
    arguments = parser.parse_args()

    try:
        design = Design(arguments.netlist, arguments.lib)
    except CheckError as error:
        fail(f"scan: {error}")

    # CHAINS
    indices = sorted(int(m.group(1)) for p in design.netlist.ports if (m := re.fullmatch(r"scan_in\[(\d+)\]", p)))
    outputs = sorted(int(m.group(1)) for p in design.netlist.ports if (m := re.fullmatch(r"scan_out\[(\d+)\]", p)))
    if not indices or indices != outputs or indices != list(range(len(indices))):
        fail(f"scan: scan ports do not pair up: inputs {indices}, outputs {outputs}")

    chains = []
    problems = []
    spares_on_chains = []
    for index in indices:
        try:
            flops, inversions = trace(design, index)
        except CheckError as error:
            fail(f"scan: {error}")
        spares_on_chains.extend(flop.name for flop in flops if is_spare(flop))
        clocks = set()
        for flop in flops:
            port, _ = design.clock_source(flop, "CLK")
            clocks.add(port or f"no port behind {flop.name}")
        clock = " ".join(sorted(clocks))
        if len(clocks) != 1 or not flops:
            problems.append(f"chain {index} is on {clock or 'no clock'}")
        if inversions % 2:
            problems.append(f"chain {index} inverts its data")
        chains.append((index, len(flops), clock))
        print(f"  chain {index}: {len(flops)} flops on {clock}")

    # FULL SCAN
    on_chains = sum(length for _, length, _ in chains)
    flops = [flop for flop in design.flops() if not is_spare(flop)]
    spares = [flop for flop in design.flops() if is_spare(flop)]
    print(f"  flops on chains: {on_chains} of {len(flops)}")
    if on_chains != len(flops):
        problems.append(f"{len(flops) - on_chains} flops are on no chain")
    if spares_on_chains:
        problems.append(f"spare flops on chains: {spares_on_chains[:3]}")
    untied = [flop.name for flop in spares if design.untied_inputs(flop)]
    print(f"  spare flops: {len(spares)}, {len(untied)} with an input that no tie cell drives")
    if untied:
        problems.append(f"spare flops with untied inputs: {untied[:3]}")

    # MACRO ENABLES
    macros = [i for i in design.netlist.instances.values()
              if any(pin.endswith("MEN") for pin in design.cell(i).inputs)]
    print(f"  macros with memory enables: {len(macros)}")
    if not macros:
        problems.append("no macro with a memory enable")

    with open(arguments.include, "w") as include:
        include.write(f"localparam int CHAINS = {len(chains)};\n")
        include.write(f"localparam int MACROS = {len(macros)};\n")
        include.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for _, length, _ in chains) + "};\n")
        include.write("localparam string CLOCK [CHAINS] = '{" + ", ".join(f'"{clock}"' for _, _, clock in chains) + "};\n")

    if problems:
        fail("scan: " + "; ".join(problems))


if __name__ == "__main__":
    main()
