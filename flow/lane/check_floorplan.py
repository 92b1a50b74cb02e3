#!/usr/bin/env python3
import fnmatch
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "common"))
from flowlib import read_instances, read_lef_outputs, read_lef_sizes, read_settings  # noqa: E402

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_def(path):
    """Die, components, pins and signal nets of a placed DEF, in DEF units."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, flags=re.S | re.M)
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]

    components = {}
    for entry in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, flags=re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            components[name] = (master, int(x), int(y), orientation)
        else:
            name, master = entry.split()[1:3]
            components[name] = (master, None, None, None)

    pins = {}
    for entry in section("PINS"):
        name = entry.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pins[name] = (layer.group(1) if layer else None,
                      (int(place.group(1)), int(place.group(2))) if place else None,
                      use.group(1) if use else "SIGNAL")

    nets = {}
    for entry in section("NETS"):
        name = entry.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return units, die, components, pins, nets


def main(def_file, netlist, geometry_file):
    settings = read_settings(os.environ["LANE_SETTINGS"])
    limits = tomllib.load(open(os.environ["LANE_LIMITS"], "rb"))
    sram = os.environ["LANE_SRAM"]
    lefs = [os.environ["KIT_CELL_LEF"], os.environ["LANE_SRAM_LEF"]]
    sizes = read_lef_sizes(lefs)
    outputs = read_lef_outputs(lefs)
    units, die, components, pins, nets = read_def(def_file)
    geometry = {}
    for line in open(geometry_file):
        words = line.replace("{", " ").replace("}", " ").split()
        if len(words) >= 3 and words[0] == "set":
            geometry[words[1]] = words[2:]
    core = [round(float(v) * units) for v in geometry["core_area"]]
    faults = []

    # UTILIZATION
    # Cells and SRAMs of the synthesized netlist over the core.
    target = float(settings["lane_utilization"])
    area = sum(sizes[master][0] * sizes[master][1] for _name, master in read_instances(netlist))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    utilization = area / core_area
    print(f"utilization    {utilization:.1%} of the core at synthesis, target {target:.0%}")
    if abs(utilization - target) > 0.02:
        faults.append(f"utilization {utilization:.1%} is more than 2 points from {target:.0%}")

    # MACROS
    # North SRAMs are R0 (DEF N) against the top of the core, south SRAMs MX
    # (DEF FS) against its bottom, all on the manufacturing grid.
    width, height = (round(v * units) for v in sizes[sram])
    halo = round(float(settings["sram_halo"]) * units)
    srams = {name: c for name, c in components.items() if c[0] == sram}
    if len(srams) != 4:
        faults.append(f"{len(srams)} SRAMs, not 4")
    row = round(3.78 * units)
    for name, (_master, x, y, orientation) in srams.items():
        if x is None or x % 5 or y % 5:
            faults.append(f"{name} is unplaced or off the manufacturing grid")
            continue
        north = y + height > core[3] - row
        expected = "N" if north else "FS"
        if orientation != expected:
            faults.append(f"{name} is {orientation}, not {expected}")
        if not north and y != core[1]:
            faults.append(f"{name} is neither at the top nor at the bottom of the core")
        if x < core[0] or x + width > core[2] or y < core[1] or y + height > core[3]:
            faults.append(f"{name} lies outside the core")
    print(f"SRAMs          {len(srams)}, {sum(1 for c in srams.values() if c[3] == 'N')} north (R0)")

    # KEEP-OUTS
    # No cell lies in an SRAM's halo.
    blocked = [(x - halo, y - halo, x + width + halo, y + height + halo) for _m, x, y, _o in srams.values()]
    inside = 0
    for name, (master, x, y, _orientation) in components.items():
        if master == sram or x is None:
            continue
        cell_width, cell_height = (round(v * units) for v in sizes[master])
        for x0, y0, x1, y1 in blocked:
            if x < x1 and x0 < x + cell_width and y < y1 and y0 < y + cell_height:
                inside += 1
                if inside <= 5:
                    faults.append(f"cell {name} lies in an SRAM halo")
    print(f"keep-outs      {inside} cells in SRAM halos")

    # PINS
    # Signal pins on the south edge inside the corridor, on the pin layers, the
    # clock in the middle. Supply pins on TopMetal1 only.
    low, high = (round(float(v) * units) for v in geometry["pin_corridor_x"])
    middle = round(float(geometry["lane_middle_x"][0]) * units)
    signal = 0
    for name, (layer, place, use) in pins.items():
        if use in ("POWER", "GROUND"):
            if layer != "TopMetal1":
                faults.append(f"supply pin {name} on {layer}")
            continue
        signal += 1
        if place is None or layer not in settings["pin_layers"]:
            faults.append(f"pin {name} is unplaced or on {layer}")
            continue
        x, y = place
        if y > units or not low <= x <= high:
            faults.append(f"pin {name} at ({x / units:.2f}, {y / units:.2f}) is off the south corridor")
        if name == settings["pin_clock"] and abs(x - middle) > 2 * units:
            faults.append(f"clock pin {name} is {abs(x - middle) / units:.2f} um off the middle")
    print(f"pins           {signal} signal pins checked")

    # ROUTING LAYERS
    top = limits["routing"]["top_layer"]
    highest = settings["signal_layers"].split("-")[1]
    if LAYERS.index(highest) > LAYERS.index(top):
        faults.append(f"signal layers reach {highest}, above {top}")
    print(f"layers         signals up to {highest}, limit {top}")

    # SCAN CHAINS
    # Each chain is traced back from its scan output, through buffers, to its
    # scan input. Every flop is a scan flop on exactly one chain, and no chain
    # ends on a first synchronizer stage.
    driver = {}
    loads = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            loads[(inst, pin)] = net
            master = components.get(inst, ("",))[0]
            if inst == "PIN" or re.sub(r"\[\d+\]$", "", pin) in outputs.get(master, ()) or pin in outputs.get(master, ()):
                driver.setdefault(net, []).append((inst, pin, master))
    flops = {n for n, c in components.items() if fnmatch.fnmatch(c[0], "sg13g2_*df*")}
    plain = [n for n in flops if not components[n][0].startswith("sg13g2_sdf")]
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    no_end = " ".join(settings["scan_no_end"]) if isinstance(settings["scan_no_end"], list) else settings["scan_no_end"]
    seen = set()
    for chain in range(int(settings["scan_chains"])):
        net = loads.get(("PIN", f"scan_out[{chain}]"))
        length = 0
        last = None
        while net is not None:
            sources = [d for d in driver.get(net, []) if d[0] != "PIN" or d[1] == f"scan_in[{chain}]"]
            sources = [d for d in sources if not (d[0] == "PIN" and d[1].startswith("scan_out"))]
            if len(sources) != 1:
                faults.append(f"chain {chain}: net {net} has {len(sources)} drivers")
                break
            inst, pin, master = sources[0]
            if inst == "PIN":
                break
            if master.startswith("sg13g2_buf"):
                net = loads.get((inst, "A"))
                continue
            if not master.startswith("sg13g2_sdf"):
                faults.append(f"chain {chain}: {inst} ({master}) on the chain")
                break
            if inst in seen:
                faults.append(f"chain {chain}: {inst} met twice")
                break
            seen.add(inst)
            last = last or inst
            length += 1
            net = loads.get((inst, "SCD"))
        else:
            faults.append(f"chain {chain}: open")
        if last and fnmatch.fnmatch(last, no_end):
            faults.append(f"chain {chain} ends on {last}")
        print(f"chain {chain}        {length} flops")

    # SPARE FLOPS
    # They stay off the chains, with data, scan data and scan enable tied low
    # and the reset tied high.
    spares = {n for n in flops if n.startswith("spare_")}
    if "spare_share" in settings and not spares:
        faults.append("the settings ask for spare cells and the layout has no spare flop")
    for name in sorted(spares):
        for pin, tie in (("D", "sg13g2_tielo"), ("SCD", "sg13g2_tielo"), ("SCE", "sg13g2_tielo"),
                         ("RESET_B", "sg13g2_tiehi")):
            sources = driver.get(loads.get((name, pin)), [])
            if len(sources) != 1 or sources[0][2] != tie:
                faults.append(f"spare flop {name} has {pin} from {sources}, not from {tie}")
    if spares & seen:
        faults.append(f"{len(spares & seen)} spare flops on a chain")
    if seen != flops - spares:
        faults.append(f"{len(flops - spares - seen)} scan flops on no chain")
    print(f"spare flops    {len(spares)}, off the chains")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("floorplan and scan checks passed")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3])
