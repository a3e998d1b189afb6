#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# CORNERS
# name, MOS section of cornerMOSlv.lib, supply (V), temperature (C)
CORNERS = [
    ("typical", "mos_tt", 1.20, 25),
    ("slow", "mos_ss", 1.08, 125),
    ("fast", "mos_ff", 1.32, -40),
]
FREQUENCIES = (1e6, 1e8)


def fail(message):
    sys.exit(f"decap_capacitance: {message}")


def variable_path(name):
    value = os.environ.get(name)
    if not value:
        fail(f"{name} is not set")
    return Path(value)


def existing(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def library_sections(library):
    return set(re.findall(r"^\s*\.lib\s+(\S+)\s*$", library.read_text(), re.I | re.M))


def check_subcircuit(netlist_text, cell, netlist):
    match = re.search(rf"^\.subckt\s+{re.escape(cell)}\s+(.*)$", netlist_text, re.I | re.M)
    if match is None:
        fail(f"{cell} is not defined in {netlist}")
    ports = match.group(1).split()
    if ports != ["VDD", "VSS"]:
        fail(f"{cell} has ports {' '.join(ports)}, expected VDD VSS")


def cell_area(lef_text, cell, lef):
    match = re.search(rf"^MACRO\s+{re.escape(cell)}\s*$(.*?)^END\s+{re.escape(cell)}\s*$",
                      lef_text, re.M | re.S)
    if match is None:
        fail(f"{cell} is not defined in {lef}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(1), re.M)
    if size is None:
        fail(f"{cell} has no SIZE line in {lef}")
    area = float(size.group(1)) * float(size.group(2))
    if area <= 0:
        fail(f"{cell} has area {area} in {lef}")
    return area


def write_deck(path, corner, section, vdd, temperature, cells, library, netlist, osdi):
    lines = [
        f"Decoupling cell capacitance, {corner} corner ({section}, {vdd} V, {temperature} C)",
        f".lib {library} {section}",
        f".include {netlist}",
        f".temp {temperature}",
        "",
    ]
    for index, cell in enumerate(cells):
        lines.append(f"xcell{index} supply{index} 0 {cell}")
        lines.append(f"vsupply{index} supply{index} 0 dc {vdd} ac 1")
    lines += ["", ".control"]
    lines += [f"pre_osdi {model}" for model in osdi]

    # LEAKAGE AT VDD
    lines.append("op")
    for index, cell in enumerate(cells):
        lines.append(f"let leakage{index} = -i(vsupply{index})")
        lines.append(f'echo "RESULT {cell} leakage $&leakage{index}"')

    # SUPPLY ADMITTANCE
    # The AC source has a magnitude of 1 V, so the imaginary part of the
    # supply current is 2*pi*f*C. Each frequency gets its own one-point sweep
    # because ngspice returns only one point for "ac lin 2".
    for frequency in FREQUENCIES:
        lines.append(f"ac lin 1 {frequency:g} {frequency:g}")
        for index, cell in enumerate(cells):
            lines.append(f"let capacitance{index} = imag(-i(vsupply{index})) / (2 * pi * real(frequency))")
            lines.append(f'echo "RESULT {cell} capacitance {frequency:g} $&capacitance{index}"')

    lines += ["quit", ".endc", ".end", ""]
    path.write_text("\n".join(lines))


def run_deck(ngspice, deck, log):
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    result = subprocess.run([ngspice, "-b", "-n", deck.name], cwd=deck.parent, env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    if result.returncode != 0:
        fail(f"ngspice exited with {result.returncode}, see {log}")
    errors = [line for line in result.stdout.splitlines() if re.match(r"\s*error", line, re.I)]
    if errors:
        fail(f"ngspice reported '{errors[0].strip()}', see {log}")
    return result.stdout


def measured(output, cell, quantity, log):
    pattern = rf"^RESULT {re.escape(cell)} {re.escape(quantity)} (\S+)\s*$"
    values = re.findall(pattern, output, re.M)
    if len(values) != 1:
        fail(f"found {len(values)} lines of {cell} {quantity} in {log}")
    try:
        value = float(values[0])
    except ValueError:
        fail(f"cannot parse {cell} {quantity} '{values[0]}' in {log}")
    if not math.isfinite(value) or value <= 0:
        fail(f"{cell} {quantity} is {values[0]} in {log}")
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", nargs="+", default=["sg13g2_decap_4", "sg13g2_decap_8"])
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--def", dest="layout", type=Path,
                        help="placed DEF whose decap cells are counted and totalled")
    args = parser.parse_args()

    # KIT FILES
    ngspice = shutil.which("ngspice")
    if ngspice is None:
        fail("ngspice is not on PATH")
    kit = variable_path("PDK_ROOT") / "ihp-sg13g2"
    netlist = existing(kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
    library = existing(kit / "libs.tech/ngspice/models/cornerMOSlv.lib")
    osdi = [existing(kit / "libs.tech/ngspice/osdi" / name) for name in ("psp103.osdi", "psp103_nqs.osdi")]
    lef = existing(variable_path("FLOW_HOME") / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")

    # CELLS
    netlist_text = netlist.read_text()
    lef_text = lef.read_text()
    areas = {}
    for cell in args.cells:
        check_subcircuit(netlist_text, cell, netlist)
        areas[cell] = cell_area(lef_text, cell, lef)

    # Only the typical corner is required. A slow or fast section that the
    # model library lacks is reported and left out of the table.
    sections = library_sections(library)
    if "mos_tt" not in sections:
        fail(f"{library} has no section mos_tt")
    corners = []
    for corner in CORNERS:
        if corner[1] in sections:
            corners.append(corner)
        else:
            print(f"decap_capacitance: {library} has no section {corner[1]}, {corner[0]} corner not run",
                  file=sys.stderr)

    # SIMULATION
    args.out.mkdir(parents=True, exist_ok=True)
    rows = []
    for corner, section, vdd, temperature in corners:
        deck = args.out / f"decap_{corner}.spice"
        log = args.out / f"decap_{corner}.log"
        write_deck(deck, corner, section, vdd, temperature, args.cells, library, netlist, osdi)
        output = run_deck(ngspice, deck, log)
        for cell in args.cells:
            low, high = (measured(output, cell, f"capacitance {frequency:g}", log) * 1e15
                         for frequency in FREQUENCIES)
            leakage = measured(output, cell, "leakage", log) * 1e9
            rows.append((cell, corner, f"{vdd:.2f}", f"{temperature}", f"{low:.3f}", f"{high:.3f}",
                         f"{leakage:.4f}", f"{areas[cell]:.4f}", f"{low / areas[cell]:.3f}"))

    # RESULTS TABLE
    header = ("cell", "corner", "vdd_v", "temp_c", "c_1mhz_ff", "c_100mhz_ff", "leakage_na",
              "area_um2", "ff_per_um2")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    table = "\n".join("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()
                      for row in [header] + rows) + "\n"
    (args.out / "decap.txt").write_text(table)
    print(table, end="")

    # TOTAL IN A LAYOUT
    if args.layout:
        text = existing(args.layout).read_text()
        counts = {cell: len(re.findall(rf"^\s*-\s+\S+\s+{re.escape(cell)}\s", text, re.M)) for cell in args.cells}
        if not any(counts.values()):
            fail(f"no decap cell in {args.layout}")
        lines = []
        for corner, *_ in corners:
            total = sum(counts[cell] * float(row[4]) for row in rows for cell in args.cells
                        if row[0] == cell and row[1] == corner)
            leakage = sum(counts[cell] * float(row[6]) for row in rows for cell in args.cells
                          if row[0] == cell and row[1] == corner)
            lines.append(f"{corner}: {total / 1000:.1f} pF, leakage {leakage / 1000:.2f} uA")
        area = sum(counts[cell] * areas[cell] for cell in args.cells)
        summary = (", ".join(f"{counts[cell]} {cell}" for cell in args.cells) +
                   f", {area:.0f} um2 in {args.layout}\n" + "\n".join(lines) + "\n")
        (args.out / "decap_layout.txt").write_text(summary)
        print(summary, end="")


if __name__ == "__main__":
    main()
