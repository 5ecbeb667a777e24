# DEF to GDS merge

import os
import sys

import pya


def words(name):
    return [os.path.abspath(word) for word in globals().get(name, "").split()]


def masters_of(path):
    """Master names of the DEF's components."""
    masters, inside = set(), False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    return masters


def fail(message):
    print(f"stream: {message}")
    sys.exit(1)


def main():
    for name in ("def", "out", "map"):
        if name not in globals():
            fail(f"missing -rd {name}=...")
    lefs, libraries = words("lef"), words("gds")
    if not lefs or not libraries:
        fail("give -rd lef=... and -rd gds=...")

    # Read the routed DEF over the technology and cell LEF, with the kit's layer map, so that
    # pins land on the pin datatype and their names on the text datatype. The reader takes
    # relative LEF paths from the DEF's folder, so every path is made absolute.
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(globals()["map"])
    config.read_lef_with_def = False
    config.lef_files = lefs
    config.produce_lef_pins = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_lef_labels = False
    layout = pya.Layout()
    layout.read(globals()["def"], options)
    top = layout.top_cell()
    print(f"stream: {top.name} read, {layout.cells()} cells")

    # Replace each cell's LEF abstract with its layout from the kit's GDS
    placed = masters_of(globals()["def"])
    replaced = set()
    for path in libraries:
        library = pya.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name not in placed or cell.name in replaced:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            replaced.add(cell.name)
        print(f"stream: {path} read, {len(replaced)} cells replaced so far")

    # Stop on any cell left as an abstract
    missing = sorted(placed - replaced)
    if missing:
        fail(f"no GDS for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # Write without time stamps, so that the same DEF always gives the same file
    save = pya.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(globals()["out"], save)
    print(f"stream: {globals()['out']} written, {len(placed)} masters")


main()
