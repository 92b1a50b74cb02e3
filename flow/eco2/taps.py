import random
import re
import sys

# NETLIST
CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.$]+)?\s*\)")
ADDRESS_BITS = range(2, 12)


def read_library(path):
    cells = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}})
            pin = None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and cell is not None and pin:
            if match.group(1) == "input":
                cell["inputs"].append(pin)
            else:
                cell["outputs"].setdefault(pin, None)
        match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
        if match and cell is not None and pin:
            cell["outputs"][pin] = match.group(1)
    return cells


def read_netlist(path):
    instances = {}
    for match in CELL.finditer(open(path).read()):
        master, name, body = match.groups()
        pins = {pin: (net or "").strip() for pin, net in PIN.findall(body)}
        instances[name.strip()] = (master, pins)
    return instances


# EVALUATION
def evaluator(cells, instances):
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net and pin in cells.get(master, {}).get("outputs", {}):
                driver[net] = (name, pin)
    return driver


def cone(net, cells, instances, driver, order, sources, index):
    """Gates between net and the registers or ports behind it, inputs first.
    The compiled functions read their inputs by each net's number in index."""
    if net in order or net in sources:
        return
    if net not in driver:
        sources.add(net)
        return
    name, pin = driver[net]
    master, pins = instances[name]
    function = cells[master]["outputs"][pin]
    if function is None or master.startswith("sg13g2_sdf") or master.startswith("sg13g2_dl"):
        sources.add(net)
        return
    for input_pin in cells[master]["inputs"]:
        cone(pins[input_pin], cells, instances, driver, order, sources, index)
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    for input_pin in sorted(cells[master]["inputs"], key=len, reverse=True):
        number = index.setdefault(pins[input_pin], len(index))
        expression = re.sub(rf"\b{input_pin}\b", f"value[{number}]", expression)
    order[net] = compile(expression.strip(), net, "eval")


def main():
    library, netlist, output, flop = sys.argv[1:5]
    cells = read_library(library)
    instances = read_netlist(netlist)
    driver = evaluator(cells, instances)

    # ID SELECT
    # The read data register's D pin, before the change, is the read mux of
    # one bit. The address decode that selects ID is found among the nets of
    # the read mux of every bit: a net that depends only on the word address
    # and is 1 for address 0 alone.
    order, sources, index = {}, set(), {}
    for name, (master, pins) in instances.items():
        if name.startswith(flop):
            cone(pins["D"], cells, instances, driver, order, sources, index)
    ports = {f"ahb_haddr[{bit}]": bit for bit in ADDRESS_BITS}
    if not set(ports) <= sources:
        sys.exit(f"the read mux does not read every word address bit: {sorted(set(ports) - sources)}")
    draws = random.Random(1)
    tables = {net: [] for net in order}
    for trial in range(8):
        value = {index.setdefault(net, len(index)): draws.random() < 0.5 for net in sources}
        for address in range(1 << len(ADDRESS_BITS)):
            for port, bit in ports.items():
                value[index[port]] = bool(address >> (bit - 2) & 1)
            for net, code in order.items():
                result = eval(code)
                value[index.setdefault(net, len(index))] = result
                tables[net].append(result)
    words = 1 << len(ADDRESS_BITS)
    target = [address == 0 for address in range(words)] * 8
    found = [net for net, table in tables.items() if table == target]
    if not found:
        sys.exit("no net of the read mux selects ID alone")

    # Of equal nets the gate's own output, not a buffer's copy.
    found.sort(key=lambda net: (instances[driver[net][0]][0].startswith("sg13g2_buf"), net))
    select = found[0]
    print(f"id select: {len(order)} gates of the read mux, {len(found)} nets select ID alone "
          f"({', '.join(found)}), taking {select} from {driver[select][0]} "
          f"({instances[driver[select][0]][0]})")
    with open(output, "w") as file:
        file.write(f"set eco2_id_select {{{select}}}\n")


if __name__ == "__main__":
    main()
