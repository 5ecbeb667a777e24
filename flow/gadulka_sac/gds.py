# Top-level GDS merge

import os
import re
import sys

import pya


def fail(message):
    print(f"gds: FAIL, {message}")
    sys.exit(1)


def read_def(path, lefs):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.map")
    # Name the LEFs by absolute path, because the reader takes other paths from the DEF's folder
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    # Take no geometry from LEF: every cell comes from a GDS, and one that doesn't stays empty and fails
    config.macro_resolution_mode = 2
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def main():
    lefs = lefs_arg.split()
    cells = cells_arg.split()
    for path in [def_arg, partition_gds_arg] + lefs + cells:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # Read the routed DEF, with pins and their labels on the kit's pin and text layers
    print(f"gds: reading {def_arg}")
    layout = read_def(def_arg, lefs)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in the DEF")
    top = tops[0]

    # Fill each cell from its GDS. The partition's GDS holds the kit's cells again, so it is read last
    # and its copies replace the kit's, which are the same, to keep one cell of each name.
    for path in cells:
        print(f"gds: reading {path}")
        layout.read(path)
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    print(f"gds: reading {partition_gds_arg}")
    layout.read(partition_gds_arg, options)

    # Check that every cell that the DEF places has a layout. Cells further down may be empty in their
    # own GDS, as some of the SRAM's are.
    used = set(top.called_cells())
    placed = set(inst.cell_index for inst in top.each_inst())
    empty = sorted(layout.cell(index).name for index in used
                   if layout.cell(index).is_ghost_cell() or (index in placed and layout.cell(index).is_empty()))
    if empty:
        fail(f"{len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
    doubled = sorted(layout.cell(index).name for index in used if re.search(r"\$\d+$", layout.cell(index).name))
    if doubled:
        fail(f"cells read twice under new names, such as {', '.join(doubled[:5])}")

    # Check the four partitions: two in R0 and two mirrored about the x axis (MX)
    partition = layout.cell(partition_arg)
    if partition is None:
        fail(f"no cell {partition_arg}")
    placements = [inst.trans for inst in top.each_inst() if inst.cell_index == partition.cell_index()]
    upright = sum(1 for trans in placements if trans == pya.Trans(trans.disp))
    mirrored = sum(1 for trans in placements if trans == pya.Trans(pya.Trans.M0, trans.disp))
    print(f"gds: {partition_arg} placed {len(placements)} times, {upright} R0 and {mirrored} MX")
    if (len(placements), upright, mirrored) != (4, 2, 2):
        fail(f"expected four placements of {partition_arg}, two R0 and two MX")

    # Write the top's tree alone, without the cells of the GDS files that it doesn't use
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    result.write(out_arg)
    labels = sum(1 for shape in result.top_cell().shapes(result.find_layer(pya.LayerInfo(10, 25))).each()
                 if shape.is_text()) if result.find_layer(pya.LayerInfo(10, 25)) is not None else 0
    print(f"gds: wrote {out_arg}, {len(result.top_cell().called_cells())} cells, {labels} labels on Metal2")


main()
