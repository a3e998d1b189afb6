import argparse
import re
import sys

BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")


def read_def(path):
    components, pins, nets = {}, {}, {}
    section, item = None, ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None and words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
            continue
        if section and words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        if section is None:
            continue
        item += " " + line.strip()
        if not line.rstrip().endswith(";"):
            continue
        text, item = item, ""
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if match:
                components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
        elif section == "PINS":
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if match:
                pins[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
        else:
            match = re.match(r"\s*-\s+(\S+)\s+(.*)", text)
            if match:
                nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
    return components, pins, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--units", type=int, default=1000)
    parser.add_argument("--limit", type=float, default=400.0, help="largest distance in um from a scan port to its chain end")
    arguments = parser.parse_args()
    components, pins, nets = read_def(arguments.layout)
    net_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net

    rows = []
    for port in sorted(pins, key=lambda name: (name.split("[")[0], int(re.sub(r"\D", "", name) or 0))):
        if not re.fullmatch(r"scan_(in|out)\[\d+\]", port):
            continue
        net, pin_x, pin_y = pins[port]
        buffers = []
        flop = None
        for _ in range(50):
            terms = [(inst, pin) for inst, pin in nets.get(net, [])
                     if inst != "PIN" and components.get(inst, ("",))[0] != "sg13g2_antennanp"]
            if port.startswith("scan_in"):
                loads = [(inst, pin) for inst, pin in terms if pin in ("A", "SCD")]
                if len(loads) != 1:
                    break
                inst, pin = loads[0]
                if pin == "SCD":
                    flop = inst
                    break
                buffers.append(inst)
                net = net_of.get((inst, "X"))
            else:
                drivers = [(inst, pin) for inst, pin in terms if pin in ("X", "Q")]
                if len(drivers) != 1:
                    break
                inst, pin = drivers[0]
                if pin == "Q":
                    flop = inst
                    break
                buffers.append(inst)
                net = net_of.get((inst, "A"))
        if flop is None or flop not in components:
            sys.exit(f"scan-ends: no chain end found from {port}")
        _, x, y = components[flop]
        distance = (abs(x - pin_x) + abs(y - pin_y)) / arguments.units
        rows.append((port, distance, flop, buffers))
    if not rows:
        sys.exit(f"scan-ends: no scan port in {arguments.layout}")
    print(f"{'port':12s} {'distance':>9s}  {'chain end':48s} buffers on the way")
    for port, distance, flop, buffers in rows:
        print(f"{port:12s} {distance:7.0f} um  {flop:48s} {' '.join(buffers)}")
    far = [(port, distance) for port, distance, _, _ in rows if distance > arguments.limit]
    farthest = max(rows, key=lambda row: row[1])
    if far:
        listed = ", ".join(f"{port} {distance:.0f} um" for port, distance in far)
        print(f"FAIL scan-ends: {len(far)} of {len(rows)} chain ends lie farther than {arguments.limit:.0f} um from their ports: {listed}")
        sys.exit(1)
    print(f"PASS scan-ends: {len(rows)} chain ends within {arguments.limit:.0f} um of their ports, farthest {farthest[1]:.0f} um ({farthest[0]})")


if __name__ == "__main__":
    main()
