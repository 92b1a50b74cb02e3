#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "common"))
from flowlib import read_instances, read_lef_sizes, read_settings  # noqa: E402
from verdict import run, verdict  # noqa: E402

TOLERANCE = 0.02
# Fill and spacers are no part of the utilization, taps and SRAMs are.
NOT_COUNTED = re.compile(r"sg13g2_(fill|decap)")


def main(def_path, geometry_path, netlist, settings_path, lane_lef, top_def, *lefs):
    faults = []
    sizes = read_lef_sizes(lefs)
    target = float(read_settings(settings_path)["lane_utilization"])
    geometry = {}
    for line in open(geometry_path):
        words = line.replace("{", " ").replace("}", " ").split()
        if len(words) >= 3 and words[0] == "set":
            geometry[words[1]] = [float(word) for word in words[2:] if re.match(r"-?[\d.]+$", word)]
    x0, y0, x1, y1 = geometry["core_area"]
    core = (x1 - x0) * (y1 - y0)

    # OUTLINE
    # A rectangle, the size of the lane's abstract that the top places four times.
    text = open(def_path).read()
    die = re.search(r"^DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text, re.M)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = [tuple(int(v) / units for v in point) for point in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(points) != 2:
        faults.append(f"the lane's die has {len(points)} points, not a rectangle")
    width, height = points[-1][0] - points[0][0], points[-1][1] - points[0][1]
    planned = geometry["die_area"]
    if abs(planned[2] - planned[0] - width) > 1e-3 or abs(planned[3] - planned[1] - height) > 1e-3:
        faults.append(f"the layout is {width} x {height} um, the floorplan {planned[2] - planned[0]} x "
                      f"{planned[3] - planned[1]} um: the two are from different runs")
    abstract = read_lef_sizes([lane_lef])["sad_lane"]
    if abs(abstract[0] - width) > 1e-3 or abs(abstract[1] - height) > 1e-3:
        faults.append(f"the abstract is {abstract[0]} x {abstract[1]} um, the layout {width} x {height} um")
    top_lanes = re.findall(r"^\s*- (\\?u_lane\d) (\S+)", open(top_def).read(), re.M)
    if sorted(name.lstrip("\\") for name, _master in top_lanes) != ["u_lane0", "u_lane1", "u_lane2", "u_lane3"] \
            or {master for _name, master in top_lanes} != {"sad_lane"}:
        faults.append(f"the top places {top_lanes}, not u_lane0 to u_lane3 of sad_lane")

    # UTILIZATION
    # The layout's cells, taps and SRAMs over the core, and the synthesized
    # netlist's, which set the outline.
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = 0.0
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section, re.M):
        if NOT_COUNTED.match(master):
            continue
        if master not in sizes:
            raise ValueError(f"{master} of {name} is in no LEF given")
        placed += sizes[master][0] * sizes[master][1]
    synthesized = sum(sizes[master][0] * sizes[master][1] for _name, master in read_instances(netlist))
    final, start = placed / core, synthesized / core
    print(f"sad_lane: core {x1 - x0:.2f} x {y1 - y0:.2f} um, layout {final:.1%}, synthesized netlist {start:.1%}, "
          f"outline set from {target:.0%}")
    if abs(start - target) > TOLERANCE:
        faults.append(f"the synthesized netlist fills {start:.1%} of the core, more than {TOLERANCE:.0%} "
                      f"from the {target:.0%} that the outline was set from")
    verdict("lane_utilization", faults, f"{final:.1%} of the core in the layout, {start:.1%} at synthesis "
            f"(outline from {target:.0%})")


if __name__ == "__main__":
    run("lane_utilization", main, *sys.argv[1:])
