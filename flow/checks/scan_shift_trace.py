#!/usr/bin/env python3
import re
import sys

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\[\d+(?::\d+)?\])|('[^\s,;()]*|\d+'[bhd]\w+)|([().,;=\{\}])")
BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
FLOPS = re.compile(r"sg13g2_sdf\w+$")
SPARE = re.compile(r"spare_[a-z]+_\d\d_")
TOP_CHAINS = 20
LANE_CHAINS = 4
LANES = 4


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise SystemExit(f"unparsed netlist text: {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            yield match.group(1)
        else:
            yield match.group(0)


def net_name(items, index):
    """Join a name and a following bit select into one net name."""
    name = items[index]
    if index + 1 < len(items) and items[index + 1].startswith("["):
        return name + items[index + 1], index + 2
    return name, index + 1


def read_modules(path):
    with open(path) as file:
        items = list(tokens(file.read()))
    modules = {}
    index = 0
    while index < len(items):
        if items[index] != "module":
            raise SystemExit(f"{path}: expected a module, found {items[index]!r}")
        name = items[index + 1]
        index = items.index(";", index) + 1
        instances = {}
        assigns = {}
        while items[index] != "endmodule":
            statement_end = items.index(";", index)
            statement = items[index:statement_end]
            index = statement_end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                continue
            if keyword == "assign":
                target, position = net_name(statement, 1)
                if statement[position] != "=":
                    raise SystemExit(f"{path}: unparsed assign to {target}")
                source, _ = net_name(statement, position + 1)
                assigns[target] = source
                continue
            cell, instance = statement[0], statement[1]
            pins = {}
            position = 3
            while position < len(statement):
                if statement[position] == ".":
                    pin = statement[position + 1]
                    if statement[position + 3] == ")":
                        position += 4
                        continue
                    if statement[position + 3] == "{":
                        bits = []
                        position += 4
                        while statement[position] != "}":
                            if statement[position] == ",":
                                position += 1
                                continue
                            net, position = net_name(statement, position)
                            bits.append(net)
                        for bit, net in enumerate(reversed(bits)):
                            pins[f"{pin}[{bit}]"] = net
                        position += 2
                        continue
                    net, position = net_name(statement, position + 3)
                    if statement[position] != ")":
                        raise SystemExit(f"{path}: unparsed connection {instance}.{pin}")
                    pins[pin] = net
                position += 1
            instances[instance] = (cell, pins)
        modules[name] = (instances, assigns)
        index += 1
    return modules


class Module:
    def __init__(self, instances, assigns):
        self.instances = instances
        self.assigns = assigns
        self.drivers = {}
        for instance, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.drivers[net] = (instance, cell, pin)

    @staticmethod
    def is_output(cell, pin):
        if cell == "sad_lane":
            return pin.startswith(("scan_out", "res_valid", "res_last", "res_data", "ld_ready", "sts_"))
        return pin in ("Q", "X", "Y", "GCLK", "L_HI", "L_LO")


def walk(module, net, lanes, path, members=None):
    """Follow a net back to a port of the module. Returns (port, flops, inversions),
    and adds the module's own flops to members where given."""
    flops = 0
    inversions = 0
    for _ in range(1_000_000):
        while net in module.assigns:
            net = module.assigns[net]
        driver = module.drivers.get(net)
        if driver is None:
            return net, flops, inversions
        instance, cell, pin = driver
        pins = module.instances[instance][1]
        if FLOPS.match(cell):
            if pin != "Q":
                raise SystemExit(f"{path}: chain leaves {instance} through {pin}")
            flops += 1
            if members is not None:
                members.append(instance)
            net = pins.get("SCD")
        elif BUFFERS.match(cell):
            net = pins.get("A")
        elif INVERTERS.match(cell):
            inversions += 1
            net = pins.get("A")
        elif cell == "sad_lane" and lanes is not None:
            port, lane_flops, lane_inversions = walk(lanes, pin, None, f"{path}/{instance}")
            if not port.startswith("scan_in["):
                raise SystemExit(f"{path}: chain in {instance} starts at {port}")
            flops += lane_flops
            inversions += lane_inversions
            net = module.instances[instance][1].get(port)
        else:
            raise SystemExit(f"{path}: chain passes through {instance} ({cell})")
        if net is None:
            raise SystemExit(f"{path}: open scan input at {instance}")
    raise SystemExit(f"{path}: chain does not end")


def stitched(path):
    """Chain lengths that the flow's stitching printed."""
    lengths = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"scan chain (\d+): (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise SystemExit(f"no stitched chains in {path}")
    return lengths


def spef_faults(path, module):
    """Instance pins that a SPEF names and the netlist lacks, and nets of two
    or more instance pins that the SPEF lacks."""
    names = {}
    nets = set()
    faults = []
    with open(path) as file:
        for line in file:
            match = re.match(r"(\*\d+) (\S+)$", line)
            if match:
                names[match.group(1)] = match.group(2)
                continue
            if line.startswith("*D_NET "):
                net = line.split()[1]
                nets.add(re.sub(r"\\(.)", r"\1", names.get(net, net)))
                continue
            if not line.startswith("*I "):
                continue
            instance, pin = line.split()[1].rsplit(":", 1)
            instance = re.sub(r"\\(.)", r"\1", names.get(instance, instance))
            pins = module.instances.get(instance, (None, {}))[1]
            if pin not in pins and pin.split("[")[0] not in pins:
                faults.append(f"{instance}/{pin}")
    if not names:
        faults.append("no name map")

    # Constants and nets joined by an assign are left out.
    loads = {}
    for _, pins in module.instances.values():
        for pin, net in pins.items():
            loads[net] = loads.get(net, 0) + 1
    aliased = set(module.assigns) | set(module.assigns.values())
    for net, count in loads.items():
        if count > 1 and net not in nets and net not in aliased and not re.match(r"\d*'", net):
            faults.append(f"net {net}")
    return faults


def main():
    top_path, lane_path, out_path, top_log, lane_log = sys.argv[1:6]
    spefs = sys.argv[6:8]
    expected = {}
    lane_stitched = stitched(lane_log)
    for lane_index in range(LANES):
        for chain in range(LANE_CHAINS):
            expected[LANE_CHAINS * lane_index + chain] = lane_stitched[chain]
    expected.update(stitched(top_log))
    top_modules = read_modules(top_path)
    lane_modules = read_modules(lane_path)
    top = Module(*top_modules["sad_top"])
    lane = Module(*lane_modules["sad_lane"])
    lanes = sorted(instance for instance, (cell, _) in top.instances.items() if cell == "sad_lane")
    if lanes != [f"u_lane{index}" for index in range(LANES)]:
        raise SystemExit(f"lane instances {lanes}")

    lengths = []
    failed = False
    for level, module, spef in zip(("top", "lane"), (top, lane), spefs):
        faults = spef_faults(spef, module)
        print(f"{level} parasitics and netlist differ in {len(faults)} names {' '.join(faults[:5])}")
        failed = failed or bool(faults)
    top_members = []
    lane_members = []
    for chain in range(TOP_CHAINS):
        port, flops, inversions = walk(top, f"scan_out[{chain}]", lane, f"scan_out[{chain}]", top_members)
        note = ""
        if port != f"scan_in[{chain}]":
            note += f" starts at {port}"
            failed = True
        if inversions % 2:
            note += f" inverted {inversions} times"
        if flops != expected.get(chain):
            note += f" stitched {expected.get(chain)}"
            failed = True
        lengths.append(flops)
        print(f"chain {chain:2d} length {flops:5d}{note}")

    for chain in range(LANE_CHAINS):
        port, flops, inversions = walk(lane, f"scan_out[{chain}]", None, f"sad_lane/scan_out[{chain}]", lane_members)
        print(f"lane chain {chain} length {flops:5d} from {port}, {inversions} inversions")

    # Spare flops stay off the chains until a metal-only change uses one,
    # which then joins a chain; the floorplan checks hold the ties of the
    # others. The simulation takes the used ones as scan flops.
    def flops_of(module, spare):
        return sum(1 for name, (cell, _) in module.instances.items()
                   if FLOPS.match(cell) and bool(SPARE.match(name)) == spare)

    used = sorted(name for name in top_members if SPARE.match(name))
    lane_used = sorted(name for name in lane_members if SPARE.match(name))
    flop_count = flops_of(top, False) + LANES * flops_of(lane, False) + len(used) + LANES * len(lane_used)
    spares = flops_of(top, True) + LANES * flops_of(lane, True)
    if used or lane_used:
        print(f"{spares} spare flops, {len(used) + LANES * len(lane_used)} of them on a chain: {' '.join(used + lane_used)}")
    else:
        print(f"{spares} spare flops, on no chain")
    if sum(lengths) != flop_count:
        print(f"{sum(lengths)} of {flop_count} scan flops are on a chain")
        failed = True

    plusargs = [f"+chain_length_{chain}={length}" for chain, length in enumerate(lengths)]
    if used or lane_used:
        plusargs.append("+used_spares=" + ",".join(used + lane_used))
    with open(out_path, "w") as file:
        file.write(" ".join(plusargs) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
