import re
import sys

USAGE = "usage: compensate.py OUT_LIB WRITTEN_LIB IDEAL_LIB OFFSETS SDC [SDC ...]"

# The clock reaches the model's first cells later than in the flat design (see
# clock_ports.tcl). Every arc that this makes optimistic takes the worst
# offset of its clock: setup checks grow by it, and early clock-to-output
# delays shrink by it. Hold checks and late delays keep the offset as
# pessimism, since a stronger driver than the hand-off's would shrink it.
# The writer puts each output's early delays in the group with an sdf_cond.
#
# A maximum delay that ignores clock latency, as on the asynchronous reset,
# gets no credit for the clock tree inside the block, which the written
# setup checks subtract. The setup checks of such a port are taken from a
# model written with ideal clocks instead, and are not moved.
HANDLED = {"setup_rising", "hold_rising", "rising_edge", "min_pulse_width", "minimum_period",
           "min_clock_tree_path", "max_clock_tree_path", "combinational"}


def read_offsets(path):
    offsets = {}
    ended = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["offset"] and len(words) == 6:
                port = words[2]
                offsets[port] = max(offsets.get(port, 0.0), float(words[4]), float(words[5]))
            elif words == ["end"]:
                ended = True
            else:
                raise ValueError(f"{path}: unreadable line: {line.strip()}")
    if not ended or not offsets:
        raise ValueError(f"{path}: no offsets, or the session did not finish")
    return offsets


def read_latency_ports(paths):
    ports = set()
    for path in paths:
        with open(path) as file:
            text = file.read().replace("\\\n", " ")
        for command in text.splitlines():
            if command.startswith("set_max_delay") and "-ignore_clock_latency" in command:
                ports.update(re.findall(r"-from \[get_ports \{?([^\]\}]+)\}?\]", command))
    return ports


def timing_groups(lines):
    pin = None
    group = None
    depth = 0
    for line in lines:
        text = line.strip()
        match = re.match(r'pin\("([^"]+)"\)', text)
        if match:
            pin = match.group(1)
        if text.startswith("timing()"):
            group = {"lines": [line], "start": depth, "pin": pin}
            depth += 1
            continue
        depth += line.count("{") - line.count("}")
        if group is None:
            yield None, line
            continue
        group["lines"].append(line)
        if depth > group["start"]:
            continue
        body = "".join(group["lines"])
        kind = re.search(r"timing_type : (\w+);", body)
        related = re.search(r'related_pin : "([^"]+)";', body)
        group["kind"] = kind.group(1) if kind else "combinational"
        group["related"] = related.group(1) if related else None
        group["early"] = "sdf_cond" in body
        yield group, None
        group = None


def shift_values(line, amount):
    def shift(match):
        text = f"{float(match.group(0)) + amount:.5f}".rstrip("0").rstrip(".")
        return "0" if text in ("-0", "") else text
    head, quoted = line.split('"', 1)
    return head + '"' + re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", shift, quoted)


def compensate(lines, ideal_lines, offsets, latency_ports):
    ideal = {}
    trees = 0
    for group, _line in timing_groups(ideal_lines):
        if group and group["kind"].endswith("clock_tree_path"):
            trees += 1
            values = re.findall(r"-?\d+\.\d+", "".join(line for line in group["lines"] if '"' in line))
            if any(float(value) != 0.0 for value in values):
                raise ValueError(f"the ideal-clock model has a clock tree delay at {group['pin']}")
        if group and group["pin"] in latency_ports and group["kind"] == "setup_rising":
            ideal[(group["pin"], group["related"])] = group["lines"]
    if trees == 0:
        raise ValueError("the ideal-clock model has no clock tree arc")
    out = []
    counts = {port: {"setup": 0, "early": 0} for port in offsets}
    spliced = 0
    for group, line in timing_groups(lines):
        if group is None:
            out.append(line)
            continue
        pin, kind, port = group["pin"], group["kind"], group["related"]
        if kind not in HANDLED:
            raise ValueError(f"pin {pin}: arc {kind} is not handled")
        if pin in latency_ports and kind == "setup_rising":
            if (pin, port) not in ideal:
                raise ValueError(f"pin {pin}: no setup check to {port} in the ideal-clock model")
            out.extend(ideal[(pin, port)])
            spliced += 1
            continue
        amount, tables = 0.0, ()
        if port in offsets and kind == "setup_rising":
            amount, tables = offsets[port], ("rise_constraint", "fall_constraint")
            counts[port]["setup"] += 1
        elif port in offsets and kind == "rising_edge" and group["early"]:
            amount, tables = -offsets[port], ("cell_rise", "cell_fall")
            counts[port]["early"] += 1
        table = None
        for member in group["lines"]:
            name = re.match(r"\s*(\w+)\(.*\{\s*$", member)
            if name:
                table = name.group(1)
            if amount and table in tables and re.match(r'\s*(values\()?"', member):
                member = shift_values(member, amount)
            out.append(member)
    return out, counts, spliced


def main(result, written, ideal_path, offsets_path, *sdcs):
    if not sdcs:
        sys.exit(USAGE)
    offsets = read_offsets(offsets_path)
    latency_ports = read_latency_ports(sdcs)
    with open(written) as file:
        lines = file.readlines()
    with open(ideal_path) as file:
        ideal_lines = file.readlines()
    out, counts, spliced = compensate(lines, ideal_lines, offsets, latency_ports)
    for port, count in counts.items():
        if count["setup"] == 0 and count["early"] == 0:
            raise ValueError(f"clock {port}: no arc to compensate")
        print(f"{port}: offset {offsets[port]:+.4f} ns, {count['setup']} setup checks, "
              f"{count['early']} early clock-to-output arcs")
    if latency_ports and spliced == 0:
        raise ValueError(f"no setup check of {', '.join(sorted(latency_ports))} in the written model")
    print(f"setup checks with ideal clocks: {spliced}, of {', '.join(sorted(latency_ports)) or 'no port'}")
    with open(result, "w") as file:
        file.writelines(out)
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 6:
        sys.exit(USAGE)
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, ValueError) as error:
        print(f"model compensation: {error}")
        sys.exit(1)
