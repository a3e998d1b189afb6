import argparse

from netlist import CheckError, Design, fail, is_spare


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--minimum", type=float, required=True, help="share of gated flops, in percent")
    arguments = parser.parse_args()

    try:
        design = Design(arguments.netlist, arguments.lib)
    except CheckError as error:
        fail(f"gating: {error}")

    # CLOCK PATH OF EACH FLOP
    counts = {}
    untraced = []
    spares = []
    for flop in design.flops():
        clock_pins = design.cell(flop).clock_pins
        if is_spare(flop):
            untied = design.untied_inputs(flop)
            if untied:
                fail(f"gating: spare flop {flop.name} has inputs that no tie cell drives: {untied}")
            spares.append(flop)
            continue
        if len(clock_pins) != 1:
            fail(f"gating: {flop.name} ({flop.cell}) has {len(clock_pins)} clock pins")
        port, gates = design.clock_source(flop, next(iter(clock_pins)))
        if port is None:
            untraced.append(flop.name)
            continue
        total, gated, levels, leaf = counts.get(port, (0, 0, 0, 0))
        counts[port] = (total + 1, gated + (1 if gates else 0), max(levels, len(gates)), leaf + (1 if len(gates) > 1 else 0))
    if untraced:
        fail(f"gating: {len(untraced)} flops have a clock that reaches no clock port, first {untraced[:3]}")
    if not counts:
        fail("gating: no flop in the netlist")

    # A flop behind a single gate sees every edge of its unit's root gate
    for port, (total, gated, levels, leaf) in sorted(counts.items()):
        print(f"  {port}: {gated} of {total} flops behind a clock gate, up to {levels} gates deep, "
              f"{leaf} behind a leaf gate below the root gate, {gated - leaf} behind one gate only")
    print(f"  spare flops: {len(spares)}, every input tied, not counted")
    total = sum(value[0] for value in counts.values())
    gated = sum(value[1] for value in counts.values())
    share = 100.0 * gated / total
    verdict = "PASS" if share >= arguments.minimum else "FAIL"
    print(f"{verdict} gating: {share:.1f}% of {total} flops behind a clock gate (at least {arguments.minimum:.0f}%)")
    if verdict == "FAIL":
        raise SystemExit(1)


if __name__ == "__main__":
    main()
