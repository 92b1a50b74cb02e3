import collections
import hashlib
import json
import math
import os
import re
import sys

import units

USAGE = "usage: breakdown.py LANE_SIGNOFF LANE_SESSION LANE_DEF TOP_SIGNOFF TOP_SESSION TOP_DEF REPORT"
TOLERANCE = 0.005
SPARE_NAME = re.compile(r"spare_[a-z]+_\d\d_")
TIE_NET = re.compile(r"spare_[a-z]+_\d\d_(low|high)_\d+$")
# Flop and clock gate pins of the kit that reset, switch to scan or take scan
# data, as against the data and enable pins.
CONTROL_PINS = {"RESET_B", "SET_B", "SCE", "SCD"}

Pin = collections.namedtuple("Pin", "direction net clock register_clock density duty")


def fail(message):
    print(f"power-breakdown: FAIL {message}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path} has the columns {' '.join(header)}, not {' '.join(columns)}")
        rows = []
        for line_number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path}:{line_number}: {len(fields)} fields where {len(columns)} are expected")
            rows.append(dict(zip(columns, fields)))
    if not rows:
        fail(f"{path} holds no rows")
    return rows


POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    power = {}
    for line_number, row in enumerate(read_table(path, POWER_COLUMNS), 2):
        where = f"{path}:{line_number}"
        values = [number(row[column], where) for column in POWER_COLUMNS[2:]]
        if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-12):
            fail(f"{where}: the total is not the sum of internal, switching and leakage power")
        if row["instance"] in power:
            fail(f"{where}: {row['instance']} is listed twice")
        power[row["instance"]] = (row["cell"], *values)
    return power


def def_components(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as file:
        text = file.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no COMPONENTS section")
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", text[start:end], re.M):
        components[match.group(1).replace("\\", "")] = match.group(2)
    return components, hashlib.sha256(text.encode()).hexdigest()


def group_of(name):
    base = name.split("$", 1)[0]
    parts = base.split(".")
    head = [re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1]]
    register = re.match(r"[^\[]*", parts[-1]).group(0)
    group = ".".join(head + [register])
    if group in units.STAGED:
        indices = re.findall(r"\[\d+\]", parts[-1])
        if indices:
            group += indices[0]
    return group


def pattern_matches(pattern, group):
    expression = re.escape(pattern).replace(r"\*", ".*")
    return re.fullmatch(expression, group) is not None


class Cell:
    def __init__(self, name, cell, internal, switching, leakage):
        self.name = name
        self.cell = cell
        self.internal = internal
        self.switching = switching
        self.leakage = leakage
        self.pins = {}
        self.kind = None
        self.spare = False
        self.unit = None
        self.group = None
        self.stage = None
        self.root = None
        self.gate = None
        self.clock_internal = 0.0
        self.leaf_w = 0.0

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "output" and pin.net != "-"]

    def inputs(self):
        return [(name, pin) for name, pin in self.pins.items() if pin.direction == "input" and pin.net != "-"]


