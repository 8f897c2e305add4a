"""Streams the final DEF into GDS with the kit's cell layouts and the SRAM layouts.

Run by the KLayout Python module: python stream.py DEF GDS TOP LYT LEF... -- CELL_GDS...
"""
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
# li1 and met1 to met5
METAL_LAYERS = (67, 68, 69, 70, 71, 72)


def main(argv):
    split = argv.index("--")
    def_file, gds_file, top, lyt = argv[1:5]
    lefs = argv[5:split]
    cell_gds = argv[split + 1:]

    # The LEF files are named in full, since the technology's own paths count from the DEF's folder.
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)

    # The DEF brings abstracts of the cells; they are cleared and the kit's layouts read in their place.
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for name in cell_gds:
        layout.read(name)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(top_cell)
    empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != top]
    orphans = [cell.name for cell in result.top_cells() if cell.name != top]
    if empty or orphans:
        sys.exit(f"cells without layout: {empty}; cells outside {top}: {orphans}")

    # Pin shapes also go on the drawing datatype, so that wires from above connect to them.
    # Only the block's own pins: the cells and macros keep their layouts as the kit gives them.
    copied = 0
    block = result.cell(top)
    for layer in METAL_LAYERS:
        pins = result.find_layer(layer, PIN_DATATYPE)
        if pins is None:
            continue
        shapes = block.shapes(pins)
        copied += shapes.size()
        block.shapes(result.layer(layer, DRAWING_DATATYPE)).insert(shapes)
    result.write(gds_file)
    print(f"wrote {gds_file}: {result.cells()} cells, {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")


if __name__ == "__main__":
    main(sys.argv)
