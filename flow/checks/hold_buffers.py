#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "common"))
from flowlib import read_lef_sizes  # noqa: E402
from verdict import run, verdict  # noqa: E402

LIMIT = 0.10
# Hold repair names every cell that it inserts hold<N>, and keeps the name when
# it resizes one. The top's flow renames them hold_<stage>_<N>. Delay cells serve nothing but hold, so one that another step
# placed or sized (port buffers that hold repair turned into delay cells)
# counts too, unless it drives a clock net, as the lane's latency trunk may.
HOLD_NAME = re.compile(r"hold(_[a-z]+_)?\d+$")
DELAY_CELL = re.compile(r"sg13g2_dlygate")
# Fill and decap are no standard-cell area of the logic, and spare cells are
# left out too, so that they do not dilute the share.
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap)")
SPARE = re.compile(r"spare_")


def components(def_path):
    text = open(def_path).read()
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{def_path} has no COMPONENTS section")
    found = re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M)
    if not found:
        raise ValueError(f"{def_path} has no components")
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        raise ValueError(f"{def_path} has no NETS section")
    clock_cells = set()
    for entry in nets.group(1).split(";"):
        if "+ USE CLOCK" in entry:
            clock_cells.update(name.replace("\\", "") for name in re.findall(r"\( (\S+) (?:X|Y|GCLK) \)", entry))
    return [(name.replace("\\", ""), master) for name, master in found], clock_cells


def main(cell_lef, *levels):
    sizes = read_lef_sizes([cell_lef])
    faults = []
    figures = []
    for level, def_path in zip(levels[0::2], levels[1::2]):
        cell_area = hold_area = 0.0
        by_name = by_cell = 0
        cells, clock_cells = components(def_path)
        for name, master in cells:
            if not master.startswith("sg13g2_") or NOT_LOGIC.match(master) or SPARE.match(name):
                continue
            if master not in sizes:
                raise ValueError(f"{master} of {name} is not in {cell_lef}")
            area = sizes[master][0] * sizes[master][1]
            cell_area += area
            named = bool(HOLD_NAME.match(name))
            delay = bool(DELAY_CELL.match(master)) and name not in clock_cells
            if named or delay:
                hold_area += area
                by_name += named
                by_cell += delay and not named
        if cell_area == 0:
            raise ValueError(f"{def_path} has no standard cells")
        share = hold_area / cell_area
        print(f"{level}: {hold_area:.0f} um2 of hold cells in {cell_area:.0f} um2 of standard cells, {share:.2%} "
              f"({by_name} named by hold repair, {by_cell} other delay cells)")
        figures.append(f"{level} {share:.2%}")
        if share >= LIMIT:
            faults.append(f"{level}: hold cells are {share:.2%} of the standard-cell area, not under {LIMIT:.0%}")
    verdict("hold_buffers", faults, ", ".join(figures))


if __name__ == "__main__":
    run("hold_buffers", main, *sys.argv[1:])
