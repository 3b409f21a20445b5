"""Readers for the hand-off views: the netlist's ports and instances, LEF macros and Liberty groups."""
import re


class ViewError(Exception):
    pass


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


# netlist

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)


def netlist_ports(path, top):
    """Port bits of module top, as {name: direction}, from its declarations."""
    text = open(path).read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        raise ViewError(f"netlist {path} has no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end if end >= 0 else len(text)]
    ports = {}
    for direction, high, low, name in DECLARATION.findall(body):
        width = (int(high), int(low)) if high else None
        for bit in bits(name, width):
            ports[bit] = direction
    if not ports:
        raise ViewError(f"netlist {path}: module {top} declares no port")
    return ports


STATEMENT_SKIP = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(")


def netlist_instances(path):
    """Yields (module, master, instance, pins) for every instance in the netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = None
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] == "module":
            module = words[1].split("(")[0].split()[0]
            continue
        if words[0] in STATEMENT_SKIP or words[0].startswith("endmodule"):
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise ViewError(f"netlist {path}: unread statement {statement.strip()[:120]!r}")
        master, instance, connections = found.groups()
        yield module, master, instance.strip(), CONNECTION.findall(connections)


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}
        self.obstructions = {}
        self.obstruction_polygons = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []
        self.polygons = []


def lef_statements(path):
    """Yields (line, words) for the LEF file, one statement at a time, with ';' kept as a word."""
    words = []
    first = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            if first is None:
                first = number
            words.append(word)
            if word == ";":
                yield first, words
                words = []
                first = None
        # block keywords stand alone on their line and take no ';'
        if words and words[0] in ("MACRO", "PIN", "PORT", "OBS", "END"):
            yield first, words
            words = []
            first = None
    if words:
        raise ViewError(f"{path}:{first}: statement without ';' at the end of the file")


def lef_numbers(path, line, words):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise ViewError(f"{path}:{line}: unread coordinates {' '.join(words)!r}")


def read_geometry(path, statements, end_line):
    """Reads LAYER, RECT and POLYGON statements up to END. Anything else in a port or obstruction fails."""
    rectangles = []
    polygons = []
    layer = None
    for line, words in statements:
        keyword = words[0]
        if keyword == "END" and len(words) == 1:
            return rectangles, polygons
        if words[-1] != ";":
            raise ViewError(f"{path}:{line}: unread statement {' '.join(words)!r} in a port or obstruction")
        values = words[1:-1]
        if keyword == "LAYER":
            # spacing and width options leave the shapes as drawn
            if len(values) not in (1, 2, 3) or (len(values) == 2 and values[1] != "EXCEPTPGNET") or \
                    (len(values) == 3 and values[1] not in ("SPACING", "DESIGNRULEWIDTH")):
                raise ViewError(f"{path}:{line}: unread layer statement {' '.join(words)!r}")
            layer = values[0]
            continue
        if keyword not in ("RECT", "POLYGON"):
            raise ViewError(f"{path}:{line}: unread statement {' '.join(words)!r} in a port or obstruction")
        if layer is None:
            raise ViewError(f"{path}:{line}: {keyword} without a layer")
        if values[:1] == ["MASK"]:
            values = values[2:]
        numbers = lef_numbers(path, line, values)
        if keyword == "RECT":
            if len(numbers) != 4:
                raise ViewError(f"{path}:{line}: RECT with {len(numbers)} values")
            x0, y0, x1, y1 = numbers
            rectangles.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        else:
            if len(numbers) < 6 or len(numbers) % 2:
                raise ViewError(f"{path}:{line}: POLYGON with {len(numbers)} values")
            polygons.append((layer, tuple(zip(numbers[0::2], numbers[1::2]))))
    raise ViewError(f"{path}:{end_line}: port or obstruction without END")


def read_lef(path):
    """The MACROs of a LEF file, with their size, pins and obstructions."""
    macros = {}
    statements = lef_statements(path)
    for line, words in statements:
        # property definitions use MACRO as an object type, followed by ';'
        if words[0] != "MACRO" or len(words) != 2:
            continue
        macro = Macro(words[1])
        macros[macro.name] = macro
        pin = None
        for line, words in statements:
            keyword = words[0]
            if keyword == "END" and pin is None:
                if words[1:] != [macro.name]:
                    raise ViewError(f"{path}:{line}: {' '.join(words)!r} inside macro {macro.name}")
                break
            if keyword == "END":
                if words[1:] != [pin.name]:
                    raise ViewError(f"{path}:{line}: {' '.join(words)!r} inside pin {pin.name}")
                pin = None
            elif keyword == "PIN" and pin is None:
                pin = Pin(words[1])
                macro.pins[pin.name] = pin
            elif keyword == "PORT" and pin is not None:
                rectangles, polygons = read_geometry(path, statements, line)
                pin.shapes.extend(rectangles)
                pin.polygons.extend(polygons)
            elif keyword == "OBS" and pin is None:
                rectangles, polygons = read_geometry(path, statements, line)
                for layer, box in rectangles:
                    macro.obstructions.setdefault(layer, []).append(box)
                for layer, points in polygons:
                    macro.obstructions.setdefault(layer, [])
                    macro.obstruction_polygons.setdefault(layer, []).append(points)
            elif words[-1] != ";":
                raise ViewError(f"{path}:{line}: unread statement {' '.join(words)!r}")
            elif keyword == "SIZE" and pin is None:
                if len(words) != 5 or words[2] != "BY":
                    raise ViewError(f"{path}:{line}: unread size {' '.join(words)!r}")
                macro.size = tuple(lef_numbers(path, line, [words[1], words[3]]))
            elif keyword == "DIRECTION" and pin is not None:
                pin.direction = words[1]
            elif keyword == "USE" and pin is not None:
                pin.use = words[1]
        else:
            raise ViewError(f"{path}: macro {macro.name} has no END")
    return macros


# Liberty

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [g for g in self.groups if g.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def read_liberty(path):
    """The Liberty file as a tree of groups with their simple attributes."""
    text = open(path).read()
    tokens = []
    position = 0
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if not found or found.end() == position:
            if text[position:].strip() == "":
                break
            raise ViewError(f"{path}: unread text at offset {position}: {text[position:position + 40]!r}")
        position = found.end()
        comment, string, symbol, continuation, word = found.groups()
        if comment or continuation:
            continue
        tokens.append(string if string is not None else symbol if symbol is not None else word)

    root = Group("file", path)
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            if not stack:
                raise ViewError(f"{path}: unbalanced braces")
            i += 1
        elif i + 1 < len(tokens) and tokens[i + 1] == ":":
            end = tokens.index(";", i + 2)
            stack[-1].attributes[token] = " ".join(tokens[i + 2:end]).strip('"')
            i = end + 1
        elif i + 1 < len(tokens) and tokens[i + 1] == "(":
            close = tokens.index(")", i + 2)
            arguments = [t.strip('"') for t in tokens[i + 2:close] if t != ","]
            following = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if following == "{":
                group = Group(token, arguments[0] if arguments else "")
                stack[-1].groups.append(group)
                stack.append(group)
                i = close + 2
            else:
                stack[-1].attributes.setdefault(token, arguments)
                i = close + 2 if following == ";" else close + 1
        else:
            raise ViewError(f"{path}: unexpected {token!r} after {' '.join(tokens[max(0, i - 4):i])}")
    if len(stack) != 1:
        raise ViewError(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    return libraries[0]
