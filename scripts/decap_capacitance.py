#!/usr/bin/env python3
"""Decap capacitance per level"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CELLS = ("sg13g2_decap_4", "sg13g2_decap_8")
KIT = Path("ihp-sg13g2")
CDL = KIT / "libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"
MODELS = KIT / "libs.tech/ngspice/models/cornerMOSlv.lib"
OSDI = KIT / "libs.tech/ngspice/osdi"

DECAP_LINE = re.compile(r"^Decap: (\d+) cells \(([^)]*)\), ([0-9.]+) um2$", re.MULTILINE)
DECAP_COUNT = re.compile(r"^(\d+) (\S+)$")
RESULT_LINE = re.compile(r"^capacitance ([-+0-9.eE]+)$", re.MULTILINE)


class Refused(Exception):
    pass


def progress(text):
    print(f"decap_capacitance: {text}", flush=True)


def read_subcircuits(cdl, cells):
    """The pins and device lines of each named cell, with continuations joined."""
    if not cdl.is_file():
        raise Refused(f"no netlist {cdl}")
    lines = []
    for line in cdl.read_text(errors="replace").splitlines():
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:].strip()
        else:
            lines.append(line.strip())

    found = {}
    current = None
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].lower()
        if keyword == ".subckt" and len(words) > 1 and words[1] in cells:
            current = words[1]
            found[current] = {"pins": words[2:], "devices": []}
        elif keyword == ".ends":
            current = None
        elif current:
            found[current]["devices"].append(words)

    missing = [cell for cell in cells if cell not in found]
    if missing:
        raise Refused(f"{cdl} has no subcircuit for {', '.join(missing)}")
    return found


def deck_devices(cell, devices):
    """Device lines for ngspice. The kit's MOS models are subcircuits, so every M becomes an X."""
    result = []
    for words in devices:
        if not words[0].upper().startswith("M") or len(words) < 6:
            raise Refused(f"{cell}: the deck cannot take the element '{' '.join(words)}'")
        result.append(" ".join(["X" + words[0]] + words[1:]))
    if not result:
        raise Refused(f"{cell} has no transistors in the netlist")
    return result


def write_deck(path, cell, pins, devices, models, osdi, supply, frequency, temperature):
    # Load the PSP devices with pre_osdi, because the kit's MOS models need them before the netlist is read
    lines = [
        f"* {cell} capacitance between VDD and VSS",
        f".lib {models} mos_tt",
        f".options temp={temperature}",
        "",
        f".subckt {cell} {' '.join(pins)}",
        *devices,
        ".ends",
        "",
        f"Vsupply vdd 0 dc {supply} ac 1",
        f"Xcell {' '.join('vdd' if pin == 'VDD' else '0' for pin in pins)} {cell}",
        "",
        ".control",
        f"pre_osdi {osdi / 'psp103.osdi'}",
        f"pre_osdi {osdi / 'psp103_nqs.osdi'}",
        f"ac lin 1 {frequency:g} {frequency:g}",
        "let capacitance = -imag(i(vsupply)) / (2 * pi * frequency)",
        'echo "capacitance $&capacitance"',
        ".endc",
        ".end",
    ]
    path.write_text("\n".join(lines) + "\n")


def simulate(deck, log):
    # Skip any spiceinit file, so that a user's own settings cannot change the figure
    command = ["ngspice", "-n", "-b", str(deck)]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        raise Refused("ngspice is not on the PATH")
    log.write_text(result.stdout)
    if result.returncode != 0:
        raise Refused(f"ngspice stopped (exit {result.returncode}) on {deck}; see {log}")
    values = RESULT_LINE.findall(result.stdout)
    if len(values) != 1:
        raise Refused(f"ngspice printed no capacitance for {deck}; see {log}")
    value = float(values[0])
    if not value > 0:
        raise Refused(f"ngspice gave {value} F for {deck}; see {log}")
    return value


