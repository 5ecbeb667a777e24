#!/usr/bin/env python3
"""Faulty inputs for the model comparison's own test"""

import argparse
import re
import sys
from pathlib import Path


def drop_arc(args):
    """Copy a Liberty model without one timing group of one pin"""
    text = Path(args.input).read_text()
    pin = re.search(r'pin\("' + re.escape(args.pin) + r'"\)\s*\{', text)
    if not pin:
        sys.exit(f"model compare faults: no pin {args.pin} in {args.input}")

    # Find the pin's end by its braces
    depth, at = 1, pin.end()
    while depth:
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        at += 1
    body = text[pin.end():at]

    # Find the timing group of that type and cut it whole
    for group in re.finditer(r"timing\(\)\s*\{", body):
        depth, end = 1, group.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(body[end], 0)
            end += 1
        if re.search(rf"timing_type\s*:\s*{re.escape(args.timing_type)}\s*;", body[group.start():end]):
            start = pin.end() + group.start()
            Path(args.output).write_text(text[:start] + text[pin.end() + end:])
            print(f"model compare faults: {args.output} is {args.input} without the {args.timing_type} arc "
                  f"of {args.pin}")
            return
    sys.exit(f"model compare faults: {args.pin} has no {args.timing_type} arc in {args.input}")


def drop_row(args):
    """Copy a session table without one pin's row, its count mended so that it still reads as whole"""
    rows = Path(args.input).read_text().splitlines()
    instance, pin = args.pin.split("/", 1)
    kept = [row for row in rows if row.split("\t")[:3] != ["pin", instance, pin]]
    if len(kept) != len(rows) - 1 or not kept[-1].startswith("end\t"):
        sys.exit(f"model compare faults: no single row of {args.pin} in {args.input}")
    kept[-1] = f"end\t{int(kept[-1].split()[1]) - 1}"
    Path(args.output).write_text("\n".join(kept) + "\n")
    print(f"model compare faults: {args.output} is {args.input} without the row of {args.pin}")


def main():
    parser = argparse.ArgumentParser(description="Write a faulty copy of a model or of a session table.")
    commands = parser.add_subparsers(dest="command", required=True)
    arc = commands.add_parser("drop-arc", help="remove one timing group of a pin from a Liberty model")
    arc.add_argument("--pin", required=True)
    arc.add_argument("--timing-type", required=True)
    arc.add_argument("input")
    arc.add_argument("output")
    row = commands.add_parser("drop-row", help="remove one pin's row from a session table")
    row.add_argument("--pin", required=True, help="INSTANCE/PIN")
    row.add_argument("input")
    row.add_argument("output")
    args = parser.parse_args()
    {"drop-arc": drop_arc, "drop-row": drop_row}[args.command](args)


if __name__ == "__main__":
    main()
