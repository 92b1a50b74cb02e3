import os
import re
import sys

import klayout.db as db


def main():
    defs, out, tech_file = sys.argv[1], sys.argv[2], sys.argv[3]
    lefs = os.environ["LANE_GDS_LEFS"].split()
    cell_gds = os.environ["LANE_GDS_CELLS"].split()

    # DEF AND LEF
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), config.map_file)
    layout = db.Layout()
    layout.read(defs, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # The cells read from LEF hold only pins and obstructions. Each is emptied
    # and filled with its layout from the kit's GDS.
    library = db.Layout()
    for name in cell_gds:
        library.read(name)
    macros = set()
    for lef in lefs:
        with open(lef) as text:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.M))
    missing = []
    for cell in list(layout.each_cell()):
        if cell.name not in macros:
            continue
        source = library.cell(cell.name)
        if source is None:
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
    if missing:
        sys.exit("no layout for cells: " + " ".join(sorted(missing)))

    # No time stamps, so that the same layout gives the same file.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(out, save)
    print(f"wrote {out}: top cell {top.name}, {layout.cells()} cells")


main()
