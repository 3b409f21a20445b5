#!/usr/bin/env python3
"""Holds the block's LEF abstract to its GDS outline, its netlist's ports and the floorplan's pin sides and layers,
and keeps its obstruction off the pins."""
import argparse
import pathlib
import re
import sys

from view_files import ViewError, netlist_ports, read_lef

SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CHIP_LAYERS = {"TopMetal2", "TopVia2"}
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
# outline within half a database unit
TOLERANCE = 0.0005


def gds_outline(path, top):
    import klayout.db as db

    # prBoundary of the kit's layer map, read alone, which halves the load time
    options = db.LoadLayoutOptions()
    options.layer_map.map(db.LayerInfo(189, 4), 0)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(path, options)
    names = [cell.name for cell in layout.top_cells()]
    if names != [top]:
        raise ViewError(f"GDS {path} has top cells {names}, not {top}")
    boundary = layout.find_layer(189, 4)
    cell = layout.top_cell()
    if boundary is None or cell.shapes(boundary).is_empty():
        raise ViewError(f"GDS {path} draws no outline (189/4) in {top}")
    box = cell.dbbox_per_layer(boundary)
    return box.left, box.bottom, box.right, box.top


# floorplan pin script

class Word:
    """A Tcl word: a braced literal, or parts of text, variables and commands to substitute."""

    def __init__(self, braced, parts, start=0):
        self.braced = braced
        self.parts = parts
        self.start = start

    def literal(self):
        if self.braced:
            return self.parts
        if all(kind == "text" for kind, _ in self.parts):
            return "".join(value for _, value in self.parts)
        return None


class TclReader:
    """Splits a Tcl script into commands and words, with the line of each command."""

    ESCAPES = {"n": "\n", "t": "\t", "\n": " "}
    NAME = re.compile(r"[\w:]+")

    def __init__(self, path, text, first_line=1):
        self.path = path
        self.text = text
        self.first_line = first_line

    def fail(self, index, message):
        line = self.first_line + self.text.count("\n", 0, index)
        raise ViewError(f"{self.path}:{line}: {message}")

    def script(self, index=0, close=None):
        commands = []
        while True:
            while index < len(self.text) and (self.text[index] in " \t\n;" or self.text.startswith("\\\n", index)):
                index += 2 if self.text[index] == "\\" else 1
            if index >= len(self.text):
                if close:
                    self.fail(index, f"no closing '{close}'")
                return commands, index
            if self.text[index] == close:
                return commands, index + 1
            if self.text[index] == "#":
                while index < len(self.text) and self.text[index] != "\n":
                    index += 2 if self.text[index] == "\\" else 1
                continue
            line = self.first_line + self.text.count("\n", 0, index)
            words = []
            while True:
                while index < len(self.text) and (self.text[index] in " \t" or self.text.startswith("\\\n", index)):
                    index += 2 if self.text[index] == "\\" else 1
                if index >= len(self.text) or self.text[index] in "\n;" or self.text[index] == close:
                    break
                word, index = self.word(index, close)
                words.append(word)
            commands.append((line, words))

    def word(self, index, close):
        if self.text[index] == "{":
            end = self.brace_end(index)
            if end + 1 < len(self.text) and self.text[end + 1] not in " \t\n;" + (close or ""):
                self.fail(end, "extra characters after a closing brace")
            return Word(True, self.text[index + 1:end], index + 1), end + 1
        quoted = self.text[index] == '"'
        if quoted:
            index += 1
        parts = []
        while True:
            if index >= len(self.text):
                if quoted:
                    self.fail(index, "no closing quote")
                break
            char = self.text[index]
            if quoted and char == '"':
                index += 1
                break
            if not quoted and (char in " \t\n;" or char == close):
                break
            if char == "\\":
                escaped = self.text[index + 1:index + 2]
                parts.append(("text", self.ESCAPES.get(escaped, escaped)))
                index += 2
            elif char == "[":
                commands, index = self.script(index + 1, "]")
                parts.append(("command", commands))
            elif char == "$" and self.text.startswith("{", index + 1):
                end = self.text.find("}", index)
                if end < 0:
                    self.fail(index, "no closing brace after '${'")
                parts.append(("variable", self.text[index + 2:end]))
                index = end + 1
            elif char == "$" and self.NAME.match(self.text, index + 1):
                name = self.NAME.match(self.text, index + 1).group()
                index += 1 + len(name)
                if self.text[index:index + 1] == "(":
                    self.fail(index, f"array variable ${name}(...) is not read")
                parts.append(("variable", name))
            else:
                parts.append(("text", char))
                index += 1
        return Word(False, parts), index

    def brace_end(self, index):
        depth = 0
        while index < len(self.text):
            char = self.text[index]
            if char == "\\":
                index += 2
                continue
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    return index
            index += 1
        self.fail(index, "no closing brace")

    def body(self, word):
        """The commands of a braced body, with their own lines."""
        if not word.braced:
            raise ViewError(f"{self.path}: a body that is not braced is not read")
        reader = TclReader(self.path, word.parts, self.first_line + self.text.count("\n", 0, word.start))
        return reader.script()[0], reader


