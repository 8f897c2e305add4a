"""Reads the handed-off GDS back and holds it to the abstract's outline.

Run by the KLayout Python module: python gds_check.py GDS LEF TOP
"""
import re
import sys

import klayout.db as db

MACRO_PREFIX = "sky130_sram_"


def main(argv):
    gds_file, lef_file, top = argv[1:4]
    with open(lef_file) as lef:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read(), re.MULTILINE)
    if size is None:
        sys.exit(f"VIEWS failed no SIZE in {lef_file}")
    width, height = (float(value) for value in size.groups())

    layout = db.Layout()
    layout.read(gds_file)
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        failures.append(f"top cells {tops}, expected [{top}]")
    else:
        box = layout.cell(top).dbbox()
        # Wires and cells stay inside the die, so the layout's extent is at most the outline.
        if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
            failures.append(f"extent {box} leaves the outline {width} x {height}")
        macros = sum(1 for instance in layout.cell(top).each_inst() if instance.cell.name.startswith(MACRO_PREFIX))
        print(f"VIEWS gds: top {top}, extent {box}, {layout.cells()} cells, {macros} SRAM instances")
        if macros == 0:
            failures.append("no SRAM instance in the top cell")
    for failure in failures:
        print(f"VIEWS failed {failure}")
    print(f"VIEWS gds: {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main(sys.argv)
