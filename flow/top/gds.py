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

    # Every cell that came from LEF is emptied and filled from the library,
    # its instances pointing at the cells of the same name, bottom up.
    abstract = lef_macros(lefs)
    missing = sorted(name for name in abstract
                     if layout.cell(name) is not None and library.cell(name) is None)
    if missing:
        sys.exit("no layout for cells: " + " ".join(missing))
    wanted = set()
    for name in abstract:
        if layout.cell(name) is not None:
            source = library.cell(name)
            wanted.add(source.cell_index())
            wanted.update(source.called_cells())
    filled = {}
    for index in library.each_cell_bottom_up():
        if index not in wanted:
            continue
        source = library.cell(index)
        target = layout.cell(source.name)
        if target is None:
            target = layout.create_cell(source.name)
        else:
            target.clear()
        for layer in library.layer_indexes():
            shapes = source.shapes(layer)
            if not shapes.is_empty():
                target.shapes(layout.layer(library.get_info(layer))).insert(shapes)
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = filled[instance.cell_index]
            target.insert(array)
        filled[index] = target.cell_index()

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(out, save)
    print(f"wrote {out}: top cell {top.name}, {layout.cells()} cells, {len(filled)} from the cell layouts")


main()
