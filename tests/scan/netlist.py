"""Reader for the flat Verilog netlists that the layout writes."""

import re
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$")


def plain(name):
    """An escaped identifier as the tools name it, without the backslash and the closing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(lef_paths):
    """Cell names and the output pins of each cell, from LEF."""
    outputs = defaultdict(set)
    cells = set()
    for path in lef_paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return cells, outputs


def read_netlist(path, cells, outputs):
    """Instances with their pins, the loads and driver of each net, and the ports.

    Bus pins joined from several nets (the SRAMs' data and address pins) are
    left out, since no chain and no standard cell pin is among them.
    """
    instances = {}
    loads = defaultdict(list)
    drivers = {}
    ports = {}
    with open(path) as netlist:
        text = netlist.read()
    for statement in text.split(";"):
        match = PORT.match(statement)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) not in cells:
            continue
        master, name, body = match.groups()
        name = plain(name)
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if not net.strip() or net.strip().startswith("{"):
                continue
            net = plain(net)
            pins[pin] = net
            if pin in outputs[master]:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
        instances[name] = (master, pins)
    for port, direction in ports.items():
        if direction == "output":
            loads[port].append((None, port))
    return instances, loads, drivers, ports
