#!/usr/bin/env python3
"""TopMetal2 wide-line spacing check"""

import argparse
import re
import sys
from pathlib import Path

LAYER = "TopMetal2"
WIDE = 5.0
RUN = 50.0
SPACE = 5.0


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def via_shapes(text, scale, default_width):
    """TopMetal2 rectangles of each via that the DEF defines, relative to the via's origin."""
    shapes = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "VIAS"), re.S | re.M):
        name, body = match.group(1), match.group(2)
        rects = []
        for rect in re.finditer(rf"\+\s*RECT\s+{LAYER}\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
            x1, y1, x2, y2 = (int(value) / scale for value in rect.groups())
            rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if layers and LAYER in (layers.group(1), layers.group(3)):
            cut = [int(value) / scale for value in re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", body).groups()]
            spacing = [int(value) / scale for value in re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", body).groups()]
            enclosure = [int(value) / scale for value in re.search(
                r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", body).groups()]
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", body)
            rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            width = cols * cut[0] + (cols - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            x_enclosure, y_enclosure = (enclosure[0], enclosure[1]) if layers.group(1) == LAYER else (enclosure[2], enclosure[3])
            half_x = width / 2 + x_enclosure
            half_y = height / 2 + y_enclosure
            rects.append((-half_x, -half_y, half_x, half_y))
        if rects:
            shapes[name] = rects
    return shapes


def wire_rects(body, scale, vias, default_width, net):
    """Rectangles of one net's routed wires, shapes and vias on TopMetal2."""
    rects = []
    words = tokens_of(body)
    index = 0
    layer = None
    width = 0.0
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            layer = words[index + 1]
            index += 2
            width = default_width
            if index < len(words) and re.fullmatch(r"\d+", words[index]):
                width = int(words[index]) / scale
                index += 1
            last = None
            continue
        if word == "(" and layer is not None:
            x_word, y_word = words[index + 1], words[index + 2]
            extension = 0
            step = 4
            if words[index + 3] != ")":
                extension = int(words[index + 3]) / scale
                step = 5
            x = last[0] if x_word == "*" else int(x_word) / scale
            y = last[1] if y_word == "*" else int(y_word) / scale
            point = (x, y)
            if last is not None and layer == LAYER:
                half = width / 2
                x1, y1 = min(last[0], x), min(last[1], y)
                x2, y2 = max(last[0], x), max(last[1], y)
                if y1 == y2:
                    rects.append((x1 - extension, y1 - half, x2 + extension, y2 + half, net))
                else:
                    rects.append((x1 - half, y1 - extension, x2 + half, y2 + extension, net))
            last = point
            index += step
            continue
        if last is not None and word in vias:
            for x1, y1, x2, y2 in vias[word]:
                rects.append((last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2, net))
        if word == "RECT" and index + 1 < len(words) and words[index + 1] == LAYER:
            values = [int(words[index + offset]) / scale for offset in (3, 4, 7, 8)]
            rects.append((min(values[0], values[2]), min(values[1], values[3]),
                          max(values[0], values[2]), max(values[1], values[3]), net))
        index += 1
    return rects


def pin_rects(text, scale):
    """TopMetal2 shapes of the block's pins, placed and oriented."""
    rects = []
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "PINS"), re.S | re.M):
        body = match.group(2)
        net = re.search(r"\+\s*NET\s+(\S+)", body)
        net = net.group(1) if net else match.group(1)
        for port in re.split(r"\+\s*PORT", body):
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not place:
                continue
            px, py = (int(value) / scale for value in place.groups()[:2])
            turned = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
                      "W": lambda x, y: (-y, x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
                      "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}[place.group(3)]
            for layer in re.finditer(rf"\+\s*LAYER\s+{LAYER}\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                x1, y1, x2, y2 = (int(value) / scale for value in layer.groups())
                points = [turned(x, y) for x, y in ((x1, y1), (x2, y2))]
                xs = [px + x for x, _ in points]
                ys = [py + y for _, y in points]
                rects.append((min(xs), min(ys), max(xs), max(ys), net))
    return rects


def groups_of(rects):
    """Index of the connected group of each rectangle: touching shapes form one line."""
    parent = list(range(len(rects)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    order = sorted(range(len(rects)), key=lambda item: rects[item][0])
    active = []
    for item in order:
        x1, y1, x2, y2, _ = rects[item]
        active = [other for other in active if rects[other][2] >= x1]
        for other in active:
            ox1, oy1, ox2, oy2, _ = rects[other]
            if oy1 <= y2 and y1 <= oy2:
                parent[find(item)] = find(other)
        active.append(item)
    return [find(item) for item in range(len(rects))]


def violations(rects):
    """Pairs of lines of which one is wider than WIDE, side by side over more than RUN, closer than SPACE."""
    group = groups_of(rects)
    found = []
    wide = [item for item, (x1, y1, x2, y2, _) in enumerate(rects) if min(x2 - x1, y2 - y1) > WIDE]
    for item in wide:
        x1, y1, x2, y2, net = rects[item]
        for other, (ox1, oy1, ox2, oy2, other_net) in enumerate(rects):
            if other == item or group[other] == group[item]:
                continue
            run_x = min(x2, ox2) - max(x1, ox1)
            run_y = min(y2, oy2) - max(y1, oy1)
            if run_x > RUN and run_y < 0:
                gap = -run_y
            elif run_y > RUN and run_x < 0:
                gap = -run_x
            else:
                continue
            if gap < SPACE - 1e-6:
                found.append((gap, rects[item], rects[other]))
    return found


def main():
    parser = argparse.ArgumentParser(description=f"Check {LAYER} lines wider than {WIDE} um keep {SPACE} um "
                                                 f"where they run side by side for over {RUN} um.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", type=Path, required=True, help="technology LEF, for the layer's default width")
    args = parser.parse_args()

    for path in (args.def_file, args.lef):
        if not path.is_file():
            sys.exit(f"check_tm2_spacing: FAIL, no file {path}")
    lef = args.lef.read_text()
    layer = re.search(rf"LAYER\s+{LAYER}\b(.*?)END\s+{LAYER}", lef, re.S)
    if not layer:
        sys.exit(f"check_tm2_spacing: FAIL, {args.lef} has no layer {LAYER}")
    default_width = float(re.search(r"\bWIDTH\s+([\d.]+)", layer.group(1)).group(1))

    print(f"check_tm2_spacing: reading {args.def_file}", flush=True)
    text = args.def_file.read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        sys.exit(f"check_tm2_spacing: FAIL, {args.def_file} has no UNITS line")
    scale = int(units.group(1))
    vias = via_shapes(text, scale, default_width)

    rects = []
    for name in ("SPECIALNETS", "NETS"):
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, name), re.S | re.M):
            rects += wire_rects(match.group(2), scale, vias, default_width, match.group(1))
    rects += pin_rects(text, scale)
    lines = [rect for rect in rects if min(rect[2] - rect[0], rect[3] - rect[1]) > WIDE]
    print(f"check_tm2_spacing: {len(rects)} {LAYER} shapes, {len(lines)} of them wider than {WIDE} um", flush=True)
    if not rects:
        sys.exit(f"check_tm2_spacing: FAIL, no {LAYER} shape in {args.def_file}")

    found = violations(rects)
    for gap, (x1, y1, x2, y2, net), (ox1, oy1, ox2, oy2, other_net) in found[:20]:
        print(f"FAIL {net} ({x1:.2f} {y1:.2f}) ({x2:.2f} {y2:.2f}) and {other_net} "
              f"({ox1:.2f} {oy1:.2f}) ({ox2:.2f} {oy2:.2f}): {gap:.3f} um apart")
    if found:
        print(f"check_tm2_spacing: {len(found)} pairs closer than {SPACE} um")
        sys.exit(1)
    print(f"check_tm2_spacing: every {LAYER} line wider than {WIDE} um keeps {SPACE} um over runs of {RUN} um")


if __name__ == "__main__":
    main()
