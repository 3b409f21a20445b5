#!/usr/bin/env python3
"""Copy of the final netlist, layout and parasitics with a surviving mutant of the
sign-off draw built into the logic of the root clock gate enable. The nets that
the mutant needs are found by tracing the netlist from the registers and the
root gate, which keep their RTL names through synthesis and layout."""

import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from netlist import read_directions, read_netlist  # noqa: E402

ROOT_GATE = "u_power_ctrl.u_root_gate.u_cell"
ROOT_GATE_ENABLE = "GATE"
IDLE_COUNT = [f"u_power_ctrl.idle_count[{bit}]" for bit in range(3)]
TOF_WORD_VALID = "u_loader.u_tof.word_valid"
TOF_PADDING = "u_loader.u_tof.padding"

# reset values in the RTL
RESET_VALUES = {IDLE_COUNT[0]: 0, IDLE_COUNT[1]: 0, IDLE_COUNT[2]: 1, TOF_WORD_VALID: 0, TOF_PADDING: 0}

# The idle count is reloaded with 4 and counts down to 0. Synthesis may use
# the values 5 to 7 as free, so the enable is compared over 0 to 4 only.
COUNT_VALUES = range(5)

# more inputs than this around the enable is not the expected structure
MOST_SIDE_INPUTS = 12

MUTANTS = {
    "21": "!tof_idle inverted in loader_busy, which only the power control reads",
    "25": "idle_count != 0 inverted in the root gate enable alone, so the count logic keeps the original enable",
}


def stop(message):
    raise SystemExit(f"mutant_netlist: {message}")


def read_liberty(path):
    """Output functions of each cell, and the reset and data pins of its flip-flop."""
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
    cells = {}
    stack = []
    for line in text.splitlines():
        group = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
        if group:
            stack.append((group.group(1), group.group(2).strip().strip('"')))
        elif "{" in line:
            stop(f"cannot read the line '{line.strip()}' of {path}")
        kinds = [kind for kind, _ in stack]
        if group and kinds == ["library", "cell"]:
            cells[stack[1][1]] = {"functions": {}, "sequential": False, "clear": None, "preset": None, "data": set()}
        elif group and kinds[:2] == ["library", "cell"] and kinds[2:] in (["ff"], ["latch"], ["statetable"]):
            cells[stack[1][1]]["sequential"] = True
        attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if attribute and kinds[:2] == ["library", "cell"] and len(kinds) == 3:
            cell = cells[stack[1][1]]
            name, value = attribute.group(1), attribute.group(2).strip()
            if kinds[2] == "pin" and name == "function":
                cell["functions"][stack[2][1]] = value
            elif kinds[2] == "ff" and name in ("clear", "preset"):
                cell[name] = value
            elif kinds[2] == "ff" and name == "next_state":
                cell["data"] = set(re.findall(r"[A-Za-z_]\w*", value))
        for _ in range(line.count("}")):
            stack.pop()
    for cell in cells.values():
        if not cell["sequential"]:
            cell["functions"] = {pin: compile_function(function) for pin, function in cell["functions"].items()}
    return cells


def compile_function(function):
    """A Liberty function as a Python expression on truth tables held in integers."""
    tokens = re.findall(r"[A-Za-z_]\w*|\d+|\S", function)
    expression = []
    for index, token in enumerate(tokens):
        # a space between two operands is an AND
        if index and re.fullmatch(r"\w+|\)", tokens[index - 1]) and re.fullmatch(r"\w+|[(!]", token):
            expression.append("&")
        if token in ("0", "1"):
            expression.append("ZERO" if token == "0" else "ONE")
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            expression.append(token)
        elif token in "!*&+|^()":
            expression.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        else:
            stop(f"cannot read the Liberty function {function}")
    return compile(" ".join(expression), function, "eval"), set(re.findall(r"[A-Za-z_]\w*", function))


class Design:
    def __init__(self, netlist, cells, outputs, liberty):
        self.instances, self.loads, self.drivers, _ = read_netlist(netlist, cells, outputs)
        self.liberty = liberty

    def logic(self, instance):
        """The instance is a combinational cell of the kit."""
        cell = self.liberty.get(self.instances[instance][0])
        return cell is not None and not cell["sequential"]

    def cell_inputs(self, instance):
        master, pins = self.instances[instance]
        used = set().union(*(names for _, names in self.liberty[master]["functions"].values()))
        return [net for pin, net in pins.items() if pin in used]

    def cell_outputs(self, instance):
        master, pins = self.instances[instance]
        return [net for pin, net in pins.items() if pin in self.liberty[master]["functions"]]

    def driver(self, net):
        driver = self.drivers.get(net)
        return driver[0] if driver and self.logic(driver[0]) else None

    def fanin(self, nets):
        """Nets of the combinational logic that drives the given nets, these included."""
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net not in seen:
                seen.add(net)
                driver = self.driver(net)
                stack.extend(self.cell_inputs(driver) if driver else [])
        return seen

    def fanout(self, nets):
        """Nets of the combinational logic that the given nets drive, these included."""
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net not in seen:
                seen.add(net)
                for instance, _ in self.loads.get(net, []):
                    if instance is not None and self.logic(instance):
                        stack.extend(self.cell_outputs(instance))
        return seen

    def tables(self, nets, rows):
        """Truth table of each net over rows of leaf values, bit r of a table for row r."""
        ones = (1 << len(rows)) - 1
        found = {net: sum(1 << row for row, values in enumerate(rows) if values[net]) for net in rows[0]}

        def evaluate(net):
            if net not in found:
                driver = self.driver(net)
                if not driver:
                    stop(f"{net} lies outside the logic that was traced")
                master, pins = self.instances[driver]
                pin = next(pin for pin, output in pins.items() if output == net)
                code, names = self.liberty[master]["functions"][pin]
                values = {name: evaluate(pins[name]) for name in names}
                found[net] = eval(code, {"__builtins__": {}}, dict(values, ZERO=0, ONE=ones)) & ones
            return found[net]

        return {net: evaluate(net) for net in nets}

    def register(self, name):
        """Flip-flop of a register, its net and whether the net holds the complement."""
        found = [instance for instance in self.instances if instance == name or instance.startswith(name + "$")]
        if len(found) != 1:
            stop(f"{len(found)} flip-flops are named {name}")
        flop = found[0]
        master, pins = self.instances[flop]
        cell = self.liberty.get(master)
        if not cell or not cell["sequential"] or bool(cell["clear"]) == bool(cell["preset"]):
            stop(f"{flop} is a {master}, not a flip-flop with one reset")
        suffix = re.search(r"\$_DFFE?_[PN][PN]([01])[PN]?_$", flop)
        if suffix and int(suffix.group(1)) != RESET_VALUES[name]:
            stop(f"{flop} resets to {suffix.group(1)}, the RTL to {RESET_VALUES[name]}")
        stored = 1 if cell["preset"] else 0
        for pin, function in cell["functions"].items():
            if pin in pins and function in ("IQ", "IQN"):
                return flop, pins[pin], (stored != RESET_VALUES[name]) != (function == "IQN")
        stop(f"{flop} drives no net")


def root_enable(design):
    if ROOT_GATE_ENABLE not in design.instances.get(ROOT_GATE, (None, {}))[1]:
        stop(f"no {ROOT_GATE} with a pin {ROOT_GATE_ENABLE}")
    return design.instances[ROOT_GATE][1][ROOT_GATE_ENABLE]


def idle_count(design):
    count = [design.register(name) for name in IDLE_COUNT]
    held = [complement for _, _, complement in count]
    if held != [False, False, True]:
        stop("the idle count is held as "
             + ", ".join(f"bit {bit} {'complemented' if complement else 'true'}" for bit, complement in enumerate(held))
             + ", where bits 0 and 1 true and bit 2 complemented are expected")
    return [(net, complement) for _, net, complement in count]


def count_rows(count, sides):
    """Every value of the side inputs with every reachable count, five rows a side value."""
    rows = []
    for values in itertools.product((0, 1), repeat=len(sides)):
        for value in COUNT_VALUES:
            row = dict(zip(sides, values))
            row.update({net: ((value >> bit) & 1) ^ complement for bit, (net, complement) in enumerate(count)})
            rows.append(row)
    return rows