class Level:
    def __init__(self, name, signoff, session, layout, unit_table, port_table, enables, lane_cell=None):
        self.name = name
        self.unit_table = unit_table
        self.port_table = port_table
        self.enables = enables
        self.unit_order = [unit for unit, _ in unit_table]
        self.lane_cell = lane_cell
        self.read(signoff, session, layout)
        self.classify()
        self.trace_clocks()
        self.assign_units()

    # INPUTS
    def read(self, signoff, session, layout):
        report_path = os.path.join(signoff, "report.json")
        if not os.path.isfile(report_path):
            fail(f"{report_path} is missing")
        with open(report_path) as file:
            self.report = json.load(file)
        figures = self.report.get("figures", {})
        if "power_mw" not in figures:
            fail(f"{report_path} has no power_mw figure")
        self.power_mw = figures["power_mw"]
        self.design = self.report.get("top")
        self.workload_ns = figures.get("workload_ns")

        signed = read_power(os.path.join(signoff, "power", "instances.tsv"))
        measured = read_power(os.path.join(session, "instances.tsv"))
        if set(signed) != set(measured):
            fail(f"{self.name}: the session's instances are not those of sign-off's power table "
                 f"({len(set(signed) ^ set(measured))} differ)")
        for name, row in signed.items():
            other = measured[name]
            if row[0] != other[0] or any(abs(a - b) > 1e-6 * max(abs(a), 1e-15) for a, b in zip(row[1:], other[1:])):
                fail(f"{self.name}: {name} has {other} in the session against {row} in sign-off's power table")
        self.signed_total_mw = 1e3 * sum(row[4] for row in signed.values())

        components, digest = def_components(layout)
        if set(components) != set(signed):
            missing = sorted(set(components) ^ set(signed))
            fail(f"{self.name}: {layout} and sign-off's power table differ in {len(missing)} instances, such as {missing[0]}")
        for name, cell in components.items():
            if signed[name][0] != cell:
                fail(f"{self.name}: {name} is {cell} in {layout} and {signed[name][0]} in sign-off's power table")
        # The layout that sign-off judged is the DEF that its export read, whose
        # hash its report keeps among the run's inputs.
        export = os.path.join(signoff, "layout", "export.tcl")
        if not os.path.isfile(export):
            fail(f"{export} is missing")
        with open(export) as file:
            match = re.search(r'^set ::so::def "([^"]+)"', file.read(), re.M)
        if not match:
            fail(f"{export} names no DEF")
        judged = [value for path, value in self.report.get("inputs", {}).items()
                  if match.group(1).endswith("/" + path)]
        if len(judged) != 1:
            fail(f"{self.name}: sign-off's report keeps no hash of {match.group(1)}")
        if digest != judged[0]:
            fail(f"{self.name}: {layout} is not {match.group(1)}, the layout that sign-off's run "
                 f"{self.report.get('name')} judged")

        self.cells = {name: Cell(name, *row[:4]) for name, row in signed.items()}

        flops = read_power(os.path.join(session, "flops.tsv"))
        for name, row in flops.items():
            if name not in self.cells:
                fail(f"{self.name}: flop {name} of the session is not an instance")
            cell = self.cells[name]
            if row[2] != 0.0 or row[3] != cell.leakage or row[1] > cell.internal * (1 + 1e-9):
                fail(f"{self.name}: {name} with its data pins at rest has {row[1:4]}, against {cell.internal, cell.switching, cell.leakage}")
            cell.kind = "flop"
            cell.clock_internal = row[1]

        path = os.path.join(session, "cells.tsv")
        self.libraries = {row["cell"]: row for row in read_table(path, ["cell", "buffer", "inverter", "memory"])}

        path = os.path.join(session, "pins.tsv")
        columns = ["instance", "cell", "pin", "direction", "net", "clock", "register_clock", "density", "duty"]
        for line_number, row in enumerate(read_table(path, columns), 2):
            where = f"{path}:{line_number}"
            cell = self.cells.get(row["instance"])
            if cell is None:
                fail(f"{where}: {row['instance']} is not an instance of sign-off's power table")
            if row["density"] == "-":
                fail(f"{where}: {row['instance']}/{row['pin']} has no annotated activity")
            cell.pins[row["pin"]] = Pin(row["direction"], row["net"], row["clock"] == "1", row["register_clock"] == "1",
                                        number(row["density"], where), number(row["duty"], where))

        path = os.path.join(session, "ports.tsv")
        self.ports = {}
        for line_number, row in enumerate(read_table(path, ["port", "direction", "net", "density", "duty"]), 2):
            where = f"{path}:{line_number}"
            if row["density"] == "-":
                fail(f"{where}: port {row['port']} has no annotated activity")
            self.ports[row["port"]] = Pin(row["direction"], row["net"], False, False,
                                          number(row["density"], where), number(row["duty"], where))

        # Nets with their driver and loads
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.port_loads = collections.defaultdict(list)
        for cell in self.cells.values():
            for pin_name, pin in cell.pins.items():
                if pin.net == "-":
                    continue
                if pin.direction == "output":
                    if pin.net in self.drivers:
                        fail(f"{self.name}: net {pin.net} has two drivers")
                    self.drivers[pin.net] = (cell.name, pin_name)
                else:
                    self.loads[pin.net].append((cell.name, pin_name))
        for name, port in self.ports.items():
            if port.net == "-":
                continue
            if port.direction == "input":
                if port.net in self.drivers:
                    fail(f"{self.name}: net {port.net} has two drivers")
                self.drivers[port.net] = (None, name)
            else:
                self.port_loads[port.net].append(name)

    # CELL KINDS
    def classify(self):
        for cell in self.cells.values():
            library = self.libraries.get(cell.cell)
            if library is None:
                fail(f"{self.name}: {cell.cell} has no line in the session's cell table")
            cell.spare = bool(SPARE_NAME.match(cell.name))
            if cell.kind == "flop":
                continue
            if cell.cell == self.lane_cell:
                cell.kind = "lane"
            elif library["memory"] == "1":
                cell.kind = "sram"
            elif not any(pin.direction == "output" for pin in cell.pins.values()):
                cell.kind = "physical"
            elif any(pin.clock and pin.direction == "input" for pin in cell.pins.values()):
                cell.kind = "gate"
            elif library["buffer"] == "1" or library["inverter"] == "1":
                cell.kind = "buffer"
            elif library["buffer"] == "-":
                fail(f"{self.name}: {cell.name} ({cell.cell}) has no Liberty cell")
            else:
                cell.kind = "logic"

        # A spare cell is in use once a pin other than its clock is on a net
        # that is neither a tie net of its group nor a clock net.
        self.used_spares = set()
        for cell in self.cells.values():
            if not cell.spare:
                continue
            for pin in cell.pins.values():
                if pin.net == "-" or pin.clock or TIE_NET.match(pin.net) or pin.net.startswith("clknet"):
                    continue
                others = len(self.loads.get(pin.net, [])) + len(self.port_loads.get(pin.net, [])) + (pin.net in self.drivers)
                if others >= 2:
                    self.used_spares.add(cell.name)
                    break
        for name in self.used_spares:
            self.cells[name].spare = False

    # CLOCK TREES
    # From every input port through buffers, inverters and clock gates to the
    # clock pins of flops, memories and lanes. A port is a clock root if the
    # walk reaches a clock pin.
    def trace_clocks(self):
        self.roots = {}
        for port_name, port in self.ports.items():
            if port.direction != "input" or port.net == "-":
                continue
            stages, sinks, strays = {}, [], []
            frontier = [(port.net, 0, None)]
            while frontier:
                net, depth, gate = frontier.pop()
                for name, pin_name in self.loads.get(net, []):
                    cell = self.cells[name]
                    pin = cell.pins[pin_name]
                    if cell.kind == "flop":
                        (sinks if pin.register_clock else strays).append((name, pin_name, depth, gate))
                    elif cell.kind == "sram":
                        (sinks if pin.clock else strays).append((name, pin_name, depth, gate))
                    elif cell.kind == "lane":
                        sinks.append((name, pin_name, depth, gate))
                    elif cell.kind in ("gate", "buffer") and (cell.kind == "buffer" or pin.clock):
                        if name in stages:
                            continue
                        stages[name] = (depth + 1, gate)
                        for output in cell.outputs():
                            frontier.append((output.net, depth + 1, name if cell.kind == "gate" else gate))
                    elif cell.kind != "physical":
                        strays.append((name, pin_name, depth, gate))
            if not any(self.cells[name].kind in ("flop", "sram") for name, *_ in sinks):
                continue
            if strays:
                name, pin_name, *_ = strays[0]
                fail(f"{self.name}: the clock tree of {port_name} reaches {len(strays)} pins that are no clock pins, "
                     f"such as {name}/{pin_name}")
            self.roots[port_name] = port.density
            for name, (depth, gate) in stages.items():
                cell = self.cells[name]
                if cell.root is not None:
                    fail(f"{self.name}: {name} is in the clock trees of both {cell.root} and {port_name}")
                cell.root, cell.stage, cell.gate = port_name, depth, gate
                if cell.kind == "buffer":
                    cell.kind = "clock buffer"
            for name, pin_name, depth, gate in sinks:
                cell = self.cells[name]
                if cell.kind == "flop":
                    cell.root, cell.stage, cell.gate = port_name, depth, gate
        if not self.roots:
            fail(f"{self.name}: no input port drives a clock pin")
        for cell in self.cells.values():
            if cell.kind == "flop" and cell.root is None:
                fail(f"{self.name}: the clock pin of flop {cell.name} is not reached from a clock port")

    # UNITS
    def unit_of_group(self, group):
        for unit, patterns in self.unit_table:
            if any(pattern_matches(pattern, group) for pattern in patterns):
                return unit
        return None

    def assign_units(self):
        self.lane_units = set()
        for cell in self.cells.values():
            if cell.spare:
                cell.unit = units.SPARE
            elif cell.kind == "physical":
                cell.unit = units.PHYSICAL
            elif cell.kind == "clock buffer":
                cell.unit = units.CLOCK_TREE
            elif cell.kind == "lane":
                cell.unit = cell.name
                self.lane_units.add(cell.name)
            elif cell.kind in ("flop", "sram") and cell.name not in self.used_spares:
                cell.group = group_of(cell.name)
                cell.unit = self.unit_of_group(cell.group)
                if cell.unit is None:
                    fail(f"{self.name}: {cell.kind} {cell.name} (group {cell.group}) is in no unit")

        # Clock gates go with the flops that they clock.
        sinks = collections.defaultdict(collections.Counter)
        for cell in self.cells.values():
            if cell.kind == "flop" and cell.gate and cell.unit:
                sinks[cell.gate][cell.unit] += 1
        for cell in self.cells.values():
            if cell.kind == "gate":
                if not sinks[cell.name]:
                    fail(f"{self.name}: clock gate {cell.name} clocks no flop of a unit")
                cell.unit = self.majority(sinks[cell.name])

        # Flops that an ECO made of spare cells first, since other cells' cones
        # end at them, then the rest, by the first registers of their fan-out
        # cone.
        self.forward_memo = {}
        self.backward_memo = {}
        sys.setrecursionlimit(100000)
        flops = [cell for cell in self.cells.values() if cell.unit is None and cell.kind == "flop"]
        while flops:
            found = {cell.name: self.cone_unit(cell, partial=True) for cell in flops}
            if not any(found.values()):
                break
            for cell in flops:
                if found[cell.name]:
                    cell.unit = found[cell.name]
                    cell.group = cell.name
            flops = [cell for cell in flops if cell.unit is None]
        pending = [cell for cell in self.cells.values() if cell.unit is None]
        for cell in pending:
            cell.unit = self.cone_unit(cell)
        pending = [cell for cell in pending if cell.unit is None]
        if pending:
            cell = pending[0]
            fail(f"{self.name}: {len(pending)} cells are in no unit, such as {cell.name} ({cell.cell})")

    def majority(self, counts):
        return max(counts, key=lambda unit: (counts[unit], -self.order(unit)))

    def order(self, unit):
        return self.unit_order.index(unit) if unit in self.unit_order else len(self.unit_order)

    def forward(self, name, path=()):
        if name in self.forward_memo:
            return self.forward_memo[name]
        if name in path:
            fail(f"{self.name}: a combinational loop runs through {name}")
        cell = self.cells[name]
        found = set()
        for output in cell.outputs():
            for port in self.port_loads.get(output.net, []):
                found.add(("edge", port))
            for load, pin_name in self.loads.get(output.net, []):
                target = self.cells[load]
                if target.kind == "flop" or target.kind == "gate":
                    found.add(("control" if pin_name in CONTROL_PINS else "data", load))
                elif target.kind == "sram":
                    found.add(("data", load))
                elif target.kind == "lane":
                    found.add(("edge", load))
                elif target.kind in ("buffer", "logic"):
                    found |= self.forward(load, path + (name,))
                elif target.kind == "clock buffer":
                    fail(f"{self.name}: {name} drives the clock tree at {load}")
        found = frozenset(found)
        self.forward_memo[name] = found
        return found

    def backward(self, name, path=()):
        if name in self.backward_memo:
            return self.backward_memo[name]
        if name in path:
            fail(f"{self.name}: a combinational loop runs through {name}")
        found = set()
        for _, pin in self.cells[name].inputs():
            driver = self.drivers.get(pin.net)
            if driver is None:
                continue
            if driver[0] is None:
                found.add(("port", driver[1]))
                continue
            source = self.cells[driver[0]]
            if source.kind in ("flop", "sram"):
                found.add(("register", driver[0]))
            elif source.kind in ("buffer", "logic"):
                found |= self.backward(driver[0], path + (name,))
        found = frozenset(found)
        self.backward_memo[name] = found
        return found

    # A cell takes the unit with the most registers among the first ones of
    # its fan-out cone, ties going to the unit listed first. A cone that ends
    # only at ports or lane pins takes the registers that drive the cell. A
    # cone that ends only at reset, scan enable and scan data pins is one of
    # those trees, unless the cell is a tie cell, which goes with the cells
    # it ties.
    # What no register drives and only ports take goes with the ports' unit.
    def cone_unit(self, cell, partial=False):
        if cell.kind == "flop":
            reached = set()
            for output in cell.outputs():
                for load, pin_name in self.loads.get(output.net, []):
                    if self.cells[load].kind in ("buffer", "logic"):
                        reached |= self.forward(load)
                    elif pin_name not in CONTROL_PINS:
                        reached.add(("data", load))
        else:
            reached = self.forward(cell.name)
        data = collections.Counter()
        for kind, name in reached:
            if kind == "data":
                unit = self.cells[name].unit
                if unit is None and not partial:
                    return None
                if unit is not None:
                    data[unit] += 1
        if data:
            return self.majority(data)
        edges = [name for kind, name in reached if kind == "edge"]
        if edges:
            sources = collections.Counter()
            for kind, name in self.backward(cell.name):
                if kind == "port":
                    continue
                unit = self.cells[name].unit
                if unit is None:
                    return None
                sources[unit] += 1
            if sources:
                return self.majority(sources)
        control = collections.Counter(self.cells[name].unit for kind, name in reached if kind == "control")
        if control:
            if cell.inputs():
                return units.CONTROL
            if None in control:
                return None
            return self.majority(control)
        ports = collections.Counter()
        for name in edges + [name for kind, name in self.backward(cell.name) if kind == "port"]:
            for pattern, unit in self.port_table:
                if name in self.ports and pattern_matches(pattern, name):
                    ports[unit] += 1
                    break
        return self.majority(ports) if ports else None

    # POWER
    def account(self):
        self.classes = collections.OrderedDict()
        self.leakage = collections.Counter()
        self.tree = collections.defaultdict(lambda: [0, 0.0])
        self.by_unit = collections.defaultdict(collections.Counter)
        for cell in self.cells.values():
            dynamic = cell.internal + cell.switching
            self.leakage[self.class_of(cell)] += cell.leakage
            row = self.by_unit[cell.unit]
            row["leakage"] += cell.leakage
            if cell.kind in ("flop", "gate", "sram", "lane"):
                row["flops" if cell.kind == "flop" and not cell.spare else "cells"] += 1
            elif cell.kind != "physical":
                row["cells"] += 1
            if cell.kind == "flop" and not cell.spare:
                self.add("flop clock pins", 1, cell.clock_internal, 0.0)
                self.add("flop data", 1, cell.internal - cell.clock_internal, cell.switching)
                row["clock pins"] += cell.clock_internal
                row["flop data"] += dynamic - cell.clock_internal
            else:
                name = self.class_of(cell)
                self.add(name, 1, cell.internal, cell.switching)
                column = {"gate": "clock gates", "sram": "macros", "lane": "macros", "clock buffer": "clock tree"}
                row[column.get(cell.kind, "logic")] += dynamic
                if cell.kind == "clock buffer":
                    entry = self.tree[(cell.root, cell.stage, cell.cell)]
                    entry[0] += 1
                    entry[1] += dynamic
                    self.share_leaf(cell, dynamic)
        self.total_w = sum(internal + switching for _, internal, switching in self.classes.values()) + sum(self.leakage.values())

    # A buffer that drives clock pins shares its power equally among them.
    def share_leaf(self, cell, watts):
        loads = [load for output in cell.outputs() for load, _ in self.loads.get(output.net, [])
                 if self.cells[load].kind != "physical"]
        for load in loads:
            self.cells[load].leaf_w += watts / len(loads)

    def class_of(self, cell):
        if cell.spare:
            return "spare cells"
        if cell.kind == "flop":
            return "flops"
        return {"clock buffer": f"clock tree, {cell.root} level {cell.stage}", "gate": "clock gates", "sram": "SRAMs",
                "lane": "lanes", "physical": "decap, fill and antenna"}.get(cell.kind, "other logic")

    def add(self, name, count, internal, switching):
        cells, total_internal, total_switching = self.classes.get(name, (0, 0.0, 0.0))
        self.classes[name] = (cells + count, total_internal + internal, total_switching + switching)

    # REGISTER GROUPS
    def groups(self):
        groups = collections.defaultdict(list)
        for cell in self.cells.values():
            if cell.kind == "flop" and not cell.spare:
                groups[cell.group].append(cell)
        rows = []
        for group, flops in groups.items():
            root = flops[0].root
            edges = self.roots[root] / 2
            shares = [flop.pins[self.q_pin(flop)].density / edges for flop in flops]
            clock_rates = [self.clock_pin(flop).density / self.roots[root] for flop in flops]
            gates = {flop.gate for flop in flops}
            rows.append({
                "group": group, "unit": flops[0].unit, "flops": len(flops), "root": root,
                "gated": "yes" if None not in gates else ("no" if gates == {None} else "partly"),
                "clock": sum(clock_rates) / len(flops),
                "share": sum(shares) / len(flops), "low": min(shares), "high": max(shares),
                "clock_mw": 1e3 * sum(flop.clock_internal for flop in flops),
                "data_mw": 1e3 * sum(flop.internal + flop.switching - flop.clock_internal for flop in flops),
                "leaf_mw": 1e3 * sum(flop.leaf_w for flop in flops),
                "instances": len({re.sub(r"\[\d+\]$", "", flop.name.split("$")[0].rsplit(".", 1)[0]) for flop in flops})
                             if "[*]" in group else 1,
            })
        return sorted(rows, key=lambda row: -row["clock_mw"])

    def q_pin(self, flop):
        outputs = [name for name, pin in flop.pins.items() if pin.direction == "output" and pin.net != "-"]
        if len(outputs) != 1:
            fail(f"{self.name}: flop {flop.name} has {len(outputs)} connected outputs")
        return outputs[0]

    def clock_pin(self, flop):
        for pin in flop.pins.values():
            if pin.register_clock:
                return pin
        fail(f"{self.name}: flop {flop.name} has no clock pin")

    def gates(self):
        rows = []
        sinks = collections.Counter(cell.gate for cell in self.cells.values() if cell.kind == "flop" and cell.gate)
        for cell in self.cells.values():
            if cell.kind != "gate":
                continue
            clock = next(pin for pin in cell.pins.values() if pin.clock and pin.direction == "input")
            output = cell.outputs()[0]
            rows.append({"gate": cell.name, "unit": cell.unit, "sinks": sinks[cell.name],
                         "open": output.density / clock.density if clock.density else 0.0,
                         "uw": 1e6 * (cell.internal + cell.switching + cell.leakage)})
        return sorted(rows, key=lambda row: row["gate"])

    def gated_off(self, spares):
        shares = {}
        for root, density in self.roots.items():
            flops = [cell for cell in self.cells.values() if cell.kind == "flop" and cell.root == root
                     and (spares or not cell.spare)]
            if flops:
                edges = sum(self.clock_pin(flop).density for flop in flops)
                shares[root] = (len(flops), 1 - edges / (len(flops) * density), len(flops) * density, edges)
        return shares


