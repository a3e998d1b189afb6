import argparse
import re

import saif
from netlist import CheckError, fail, read_verilog


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True)
    parser.add_argument("--scope", required=True, help="path of the design's top in the activity file")
    parser.add_argument("--registers", required=True, help="pattern of the register names below the top")
    parser.add_argument("--netlist", help="gate-level netlist whose flop outputs carry the registers")
    parser.add_argument("--name", required=True)
    arguments = parser.parse_args()

    try:
        duration, nets = saif.read(arguments.activity)
        pattern = re.compile(arguments.registers)
        prefix = arguments.scope + "."

        # REGISTER OUTPUTS
        # In a netlist a register is a flop named after it, and its output net
        # may carry another name. In RTL the register is the net itself.
        if arguments.netlist:
            netlist = read_verilog(arguments.netlist)
            outputs = {}
            for instance in netlist.instances.values():
                if pattern.search(instance.name) and "Q" in instance.pins:
                    outputs[instance.name] = prefix + netlist.resolve(instance.pins["Q"])
        else:
            outputs = {name[len(prefix):]: name for name in nets
                       if name.startswith(prefix) and pattern.search(name[len(prefix):])}
    except CheckError as error:
        fail(f"{arguments.name}: {error}")
    if not outputs:
        fail(f"{arguments.name}: no register matches {arguments.registers}")

    toggles = {}
    for register, net in outputs.items():
        if net not in nets:
            fail(f"{arguments.name}: no activity for {register} (net {net})")
        toggles[register] = nets[net][3]
    total = sum(toggles.values())
    busiest = sorted(toggles.items(), key=lambda item: -item[1])[:5]
    for register, count in busiest:
        if count:
            print(f"  {register}: {count} toggles")
    verdict = "PASS" if total == 0 else "FAIL"
    print(f"{verdict} {arguments.name}: {total} toggles on {len(toggles)} lane operand bits over {duration / 1e3:.1f} ns")
    if total:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
