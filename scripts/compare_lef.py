#!/usr/bin/env python3
"""LEF abstract comparison: the macros of two LEF files, pin by pin and shape by shape.

Pins and shapes may come in any order. A macro's class, size, origin and foreign name, each pin's direction, use
and shapes on each layer, and the obstructions must be equal. With --antenna-changes, a pin's antenna figures, which
follow the wiring at its port, may differ and are counted instead.
"""

import argparse
import re
import sys


def read_lef(path):
    macros = {}
    macro = None
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if keyword == "MACRO":
            macro = {"properties": {}, "pins": {}, "obs": set()}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif keyword == "END" and len(words) > 1 and words[1] in macros and pin is None:
            macro = None
        elif keyword == "PIN":
            pin = {"properties": {}, "shapes": set()}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "END" and pin is not None and len(words) > 1:
            pin = None
            section = None
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "PORT":
            section = "pin"
        elif keyword == "END":
            if section == "obs":
                section = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            shape = (layer, keyword, tuple(round(float(value), 4) for value in re.findall(r"-?\d+\.?\d*", line)))
            if section == "obs":
                macro["obs"].add(shape)
            elif pin is not None:
                pin["shapes"].add(shape)
            else:
                raise SystemExit("compare_lef: FAIL, %s line %d: a shape outside a pin or OBS" % (path, number))
        elif pin is not None:
            pin["properties"][keyword] = " ".join(words[1:])
        else:
            macro["properties"][keyword] = " ".join(words[1:])
    if not macros:
        raise SystemExit("compare_lef: FAIL, %s holds no macro" % path)
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--antenna-changes", action="store_true",
                        help="count pins whose antenna figures differ instead of failing on them")
    args = parser.parse_args()
    old = read_lef(args.old)
    new = read_lef(args.new)
    differences = []
    antenna_changes = 0
    for name in sorted(set(old) | set(new)):
        if name not in old or name not in new:
            differences.append("macro %s is in one file only" % name)
            continue
        before, after = old[name], new[name]
        for key in sorted(set(before["properties"]) | set(after["properties"])):
            if before["properties"].get(key) != after["properties"].get(key):
                differences.append("macro %s: %s %s -> %s" % (name, key, before["properties"].get(key),
                                                              after["properties"].get(key)))
        for pin in sorted(set(before["pins"]) | set(after["pins"])):
            if pin not in before["pins"] or pin not in after["pins"]:
                differences.append("macro %s: pin %s is in one file only" % (name, pin))
                continue
            plain = [{key: value for key, value in side["pins"][pin]["properties"].items()
                      if not (args.antenna_changes and key.startswith("ANTENNA"))} for side in (before, after)]
            if plain[0] != plain[1]:
                differences.append("macro %s: pin %s properties differ" % (name, pin))
            elif before["pins"][pin]["properties"] != after["pins"][pin]["properties"]:
                antenna_changes += 1
            removed = before["pins"][pin]["shapes"] - after["pins"][pin]["shapes"]
            added = after["pins"][pin]["shapes"] - before["pins"][pin]["shapes"]
            if removed or added:
                differences.append("macro %s: pin %s: %d shapes removed, %d added, such as %s" % (
                    name, pin, len(removed), len(added), sorted(removed | added)[0]))
        if before["obs"] != after["obs"]:
            differences.append("macro %s: obstructions: %d removed, %d added" % (
                name, len(before["obs"] - after["obs"]), len(after["obs"] - before["obs"])))
        pins = len(after["pins"])
        shapes = sum(len(pin["shapes"]) for pin in after["pins"].values())
        print("compare_lef: macro %s: %d pins, %d pin shapes, %d obstructions compared" % (
            name, pins, shapes, len(after["obs"])))
    if args.antenna_changes:
        print("compare_lef: %d pins with other antenna figures" % antenna_changes)
    for difference in differences:
        print("compare_lef: FAIL, %s" % difference)
    if differences:
        return 1
    if antenna_changes:
        print("compare_lef: pass, %s keeps every pin, pin shape and obstruction of %s" % (args.new, args.old))
    else:
        print("compare_lef: pass, %s equals %s" % (args.new, args.old))
    return 0


if __name__ == "__main__":
    sys.exit(main())
