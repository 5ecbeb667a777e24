#!/usr/bin/env python3
"""Faulty copies of a hand-off SDC"""

import argparse
import re
import sys
from pathlib import Path

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")


def raise_output_budgets(lines):
    """Every output's -max budget 0.1 ns longer"""
    changed = 0
    for number, line in enumerate(lines):
        if not line.startswith("set_output_delay") or " -max " not in line:
            continue
        lines[number] = re.sub(r" -max ([0-9.]+)", lambda match: f" -max {float(match.group(1)) + 0.1:.6g}", line)
        changed += 1
    return changed, f"{changed} output budgets 0.1 ns longer"


def move_reference(lines, netlist):
    """The first budgeted ports counted from another register of the netlist, in their -max and -min lines
    alike, because OpenSTA keeps one reference pin for a port and clock and the later line would hide the fault"""
    first = next((line for line in lines if REFERENCE.search(line)), None)
    if first is None:
        return 0, "no reference pin"
    old = REFERENCE.search(first).group(1)
    ports = first[first.rindex(" [get_ports"):]
    for cell in re.finditer(r"^\s*sg13g2_s?df\w*\s+\\?(\S+)\s", netlist.read_text(), re.M):
        pin = f"{cell.group(1)}/CLK"
        if pin == old:
            continue
        changed = 0
        for number, line in enumerate(lines):
            if REFERENCE.search(line) and line.endswith(ports):
                lines[number] = line.replace(f"{{{old}}}", f"{{{pin}}}")
                changed += 1
        return changed, f"{changed} budgets of{ports} count from {pin} instead of {old}"
    return 0, "no other register in the netlist"


def drop_outputs(lines):
    """No output budget at all"""
    kept = [line for line in lines if not line.startswith("set_output_delay")]
    changed = len(lines) - len(kept)
    lines[:] = kept
    return changed, f"{changed} output budgets left out"


def other_layout(lines):
    """The header naming a layout with another digest, as after a new route"""
    for number, line in enumerate(lines):
        match = re.match(r"(# Layout: \S+ \(sha256 )([0-9a-f]+)(\).*)", line)
        if match:
            digest = "".join("0123456789abcdef"[(int(digit, 16) + 1) % 16] for digit in match.group(2))
            lines[number] = match.group(1) + digest + match.group(3)
            return 1, f"resolved on sha256 {digest} instead of {match.group(2)}"
    return 0, "no layout line"


def main():
    parser = argparse.ArgumentParser(description="Write a hand-off SDC with one fault, which its check must refuse.")
    parser.add_argument("--case", choices=("budget", "reference", "unconstrained", "layout"), required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, help="the level's netlist, for the reference case")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    lines = args.sdc.read_text().splitlines()
    if args.case == "budget":
        changed, what = raise_output_budgets(lines)
    elif args.case == "reference":
        if args.netlist is None:
            sys.exit("handoff sdc faults: FAIL, the reference case needs --netlist")
        changed, what = move_reference(lines, args.netlist)
    elif args.case == "unconstrained":
        changed, what = drop_outputs(lines)
    else:
        changed, what = other_layout(lines)

    # A case that changes nothing would test nothing
    if not changed:
        sys.exit(f"handoff sdc faults: FAIL, the {args.case} case found nothing to change in {args.sdc}: {what}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"handoff sdc faults: {args.case}: {what}, in {args.out}")


if __name__ == "__main__":
    main()
