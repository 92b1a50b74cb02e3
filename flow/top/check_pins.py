#!/usr/bin/env python3
"""Check the IQ pins of a placed DEF: iq_out[k] at the height and on the layer of iq_in[k], bit 0 southmost."""
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nPINS"):text.index("END PINS")]
    pins = {}
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if layer and place:
            pins[name] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
    return pins


def main():
    pins = read_pins(sys.argv[1])
    faults = []
    bits = sorted(int(m.group(1)) for name in pins for m in [re.match(r"iq_in\[(\d+)\]$", name)] if m)
    if not bits:
        faults.append("no iq_in pins placed")
    west = {pins[f"iq_in[{b}]"][1] for b in bits}
    east = {pins[f"iq_out[{b}]"][1] for b in bits if f"iq_out[{b}]" in pins}
    if len(west) != 1 or len(east) != 1 or west == east:
        faults.append(f"IQ pins are not on two opposite edges (x {sorted(west)} and {sorted(east)})")
    previous = None
    for bit in bits:
        west_pin = pins[f"iq_in[{bit}]"]
        east_pin = pins.get(f"iq_out[{bit}]")
        if east_pin is None:
            faults.append(f"iq_out[{bit}] is not placed")
            continue
        if abs(west_pin[2] - east_pin[2]) > 1e-6 or west_pin[0] != east_pin[0]:
            faults.append(f"bit {bit}: iq_in at {west_pin[2]:.3f} on {west_pin[0]}, "
                          f"iq_out at {east_pin[2]:.3f} on {east_pin[0]}")
        if previous is not None and west_pin[2] <= previous:
            faults.append(f"bit {bit} is not north of bit {bit - 1}")
        previous = west_pin[2]
    for fault in faults:
        print("FAIL " + fault)
    if faults:
        sys.exit(1)
    print(f"IQ pins: {len(bits)} bits, each iq_out at the height and layer of its iq_in, "
          f"from y {pins['iq_in[0]'][2]:.2f} to {pins[f'iq_in[{bits[-1]}]'][2]:.2f} um")


if __name__ == "__main__":
    main()
