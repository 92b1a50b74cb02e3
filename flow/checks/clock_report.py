#!/usr/bin/env python3
import os
import re
import sys

from verdict import run, verdict

INSERTION_LIMIT = 5.1   # ns, clk_core pin to any flop or SRAM clock pin
SKEW_LIMIT = 0.6        # ns, over every core sink of both levels
SPREAD_LIMIT = 0.175    # ns, a sink off its own level's mean
OFFSET_LIMIT = 0.1      # ns, a lane's mean off the top's mean
EDGE_BAND = 200.0       # um from the die edge, past the IQ stages (70 um) and short of other top flops (300 um)
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]


def read_sinks(path):
    """Early and late arrival of each sink, with its master, and the timing's heading."""
    lines = open(path).read().splitlines()
    head = re.match(r"# func (\w+) clocks (\w+)$", lines[0]) if lines else None
    if not head:
        raise ValueError(f"{path} has no heading")
    sinks = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{path}: unread line '{line}'")
        sinks[words[0]] = (words[1], float(words[2]), float(words[3]))
    return head.group(1), head.group(2), sinks


def read_positions(def_path):
    """Lower-left x in um of every top-level component of a DEF."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    positions = {}
    for name, x in re.findall(r"- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) -?\d+ \)", section):
        positions[name.replace("\\", "")] = int(x) / units
    return die, positions


def group_of(name, master, positions, die):
    lane = name.split("/")[0]
    sram = master.startswith("RM_IHPSG13")
    if lane in LANES:
        return lane, f"{lane} {'SRAMs' if sram else 'flops'}"
    if sram:
        return "top", "merger SRAMs"
    instance = name.rsplit("/", 1)[0]
    if instance not in positions:
        raise ValueError(f"{instance} is not in the top's DEF")
    x = positions[instance]
    if x < die[0] + EDGE_BAND:
        return "top", "top flops, west edge"
    if x > die[2] - EDGE_BAND:
        return "top", "top flops, east edge (IQ)"
    return "top", "other top flops"


def mean(values):
    return sum(values) / len(values)


def main(def_path, lane_def_path, table_path, *sink_paths):
    faults = []
    die, positions = read_positions(def_path)
    corners = {}
    for path in sink_paths:
        # The arrivals come from the flat timing sessions, so they must be newer
        # than both layouts.
        if os.path.getmtime(path) < max(os.path.getmtime(def_path), os.path.getmtime(lane_def_path)):
            faults.append(f"{path} is older than the layouts (run flat timing first)")
        corner, clocks, sinks = read_sinks(path)
        if clocks != "propagated":
            faults.append(f"{corner} arrivals are on ideal clocks, with no tree to measure")
        corners[corner] = sinks
    if faults and any("older than the layouts" in fault for fault in faults):
        verdict("clock_report", faults, "not measured")
    if set(corners) != {"slow", "fast"}:
        verdict("clock_report", faults + [f"corners {sorted(corners)}, not slow and fast"], "not measured")
    if set(corners["slow"]) != set(corners["fast"]):
        faults.append("the two corners have different sinks")

    # GROUPS
    levels = {}
    groups = {}
    for name, (master, _early, _late) in corners["slow"].items():
        level, group = group_of(name, master, positions, die)
        levels[name] = level
        groups.setdefault(group, []).append(name)
    order = [f"{lane} {kind}" for lane in LANES for kind in ("flops", "SRAMs")]
    order += ["top flops, west edge", "top flops, east edge (IQ)", "merger SRAMs", "other top flops"]
    for group in order:
        if not groups.get(group):
            faults.append(f"no sinks in group '{group}'")

    # TABLE
    # Latency is midway between the early and late arrival, as the port
    # budgets count it, and insertion delay is the late arrival. Skew is
    # taken both ways: between latencies, and with the derates, from the
    # earliest early arrival to the latest late one, with no credit for the
    # branches that two sinks share.
    rows = []
    figures = {}
    for corner in ("slow", "fast"):
        sinks = corners[corner]
        latency = {name: (early + late) / 2 for name, (_master, early, late) in sinks.items()}
        level_mean = {level: mean([latency[n] for n in sinks if levels[n] == level]) for level in ["top"] + LANES}
        for group in order:
            values = [latency[name] for name in groups.get(group, []) if name in latency]
            if values:
                rows.append((corner, group, len(values), min(values), mean(values), max(values)))
        insertion = max(late for _master, _early, late in sinks.values())
        skew = max(latency.values()) - min(latency.values())
        derated = max(late for _master, _early, late in sinks.values()) - min(early for _master, early, _late in sinks.values())
        spread = max(abs(latency[n] - level_mean[levels[n]]) for n in sinks)
        worst_sink = max(sinks, key=lambda n: abs(latency[n] - level_mean[levels[n]]))
        offset = max(abs(level_mean[lane] - level_mean["top"]) for lane in LANES)
        figures[corner] = (insertion, skew, derated, spread, worst_sink, offset, level_mean)

    insertion, skew, derated, spread, worst_sink, offset, level_mean = figures["slow"]
    if insertion > INSERTION_LIMIT:
        faults.append(f"insertion delay {insertion:.3f} ns at slow, over {INSERTION_LIMIT} ns")
    if skew > SKEW_LIMIT:
        faults.append(f"skew {skew:.3f} ns over both levels at slow, over {SKEW_LIMIT} ns")
    if derated > SKEW_LIMIT:
        faults.append(f"skew with derates {derated:.3f} ns over both levels at slow, over {SKEW_LIMIT} ns")
    if spread > SPREAD_LIMIT:
        faults.append(f"{worst_sink} is {spread:.3f} ns off its level's mean at slow, over {SPREAD_LIMIT} ns")
    for lane in LANES:
        if abs(level_mean[lane] - level_mean["top"]) > OFFSET_LIMIT:
            faults.append(f"{lane}'s mean {level_mean[lane]:.3f} ns is {level_mean[lane] - level_mean['top']:+.3f} ns "
                          f"off the top's {level_mean['top']:.3f} ns at slow, over {OFFSET_LIMIT} ns")

    with open(table_path, "w") as out:
        rule = "======  ==========================  =====  ========  =========  ========"
        out.write(f"{rule}\nCorner  Group                       Sinks  Min (ns)  Mean (ns)  Max (ns)\n{rule}\n")
        for corner, group, count, low, average, high in rows:
            out.write(f"{corner:6}  {group:26}  {count:5}  {low:8.3f}  {average:9.3f}  {high:8.3f}\n")
        out.write(f"{rule}\n\n")
        heads = ["Corner", "Insertion (ns)", "Skew (ns)", "Skew with derates (ns)", "Sink off mean (ns)", "Lane off top (ns)",
                 "Top mean (ns)"]
        rule = "  ".join("=" * len(head) for head in heads)
        out.write(f"{rule}\n{'  '.join(heads)}\n{rule}\n")
        for corner, (insertion_c, skew_c, derated_c, spread_c, _sink, offset_c, means) in figures.items():
            values = [insertion_c, skew_c, derated_c, spread_c, offset_c, means["top"]]
            out.write(f"{corner:6}  " + "  ".join(f"{value:{len(head)}.3f}" for value, head in zip(values, heads[1:])) + "\n")
        out.write(f"{rule}\n")
    print(open(table_path).read(), end="")

    verdict("clock_report", faults, f"slow: insertion {insertion:.3f} ns, skew {skew:.3f} ns ({derated:.3f} ns with derates), "
            f"sink off its level's mean {spread:.3f} ns, lane mean off the top's {offset:.3f} ns")


if __name__ == "__main__":
    run("clock_report", main, *sys.argv[1:])
