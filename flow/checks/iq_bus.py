#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "top"))
from check_floorplan import Layout  # noqa: E402
from verdict import run, verdict  # noqa: E402

BITS = 129
STAGES = 2
FLOP = re.compile(r"sg13g2_s?df")
BUFFER = re.compile(r"sg13g2_(buf|clkbuf|dlygate)")
INVERTER = re.compile(r"sg13g2_(inv|clkinv)")


def trace_back(layout, key, inverted=0):
    """The cell output or port that drives an input pin, past buffers, delay
    cells and inverters, with the count of inverters passed."""
    while True:
        net = layout.net_of.get(key)
        driver = layout.driver.get(net) if net else None
        if driver is None or driver[0] == "PIN":
            return driver, inverted
        master = layout.cells[driver[0]][0]
        if BUFFER.match(master) or INVERTER.match(master):
            inverted += bool(INVERTER.match(master))
            key = (driver[0], "A")
            continue
        return driver, inverted


def main(def_path):
    layout = Layout(def_path)
    faults = []
    counts = []
    off_height = 0

    # REGISTER STAGES
    # From each east pin back to its west pin: exactly two flops on clk_core,
    # with nothing but buffers, delay cells or pairs of inverters between.
    for bit in range(BITS):
        if f"iq_out[{bit}]" not in layout.pins or f"iq_in[{bit}]" not in layout.pins:
            faults.append(f"iq bit {bit} has no pin pair")
            continue
        key = ("PIN", f"iq_out[{bit}]")
        stages = []
        while True:
            driver, inverted = trace_back(layout, key)
            if inverted % 2:
                faults.append(f"iq_out[{bit}]: an odd number of inverters before {driver}")
            if driver is None or driver[0] == "PIN":
                break
            master = layout.cells[driver[0]][0]
            if not FLOP.match(master) or driver[1] != "Q":
                faults.append(f"iq_out[{bit}]: logic {driver[0]} ({master}) on the bus")
                break
            stages.append(driver[0])
            clock, clock_inverted = trace_back(layout, (driver[0], "CLK"))
            if clock != ("PIN", "clk_core") or clock_inverted % 2:
                faults.append(f"iq_out[{bit}]: {driver[0]} is clocked from {clock}, not the rising clk_core")
            key = (driver[0], "D")
        if driver != ("PIN", f"iq_in[{bit}]"):
            faults.append(f"iq_out[{bit}] traces back to {driver}, not iq_in[{bit}]")
        counts.append(len(stages))
        if len(stages) != STAGES:
            faults.append(f"iq_out[{bit}] has {len(stages)} register stages, not {STAGES}")

    # PIN HEIGHTS
    # Each east pin at the height and on the layer of its west pin, bit 0
    # southmost and bits ascending northwards.
    previous = None
    for bit in range(BITS):
        west, east = layout.pins.get(f"iq_in[{bit}]"), layout.pins.get(f"iq_out[{bit}]")
        if west is None or east is None:
            continue
        if abs(west[2] - east[2]) > 1e-6 or west[0] != east[0]:
            off_height += 1
            faults.append(f"iq_out[{bit}] at {east[2]:.3f} um on {east[0]}, iq_in[{bit}] at {west[2]:.3f} um on {west[0]}")
        if previous is not None and west[2] <= previous:
            faults.append(f"iq_in[{bit}] is not north of iq_in[{bit - 1}]")
        previous = west[2]

    extra = sorted(pin for pin in layout.pins if re.match(r"iq_(in|out)\[(\d+)\]$", pin)
                   and int(re.search(r"\d+", pin).group()) >= BITS)
    if extra:
        faults.append(f"pins beyond bit {BITS - 1}: {extra[:4]}")
    verdict("iq_bus", faults[:40] + ([f"{len(faults) - 40} more"] if len(faults) > 40 else []),
            f"{len(counts)} bits traced, {min(counts, default=0)} to {max(counts, default=0)} register stages a bit, "
            f"{off_height} east pins off their west pins' heights")


if __name__ == "__main__":
    run("iq_bus", main, *sys.argv[1:])