def mutant_25(design):
    enable = root_enable(design)
    count = idle_count(design)
    count_nets = {net for net, _ in count}

    # the enable's logic after the idle count, and what else it reads
    region = design.fanin([enable]) & (design.fanout(count_nets) - count_nets)
    if enable not in region:
        stop(f"the root gate enable {enable} does not depend on the idle count")
    sides = sorted({source for net in region for source in design.cell_inputs(design.driver(net))}
                   - region - count_nets)
    if not sides or len(sides) > MOST_SIDE_INPUTS:
        stop(f"the idle count meets {len(sides)} other inputs on the way to the root gate enable")

    # busy is the enable at a count of zero
    rows = count_rows(count, sides)
    values = [row % len(COUNT_VALUES) for row in range(len(rows))]
    ones = (1 << len(rows)) - 1
    tables = design.tables(sorted(region), rows)
    zero = sum(1 << row for row, value in enumerate(values) if value == 0)
    busy = sum(((tables[enable] >> (row - value)) & 1) << row for row, value in enumerate(values))
    if tables[enable] != busy | (ones & ~zero):
        stop(f"the root gate enable {enable} is not busy || idle_count != 0 over {', '.join(sides)}")
    if busy in (0, ones):
        stop(f"busy is constant over {', '.join(sides)}")

    # the net nearest the gate that carries busy whatever the count
    tables.update({net: sum(1 << row for row, row_values in enumerate(rows) if row_values[net]) for net in sides})
    distance = {enable: 0}
    queue = [enable]
    for net in queue:
        for source in design.cell_inputs(design.driver(net)) if net in region else []:
            if source not in distance:
                distance[source] = distance[net] + 1
                queue.append(source)
    candidates = sorted((distance[net], net, table == busy) for net, table in tables.items()
                        if table in (busy, ones & ~busy) and net in distance)
    if not candidates:
        stop("no net near the root gate carries busy or its complement whatever the count")
    _, term, true = candidates[0]
    print(f"mutant_netlist: root gate enable {enable}, idle count "
          + ", ".join(f"{'!' if complement else ''}{net}" for net, complement in count)
          + f", {'busy' if true else '!busy'} on {term} (inputs {', '.join(sides)})")

    term_pin = {"A_N": term} if true else {"A": term}
    return {
        "cells": [
            ("mutant_count_low_zero", "sg13g2_nor2_1",
             {"A": count[0][0], "B": count[1][0], "Y": "mutant_count_low_zero"}),
            ("mutant_count_nonzero", "sg13g2_nand2_1",
             {"A": "mutant_count_low_zero", "B": count[2][0], "Y": "mutant_count_nonzero"}),
            ("mutant_root_enable", "sg13g2_nand2b_1" if true else "sg13g2_nand2_1",
             dict(term_pin, B="mutant_count_nonzero", Y="mutant_root_enable")),
        ],
        "moves": [(ROOT_GATE, ROOT_GATE_ENABLE, enable, "mutant_root_enable")],
        "near": design.drivers[enable][0],
        "rows": rows,
        "expected": {"mutant_root_enable": busy | zero},
    }


def mutant_21(design):
    registers = [design.register(name) for name in (TOF_WORD_VALID, TOF_PADDING)]
    if any(complement for _, _, complement in registers):
        stop("word_valid or padding is held as its complement")
    word_valid, padding = (net for _, net, _ in registers)

    # busy is read by the root gate and the idle count register alone
    ends = {(ROOT_GATE, ROOT_GATE_ENABLE)}
    for name in IDLE_COUNT:
        flop = design.register(name)[0]
        master, pins = design.instances[flop]
        ends |= {(flop, pin) for pin in design.liberty[master]["data"] if pin in pins}
    end_nets = {design.instances[instance][1][pin] for instance, pin in ends}
    region = design.fanin(end_nets) & (design.fanout([word_valid, padding]) - {word_valid, padding})
    if not region:
        stop("word_valid and padding reach neither the root gate nor the idle count")

    # the loader's term, which reads nothing but the two registers
    term_logic = {word_valid, padding}
    for net in sorted(region, key=lambda net: len(design.fanin([net]))):
        if all(source in term_logic for source in design.cell_inputs(design.driver(net))):
            term_logic.add(net)
    frontier = {source for net in region - term_logic for source in design.cell_inputs(design.driver(net))
                if source in term_logic}
    if len(frontier) != 1:
        stop(f"word_valid and padding reach busy through {len(frontier)} nets ({', '.join(sorted(frontier))}), not one")
    term = frontier.pop()
    rows = [{word_valid: valid, padding: pad} for valid in (0, 1) for pad in (0, 1)]
    either = sum(1 << row for row, values in enumerate(rows) if values[word_valid] or values[padding])
    neither = sum(1 << row for row, values in enumerate(rows) if not values[word_valid] and not values[padding])
    if design.tables([term], rows)[term] != either:
        stop(f"the loader's term {term} is not word_valid || padding")
    cell = ("mutant_tof_idle", "sg13g2_nor2_1", {"A": word_valid, "B": padding, "Y": "mutant_tof_idle"})

    # Only the loads on the way to busy move. Every net after them must end at
    # the root gate or the idle count, or the mutant would reach other logic.
    moves = [(instance, pin, term, cell[0]) for instance, pin in design.loads.get(term, [])
             if instance is not None and design.logic(instance) and set(design.cell_outputs(instance)) & region]
    after = design.fanout([net for instance, _, _, _ in moves for net in design.cell_outputs(instance)])
    for net in sorted(after):
        for instance, pin in design.loads.get(net, []):
            if instance is None or (not design.logic(instance) and (instance, pin) not in ends):
                stop(f"the loader's term {term} reaches {instance or 'the port'} {pin} through {net}, besides busy")
    print(f"mutant_netlist: loader term {term} (!tof_idle of {word_valid} and {padding}), read on the way to busy by "
          + ", ".join(f"{instance} {pin}" for instance, pin, _, _ in moves))
    return {
        "cells": [cell],
        "moves": moves,
        "near": moves[0][0],
        "rows": rows,
        "expected": {cell[0]: neither},
    }


