#!/usr/bin/env python3
"""A failing case for make test-check-frozen-pins-anode: a copy of a routed DEF with the places of its
first two signal pins swapped, as a pin placer that orders pins by another netlist would leave them.

    frozen_pins_cases.py swap --def FINAL.def --out SWAPPED.def
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["swap"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.def_path).read()
    section = re.search(r"\nPINS \d+ ;.*?\nEND PINS", text, re.S)
    if not section:
        sys.exit(f"frozen_pins_cases: no PINS section in {args.def_path}")
    body = section.group(0)
    places = [m for m in re.finditer(r"- \S+ \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL[^;]*?\+ PLACED \( -?\d+ -?\d+ \)", body)]
    if len(places) < 2:
        sys.exit(f"frozen_pins_cases: fewer than two signal pins in {args.def_path}")
    first, second = (re.search(r"\+ PLACED \( -?\d+ -?\d+ \)", m.group(0)).group(0) for m in places[:2])
    if first == second:
        sys.exit("frozen_pins_cases: the first two signal pins share a place")
    a, b = places[0], places[1]
    new_body = (body[:a.start()] + a.group(0).replace(first, second) + body[a.end():b.start()]
                + b.group(0).replace(second, first) + body[b.end():])
    open(args.out, "w").write(text[:section.start()] + new_body + text[section.end():])
    print(f"frozen_pins_cases: {args.out} has its first two signal pins swapped")


if __name__ == "__main__":
    main()
