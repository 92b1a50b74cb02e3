import re
import sys

import klayout.db as kdb

USAGE = "usage: check_gds.py GDS TOP LEF [CELL=COUNT ...]"


def main(gds, top, lef, *expected):
    layout = kdb.Layout()
    layout.read(gds)
    faults = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        faults.append(f"top cells {tops}, not [{top}]")
    if not layout.has_cell(top):
        print(f"HANDOFF CHECK FAULT no cell {top} in {gds}")
        return 1
    cell = layout.cell(top)

    # OUTLINE
    with open(lef) as file:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", file.read(), re.M)
    if not size:
        faults.append(f"no SIZE in {lef}")
    else:
        box = cell.dbbox()
        if abs(box.width() - float(size[1])) > 0.005 or abs(box.height() - float(size[2])) > 0.005:
            faults.append(f"outline {box.width():.3f} x {box.height():.3f} um, abstract {size[1]} x {size[2]} um")

    # CELLS
    # Every cell placed in the top cell or in a named block must hold shapes
    # or other cells, or its layout was not merged. Cells inside the kit's
    # SRAM layouts are the kit's and are not judged.
    layers = list(layout.layer_indexes())
    parents = [cell] + [layout.cell(name) for name in (item.split("=")[0] for item in expected) if layout.has_cell(name)]
    placed = {child for parent in parents for child in parent.each_child_cell()}
    empty = sorted(layout.cell(index).name for index in placed
                   if not layout.cell(index).child_cells()
                   and not any(layout.cell(index).shapes(layer).size() for layer in layers))
    if empty:
        faults.append(f"{len(empty)} empty cells, first {empty[:3]}")
    for item in expected:
        name, count = item.split("=")
        found = 0
        if layout.has_cell(name):
            index = layout.cell_by_name(name)
            found = sum(1 for inst in cell.each_inst() if inst.cell_index == index)
        if found != int(count):
            faults.append(f"{found} instances of {name} in {top}, not {count}")

    for fault in faults:
        print(f"HANDOFF CHECK FAULT {fault}")
    if not faults:
        print(f"HANDOFF CHECK DONE top cell {top}, {cell.dbbox().width():.2f} x {cell.dbbox().height():.2f} um, "
              f"{layout.cells()} cells")
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(USAGE)
    sys.exit(main(*sys.argv[1:]))
