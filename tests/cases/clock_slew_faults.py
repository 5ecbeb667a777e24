#!/usr/bin/env python3
"""A SPEF copy with one clock net loaded far beyond its slew limit"""

import argparse
import re
import sys
from pathlib import Path


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF file with the ground capacitance of one net scaled.")
    parser.add_argument("--spef", required=True, help="the extraction to copy")
    parser.add_argument("--out", required=True, help="the faulty copy")
    parser.add_argument("--pins", required=True, help="file that lists the load pins of the scaled net, one a line")
    parser.add_argument("--load", default="sg13g2_sdfrbpq_", help="start of the cell name of the registers loaded")
    parser.add_argument("--load-pf", type=float, default=5.0, help="the net's capacitance in the copy")
    args = parser.parse_args()

    lines = Path(args.spef).read_text().splitlines(keepends=True)
    names, divider, unit_pf = {}, "/", None
    for line in lines:
        if line.startswith("*DIVIDER"):
            divider = line.split()[1]
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            unit_pf = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
        match = re.match(r"^(\*\d+) (\S+)$", line.strip())
        if match:
            names[match.group(1)] = unescape(match.group(2)).replace(divider, "/")
        if line.startswith("*D_NET"):
            break

    def pin_name(node):
        instance, pin = node.rsplit(":", 1)
        return f"{names.get(instance, instance)}/{pin}"

    if unit_pf is None:
        sys.exit(f"clock_slew_faults: {args.spef} has no *C_UNIT line")

    # Take the first net that drives the clock pins of two registers or more
    chosen = None
    index = 0
    while index < len(lines):
        if lines[index].startswith("*D_NET"):
            start = index
            connections = []
            index += 1
            while index < len(lines) and not lines[index].startswith("*END"):
                words = lines[index].split()
                if words[:1] == ["*I"] and len(words) >= 5 and words[3] == "*D":
                    connections.append((words[1], words[2], words[4]))
                index += 1
            drivers = [node for node, direction, cell in connections if direction == "O"]
            loads = [node for node, direction, cell in connections
                     if direction == "I" and cell.startswith(args.load) and node.endswith(":CLK")]
            if drivers and len(loads) >= 2:
                chosen = (start, index, drivers[0], loads)
                break
        index += 1
    if chosen is None:
        sys.exit(f"clock_slew_faults: no net of {args.spef} drives the clock pins of two {args.load}* cells")
    start, end, driver, loads = chosen

    # Scale the total and every ground capacitance of that net, and leave its couplings
    header = lines[start].split()
    net = names.get(header[1], header[1])
    factor = args.load_pf / unit_pf / float(header[2])
    lines[start] = f"{header[0]} {header[1]} {float(header[2]) * factor:.6g}\n"
    section = None
    scaled = 0
    for number in range(start + 1, end):
        words = lines[number].split()
        if words[:1] and words[0].startswith("*"):
            section = words[0]
            continue
        if section == "*CAP" and len(words) == 3:
            lines[number] = f"{words[0]} {words[1]} {float(words[2]) * factor:.6g}\n"
            scaled += 1
    if not scaled:
        sys.exit(f"clock_slew_faults: net {net} has no ground capacitance to scale")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(lines))
    Path(args.pins).write_text("".join(f"{pin_name(node)}\n" for node in loads))
    print(f"clock_slew_faults: net {net}, driven by {pin_name(driver)}, {len(loads)} register clock pins, "
          f"{scaled} capacitances times {factor:.0f} to {args.load_pf:g} pF, written to {args.out}")


if __name__ == "__main__":
    main()
