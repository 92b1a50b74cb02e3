import re
import sys

# REGISTER NAMES
# A register of the change's netlist takes the name that synthesis of the
# patched top gives the same register, so that the ECO's netlist pairs with
# that synthesis register by register. The table gives its name there and
# the offset of its bit. Other cells and nets take the prefix eco1_, and a
# pin on one of the change's ports is written as that port's bit, for the
# ECO to bind to a net of the routed top.
REGISTERS = {
    "sad_limit": ("u_ahb_regs.limit_value", 0),
    "config_held": ("u_config.held_data", 8),
    "core_limit": ("u_config.dst_data", 8),
    "sad_high": ("sad_high", None),
    "event_held": ("u_status_mirror.event_held", 2),
    "mirror_held": ("u_status_mirror.u_handshake.held_data", 138),
    "mirror_event": ("u_status_mirror.u_handshake.dst_data", 138),
    "int_status": ("u_ahb_regs.int_status", 2),
    "int_enable": ("u_ahb_regs.int_enable", 2),
}
CLOCK_GATES = {"u_cg_limit.u_cell": "u_ahb_regs.u_cg_limit.u_cell"}
PREFIX = "eco1_"
USAGE = "usage: cells.py CHANGE_NETLIST PATCHED_NETLIST OUT_TCL"


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def statements(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for statement in text.split(";"):
        yield " ".join(statement.split())


def read_netlist(path):
    ports = {}
    cells = []
    for statement in statements(path):
        match = re.match(r"(input|output) (?:\[(\d+):(\d+)\] )?(\S+)$", statement)
        if match:
            direction, high, low, name = match.groups()
            bits = [f"{name}[{i}]" for i in range(int(low), int(high) + 1)] if high else [name]
            for bit in bits:
                ports[bit] = direction
            continue
        match = re.match(r"(sg13g2_\w+) (\\\S+|\S+) \((.*)\)$", statement)
        if match:
            master, name, body = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", body):
                pins[pin] = unescape(net.strip())
            cells.append((master, unescape(name), pins))
            continue
        if statement.startswith("assign "):
            raise SystemExit(f"{path}: assignments are not expected: {statement}")
    return ports, cells


def register_names(path):
    names = {}
    for statement in statements(path):
        match = re.match(r"sg13g2_\w+ (\\\S+|\S+) \(", statement)
        if match:
            name = unescape(match.group(1))
            names[name.split("$")[0]] = name
    return names


def top_register(name, patched):
    base = name.split("$")[0]
    if base in CLOCK_GATES:
        full = CLOCK_GATES[base]
        if full not in patched:
            raise SystemExit(f"{full} is not in the patched netlist")
        return patched[full]
    match = re.match(r"(\w+)(?:\[(\d+)\])?$", base)
    if not match or match.group(1) not in REGISTERS:
        return None
    stem, offset = REGISTERS[match.group(1)]
    full = stem if offset is None else f"{stem}[{int(match.group(2) or 0) + offset}]"
    if full not in patched:
        raise SystemExit(f"{name}: {full} is not in the patched netlist")
    return patched[full]


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main(change_path, patched_path, out_path):
    ports, cells = read_netlist(change_path)
    patched = register_names(patched_path)
    lines = ["# Cells and pins of the change, from its own netlist."]
    instances = []
    connections = []
    mapped = 0
    for index, (master, name, pins) in enumerate(cells):
        full = top_register(name, patched)
        if full is None and ("dfrbp" in master or "slgcp" in master):
            raise SystemExit(f"{name}: a register or clock gate without a name in the patched top")
        if full is None:
            full = f"{PREFIX}{index}"
        else:
            mapped += 1
        instances.append(f"  {{{{{escape(full)}}} {master}}}")
        for pin, net in pins.items():
            if net in ports:
                reference = f"port {net}"
            else:
                reference = f"net {PREFIX}{net.replace('[', '_').replace(']', '')}"
            connections.append(f"  {{{{{escape(full)}}} {pin} {reference}}}")
    lines.append("set eco1_instances {")
    lines += instances
    lines.append("}")
    lines.append("set eco1_connections {")
    lines += connections
    lines.append("}")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{len(cells)} cells, {mapped} registers and clock gates named as in the patched top, "
          f"{len(connections)} pins")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(USAGE)
    main(*sys.argv[1:])
