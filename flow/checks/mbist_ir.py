#!/usr/bin/env python3
import csv
import os
import sys
import tomllib

from verdict import run, verdict

# The workload's annotation must name nearly every pin of the layout, or it
# belongs to another layout and bounds nothing.
ANNOTATED_MIN = 0.95


def read_summary(folder):
    path = os.path.join(folder, "summary.txt")
    figures = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) < 2:
                raise ValueError(f"{path}: unparsed line {line!r}")
            figures[words[0]] = words[1:]
    for key in ("volts", "port", "macros", "annotated", "idle_w", "bound_w", "macros_w"):
        if key not in figures:
            raise ValueError(f"{path} gives no {key}")
    return figures


def worst_drop(folder, net, volts):
    """The largest departure from the supply over every pin on the net, in volts."""
    path = os.path.join(folder, f"{net}.csv")
    worst = None
    with open(path) as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            drop = volts - voltage if net == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"])
    if worst is None:
        raise ValueError(f"{path} holds no pin")
    return worst


def share(limits_path):
    with open(limits_path, "rb") as file:
        limits = tomllib.load(file).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise ValueError(f"{limits_path} gives no ir_drop_pct")
    return float(limits["ir_drop_pct"])


def main(lane_limits, lane_folder, top_limits, top_folder):
    faults = []
    figures = []
    powers = {}
    for level, limits_path, folder in (("lane", lane_limits, lane_folder), ("top", top_limits, top_folder)):
        figures_of = read_summary(folder)
        volts = float(figures_of["volts"][0])
        annotated, pins = (int(value) for value in figures_of["annotated"])
        if annotated < ANNOTATED_MIN * pins:
            faults.append(f"{level}: the workload's annotation names {annotated} of {pins} pins")
        limit = share(limits_path)
        drops = {net: worst_drop(folder, net, volts) for net in ("VDD", "VSS")}
        net, (drop, where) = max(drops.items(), key=lambda item: item[1][0])
        percent = 100 * drop / volts
        powers[level] = {key: float(figures_of[key][0]) for key in ("idle_w", "bound_w", "macros_w")}
        port = figures_of["port"][0]
        print(f"{level}: {figures_of['macros'][0]} macros through {port}, "
              f"{1e3 * powers[level]['macros_w']:.2f} mW in the macros, "
              f"{1e3 * powers[level]['bound_w']:.2f} mW with the logic at the workload, "
              f"{1e3 * powers[level]['idle_w']:.2f} mW with the logic idle; "
              f"VDD {1e3 * drops['VDD'][0]:.2f} mV at {drops['VDD'][1]}, "
              f"VSS {1e3 * drops['VSS'][0]:.2f} mV at {drops['VSS'][1]}")
        figures.append(f"{level} {percent:.3f}% {net} (share {limit:g}%)")
        if percent > limit:
            faults.append(f"{level}: {net} drops {percent:.3f}% of {volts:g} V at {where}, over its share of {limit:g}%")
        if level == "top":
            lanes = int(figures_of.get("lanes", ["0"])[0])
            if lanes != 4:
                faults.append(f"top: {lanes} lanes given the lane's power, not 4")
    block = {key: powers["top"][key] + 4 * powers["lane"][key] for key in ("bound_w", "idle_w")}
    figures.append(f"block {1e3 * block['bound_w']:.1f} mW during the test "
                   f"({1e3 * block['idle_w']:.1f} mW with the logic idle)")
    verdict("mbist_ir", faults, ", ".join(figures))


if __name__ == "__main__":
    run("mbist_ir", main, *sys.argv[1:])
