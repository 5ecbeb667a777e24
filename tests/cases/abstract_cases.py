#!/usr/bin/env python3
"""Abstract check cases"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

NAME = "abstract_block"
WIDTH = 20.0
HEIGHT = 12.0

# Drawn shapes of the small block: GDS layer, datatype and box in um. A Metal2 input on the south edge
# with a stub of its own beside it, a Metal3 output on the west edge, and a TopMetal1 VDD strap over
# its own Metal5 and TopVia1. Metal4 and the layers above TopMetal1 hold nothing.
SHAPES = [
    (8, 0, (2.0, 2.0, 18.0, 2.44)),
    (19, 0, (5.005, 2.125, 5.195, 2.315)),
    (10, 0, (5.0, 0.0, 5.2, 6.0)),
    (10, 0, (4.52, 0.32, 5.0, 0.52)),
    (10, 2, (5.0, 0.0, 5.2, 0.72)),
    (10, 0, (8.0, 1.0, 8.2, 10.0)),
    (29, 0, (5.005, 5.905, 5.195, 6.095)),
    (30, 0, (0.0, 6.0, 10.0, 6.2)),
    (30, 2, (0.0, 6.0, 0.72, 6.2)),
    (67, 0, (14.0, 4.8, 16.0, 5.6)),
    (125, 0, (14.5, 5.0, 14.92, 5.42)),
    (126, 0, (14.0, 0.0, 16.0, 12.0)),
    (126, 2, (14.0, 0.0, 16.0, 12.0)),
]

PINS = [
    ("data_in", "INPUT", "SIGNAL", "Metal2", (5.0, 0.0, 5.2, 0.72)),
    ("data_out", "OUTPUT", "SIGNAL", "Metal3", (0.0, 6.0, 0.72, 6.2)),
    ("VDD", "INOUT", "POWER", "TopMetal1", (14.0, 0.0, 16.0, 12.0)),
]

# The layout session's abstract covers every layer in use over the whole outline, pins included
BLOATED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal5", "TopMetal1"]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def rect(box):
    return "RECT " + " ".join(number(value) for value in box) + " ;"


def block(args):
    args.out.mkdir(parents=True, exist_ok=True)

    # Draw the block
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(NAME)
    for layer, datatype, box in SHAPES:
        cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    gds = args.out / f"{NAME}.gds"
    layout.write(str(gds))
    print(f"abstract cases: {gds} written")

    # Write its abstract as the layout session does
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {NAME}", f"  FOREIGN {NAME} 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {number(WIDTH)} BY {number(HEIGHT)} ;"]
    for pin, direction, use, layer, box in PINS:
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;", f"        {rect(box)}", "    END", f"  END {pin}"]
    lines.append("  OBS")
    for layer in BLOATED_LAYERS:
        lines += [f"    LAYER {layer} ;", f"      {rect((0.0, 0.0, WIDTH, HEIGHT))}"]
    lines += ["  END", f"END {NAME}", "END LIBRARY", ""]
    lef = args.out / f"{NAME}.bloated.lef"
    lef.write_text("\n".join(lines))
    print(f"abstract cases: {lef} written")


def obstruction_section(text):
    match = re.search(r"^[ \t]*OBS[ \t]*\n(.*?)^[ \t]*END[ \t]*\n", text, re.S | re.M)
    if not match:
        sys.exit("abstract cases: the LEF has no obstructions")
    return match


def area(line):
    x1, y1, x2, y2 = (float(value) for value in line.split()[1:5])
    return (x2 - x1) * (y2 - y1)


def fault(args):
    text = args.lef.read_text()
    section = obstruction_section(text)
    body = section.group(1)

    # Drop the largest obstruction rectangle of a layer
    if args.drop:
        layer = re.search(rf"^[ \t]*LAYER\s+{re.escape(args.drop)}\s*;[ \t]*\n((?:[ \t]*RECT\b[^\n]*\n)+)", body, re.M)
        if not layer:
            sys.exit(f"abstract cases: no obstruction on {args.drop}")
        rects = layer.group(1).splitlines(keepends=True)
        largest = max(rects, key=area)
        rects.remove(largest)
        body = body[:layer.start(1)] + "".join(rects) + body[layer.end(1):]
        print(f"abstract cases: dropped the {args.drop} obstruction {largest.strip()}")

    # Put an obstruction over the first shape of a pin
    if args.cover:
        pin = re.search(rf"^\s*PIN\s+{re.escape(args.cover)}\s*$.*?LAYER\s+(\S+)\s*;\s*(RECT\b[^;]*;)", text, re.S | re.M)
        if not pin:
            sys.exit(f"abstract cases: no pin {args.cover}")
        body += f"    LAYER {pin.group(1)} ;\n      {pin.group(2)}\n"
        print(f"abstract cases: covered pin {args.cover} on {pin.group(1)} with {pin.group(2)}")

    # Obstruct a layer over the whole outline
    if args.obstruct:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
        body += f"    LAYER {args.obstruct} ;\n      RECT 0 0 {size.group(1)} {size.group(2)} ;\n"
        print(f"abstract cases: obstructed {args.obstruct} over the outline")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[:section.start(1)] + body + text[section.end(1):])
    print(f"abstract cases: {args.out} written")


def main():
    parser = argparse.ArgumentParser(description="Inputs for the abstract check's own tests.")
    commands = parser.add_subparsers(dest="command", required=True)
    sub = commands.add_parser("block", help="a small block's GDS and its abstract as the layout session writes it")
    sub.add_argument("--out", type=Path, required=True)
    sub = commands.add_parser("fault", help="a faulty copy of an abstract")
    sub.add_argument("--lef", type=Path, required=True)
    sub.add_argument("--out", type=Path, required=True)
    sub.add_argument("--drop", metavar="LAYER")
    sub.add_argument("--cover", metavar="PIN")
    sub.add_argument("--obstruct", metavar="LAYER")
    args = parser.parse_args()
    block(args) if args.command == "block" else fault(args)


if __name__ == "__main__":
    main()