def check_new_names(design, mutant):
    created = {pins["Y"] for _, _, pins in mutant["cells"]}
    for name, _, pins in mutant["cells"]:
        if name in design.instances or pins["Y"] in design.drivers:
            stop(f"{name} exists already")
        for pin, net in pins.items():
            if pin != "Y" and net not in design.drivers and net not in created:
                stop(f"{net} has no driver")


def check_copy(design, mutant):
    """The netlist copy holds the added cells and moved pins, and computes the mutant's function."""
    for name, master, pins in mutant["cells"]:
        if design.instances.get(name, (None, {})) != (master, pins):
            stop(f"{name} did not reach the netlist copy")
    for instance, pin, _, new in mutant["moves"]:
        if design.instances[instance][1][pin] != new:
            stop(f"{instance} {pin} did not move")
    tables = design.tables(sorted(mutant["expected"]), mutant["rows"])
    for net, table in mutant["expected"].items():
        if tables[net] != table:
            stop(f"{net} of the copy does not compute the mutant")


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def spef_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def patch_verilog(text, mutant):
    for instance, pin, old, new in mutant["moves"]:
        start = text.index(f" {verilog_name(instance)} (")
        end = text.index(";", start)
        body = text[start:end]
        moved = body.replace(f".{pin}({verilog_name(old)})", f".{pin}({verilog_name(new)})")
        if moved == body:
            stop(f"no pin {pin} of {instance} in the netlist")
        text = text[:start] + moved + text[end:]
    nets = [pins["Y"] for _, _, pins in mutant["cells"]]
    first_wire = text.index("\n wire ")
    text = text[:first_wire] + "".join(f"\n wire {verilog_name(net)};" for net in nets) + text[first_wire:]
    cells = ""
    for name, master, pins in mutant["cells"]:
        connections = ",\n    ".join(f".{pin}({verilog_name(net)})" for pin, net in pins.items())
        cells += f" {master} {verilog_name(name)} ({connections});\n"
    end = text.rindex("endmodule")
    return text[:end] + cells + text[end:]


def net_span(text, net, start):
    """Start and end of a net's connection list in the NETS section."""
    head = text.index(f"\n    - {def_name(net)} ", start)
    plus = text.find("+", head + 6)
    semi = text.find(";", head + 6)
    return head, min(position for position in (plus, semi) if position >= 0)