# REPORT
def percent(part, total):
    return f"{abs(100 * part / total):.1f}" if abs(part / total) < 5e-4 else f"{100 * part / total:.1f}"


def table(headers, rows, right=None):
    right = right if right is not None else set(range(1, len(headers)))
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(headers[index])] + [len(row[index]) for row in cells]) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(headers[index].ljust(widths[index]) for index in range(len(headers))).rstrip(), rule]
    for row in cells:
        lines.append("  ".join(row[index].rjust(widths[index]) if index in right else row[index].ljust(widths[index])
                               for index in range(len(headers))).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def mw(watts):
    return f"{1e3 * watts + 0.0:.3f}" if abs(watts) >= 5e-7 else "0.000"


def class_section(level, lanes_mw, lane_count):
    rows = []
    total = level.total_w * 1e3 + lanes_mw * lane_count
    order = ["flop clock pins", "flop data"]
    order += sorted((name for name in level.classes if name.startswith("clock tree")),
                    key=lambda name: (name.split(" level ")[0], int(name.split(" level ")[1])))
    order += ["clock gates", "SRAMs", "other logic", "spare cells", "decap, fill and antenna"]
    for name in order + [name for name in level.classes if name not in order and name != "lanes"]:
        if name not in level.classes:
            continue
        cells, internal, switching = level.classes[name]
        rows.append([name, cells, mw(internal), mw(switching), mw(internal + switching),
                     percent(1e3 * (internal + switching), total)])
    if lane_count:
        rows.append([f"lanes, {lane_count} x {lanes_mw:.3f} mW of the lane's run", lane_count, "", "",
                     f"{lanes_mw * lane_count:.3f}", percent(lanes_mw * lane_count, total)])
    leakage = sum(level.leakage.values())
    rows.append(["leakage, all cells", len(level.cells), "", "", mw(leakage), percent(1e3 * leakage, total)])
    rows.append(["total", "", "", "", f"{total:.3f}", "100.0"])
    text = table(["Class", "Cells", "Internal (mW)", "Switching (mW)", "Power (mW)", "Share (%)"], rows, right={1, 2, 3, 4, 5})
    leakage = collections.Counter()
    for name, value in level.leakage.items():
        leakage["clock tree" if name.startswith("clock tree") else name] += value
    parts = ", ".join(f"{name} {1e6 * value:.2f} uW" for name, value in leakage.most_common() if value)
    return text + f"\nOf the leakage: {parts}.\n"


def tree_section(level):
    rows = []
    for (root, stage, cell), (count, watts) in sorted(level.tree.items(), key=lambda item: (item[0][0], item[0][1], item[0][2])):
        rows.append([root, stage, cell, count, mw(watts)])
    stages = collections.defaultdict(lambda: [0, 0.0])
    for (root, stage, _), (count, watts) in level.tree.items():
        stages[(root, stage)][0] += count
        stages[(root, stage)][1] += watts
    gated = collections.Counter()
    for cell in level.cells.values():
        if cell.kind == "clock buffer" and cell.gate:
            gated[cell.root] += 1
    text = table(["Clock", "Level", "Cell", "Buffers", "Power (mW)"], rows, right={1, 3, 4})
    if gated:
        text += "\nBuffers behind clock gates: " + ", ".join(f"{count} of {root}" for root, count in sorted(gated.items())) + ".\n"
    return text


UNIT_COLUMNS = ["flops", "cells", "clock pins", "flop data", "clock gates", "logic", "macros", "clock tree", "leakage"]


def unit_section(level, lanes_mw, lane_count):
    total = level.total_w * 1e3 + lanes_mw * lane_count
    order = level.unit_order + [units.CONTROL, units.SPARE, units.CLOCK_TREE, units.PHYSICAL]
    order += sorted(unit for unit in level.by_unit if unit not in order)
    rows = []
    for unit in order:
        if unit not in level.by_unit:
            continue
        row = level.by_unit[unit]
        watts = sum(row[column] for column in UNIT_COLUMNS[2:])
        if unit in level.lane_units:
            watts_mw = lanes_mw
            values = [row["flops"], row["cells"], "", "", "", "", f"{lanes_mw:.3f}", "", ""]
        else:
            watts_mw = 1e3 * watts
            values = [row["flops"], row["cells"]] + [mw(row[column]) for column in UNIT_COLUMNS[2:]]
        rows.append([unit] + values + [f"{watts_mw + 0.0:.3f}", percent(watts_mw, total)])
    rows.append(["total"] + [""] * len(UNIT_COLUMNS) + [f"{total:.3f}", "100.0"])
    headers = ["Unit", "Flops", "Cells", "Clock pins", "Flop data", "Gates", "Logic", "Macros", "Tree", "Leakage",
               "Total (mW)", "Share (%)"]
    return table(headers, rows)


def group_section(level):
    rows = []
    for row in level.groups():
        rows.append([row["group"], row["unit"], row["flops"], row["root"], row["gated"], f"{row['clock']:.3f}",
                     f"{row['share']:.3f}", f"{row['low']:.3f}-{row['high']:.3f}", f"{row['clock_mw']:.3f}",
                     f"{row['data_mw']:.3f}"])
    headers = ["Group", "Unit", "Flops", "Clock", "Gated", "Clock rate", "New data", "Range", "Clock pins (mW)",
               "Data (mW)"]
    return table(headers, rows, right={2, 5, 6, 7, 8, 9})


def gate_section(level):
    rows = [[row["gate"], row["unit"], row["sinks"], f"{row['open']:.3f}", f"{row['uw']:.2f}"] for row in level.gates()]
    return table(["Clock gate", "Unit", "Flops", "Open share", "Power (uW)"], rows, right={2, 3, 4})


def estimate_section(level, threshold_mw):
    gates = {row["gate"]: row for row in level.gates()}
    gate_mw = 1e-3 * sum(row["uw"] for row in gates.values()) / len(gates) if gates else 0.0
    rows = []
    totals = collections.Counter()
    for row in level.groups():
        if row["gated"] != "no" or row["clock_mw"] < threshold_mw:
            continue
        cost = row["instances"] * gate_mw
        bound = row["clock_mw"] * (1 - row["high"]) - cost
        enable = level.enables.get(row["group"])
        if enable is not None and enable not in gates:
            fail(f"{level.name}: {enable}, the enable named for {row['group']}, is no clock gate")
        likely = [enable, f"{gates[enable]['open']:.3f}", f"{row['clock_mw'] * (1 - gates[enable]['open']) - cost:.3f}"] \
            if enable else ["", "", ""]
        rows.append([row["group"], row["flops"], f"{row['clock_mw']:.3f}", f"{row['leaf_mw']:.3f}", row["instances"],
                     f"{row['high']:.3f}", f"{bound:.3f}"] + likely)
        totals["flops"] += row["flops"]
        totals["clock"] += row["clock_mw"]
        totals["leaf"] += row["leaf_mw"]
        totals["bound"] += bound
        totals["likely"] += float(likely[2]) if enable else 0.0
    rows.append(["total", totals["flops"], f"{totals['clock']:.3f}", f"{totals['leaf']:.3f}", "", "",
                 f"{totals['bound']:.3f}", "", "", f"{totals['likely']:.3f}" if level.enables else ""])
    headers = ["Ungated group", "Flops", "Clock pins (mW)", "Leaf buffers (mW)", "Gates", "Open on changes",
               "Saving (mW)", "Enable as", "Open", "Saving as it (mW)"]
    return table(headers, rows, right={1, 2, 3, 4, 5, 6, 8, 9}), gate_mw


def main(lane_signoff, lane_session, lane_layout, top_signoff, top_session, top_layout, report):
    lane = Level("lane", lane_signoff, lane_session, lane_layout, units.LANE_UNITS, units.LANE_PORTS, units.LANE_ENABLES)
    top = Level("top", top_signoff, top_session, top_layout, units.TOP_UNITS, units.TOP_PORTS, units.TOP_ENABLES,
                 lane_cell=lane.design)
    lane.account()
    top.account()
    lane_count = sum(1 for cell in top.cells.values() if cell.kind == "lane")

    # CROSS-CHECK
    faults = []
    for level, expected, lanes in ((lane, lane.power_mw, 0), (top, top.power_mw, lane_count)):
        summed = 1e3 * level.total_w + lanes * lane.power_mw
        signed = level.signed_total_mw + lanes * lane.power_mw
        for what, value in (("sign-off's power table", signed), ("report.json's power_mw", expected)):
            if abs(summed - value) > TOLERANCE * value:
                faults.append(f"{level.name}: the classes add up to {summed:.3f} mW against {value:.3f} mW of {what}")
        level.residual_mw = expected - summed
    for level in (lane, top):
        units_mw = 1e3 * sum(sum(row[column] for column in UNIT_COLUMNS[2:]) for row in level.by_unit.values())
        if abs(units_mw - 1e3 * level.total_w) > TOLERANCE * 1e3 * level.total_w:
            faults.append(f"{level.name}: the units add up to {units_mw:.3f} mW against {1e3 * level.total_w:.3f} mW of the classes")
    if faults:
        for fault in faults:
            print(f"power-breakdown: {fault}")
        fail("the breakdown does not add up to sign-off's power")

    text = write(lane, top, lane_count)
    with open(report, "w") as file:
        file.write(text)
    block_mw = 1e3 * top.total_w + lane_count * lane.power_mw
    print(f"power-breakdown: PASS lane {1e3 * lane.total_w:.3f} mW against {lane.power_mw:.3f} mW, "
          f"block {block_mw:.3f} mW against {top.power_mw:.3f} mW, report {report}")


def write(lane, top, lane_count):
    parts = [heading("Power breakdown", "="),
             f"Sign-off's power of the lane ({lane.report.get('name')}, {lane.power_mw:.3f} mW) and of the block "
             f"({top.report.get('name')}, {top.power_mw:.3f} mW), split by class, unit and register group. The top's "
             f"tables hold the top's own cells, and each of its {lane_count} lanes counts with the lane's own run.\n"]

    rows = []
    for level in (lane, top):
        for root, density in sorted(level.roots.items()):
            rows.append([level.name, f"{root} rising edges", f"{density / 2 / 1e6:.3f} MHz"])
    for name in ("ld_valid", "sts_busy", "res_valid"):
        if name in lane.ports:
            rows.append(["lane", f"{name} duty", f"{lane.ports[name].duty:.4f}"])
    for cell in sorted((cell for cell in top.cells.values() if cell.kind == "lane"), key=lambda cell: cell.name):
        for name in ("ld_valid", "sts_busy"):
            if name in cell.pins:
                rows.append(["top", f"{cell.name}/{name} duty", f"{cell.pins[name].duty:.4f}"])
    if lane.workload_ns:
        rows.append(["lane", "workload length", f"{lane.workload_ns:.1f} ns"])
    parts += [heading("Workload", "-"), table(["Level", "Figure", "Value"], rows, right={2})]

    for level, lanes in ((lane, 0), (top, lane_count)):
        parts += [heading(f"Classes of the {level.name}", "-"), class_section(level, lane.power_mw, lanes),
                  f"The classes differ from sign-off's power_mw by {round(1e3 * level.residual_mw, 3) + 0.0:.3f} uW.\n",
                  heading(f"Clock tree of the {level.name}", "-"), tree_section(level)]

    block = collections.OrderedDict()
    for level, count in ((lane, lane_count), (top, 1)):
        for name, (_, internal, switching) in level.classes.items():
            key = "clock tree" if name.startswith("clock tree") else name
            block[key] = block.get(key, 0.0) + count * (internal + switching)
        block["leakage, all cells"] = block.get("leakage, all cells", 0.0) + count * sum(level.leakage.values())
    order = ["flop clock pins", "flop data", "clock tree", "clock gates", "SRAMs", "other logic", "spare cells",
             "decap, fill and antenna", "leakage, all cells"]
    total = sum(block.values())
    rows = [[name, mw(block[name]), percent(block[name], total)] for name in order if name in block]
    parts += [heading("Classes of the block with the lanes' own", "-"),
              table(["Class", "Power (mW)", "Share (%)"], rows + [["total", mw(total), "100.0"]])]

    for level, lanes in ((lane, 0), (top, lane_count)):
        parts += [heading(f"Units of the {level.name}", "-"), unit_section(level, lane.power_mw, lanes)]
    for level in (lane, top):
        parts += [heading(f"Register groups of the {level.name}", "-"), group_section(level),
                  heading(f"Clock gates of the {level.name}", "-"), gate_section(level)]

    rows = []
    block = collections.Counter()
    for level, count in ((lane, lane_count), (top, 1)):
        with_spares = level.gated_off(True)
        for root, (flops, share, possible, edges) in sorted(level.gated_off(False).items()):
            rows.append([level.name, root, flops, f"{100 * share:.1f}", with_spares[root][0],
                         f"{100 * with_spares[root][1]:.1f}"])
            block["flops"] += count * flops
            block["possible"] += count * possible
            block["edges"] += count * edges
            block["spare flops"] += count * with_spares[root][0]
            block["spare possible"] += count * with_spares[root][2]
            block["spare edges"] += count * with_spares[root][3]
    rows.append(["block", "both", block["flops"], f"{100 * (1 - block['edges'] / block['possible']):.1f}",
                 block["spare flops"], f"{100 * (1 - block['spare edges'] / block['spare possible']):.1f}"])
    parts += [heading("Clock edges gated off", "-"),
              table(["Level", "Clock", "Flops", "Gated off (%)", "With spare flops", "Gated off (%)"], rows,
                    right={2, 3, 4, 5})]

    parts.append(heading("Clock gating of the ungated groups", "-"))
    for level in (lane, top):
        text, gate_mw = estimate_section(level, 0.05)
        parts += [text, f"Each gate is charged the {level.name}'s mean clock gate power, {1e3 * gate_mw:.2f} uW.\n"]
    parts += [heading("Method", "-"), METHOD]
    return "\n".join(parts)


METHOD = """\
Every instance's internal, switching and leakage power is sign-off's own:
the session reads sign-off's libraries, database, parasitics, port loads and
activity as its power script names them, and its per-instance power must
equal sign-off's table. A cell's switching power is that of the nets that it
drives.

The clock-pin share of a flop's internal power is measured in the same
session, with every pin of every flop but its clock set to zero transitions
at the duty of the workload. What the flop then draws is its clock pin's
internal power, and the rest of its internal power, with the switching of its
output net, is data power.

The clock trees are traced from every input port through buffers, inverters
and clock gates to the clock pins of flops, memories and lanes. A level is
the number of stages from the port. Clock gates belong to the unit of the
flops that they clock, clock buffers to the clock tree.

Flops belong to the unit of their register group. Every other cell takes the
unit with the most registers among the first registers of its fan-out cone,
a tie going to the unit listed first. A cone that ends only at output ports
or lane pins takes the registers that drive the cell, a cone that ends only
at reset, scan enable and scan data pins is a reset or scan tree (a tie cell
goes with the cells it ties), and what only ports drive and take goes with
the ports' unit. Flops that an ECO made of spare cells take the unit of their cone.
Unused spare cells, with the clock pins of their flops, are a unit and a
class of their own.

A group's clock rate is its flops' mean clock-pin transitions against those
of its clock port, and its new-data share the mean share of the port's
rising edges at which a flop's output changes. Gating an ungated group is
estimated twice. A gate that keeps every change of the group's outputs opens
at least as often as its busiest flop changes, and one whose enable behaves
like a named gate of the level opens as often as that gate. Either way the
group's clock pins are charged for the open share of the edges alone, and one
gate of the level's mean power is added for each instance of the group. The
clock buffers that drive the group's clock pins (leaf buffers, each shared
equally among its loads) and the gated nets' switching would drop as well
and are not counted in the saving.

Activity comes from sign-off's zero-delay run of the workload, so glitches
are not counted here, as in sign-off.
"""


if __name__ == "__main__":
    if len(sys.argv) != 8:
        raise SystemExit(USAGE)
    main(*sys.argv[1:])
