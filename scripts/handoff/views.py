"""Readers for the hand-off's netlist, LEF and Liberty files, as the checks need them"""

import re


class ViewError(Exception):
    pass


# Verilog

def netlist_ports(path, top):
    """{bit name: direction} and {bus name: (msb, lsb)} of module top."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ViewError(f"{path}: no module {top}")
    header, body = match.groups()
    listed = [name.strip() for name in header.split(",") if name.strip()]
    bits, buses = {}, {}
    for statement in body.split(";"):
        declaration = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$",
                               statement, re.S)
        if not declaration:
            continue
        direction, msb, lsb, names = declaration.groups()
        for name in (item.strip() for item in names.split(",")):
            if msb is None:
                bits[name] = direction
            else:
                buses[name] = (int(msb), int(lsb))
                step = 1 if int(msb) >= int(lsb) else -1
                for bit in range(int(lsb), int(msb) + step, step):
                    bits[f"{name}[{bit}]"] = direction
    declared = {name.split("[")[0] for name in bits}
    if set(listed) != declared:
        raise ViewError(f"{path}: the port list of {top} and its declarations differ: "
                        f"{sorted(set(listed) ^ declared)[:5]}")
    return bits, buses


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}
        self.obstructions = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = {}


def lef_macros(path):
    """{name: Macro} with each pin's direction, use and rectangles by layer, and
    the obstructions by layer, in microns."""
    macros = {}
    macro = pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = macros.setdefault(words[1], Macro(words[1]))
            elif macro is None:
                continue
            elif keyword == "SIZE":
                macro.size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = macro.pins.setdefault(words[1], Pin(words[1]))
            elif keyword == "OBS":
                in_obs, layer = True, None
            elif keyword == "DIRECTION" and pin is not None:
                pin.direction = words[1]
            elif keyword == "USE" and pin is not None:
                pin.use = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = [float(word) for word in words[1:] if word not in ("MASK", ";")][-4:]
                if len(values) != 4 or layer is None:
                    raise ViewError(f"{path}:{number}: a RECT that cannot be read")
                target = macro.obstructions if in_obs else pin.shapes
                target.setdefault(layer, []).append(tuple(values))
            elif keyword == "END" and len(words) > 1:
                if pin is not None and words[1] == pin.name:
                    pin, layer = None, None
                elif words[1] == macro.name:
                    macro, in_obs = None, False
            elif keyword == "END" and in_obs:
                in_obs, layer = False, None
            elif keyword in ("POLYGON", "PATH"):
                raise ViewError(f"{path}:{number}: {keyword} shapes are not read")
    return macros


# Liberty

_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def _tokens(text):
    for token in _TOKEN.findall(text):
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token.strip('"') if token.startswith('"') else token


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_library(path):
    """The library group of a Liberty file, with its groups and simple attributes."""
    opener = open
    if path.endswith(".gz"):
        import gzip
        opener = gzip.open
    with opener(path, "rt") as handle:
        tokens = list(_tokens(handle.read()))
    stack = []
    root = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if not stack:
                raise ViewError(f"{path}: a brace closes nothing")
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            value = tokens[index + 2]
            if stack:
                stack[-1].attributes[token] = value
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        if following == "(":
            close = tokens.index(")", index)
            arguments = [item for item in tokens[index + 2:close] if item != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, arguments)
                if stack:
                    stack[-1].groups.append(group)
                elif root is None:
                    root = group
                else:
                    raise ViewError(f"{path}: more than one library")
                stack.append(group)
                index += 1
            elif index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        if token == ";":
            index += 1
            continue
        raise ViewError(f"{path}: cannot read the statement at '{token}'")
    if stack or root is None or root.kind != "library":
        raise ViewError(f"{path}: the library group is not closed or not there")
    return root


def liberty_ports(library, cell_name):
    """{bit name: direction} and {bus name: (msb, lsb)} of a Liberty cell."""
    cells = [cell for cell in library.find("cell") if cell.arguments == [cell_name]]
    if len(cells) != 1:
        raise ViewError(f"{len(cells)} cells named {cell_name}")
    types = {}
    for bus_type in library.find("type"):
        attributes = bus_type.attributes
        types[bus_type.arguments[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    bits, buses = {}, {}
    for pin in cells[0].find("pin"):
        bits[pin.arguments[0]] = pin.attributes.get("direction")
    for bus in cells[0].find("bus"):
        name = bus.arguments[0]
        kind = bus.attributes.get("bus_type")
        if kind not in types:
            raise ViewError(f"bus {name} has no type {kind}")
        buses[name] = types[kind]
        for pin in bus.find("pin"):
            bits[pin.arguments[0]] = pin.attributes.get("direction", bus.attributes.get("direction"))
    return bits, buses
