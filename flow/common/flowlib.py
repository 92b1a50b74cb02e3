import math
import os
import re

SETTING = re.compile(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)")


SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+([\w.]+)\]\s*$", re.M)


def settings_text(path):
    """A settings file's text, with the settings files that it sources in their place."""
    folder = os.path.dirname(path)
    return SOURCE.sub(lambda m: settings_text(os.path.join(folder, m.group(1))), open(path).read())


def read_settings(path):
    """Plain `set NAME VALUE` lines of a settings file; braces hold a list."""
    settings = {}
    text = re.sub(r"\{\s*\n(.*?)\n\s*\}", lambda m: "{" + " ".join(m.group(1).split()) + "}",
                  settings_text(path), flags=re.S)
    for line in text.splitlines():
        match = SETTING.match(line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{"):
            settings[name] = value[1:-1].split()
        else:
            settings[name] = value
    return settings


def read_lef_sizes(paths):
    """Width and height in um of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_outputs(paths):
    """Output pins of every macro in the LEF files."""
    outputs = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                outputs[name] = set()
            elif name and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[name].add(pin)
    return outputs


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_instances(netlist):
    """Instance name and master of every cell in a flat structural netlist."""
    instances = []
    for line in open(netlist):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            instances.append((match.group(2).lstrip("\\"), match.group(1)))
    return instances


PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def read_ports(netlist):
    """Ports of a netlist as (name, direction, bits), bits as port names."""
    ports = []
    for line in open(netlist):
        match = PORT.match(line)
        if not match:
            continue
        direction, bus, high, low, name = match.groups()
        if bus:
            high, low = int(high), int(low)
            step = -1 if high >= low else 1
            bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
            bits.reverse()
        else:
            bits = [name]
        ports.append((name, direction, bits))
    return ports


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid
