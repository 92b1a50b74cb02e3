#!/usr/bin/env python3
import os
import sys

import klayout.db as db

from verdict import run, verdict

TOPMETAL2 = (134, 0)
WIDE = 5.0          # um, width above which a line is wide
SPACE = 5.0         # um, least space beside a wide line
RUN = 50.0          # um, common run above which the space applies
SEARCH = 50.0       # um, reach of the search for the closest neighbour


def measure(gds_path):
    """TopMetal2 shapes, wide lines, the closest qualifying space and the faults."""
    layout = db.Layout()
    if gds_path.endswith(".def"):
        # A placed layout has no GDS yet. Its DEF is read with the tech LEF and
        # the platform's layer map, which puts TopMetal2 wires on 134/0.
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.map_file = os.environ["CHECK_LAYER_MAP"]
        config.lef_files = os.environ["CHECK_LEFS"].split()
        config.read_lef_with_def = False
        options.lefdef_config = config
        layout.read(gds_path, options)
    else:
        layout.read(gds_path)
    name = os.path.splitext(os.path.basename(gds_path))[0]
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{gds_path} has {len(tops)} top cells")
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        return layout.dbu, 0, 0, None, []
    metal = db.Region(tops[0].begin_shapes_rec(index))
    metal.merge()
    dbu = layout.dbu

    # Wide lines are what an opening by just over half the width leaves, so a
    # line of exactly 5 um is not wide. A space counts where one of its two
    # edges lies on a wide line. A check of the metal against the wide lines
    # alone was tried first, and it found nothing between two wide straps.
    half = int(round(WIDE / 2 / dbu)) + 1
    wide_edges = (metal.sized(-half).sized(half) & metal).edges()
    run_length = int(round(RUN / dbu)) + 1
    candidates = metal.space_check(int(round(SEARCH / dbu)), False, db.Metrics.Projection, None, run_length, None)
    pairs = db.EdgePairs()
    for pair in candidates.each():
        if not (db.Edges([pair.first]) & wide_edges).is_empty() or not (db.Edges([pair.second]) & wide_edges).is_empty():
            pairs.insert(pair)
    wide = metal.sized(-half).sized(half) & metal
    spaces = [pair.distance() * dbu for pair in pairs.each()]
    faults = [pair for pair in pairs.each() if pair.distance() * dbu < SPACE - 1e-9]
    closest = min(spaces) if spaces else None
    return dbu, metal.count(), wide.count(), closest, faults


def main(top_gds, lane_gds, top_def, lane_def):
    faults = []
    figures = []
    for level, path, required, def_path in (("sad_top", top_gds, True, top_def), ("sad_lane", lane_gds, False, lane_def)):
        if not os.path.exists(path):
            if required:
                faults.append(f"{path} does not exist")
            else:
                print(f"{level}: no GDS at {path}, so only the top is checked")
                figures.append(f"{level} no GDS")
            continue
        if path != def_path and os.path.exists(def_path) and os.path.getmtime(path) < os.path.getmtime(def_path):
            faults.append(f"{path} is older than {def_path}, so it is not the final layout")
        dbu, shapes, wide, closest, found = measure(path)
        if shapes == 0 and required:
            faults.append(f"{path} has no TopMetal2, where the top's straps should be")
        print(f"{level}: {shapes} TopMetal2 shapes, {wide} wider than {WIDE} um, "
              f"closest side by side over {RUN} um: {'none' if closest is None else f'{closest:.3f} um'}")
        for pair in found[:20]:
            box = pair.bbox()
            faults.append(f"{level}: {pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
                          f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
        if len(found) > 20:
            faults.append(f"{level}: {len(found) - 20} more")
        figures.append(f"{level} {len(found)} under {SPACE} um, closest "
                       f"{'none' if closest is None else f'{closest:.2f} um'}")
    verdict("tm2_spacing", faults, ", ".join(figures))


if __name__ == "__main__":
    run("tm2_spacing", main, *sys.argv[1:])
