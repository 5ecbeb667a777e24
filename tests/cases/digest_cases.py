#!/usr/bin/env python3
"""Layout digest cases"""

import argparse
import sys

import klayout.db as db

DBU = 0.001


def progress(message):
    print(f"digest_cases: {message}", flush=True)


def read(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"digest_cases: FAIL, {path} needs exactly one top cell")
    return layout


def occurrences(layout):
    """Number of placements of each cell in the flattened top cell"""
    counts = {layout.top_cell().cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = counts.get(cell_index)
        if not count:
            continue
        for instance in layout.cell(cell_index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + count * instance.size()
    return counts


def write_sample(gds, def_file):
    """A small hierarchical layout with base, metal and text layers"""
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("digest_sample")
    gate = layout.create_cell("sample_gate")
    via = layout.create_cell("sample_via")
    activ, gatpoly, cont, metal1, metal1_text, via1, metal2, nwell = (
        layout.layer(number, datatype)
        for number, datatype in ((1, 0), (5, 0), (6, 0), (8, 0), (8, 25), (19, 0), (10, 0), (31, 0)))

    # Draw the gate cell
    gate.shapes(activ).insert(db.Box(0, 0, 1440, 720))
    gate.shapes(activ).insert(db.Box(0, 1200, 1440, 2100))
    gate.shapes(gatpoly).insert(db.Path([db.Point(720, -180), db.Point(720, 2280)], 130))
    for y in (360, 1650):
        gate.shapes(cont).insert(db.Box(250, y - 80, 410, y + 80))
        gate.shapes(cont).insert(db.Box(1030, y - 80, 1190, y + 80))
    gate.shapes(metal1).insert(db.Polygon([db.Point(200, 200), db.Point(460, 200), db.Point(460, 1900),
                                           db.Point(1240, 1900), db.Point(1240, 2160), db.Point(200, 2160)]))
    gate.shapes(metal1_text).insert(db.Text("Y", db.Trans(330, 1000)))
    gate.shapes(nwell).insert(db.Box(-310, 1000, 1750, 2500))

    # Draw the via cell
    via.shapes(metal1).insert(db.Box(-145, -145, 145, 145))
    via.shapes(via1).insert(db.Box(-95, -95, 95, 95))
    via.shapes(metal2).insert(db.Box(-145, -145, 145, 145))

    # Place gates in every orientation, one array and vias, with a wire in the top
    for number in range(8):
        top.insert(db.CellInstArray(gate.cell_index(), db.Trans(number % 4, number >= 4, 5000 * number, 0)))
    top.insert(db.CellInstArray(gate.cell_index(), db.Trans(0, 10000), db.Vector(2000, 0), db.Vector(0, 3000), 3, 2))
    for x in range(0, 40000, 5000):
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(x + 330, 1000)))
    top.shapes(metal2).insert(db.Path([db.Point(0, 1000), db.Point(35330, 1000)], 200, 100, 100))
    top.shapes(layout.layer(10, 25)).insert(db.Text("net_a", db.Trans(0, 1000)))
    layout.write(gds)

    with open(def_file, "w") as stream:
        stream.write("VERSION 5.8 ;\nDESIGN digest_sample ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                     "DIEAREA ( 0 0 ) ( 45000 20000 ) ;\nEND DESIGN\n")
    progress(f"wrote {gds} and {def_file}")


def move_one(source, out, layer, dx):
    """Move exactly one shape of the flattened top cell"""
    layout = read(source)
    number, datatype = map(int, layer.split("/"))
    layer_index = layout.find_layer(number, datatype)
    if layer_index is None:
        sys.exit(f"digest_cases: FAIL, {source} has no layer {layer}")
    counts = occurrences(layout)

    # Take the shape nearest the middle of its cell, to avoid strips shared with abutting cells
    def first_shape(cell):
        middle = cell.bbox().center()
        shapes = [shape for shape in cell.shapes(layer_index).each() if not shape.is_text()]
        return min(shapes, key=lambda shape: (shape.bbox().center().distance(middle), shape.to_s()), default=None)

    # Take a cell placed once; otherwise give one single placement a copy of its cell
    target = None
    for cell_index, count in sorted(counts.items()):
        cell = layout.cell(cell_index)
        if count == 1 and first_shape(cell):
            target = cell
            break
    if target is None:
        for parent_index, count in sorted(counts.items()):
            if count != 1:
                continue
            for instance in layout.cell(parent_index).each_inst():
                child = layout.cell(instance.cell_index)
                if instance.size() == 1 and first_shape(child):
                    target = layout.create_cell(child.name + "_moved")
                    target.copy_shapes(child)
                    for child_instance in child.each_inst():
                        target.insert(child_instance.cell_inst)
                    instance.cell_index = target.cell_index()
                    progress(f"placement {instance.to_s()} in {layout.cell(parent_index).name} "
                             f"now takes {target.name}, a copy of {child.name}")
                    break
            if target is not None:
                break
    if target is None:
        sys.exit(f"digest_cases: FAIL, no shape of {layer} occurs exactly once in {source}")

    shape = first_shape(target)
    before = shape.to_s()
    shape.transform(db.Trans(round(dx / layout.dbu), 0))
    progress(f"moved {before} in {target.name} by {dx} um along x: {shape.to_s()}")
    layout.write(out)
    progress(f"wrote {out}")


def flatten(source, out):
    """The same layout without hierarchy"""
    layout = read(source)
    top = layout.top_cell()
    top.flatten(True)
    layout.write(out)
    progress(f"wrote {out}, {top.name} flattened")


def change_byte(source, out):
    data = bytearray(open(source, "rb").read())
    middle = len(data) // 2
    data[middle] ^= 0x01
    open(out, "wb").write(data)
    progress(f"wrote {out}, byte {middle} of {source} changed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    sample = commands.add_parser("sample")
    sample.add_argument("--gds", required=True)
    sample.add_argument("--def", dest="def_file", required=True)
    move = commands.add_parser("move")
    move.add_argument("--gds", required=True)
    move.add_argument("--out", required=True)
    move.add_argument("--layer", required=True, help="layer/datatype")
    move.add_argument("--dx", type=float, default=0.48, help="um")
    flat = commands.add_parser("flatten")
    flat.add_argument("--gds", required=True)
    flat.add_argument("--out", required=True)
    byte = commands.add_parser("change-byte")
    byte.add_argument("--file", required=True)
    byte.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "sample":
        write_sample(args.gds, args.def_file)
    elif args.command == "move":
        move_one(args.gds, args.out, args.layer, args.dx)
    elif args.command == "flatten":
        flatten(args.gds, args.out)
    else:
        change_byte(args.file, args.out)


if __name__ == "__main__":
    main()