def read_decap_line(level, report):
    """Cell counts of the report's Decap line, which must add up to its total."""
    if not report.is_file():
        raise Refused(f"{level}: no report {report}")
    matches = DECAP_LINE.findall(report.read_text(errors="replace"))
    if len(matches) != 1:
        raise Refused(f"{level}: {report} has {'no' if not matches else 'more than one'} Decap line")
    total, listed, area = matches[0]

    counts = {}
    for item in listed.split(","):
        match = DECAP_COUNT.match(item.strip())
        if not match:
            raise Refused(f"{level}: unparsed count '{item.strip()}' in the Decap line of {report}")
        counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    if sum(counts.values()) != int(total):
        raise Refused(f"{level}: the Decap line of {report} lists {sum(counts.values())} cells, not {total}")
    return counts, float(area)


def text_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(cell.rjust(width) if column else cell.ljust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))) for row in rows]
    return "\n".join(lines)


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Capacitance that the decap cells add to each level")
    parser.add_argument("--report", nargs=2, action="append", default=[], metavar=("LEVEL", "REPORT"),
                        help="a level's ECO report, which holds its Decap line")
    parser.add_argument("--out", type=Path, required=True, help="folder for the decks and simulator logs")
    parser.add_argument("--table", type=Path, help="reStructuredText copy of the table")
    parser.add_argument("--pdk-root", type=Path, default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--cdl", type=Path, help="standard-cell netlist, the kit's by default")
    parser.add_argument("--models", type=Path, help="MOS corner library, the kit's by default")
    parser.add_argument("--supply", type=float, default=1.2, help="VDD in V")
    parser.add_argument("--frequency", type=float, default=1e6, help="in Hz")
    parser.add_argument("--temperature", type=float, default=25, help="in degrees C")
    args = parser.parse_args()

    try:
        if not args.report:
            raise Refused("give at least one --report LEVEL REPORT")
        if args.pdk_root is None:
            raise Refused("PDK_ROOT is not set")
        cdl = args.cdl or args.pdk_root / CDL
        models = args.models or args.pdk_root / MODELS
        osdi = args.pdk_root / OSDI
        args.out.mkdir(parents=True, exist_ok=True)

        # Read the cells from the kit
        progress(f"reading {', '.join(CELLS)} from {cdl}")
        subcircuits = read_subcircuits(cdl, CELLS)

        # Simulate each cell on its own
        capacitance = {}
        for cell in CELLS:
            pins = subcircuits[cell]["pins"]
            if sorted(pins) != ["VDD", "VSS"]:
                raise Refused(f"{cell} has pins {' '.join(pins)}, not VDD and VSS")
            devices = deck_devices(cell, subcircuits[cell]["devices"])
            for device in devices:
                progress(f"{cell}: {device}")
            deck = args.out / f"{cell}.spice"
            write_deck(deck, cell, pins, devices, models, osdi, args.supply, args.frequency, args.temperature)
            progress(f"{cell}: running ngspice on {deck}")
            capacitance[cell] = simulate(deck, args.out / f"{cell}.log")
            progress(f"{cell}: {capacitance[cell] * 1e15:.2f} fF")

        # Count the cells of each level
        rows = []
        for level, report in args.report:
            progress(f"{level}: reading {report}")
            counts, area = read_decap_line(level, Path(report))
            unknown = sorted(set(counts) - set(CELLS))
            if unknown:
                raise Refused(f"{level}: the Decap line of {report} names {', '.join(unknown)}, which has no figure")
            total = sum(counts.get(cell, 0) * capacitance[cell] for cell in CELLS)
            progress(f"{level}: {sum(counts.values())} cells, {area} um2, {total * 1e12:.1f} pF")
            rows.append([level] + [str(counts.get(cell, 0)) for cell in CELLS]
                        + [f"{capacitance[cell] * 1e15:.1f}" for cell in CELLS] + [f"{total * 1e12:.1f}"])
    except Refused as reason:
        print(f"decap_capacitance: FAIL, {reason}", flush=True)
        return 1

    # Print and keep the table
    short = [cell.replace("sg13g2_", "") for cell in CELLS]
    header = (["Level"] + [f"{name} cells" for name in short]
              + [f"{name} (fF)" for name in short] + ["Total (pF)"])
    print(text_table(header, rows))
    if args.table:
        args.table.parent.mkdir(parents=True, exist_ok=True)
        title = (f"Decap capacitance between VDD and VSS at {args.frequency / 1e6:g} MHz, "
                 f"typical MOS models, {args.supply:g} V, {args.temperature:g} C")
        args.table.write_text(rst_table(title, header, rows))
        progress(f"wrote {args.table}")
    progress("pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
