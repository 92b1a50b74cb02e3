#!/usr/bin/env python3
"""Hold a placed top DEF to the floorplan, pin and scan rules of the plan."""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "common"))
from flowlib import settings_text  # noqa: E402

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


def read_settings(path):
    values = {}
    for line in settings_text(path).splitlines():
        match = re.match(r"set\s+(\w+)\s+(\S+)\s*(;#.*)?$", line.strip())
        if match:
            try:
                values[match.group(1)] = float(match.group(2))
            except ValueError:
                values[match.group(1)] = match.group(2)
    return values


def read_size(path, name):
    text = open(path).read()
    body = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (name, name), text, re.S).group(1)
    return tuple(map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups()))


def read_corridor(path, name):
    """The x range of the signal pins on the macro's south edge, in its own frame."""
    text = open(path).read()
    body = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (name, name), text, re.S).group(1)
    xs = []
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
            x0, y0, x1, _ = map(float, rect.groups())
            if y0 <= 0.001:
                xs += [x0, x1]
    return min(xs), max(xs)


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
        self.die = [int(v) / self.units for v in die]
        self.cells = {}
        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        for match in re.finditer(r"- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
            name, master, x, y, orient = match.groups()
            self.cells[unescape(name)] = (master, int(x) / self.units, int(y) / self.units, orient)
        self.pins = {}
        section = text[text.index("\nPINS"):text.index("END PINS")]
        for block in section.split("\n    - ")[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            if layer and place:
                self.pins[name] = (layer.group(1), int(place.group(1)) / self.units, int(place.group(2)) / self.units)
        self.directions = dict(re.findall(r"- (\S+) \+ NET \S+ \+ DIRECTION (\w+)", section))
        # Nets: each pin of a cell maps to its net, each net to its driver.
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        section = text[text.index("\nNETS"):text.index("END NETS")]
        for match in re.finditer(r"\n    - (\S+)(.*?);", section, re.S):
            net = unescape(match.group(1))
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
                inst = unescape(inst)
                key = ("PIN", pin) if inst == "PIN" else (inst, pin)
                self.net_of[key] = net
                if (inst == "PIN" and self.directions.get(pin) == "INPUT") or (inst != "PIN" and pin in OUTPUTS):
                    self.driver[net] = key
                else:
                    self.loads.setdefault(net, []).append(key)
        self.special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

    def upstream(self, key):
        """The driver of the net on an input pin, through buffers and inverters."""
        net = self.net_of.get(key)
        while net is not None:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            master = self.cells[driver[0]][0]
            if re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", master):
                net = self.net_of.get((driver[0], "A"))
                continue
            return driver
        return None


def main():
    settings_path, limits_path, lane_lef, sram_lef, def_path = sys.argv[1:6]
    s = read_settings(settings_path)
    layout = Layout(def_path)
    faults = []

    # ROUTING LAYERS
    top_layer = re.search(r'^top_layer\s*=\s*"(\w+)"', open(limits_path).read(), re.M).group(1)
    if s["signal_layers"].split("-")[-1] != top_layer:
        faults.append(f"signal layers {s['signal_layers']} do not end at {top_layer}")
    die_w, die_h = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    lane_w, lane_h = read_size(lane_lef, "sad_lane")
    sram_w, sram_h = read_size(sram_lef, "RM_IHPSG13_1P_256x32_c2_bm_bist")
    corridor = read_corridor(lane_lef, "sad_lane")

    # DIE
    if abs(die_w / die_h - s["die_aspect"]) > 0.05 * s["die_aspect"]:
        faults.append(f"die {die_w:.2f} x {die_h:.2f} um is {die_w / die_h:.2f}:1, not about {s['die_aspect']}:1")

    # LANES
    lanes = {name: layout.cells.get(name) for name in ("u_lane0", "u_lane1", "u_lane2", "u_lane3")}
    for name, want in (("u_lane0", "R0"), ("u_lane1", "R0"), ("u_lane2", "MX"), ("u_lane3", "MX")):
        if lanes[name] is None:
            faults.append(f"{name} is not placed")
        elif ORIENT.get(lanes[name][3]) != want:
            faults.append(f"{name} is {ORIENT.get(lanes[name][3], lanes[name][3])}, not {want}")
    if None in lanes.values():
        report(faults)
    x = {name: cell[1] for name, cell in lanes.items()}
    y = {name: cell[2] for name, cell in lanes.items()}
    if not (x["u_lane0"] < x["u_lane1"] and x["u_lane2"] < x["u_lane3"] and y["u_lane2"] < y["u_lane0"]
            and y["u_lane3"] < y["u_lane1"]):
        faults.append("lanes are not at northwest, northeast, southwest and southeast in name order")
    for west, east in (("u_lane0", "u_lane1"), ("u_lane2", "u_lane3")):
        channel = x[east] - x[west] - lane_w
        if channel > s["channel_width"] + 1e-6 or channel < 0:
            faults.append(f"channel between {west} and {east} is {channel:.2f} um")
    spine = (y["u_lane2"] + lane_h, y["u_lane0"])
    channel_x = (x["u_lane0"] + lane_w, x["u_lane1"])

    # MERGER SRAMS
    srams = sorted((cell for cell in layout.cells.values() if cell[0].startswith("RM_IHPSG13_1P_256x32")),
                   key=lambda cell: cell[1])
    if len(srams) != 2:
        faults.append(f"{len(srams)} merger SRAMs, not 2")
    for index, sram in enumerate(srams):
        side_ok = sram[1] + sram_w <= channel_x[0] if index == 0 else sram[1] >= channel_x[1]
        if ORIENT.get(sram[3]) != "R0" or not side_ok:
            faults.append(f"merger SRAM {index} is not R0 on its side of the north channel")
        if sram[2] < (spine[0] + spine[1]) / 2 or sram[2] + sram_h > spine[1]:
            faults.append(f"merger SRAM {index} is not in the upper half of the spine")
        for name, lane in lanes.items():
            low, high = lane[1] + corridor[0], lane[1] + corridor[1]
            if sram[1] < high and sram[1] + sram_w > low:
                faults.append(f"merger SRAM {index} lies across the pin corridor of {name}")

    # PIN SIDES
    def edge(pin):
        _, px, py = layout.pins[pin]
        distances = {"west": px - layout.die[0], "east": layout.die[2] - px,
                     "south": py - layout.die[1], "north": layout.die[3] - py}
        return min(distances, key=distances.get)

    sides = [(r"rf_", "west", spine), (r"iq_in\[", "west", spine), (r"iq_out\[", "east", spine),
             (r"disp_", "east", spine), (r"ahb_", "north", None), (r"(clk_|rst_|scan_|test_mode|irq)", "south", None)]
    for pin in layout.pins:
        if pin in ("VDD", "VSS"):
            continue
        for pattern, want, band in sides:
            if re.match(pattern, pin):
                got = edge(pin)
                if got != want:
                    faults.append(f"{pin} is on the {got} edge, not {want}")
                elif band and not band[0] <= layout.pins[pin][2] <= band[1]:
                    faults.append(f"{pin} is outside the spine's end")
                elif not band and abs(layout.pins[pin][1] - sum(channel_x) / 2) > 150:
                    faults.append(f"{pin} is not at the channel's mouth")
                break
        else:
            faults.append(f"{pin} belongs to no interface")

    # IQ PIN HEIGHTS
    bits = sorted(int(m.group(1)) for pin in layout.pins for m in [re.match(r"iq_in\[(\d+)\]$", pin)] if m)
    previous = None
    for bit in bits:
        west, east = layout.pins[f"iq_in[{bit}]"], layout.pins.get(f"iq_out[{bit}]")
        if east is None or abs(west[2] - east[2]) > 1e-6 or west[0] != east[0]:
            faults.append(f"iq_out[{bit}] is not at the height and on the layer of iq_in[{bit}]")
        if previous is not None and west[2] <= previous:
            faults.append(f"iq_in[{bit}] is not north of iq_in[{bit - 1}]")
        previous = west[2]

    # SCAN CHAINS
    def domain(flop):
        source = layout.upstream((flop, "CLK"))
        while source and source[0] != "PIN" and layout.cells[source[0]][0].startswith("sg13g2_slgcp"):
            source = layout.upstream((source[0], "CLK"))
        return source[1] if source and source[0] == "PIN" else None

    chains = {}
    for port in range(16, 20):
        source = layout.upstream(("PIN", f"scan_out[{port}]"))
        members = []
        while source and source[0] != "PIN":
            if not layout.cells[source[0]][0].startswith("sg13g2_sdf") or source[1] != "Q":
                faults.append(f"scan_out[{port}]'s chain passes {source[0]}/{source[1]}")
                break
            members.append(source[0])
            source = layout.upstream((source[0], "SCD"))
        if source != ("PIN", f"scan_in[{port}]"):
            faults.append(f"scan_out[{port}] does not trace back to scan_in[{port}]")
        chains[port] = members[::-1]
        clocks = {domain(flop) for flop in members}
        want = "clk_ahb" if port == 19 else "clk_core"
        if clocks != {want}:
            faults.append(f"chain {port} holds flops of {sorted(map(str, clocks))}, not {want} alone")
        if members and re.search(r"\.stage1\b", members[0]):
            faults.append(f"chain {port} ends on the synchronizer stage {members[0]}")
    flops = {name for name, cell in layout.cells.items() if cell[0].startswith("sg13g2_sdf")}
    stitched = set().union(*chains.values())

    # SPARE FLOPS
    # Unused ones stay off the chains, with data, scan data and scan enable
    # tied low and the reset tied high. One that a metal-only change uses is
    # on a chain and has no pin left on a tie.
    spares = {name for name in flops if name.startswith("spare_")}
    if "spare_share" in s and not spares:
        faults.append("the settings ask for spare cells and the layout has no spare flop")
    ties = (("D", "sg13g2_tielo"), ("SCD", "sg13g2_tielo"), ("SCE", "sg13g2_tielo"), ("RESET_B", "sg13g2_tiehi"))
    used = spares & stitched
    for name in sorted(spares - used):
        for pin, tie in ties:
            source = layout.upstream((name, pin))
            if not source or source[0] == "PIN" or layout.cells[source[0]][0] != tie:
                faults.append(f"spare flop {name} has {pin} from {source}, not from {tie}")
    for name in sorted(used):
        for pin, tie in ties:
            source = layout.upstream((name, pin))
            if not source or source[0] != "PIN" and layout.cells[source[0]][0] in ("sg13g2_tielo", "sg13g2_tiehi"):
                faults.append(f"spare flop {name} is on a chain with {pin} from {source}")
    if used:
        print(f"spare flops: {len(used)} of {len(spares)} on a chain, used by a change: {' '.join(sorted(used))}")
    if flops - spares != stitched - used:
        faults.append(f"{len(flops - spares - stitched)} scan flops are on no chain")

    # TOPMETAL2 SPACING
    # Lines wider than 5 um keep 5 um apart where they run side by side over 50 um.
    lines = []
    for width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) TopMetal2 (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", layout.special):
        w = int(width) / layout.units
        x0, y0 = int(x0) / layout.units, int(y0) / layout.units
        x1 = x0 if x1 == "*" else int(x1) / layout.units
        y1 = y0 if y1 == "*" else int(y1) / layout.units
        if y0 == y1:
            lines.append((w, min(x0, x1), max(x0, x1), y0 - w / 2, y0 + w / 2))
    lines.sort(key=lambda line: line[3])
    for i, a in enumerate(lines):
        for b in lines[i + 1:]:
            if b[3] - a[4] >= 5:
                break
            if max(a[0], b[0]) > 5 and min(a[2], b[2]) - max(a[1], b[1]) > 50 and b[3] - a[4] < 5 and b[3] >= a[4]:
                faults.append(f"TopMetal2 lines at y {a[3]:.2f} and {b[3]:.2f} are {b[3] - a[4]:.2f} um apart")

    report(faults, [
        f"die {die_w:.2f} x {die_h:.2f} um ({die_w / die_h:.2f}:1), spine {spine[1] - spine[0]:.2f} um, "
        f"channels {x['u_lane1'] - x['u_lane0'] - lane_w:.2f} and {x['u_lane3'] - x['u_lane2'] - lane_w:.2f} um",
        f"IQ pins: {len(bits)} bits, iq_out at the heights and layers of iq_in",
        "scan chains: " + ", ".join(f"{port}: {len(members)}" for port, members in chains.items()),
        f"TopMetal2 lines: {len(lines)}"])


def report(faults, lines=()):
    for fault in faults:
        print("FAIL " + fault)
    if faults:
        sys.exit(1)
    for line in lines:
        print(line)


if __name__ == "__main__":
    main()
