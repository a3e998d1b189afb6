"""Cut the outline, rows, macros, pins, spare cells and their tie nets out of
a floorplan DEF, and take one spare input off its tie net or leave one group
out. It wrote venc.def of this case from the floorplan of the first layout
with spare cells, with the mux's select of one group left floating:

    python3 cut.py 2_floorplan.def venc.def --float spare_1200_1612_mux2_1_0 S
"""
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--float", nargs=2, metavar=("CELL", "PIN"))
parser.add_argument("--drop-group")
arguments = parser.parse_args()


def kept_component(item):
    words = item.split()
    name, master = words[1], words[2]
    if master.startswith("RM_IHPSG13"):
        return True
    if not name.startswith("spare_"):
        return False
    return not (arguments.drop_group and name.startswith(arguments.drop_group + "_"))


def kept_net(item):
    name = item.split()[1]
    if not name.startswith("spare_"):
        return None
    if arguments.drop_group and name.startswith(arguments.drop_group + "_"):
        return None
    if arguments.float:
        cell, pin = arguments.float
        item = item.replace(f"( {cell} {pin} )", "")
    return item


kept, items, section = [], [], None
for line in open(arguments.source):
    words = line.split()
    word = words[0] if words else ""
    if section is None and word in ("COMPONENTS", "NETS", "SPECIALNETS"):
        section, items, current = word, [], ""
        continue
    if section and word == "END" and words[1] == section:
        if section == "COMPONENTS":
            chosen = [item for item in items if kept_component(item)]
        elif section == "NETS":
            chosen = [net for net in (kept_net(item) for item in items) if net]
        else:
            chosen = None
        if chosen is not None:
            kept.append(f"{section} {len(chosen)} ;\n")
            kept.extend(chosen)
            kept.append(f"END {section}\n")
        section = None
        continue
    if section is None:
        kept.append(line)
        continue
    current += line
    if line.rstrip().endswith(";"):
        items.append(current)
        current = ""

open(arguments.target, "w").writelines(kept)