def patch_def(text, mutant):
    near = re.search(rf"\n    - {re.escape(def_name(mutant['near']))} \S+ .*?PLACED \( (\d+) (\d+) \)", text)
    if not near:
        stop(f"{mutant['near']} is not placed in the layout")
    x, y = near.groups()

    count = re.search(r"\nCOMPONENTS (\d+) ;", text)
    total = int(count.group(1)) + len(mutant["cells"])
    text = text[:count.start()] + f"\nCOMPONENTS {total} ;" + text[count.end():]
    end = text.index("\nEND COMPONENTS")
    added = "".join(f"\n    - {name} {master} + PLACED ( {x} {y} ) N ;" for name, master, _ in mutant["cells"])
    text = text[:end] + added + text[end:]

    nets_start = text.index("\nNETS ")
    for instance, pin, old, _ in mutant["moves"]:
        head, end = net_span(text, old, nets_start)
        connections = text[head:end]
        removed = re.sub(rf"\( {re.escape(def_name(instance))} {pin} \) ?", "", connections, count=1)
        if removed == connections:
            stop(f"{old} does not hold {instance} {pin} in the layout")
        text = text[:head] + removed + text[end:]

    created = {pins["Y"] for _, _, pins in mutant["cells"]}
    members = {net: [] for net in created}
    for name, _, pins in mutant["cells"]:
        for pin, net in pins.items():
            members.setdefault(net, []).append((name, pin))
    for instance, pin, _, new in mutant["moves"]:
        members[new].append((instance, pin))
    for net, pins in members.items():
        joined = " ".join(f"( {def_name(instance)} {pin} )" for instance, pin in pins)
        if net in created:
            continue
        head = text.index(f"\n    - {def_name(net)} ", nets_start)
        cut = head + len(f"\n    - {def_name(net)} ")
        text = text[:cut] + joined + " " + text[cut:]
    count = re.search(r"\nNETS (\d+) ;", text)
    text = text[:count.start()] + f"\nNETS {int(count.group(1)) + len(created)} ;" + text[count.end():]
    end = text.index("\nEND NETS")
    added = ""
    for net in sorted(created):
        joined = " ".join(f"( {def_name(instance)} {pin} )" for instance, pin in members[net])
        added += f"\n    - {net} {joined} + USE SIGNAL ;"
    return text[:end] + added + text[end:]


def patch_spef(text, mutant):
    """A moved pin leaves its old net's parasitics as an internal node of that net."""
    index = {}
    for match in re.finditer(r"^\*(\d+) (\S+)$", text[:text.index("\n*PORTS")], re.M):
        index[match.group(2)] = match.group(1)
    for instance, pin, old, _ in mutant["moves"]:
        node = f"*{index[spef_name(instance)]}:{pin}"
        net = index[spef_name(old)]
        start = text.index(f"\n*D_NET *{net} ")
        end = text.index("\n*END", start)
        section = text[start:end]
        connection = re.search(rf"\n\*I {re.escape(node)} I [^\n]*", section)
        if not connection:
            stop(f"the parasitics of {old} do not hold {node}")
        used = [int(number) for number in re.findall(rf"\*{net}:(\d+)\b", section)]
        internal = f"*{net}:{max(used, default=0) + 1}"
        section = section[:connection.start()] + section[connection.end():]
        text = text[:start] + section + text[end:]
        text, renamed = re.subn(rf"{re.escape(node)}(?=\s)", internal, text)
        print(f"mutant_netlist: {node} of {old} kept as node {internal} ({renamed} references)")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="the kit's cell library, for the cell functions")
    parser.add_argument("--out", required=True, help="folder for netlist.v, layout.def and layout.spef")
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    cells, outputs = read_directions(args.lef)
    design = Design(args.netlist, cells, outputs, liberty)
    print(f"mutant_netlist: mutant {args.mutant}, {MUTANTS[args.mutant]}")
    mutant = mutant_21(design) if args.mutant == "21" else mutant_25(design)
    check_new_names(design, mutant)

    os.makedirs(args.out, exist_ok=True)
    with open(args.netlist) as source:
        text = patch_verilog(source.read(), mutant)
    with open(os.path.join(args.out, "netlist.v"), "w") as out:
        out.write(text)
    with open(args.layout) as source:
        text = patch_def(source.read(), mutant)
    with open(os.path.join(args.out, "layout.def"), "w") as out:
        out.write(text)
    with open(args.spef) as source:
        text = patch_spef(source.read(), mutant)
    with open(os.path.join(args.out, "layout.spef"), "w") as out:
        out.write(text)

    check_copy(Design(os.path.join(args.out, "netlist.v"), cells, outputs, liberty), mutant)
    for name, master, pins in mutant["cells"]:
        print(f"mutant_netlist: added {master} {name} " + " ".join(f"{pin}={net}" for pin, net in pins.items()))
    for instance, pin, old, new in mutant["moves"]:
        print(f"mutant_netlist: moved {instance} {pin} from {old} to {new}")
    print(f"mutant_netlist: mutant {args.mutant}, {len(mutant['cells'])} cells added, "
          f"{len(mutant['moves'])} pins moved, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
