import argparse
import re

parser = argparse.ArgumentParser(
    description="Move spare cell pins of a DEF onto other nets, as a list of used spares gives or one by one.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--list", help="used spare list (instance, master, pin, net), every row applied")
parser.add_argument("--connect", nargs=3, action="append", default=[], metavar=("CELL", "PIN", "NET"),
                    help="move one pin onto NET after the list, creating the net if needed")
arguments = parser.parse_args()

# SPLIT THE DEF
head, components, nets, tail = [], [], [], []
part, current, section = head, "", None
for line in open(arguments.source):
    words = line.split()
    if words[:1] in (["COMPONENTS"], ["END"]):
        section = words[0]
    if words[:1] == ["NETS"]:
        part = nets
        head.append(None)
        continue
    if part is nets and words[:2] == ["END", "NETS"]:
        part = tail
        continue
    if part is nets:
        current += line
        if line.rstrip().endswith(";"):
            nets.append(current)
            current = ""
        continue
    part.append(line)
    if section == "COMPONENTS" and words[:1] == ["-"]:
        components.append(words[1])

# MOVES
moves = []
if arguments.list:
    rows = [line.rstrip("\n").split("\t") for line in open(arguments.list) if line.strip() and not line.startswith("#")]
    if rows[0] != ["instance", "master", "pin", "net"]:
        raise SystemExit(f"{arguments.list}: the first line is not the header")
    moves += [(cell, pin, net) for cell, master, pin, net in rows[1:]]
moves += [tuple(move) for move in arguments.connect]

for cell, pin, net in moves:
    if cell not in components:
        raise SystemExit(f"{cell} is not a component of {arguments.source}")
    connection = re.compile(r"\s*\(\s*" + re.escape(cell) + r"\s+" + re.escape(pin) + r"\s*\)")
    nets = [connection.sub("", item) for item in nets]
    names = [item.split()[1] for item in nets]
    if net in names:
        index = names.index(net)
        nets[index] = re.sub(r"(\s*(\+ USE \w+\s*)?;\s*)$", f" ( {cell} {pin} )" + r"\1", nets[index], count=1)
    else:
        nets.append(f"    - {net} ( {cell} {pin} ) + USE SIGNAL ;\n")

# A net left without pins is dropped
nets = [item for item in nets if "(" in item]

# WRITE
with open(arguments.target, "w") as target:
    for line in head:
        if line is None:
            target.write(f"NETS {len(nets)} ;\n")
            target.writelines(nets)
            target.write("END NETS\n")
        else:
            target.write(line)
    target.writelines(tail)
