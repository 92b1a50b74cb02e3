#!/usr/bin/env python3
"""Derive the top's die, lane slots and SRAM slots from the lane and SRAM abstracts."""
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "common"))
from flowlib import settings_text  # noqa: E402

SITE_X = 0.48
ROW_Y = 3.78


def read_settings(path):
    values = {}
    for line in settings_text(path).splitlines():
        match = re.match(r"set\s+(\w+)\s+([-\d.]+)\s*(;#.*)?$", line.strip())
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def read_macro(path, name):
    text = open(path).read()
    body = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (re.escape(name), re.escape(name)), text, re.S)
    if not body:
        sys.exit(f"floorplan.py: no MACRO {name} in {path}")
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1)).groups())
    south = []
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body.group(1), re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
            x0, y0, x1, y1 = map(float, rect.groups())
            if y0 <= 0.001:
                south += [x0, x1]
    corridor = (min(south), max(south)) if south else (0.0, width)
    return width, height, corridor


def up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    settings_path, netlist, lane_lef, sram_lef, out = sys.argv[1:6]
    s = read_settings(settings_path)
    lane_w, lane_h, corridor = read_macro(lane_lef, "sad_lane")
    sram_w, sram_h, _ = read_macro(sram_lef, "RM_IHPSG13_1P_256x32_c2_bm_bist")

    # LANES
    # The rows start at the die's corner, so every origin sits on the site
    # and row grid. The channel is rounded down, the rest up.
    west_x = up(s["edge_margin_x"], SITE_X)
    east_x = math.floor((west_x + lane_w + s["channel_width"]) / SITE_X + 1e-9) * SITE_X
    # The spine is the least of its setting, and grows until the die is no
    # wider than the aspect ratio allows.
    die_w = up(east_x + lane_w + s["edge_margin_x"], SITE_X)
    south_y = up(s["edge_margin_y"], ROW_Y)
    spine = max(s["spine_height"], die_w / s["die_aspect"] - 2 * lane_h - south_y - s["edge_margin_y"])
    north_y = up(south_y + lane_h + spine, ROW_Y)
    die_h = up(north_y + lane_h + s["edge_margin_y"], ROW_Y)
    # The rows end at the lanes' outer edges, so the strips between the lanes
    # and the north and south die edges hold only wires and pins.
    margin_x = up(s["core_margin"], SITE_X)
    core = (margin_x, south_y, die_w - margin_x,
            math.floor((north_y + lane_h) / ROW_Y + 1e-9) * ROW_Y)

    # SPINE AND CHANNELS
    spine = (south_y + lane_h, north_y)
    channel = (west_x + lane_w, east_x)

    # MERGER SRAMS
    sram_y = math.floor((north_y - s["sram_top_gap"] - sram_h) / ROW_Y) * ROW_Y
    sram_west_x = math.floor((channel[0] - s["sram_channel_gap"] - sram_w) / SITE_X) * SITE_X
    sram_east_x = up(channel[1] + s["sram_channel_gap"], SITE_X)
    if sram_y < (spine[0] + spine[1]) / 2:
        sys.exit("floorplan.py: the SRAMs do not fit in the upper half of the spine")
    for lane_x in (west_x, east_x):
        lo, hi = lane_x + corridor[0], lane_x + corridor[1]
        for x in (sram_west_x, sram_east_x):
            if x < hi and x + sram_w > lo:
                sys.exit("floorplan.py: an SRAM overlaps a lane's pin corridor")

    # IQ BAND
    # The IQ pins are centred on the lower half of the spine, one pin step a
    # bit, on the pin grid.
    width = re.search(r"input\s+\[(\d+):0\]\s*iq_in\b", open(netlist).read())
    if not width:
        sys.exit("floorplan.py: no iq_in bus in " + netlist)
    bits = int(width.group(1)) + 1
    step = s["pin_step_ew"]
    lower_middle = (3 * spine[0] + spine[1]) / 4
    iq_y0 = math.ceil((lower_middle - (bits - 1) * step / 2) / step) * step
    iq_band = (iq_y0 - s["iq_band_margin"], iq_y0 + (bits - 1) * step + s["iq_band_margin"])

    f = "%.3f"
    lines = [
        "set die_area {0 0 %s %s}" % (f % die_w, f % die_h),
        "set core_area {%s}" % " ".join(f % v for v in core),
        "set lane_size {%s %s}" % (f % lane_w, f % lane_h),
        "set lane_corridor {%s %s}" % (f % corridor[0], f % corridor[1]),
        "set lane_places {",
        "  north_west {%s %s R0}" % (f % west_x, f % north_y),
        "  north_east {%s %s R0}" % (f % east_x, f % north_y),
        "  south_west {%s %s MX}" % (f % west_x, f % south_y),
        "  south_east {%s %s MX}" % (f % east_x, f % south_y),
        "}",
        "set spine {%s %s}" % (f % spine[0], f % spine[1]),
        "set channel {%s %s}" % (f % channel[0], f % channel[1]),
        "set iq_pin_y0 %s" % (f % iq_y0),
        "set iq_band {%s %s}" % (f % iq_band[0], f % iq_band[1]),
        "set sram_size {%s %s}" % (f % sram_w, f % sram_h),
        "set sram_places {",
        "  {%s %s R0}" % (f % sram_west_x, f % sram_y),
        "  {%s %s R0}" % (f % sram_east_x, f % sram_y),
        "}",
    ]
    open(out, "w").write("\n".join(lines) + "\n")
    print("die %.2f x %.2f um (%.2f:1), spine %.2f um, channel %.2f um" %
          (die_w, die_h, die_w / die_h, spine[1] - spine[0], channel[1] - channel[0]))


if __name__ == "__main__":
    main()