class Unresolved(Exception):
    pass


class Unknown:
    def __init__(self, reason):
        self.reason = reason


COUNTER = "counter"


def glob_pattern(pattern):
    """Tcl's string match as a regular expression."""
    out = ""
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "*":
            out += ".*"
        elif char == "?":
            out += "."
        elif char == "\\" and index + 1 < len(pattern):
            index += 1
            out += re.escape(pattern[index])
        elif char == "[":
            end = pattern.find("]", index)
            if end < 0:
                raise Unresolved(f"pattern {pattern!r} has no closing bracket")
            out += "[" + re.sub(r"([\\^\]])", r"\\\1", pattern[index + 1:end]) + "]"
            index = end
        else:
            out += re.escape(char)
        index += 1
    return out


def plain_list(text):
    if re.search(r'[{}"\\$\[]', text):
        raise Unresolved(f"list {text.strip()!r} is not plain")
    return text.split()


class Spread:
    def __init__(self, line, patterns, layer, side):
        self.line = line
        self.patterns = [re.compile(pattern) for pattern in patterns]
        self.layer = layer
        self.side = side

    def places(self, name):
        return any(pattern.fullmatch(name) for pattern in self.patterns)


class PinScript:
    """The spread calls of the floorplan's pin script, with their ports as name patterns.

    A loop counter in a port name reads as any number, so a port list built in
    a loop names every port that the loop can give. A variable set in a way
    that is not read here fails the calls that use it.
    """

    SIDES = ("west", "east", "south", "north")
    NOT_READ = {"eval", "source", "uplevel", "upvar", "namespace", "interp", "rename", "trace", "switch"}
    REACHES_OUT = re.compile(r"\b(global|upvar|uplevel|variable)\b|\b(set|lappend|append)\s+::")

    def __init__(self, path):
        self.path = path
        self.variables = {}
        self.spreads = []
        text = open(path).read()
        reader = TclReader(path, text)
        try:
            self.run(reader, reader.script()[0], nested=False)
        except Unresolved as reason:
            raise ViewError(f"{path}: {reason}")
        # a call inside a proc, a switch or a substitution would be missed above
        calls = len(re.findall(r"(?:^|[;\[{])[ \t]*spread[ \t]", text, re.M))
        if calls != len(self.spreads):
            raise ViewError(f"{path} calls spread {calls} times, but {len(self.spreads)} calls were read")
        if not self.spreads:
            raise ViewError(f"{path} has no spread call")

    def run(self, reader, commands, nested):
        for line, words in commands:
            name = words[0].literal() if words else None
            if name == "set" and len(words) == 3:
                target = words[1].literal()
                if nested:
                    self.variables[target] = Unknown(f"is set inside a loop or condition (line {line})")
                else:
                    try:
                        self.variables[target] = self.list_value(words[2])
                    except Unresolved as reason:
                        self.variables[target] = Unknown(f"is set from {reason} (line {line})")
            elif name == "lappend" and len(words) >= 2:
                target = words[1].literal()
                value = self.variables.get(target, [])
                if isinstance(value, list):
                    try:
                        value = value + [self.element(word) for word in words[2:]]
                    except Unresolved as reason:
                        value = Unknown(f"is appended {reason} (line {line})")
                elif value == COUNTER:
                    value = Unknown(f"is a loop counter appended to (line {line})")
                self.variables[target] = value
            elif name == "for" and len(words) == 5:
                start, _ = reader.body(words[1])
                for _, init in start:
                    counted = len(init) == 3 and re.fullmatch(r"-?\d+", init[2].literal() or "")
                    if counted and init[0].literal() == "set":
                        self.variables[init[1].literal()] = COUNTER
                body, inner = reader.body(words[4])
                self.run(inner, body, nested=True)
            elif name == "foreach" and len(words) >= 4 and len(words) % 2 == 0:
                for variables in words[1:-1:2]:
                    for variable in plain_list(variables.literal() or ""):
                        self.variables[variable] = Unknown(f"is a foreach variable (line {line})")
                body, inner = reader.body(words[-1])
                self.run(inner, body, nested=True)
            elif name in ("if", "while"):
                # every branch is read, so a list appended to in any of them names all its ports
                for word in self.branches(words):
                    body, inner = reader.body(word)
                    self.run(inner, body, nested=True)
            elif name == "lassign":
                for word in words[2:]:
                    self.variables[word.literal()] = Unknown(f"is set by lassign (line {line})")
            elif name in ("append", "incr", "unset", "lset", "global", "variable", "array") and len(words) > 1:
                target = words[1].literal()
                if not (name == "incr" and self.variables.get(target) == COUNTER):
                    self.variables[target] = Unknown(f"is changed by {name} (line {line})")
            elif name == "spread":
                self.spread(line, words)
            elif name == "proc" and len(words) == 4 and self.REACHES_OUT.search(words[3].literal() or ""):
                raise ViewError(f"{self.path}:{line}: proc {words[1].literal()} sets variables outside its own, "
                                "which is not read")
            elif name in self.NOT_READ:
                raise ViewError(f"{self.path}:{line}: {name} is not read")

    def branches(self, words):
        if words[0].literal() == "while":
            return words[2:3]
        bodies = []
        index = 2
        while index < len(words):
            keyword = words[index].literal()
            if keyword == "then":
                index += 1
            elif keyword == "elseif":
                index += 2
            elif keyword == "else":
                index += 1
            if index < len(words):
                bodies.append(words[index])
            index += 1
        return bodies

    def spread(self, line, words):
        if len(words) != 7:
            raise ViewError(f"{self.path}:{line}: spread with {len(words) - 1} arguments, not 6")
        try:
            patterns = self.list_value(words[2])
        except Unresolved as reason:
            raise ViewError(f"{self.path}:{line}: cannot read the ports of a spread call: {reason}")
        layer = words[3].literal()
        side = words[4].literal()
        if layer is None or side not in self.SIDES:
            raise ViewError(f"{self.path}:{line}: spread call without a plain layer and side")
        self.spreads.append(Spread(line, patterns, layer, side))

    def variable(self, name):
        value = self.variables.get(name)
        if value is None:
            raise Unresolved(f"${name}, which is never set")
        if value == COUNTER:
            raise Unresolved(f"${name}, a loop counter")
        if isinstance(value, Unknown):
            raise Unresolved(f"${name}, which {value.reason}")
        return value

    def list_value(self, word):
        """A list word as name patterns."""
        text = word.literal()
        if text is not None:
            return [re.escape(item) for item in plain_list(text)]
        if len(word.parts) == 1:
            kind, value = word.parts[0]
            if kind == "variable":
                return self.variable(value)
            return self.command_value(value)
        raise Unresolved("a word that mixes text and substitutions")

    def element(self, word):
        """One list element as a name pattern."""
        if word.braced:
            return re.escape(word.parts)
        pattern = ""
        for kind, value in word.parts:
            if kind == "text":
                pattern += re.escape(value)
            elif kind == "variable" and self.variables.get(value) == COUNTER:
                pattern += r"\d+"
            elif kind == "variable":
                self.variable(value)
                raise Unresolved(f"${value} inside a list element")
            else:
                raise Unresolved("a command inside a list element")
        return pattern

    def command_value(self, commands):
        if len(commands) != 1 or not commands[0][1]:
            raise Unresolved("a substitution that is not one command")
        words = commands[0][1]
        name = words[0].literal()
        if name == "ports_like" and len(words) == 3 and words[2].literal() is not None:
            try:
                return [glob_pattern(pattern) for pattern in plain_list(words[2].literal())]
            except Unresolved as reason:
                raise Unresolved(f"[ports_like ...] with {reason}")
        if name == "concat":
            return [pattern for word in words[1:] for pattern in self.list_value(word)]
        if name == "list":
            return [self.element(word) for word in words[1:]]
        raise Unresolved(f"[{name or '...'} ...]")


