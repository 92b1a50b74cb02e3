import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as text:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.M))
    return names


def main():
    def_path, out, tech_file = sys.argv[1:4]
    lefs = os.environ["TOP_GDS_LEFS"].split()
    sources = os.environ["TOP_GDS_CELLS"].split()

    # DEF AND LEF
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)),
                                                  options.lefdef_config.map_file)
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # The kit's cells, the merger SRAM and the lane are read into one library.
    # A cell that an earlier file holds already is skipped, so the kit cells
    # inside the lane are the kit's own.
    library = db.Layout()
    read_options = db.LoadLayoutOptions()
    read_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in sources:
        library.read(path, read_options)

    # Every cell that came from LEF is emptied and filled from the library, its
    # instances pointing at the cells of the same name. A cell that the lane's
    # GDS repeats is read as an empty ghost, so each name is filled once, from
    # the library cell that has a layout.
    abstract = lef_macros(lefs)
    missing = sorted(name for name in abstract
                     if layout.cell(name) is not None and library.cell(name) is None)
    if missing:
        sys.exit("no layout for cells: " + " ".join(missing))
    drawn = {}
    for cell in library.each_cell():
        if not cell.is_ghost_cell() and cell.name not in drawn:
            drawn[cell.name] = cell.cell_index()
    filled = {}

    def fill(name):
        if name in filled:
            return filled[name]
        if name not in drawn:
            sys.exit("no layout for cell " + name)
        source = library.cell(drawn[name])
        target = layout.cell(name)
        if target is None:
            target = layout.create_cell(name)
        else:
            target.clear()
        for layer in library.layer_indexes():
            shapes = source.shapes(layer)
            if not shapes.is_empty():
                target.shapes(layout.layer(library.get_info(layer))).insert(shapes)
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = fill(library.cell(instance.cell_index).name)
            target.insert(array)
        filled[name] = target.cell_index()
        return filled[name]

    for name in sorted(abstract):
        if layout.cell(name) is not None:
            fill(name)

    # No time stamps, so that the same layout gives the same file.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(out, save)
    print(f"wrote {out}: top cell {top.name}, {layout.cells()} cells, {len(filled)} from the cell layouts")


main()
