#!/usr/bin/env python3
"""Placement of an ECO's DEF against its start"""

import argparse
import re
import sys
from collections import Counter
from fnmatch import fnmatch

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    """Each placed component's master, location and orientation, by name"""
    placed = {}
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for line in section.split(";"):
        match = COMPONENT.match(line.replace("\n", " "))
        if match:
            name, master, _, x, y, orient = match.groups()
            placed[name] = (master, int(x), int(y), orient)
    return placed


def header(path, keyword):
    """Lines of the DEF that start with a keyword, as a list"""
    return [line.strip() for line in open(path) if line.startswith(keyword)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--fill", default="sg13g2_fill_*", help="masters that the ECO may remove")
    args = parser.parse_args()

    print(f"eco_compare_def: reading {args.start} and {args.eco}")
    start = components(args.start)
    eco = components(args.eco)
    faults = []
    for keyword in ("DIEAREA", "ROW "):
        if header(args.start, keyword) != header(args.eco, keyword):
            faults.append(f"{keyword.strip()} lines differ")

    kept = moved = 0
    fillers_removed = 0
    for name, place in start.items():
        if fnmatch(place[0], args.fill):
            fillers_removed += eco.get(name) != place
            continue
        if name not in eco:
            faults.append(f"{name} removed")
        elif eco[name] != place:
            faults.append(f"{name} moved from {place[1:]} to {eco[name][1:]}" if eco[name][0] == place[0]
                          else f"{name} changed from {place[0]} to {eco[name][0]}")
            moved += 1
        else:
            kept += 1
    added = Counter(master for name, (master, *_) in eco.items() if name not in start and not fnmatch(master, args.fill))

    print(f"eco_compare_def: {kept} start cells in place, {moved} moved or resized, "
          f"{len([f for f in faults if f.endswith('removed')])} removed, {fillers_removed} fillers removed or moved")
    for master, count in sorted(added.items()):
        print(f"eco_compare_def: added {count:6d} {master}")
    for fault in faults[:20]:
        print(f"eco_compare_def: FAIL {fault}")
    if faults:
        print(f"eco_compare_def: FAIL, {len(faults)} faults")
        return 1
    print("eco_compare_def: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