def side_of(box, width, height):
    x0, y0, x1, y1 = box
    touches = []
    if abs(x0) <= TOLERANCE:
        touches.append("west")
    if abs(x1 - width) <= TOLERANCE:
        touches.append("east")
    if abs(y0) <= TOLERANCE:
        touches.append("south")
    if abs(y1 - height) <= TOLERANCE:
        touches.append("north")
    return touches


def region(boxes, polygons=()):
    """Shapes in micrometres as a merged klayout region on a 0.1 nm grid."""
    import klayout.db as db

    scale = 10000
    shapes = db.Region()
    for x0, y0, x1, y1 in boxes:
        shapes.insert(db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale)))
    for points in polygons:
        shapes.insert(db.Polygon([db.Point(round(x * scale), round(y * scale)) for x, y in points]))
    return shapes


def obstruction(macro):
    """The obstruction of each layer as one region."""
    polygons = macro.obstruction_polygons
    return {layer: region(boxes, polygons.get(layer, ())) for layer, boxes in macro.obstructions.items()}


def overlaps(cover, layer, boxes, polygons=()):
    """True where the shapes share area with the obstruction on their layer. Touching edges do not count."""
    return layer in cover and not (cover[layer] & region(boxes, polygons)).is_empty()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="dup")
    parser.add_argument("--pins", default=pathlib.Path(__file__).resolve().parent.parent / "flow" / "pins.tcl",
                        help="the floorplan's pin script, which gives each port its side and layer")
    args = parser.parse_args()

    failures = []
    try:
        macros = read_lef(args.lef)
        if list(macros) != [args.top]:
            raise ViewError(f"{args.lef} holds the macros {list(macros)}, not {args.top} alone")
        macro = macros[args.top]
        ports = netlist_ports(args.netlist, args.top)
        outline = gds_outline(args.gds, args.top)
        spreads = PinScript(args.pins).spreads
    except (ViewError, OSError) as error:
        print(f"FAIL abstract: {error}")
        sys.exit(1)

    # size against the GDS outline
    if macro.size is None:
        failures.append("the abstract has no SIZE")
        width = height = 0.0
    else:
        width, height = macro.size
        drawn = (outline[2] - outline[0], outline[3] - outline[1])
        if outline[:2] != (0, 0) or abs(drawn[0] - width) > TOLERANCE or abs(drawn[1] - height) > TOLERANCE:
            failures.append(f"SIZE {width} x {height} um, but the GDS outline runs from {outline[:2]} to {outline[2:]}")

    # pins against the netlist's ports
    signals = {name: pin for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    if missing:
        failures.append(f"{len(missing)} netlist ports have no pin, such as {missing[:4]}")
    if extra:
        failures.append(f"{len(extra)} pins are no netlist port, such as {extra[:4]}")
    for name in sorted(set(ports) & set(signals)):
        if signals[name].direction != DIRECTIONS[ports[name]]:
            failures.append(f"pin {name} is {signals[name].direction}, the netlist's port is {ports[name]}")

    # sides and layers against the floorplan's pin script
    by_side = {}
    for name, pin in sorted(signals.items()):
        placements = {(spread.side, spread.layer) for spread in spreads if spread.places(name)}
        if not placements:
            failures.append(f"pin {name} is placed by no spread call in {args.pins}")
            continue
        if len(placements) > 1:
            failures.append(f"pin {name} is placed by spread calls on {sorted(placements)} in {args.pins}")
            continue
        wanted_side, wanted_layer = placements.pop()
        if len(pin.shapes) != 1 or pin.polygons:
            failures.append(f"pin {name} has {len(pin.shapes) + len(pin.polygons)} shapes, not one rectangle")
            continue
        layer, box = pin.shapes[0]
        touches = side_of(box, width, height)
        if touches != [wanted_side]:
            failures.append(f"pin {name} touches {touches or 'no edge'}, not the {wanted_side} edge alone")
        if layer != wanted_layer:
            failures.append(f"pin {name} is on {layer}, not {wanted_layer}")
        by_side.setdefault((wanted_side, layer), []).append(name)
    for spread in spreads:
        if not any(spread.places(name) for name in signals):
            failures.append(f"the spread call on line {spread.line} of {args.pins} places no pin of the abstract")

    # signal pins clear of the obstruction on their own layer
    cover = obstruction(macro)
    for layer, boxes in sorted(macro.obstructions.items()):
        by_side[("obstruction", layer)] = boxes + macro.obstruction_polygons.get(layer, [])
    covered = [name for name, pin in sorted(signals.items())
               if any(overlaps(cover, layer, [box]) for layer, box in pin.shapes)
               or any(overlaps(cover, layer, [], [points]) for layer, points in pin.polygons)]
    if covered:
        failures.append(f"{len(covered)} signal pins overlap the obstruction on their own layer, such as {covered[:4]}")

    # supply pins: full-height straps on the top grid layer
    for name, use in SUPPLIES.items():
        pin = macro.pins.get(name)
        if pin is None:
            failures.append(f"no supply pin {name}")
            continue
        if pin.use != use:
            failures.append(f"supply pin {name} has USE {pin.use}, not {use}")
        layers = {layer for layer, _ in pin.shapes + pin.polygons}
        if layers != {SUPPLY_LAYER}:
            failures.append(f"supply pin {name} is on {sorted(layers)}, not {SUPPLY_LAYER} alone")
        straps = [box for _, box in pin.shapes if abs(box[1]) <= TOLERANCE and abs(box[3] - height) <= TOLERANCE]
        if not straps:
            failures.append(f"supply pin {name} has no strap across the block")
        by_side[("supply " + name, SUPPLY_LAYER)] = straps
        covered = [box for layer, box in pin.shapes if layer == SUPPLY_LAYER and overlaps(cover, layer, [box])]
        covered += [points for layer, points in pin.polygons
                    if layer == SUPPLY_LAYER and overlaps(cover, layer, [], [points])]
        if covered:
            failures.append(f"supply pin {name} has {len(covered)} of its {len(pin.shapes) + len(pin.polygons)} shapes "
                            f"under the {SUPPLY_LAYER} obstruction")

    # the chip's layers stay free
    used = {layer for pin in macro.pins.values() for layer, _ in pin.shapes + pin.polygons} | set(macro.obstructions)
    if used & CHIP_LAYERS:
        failures.append(f"the abstract uses {sorted(used & CHIP_LAYERS)}, which belong to the chip")

    for (side, layer), names in sorted(by_side.items()):
        print(f"abstract: {side}, {layer}: {len(names)}")
    for failure in failures:
        print(f"FAIL abstract: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS abstract: {args.top} {width} x {height} um as drawn, {len(signals)} pins as the netlist's ports, "
          f"on their floorplan sides and layers, supplies on {SUPPLY_LAYER}, every pin clear of the obstruction")


if __name__ == "__main__":
    main()
