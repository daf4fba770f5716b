"""Manufacturability rules on a routed layout: reserved M7 tracks, clock trunk layers, padding of pin-dense cells."""

import argparse
import bisect
import fnmatch
import gzip
import os
import re
import sys


class InputError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# lef

class Layer:
    def __init__(self, name, kind, index):
        self.name = name
        self.kind = kind
        self.index = index
        self.direction = None
        self.pitch = None
        self.offset = None
        self.width = None


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.rects = []


class Library:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.masters = {}
        self.sites = {}

    def routing_index(self, name):
        layer = self.layers.get(name)
        return layer.index if layer else None


def numbers(tokens):
    return [float(token) for token in tokens]


def via_from_rule(params, scale=1.0):
    # cut array centred on the via origin, enclosures added per layer
    cut_x, cut_y = params["CUTSIZE"]
    space_x, space_y = params.get("CUTSPACING", (0.0, 0.0))
    rows, cols = params.get("ROWCOL", (1, 1))
    bottom, cut, top = params["LAYERS"]
    enc_bx, enc_by, enc_tx, enc_ty = params["ENCLOSURE"]
    origin_x, origin_y = params.get("ORIGIN", (0.0, 0.0))
    off = params.get("OFFSET", (0.0, 0.0, 0.0, 0.0))
    width = cols * cut_x + (cols - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    x1, y1 = origin_x - width / 2, origin_y - height / 2
    x2, y2 = origin_x + width / 2, origin_y + height / 2
    shapes = [
        (bottom, (x1 - enc_bx + off[0]) * scale, (y1 - enc_by + off[1]) * scale,
         (x2 + enc_bx + off[0]) * scale, (y2 + enc_by + off[1]) * scale),
        (cut, x1 * scale, y1 * scale, x2 * scale, y2 * scale),
        (top, (x1 - enc_tx + off[2]) * scale, (y1 - enc_ty + off[3]) * scale,
         (x2 + enc_tx + off[2]) * scale, (y2 + enc_ty + off[3]) * scale),
    ]
    return shapes


def read_lef(path, lib):
    with open_text(path) as handle:
        text = "\n".join(line.split("#", 1)[0] if '"' not in line else line for line in handle)
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    position = 0
    count = len(tokens)

    def until_semicolon(start):
        end = start
        while end < count and tokens[end] != ";":
            end += 1
        return tokens[start:end], end + 1

    while position < count:
        word = tokens[position]
        if word == "LAYER" and position + 1 < count:
            name = tokens[position + 1]
            position += 2
            layer = Layer(name, None, len(lib.layers))
            while position < count and not (tokens[position] == "END" and tokens[position + 1] == name):
                key = tokens[position]
                if key == "TYPE":
                    layer.kind = tokens[position + 1]
                elif key == "DIRECTION":
                    layer.direction = tokens[position + 1]
                elif key == "PITCH":
                    layer.pitch = float(tokens[position + 1])
                elif key == "OFFSET":
                    layer.offset = float(tokens[position + 1])
                elif key == "WIDTH" and layer.width is None:
                    layer.width = float(tokens[position + 1])
                elif key == "PROPERTY":
                    _, position = until_semicolon(position)
                    continue
                position += 1
            position += 2
            if name not in lib.layers:
                lib.layers[name] = layer
        elif word == "VIA":
            name = tokens[position + 1]
            position += 2
            shapes = []
            layer = None
            params = {}
            while position < count and not (tokens[position] == "END" and tokens[position + 1] == name):
                key = tokens[position]
                if key == "LAYER":
                    layer = tokens[position + 1]
                    position += 3
                    continue
                if key == "RECT" and layer:
                    values, position = until_semicolon(position + 1)
                    if values and values[0] == "MASK":
                        values = values[2:]
                    x1, y1, x2, y2 = numbers(values[:4])
                    shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    continue
                if key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN", "OFFSET", "ENCLOSURE", "LAYERS"):
                    values, position = until_semicolon(position + 1)
                    if key == "LAYERS":
                        params[key] = tuple(values[:3])
                    elif key == "ROWCOL":
                        params[key] = (int(values[0]), int(values[1]))
                    else:
                        params[key] = tuple(numbers(values))
                    continue
                position += 1
            position += 2
            if not shapes and "CUTSIZE" in params and "LAYERS" in params:
                shapes = via_from_rule(params)
            lib.vias[name] = shapes
        elif word in ("VIARULE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS", "SPACING"):
            name = tokens[position + 1] if word in ("VIARULE", "NONDEFAULTRULE") else word
            position += 2 if word in ("VIARULE", "NONDEFAULTRULE") else 1
            while position < count and not (tokens[position] == "END" and tokens[position + 1] == name):
                position += 1
            position += 2
        elif word == "SITE":
            name = tokens[position + 1]
            position += 2
            while position < count and not (tokens[position] == "END" and tokens[position + 1] == name):
                if tokens[position] == "SIZE":
                    lib.sites[name] = (float(tokens[position + 1]), float(tokens[position + 3]))
                position += 1
            position += 2
        elif word == "MACRO":
            name = tokens[position + 1]
            position += 2
            master = Master(name)
            while position < count and not (tokens[position] == "END" and tokens[position + 1] == name):
                key = tokens[position]
                if key == "CLASS":
                    values, position = until_semicolon(position + 1)
                    master.kind = " ".join(values)
                    continue
                if key == "SIZE":
                    master.width = float(tokens[position + 1])
                    master.height = float(tokens[position + 3])
                    position += 4
                    continue
                if key == "OBS":
                    while position < count and tokens[position] != "END":
                        position += 1
                    position += 1
                    continue
                if key == "PIN":
                    pin = Pin(tokens[position + 1])
                    position += 2
                    layer = None
                    while position < count and not (tokens[position] == "END" and tokens[position + 1] == pin.name):
                        key = tokens[position]
                        if key == "DIRECTION":
                            pin.direction = tokens[position + 1]
                        elif key == "USE":
                            pin.use = tokens[position + 1]
                        elif key == "LAYER":
                            layer = tokens[position + 1]
                        elif key == "RECT" and layer:
                            values, position = until_semicolon(position + 1)
                            if values and values[0] == "MASK":
                                values = values[2:]
                            x1, y1, x2, y2 = numbers(values[:4])
                            pin.rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                            continue
                        elif key == "PROPERTY":
                            _, position = until_semicolon(position)
                            continue
                        position += 1
                    position += 2
                    master.pins[pin.name] = pin
                    continue
                if key == "PROPERTY" or key == "FOREIGN" or key == "ORIGIN" or key == "SYMMETRY" or key == "SITE":
                    _, position = until_semicolon(position)
                    continue
                position += 1
            position += 2
            lib.masters[name] = master
        else:
            position += 1


# liberty

class Cells:
    def __init__(self):
        self.names = set()
        self.gates = {}


LIBERTY_GROUP = re.compile(r'^\s*(cell|pin)\s*\(\s*"?([^")\s]+)"?\s*\)')
LIBERTY_FLAG = re.compile(r'^\s*(clock_gating_integrated_cell|clock_gate_clock_pin|clock_gate_out_pin)'
                          r'\s*:\s*"?([^";\s]+)')


def read_liberty(path, cells):
    # cell names, and each integrated clock gate's clock and output pins
    found = {}
    cell = None
    pin = None
    with open_text(path) as handle:
        for line in handle:
            group = LIBERTY_GROUP.match(line)
            if group:
                if group.group(1) == "cell":
                    cell = group.group(2)
                    pin = None
                    cells.names.add(cell)
                else:
                    pin = group.group(2)
                continue
            flag = LIBERTY_FLAG.match(line)
            if not flag or cell is None:
                continue
            key, value = flag.groups()
            if key == "clock_gating_integrated_cell":
                found.setdefault(cell, {})
            elif value == "true" and pin is not None:
                found.setdefault(cell, {})[key] = pin
    if not cells.names:
        raise InputError(f"{path} describes no cell")
    for name, pins in found.items():
        if "clock_gate_clock_pin" not in pins or "clock_gate_out_pin" not in pins:
            raise InputError(f"{path}: the clock gate {name} has no clock_gate_clock_pin or clock_gate_out_pin")
        cells.gates[name] = (pins["clock_gate_clock_pin"], pins["clock_gate_out_pin"])


# def

class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "placed")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.x = 0
        self.y = 0
        self.orient = "N"
        self.placed = False


class Net:
    __slots__ = ("name", "use", "pins", "wires", "vias", "special")

    def __init__(self, name, special=False):
        self.name = name
        self.use = "SIGNAL"
        self.pins = []
        self.wires = []
        self.vias = []
        self.special = special


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.tracks = []
        self.rows = []
        self.vias = {}
        self.ndr_widths = {}
        self.components = {}
        self.ports = {}
        self.nets = []


ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


SECTIONS = {"NETS", "SPECIALNETS", "COMPONENTS", "PINS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS",
            "GROUPS", "FILLS", "SCANCHAINS", "PROPERTYDEFINITIONS", "PINPROPERTIES", "STYLES", "SLOTS"}


def def_statements(path):
    # (section, tokens) for every statement ended by a semicolon
    with open_text(path) as handle:
        section = None
        pending = []
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if not pending:
                words = stripped.split()
                if words[0] in SECTIONS and section is None:
                    section = words[0]
                    continue
                if words[0] == "END" and len(words) == 2 and (words[1] == section or words[1] == "DESIGN"):
                    section = None
                    continue
            if ";" not in stripped:
                pending.extend(stripped.split())
                continue
            parts = stripped.replace(";", " ; ").split()
            for word in parts:
                if word == ";":
                    yield section, pending
                    pending = []
                else:
                    pending.append(word)
        if pending:
            raise InputError(f"{path}: statement without its closing semicolon at the end of the file")


def parse_point(tokens, position, last):
    # ( x y [ext] ) with * repeating the last coordinate
    if tokens[position] != "(":
        raise InputError(f"expected a point, found {tokens[position]!r}")
    end = tokens.index(")", position)
    values = tokens[position + 1:end]
    x = last[0] if values[0] == "*" else int(float(values[0]))
    y = last[1] if values[1] == "*" else int(float(values[1]))
    ext = int(float(values[2])) if len(values) > 2 else None
    return (x, y, ext), end + 1


def parse_routing(net, tokens, position, design, lib, special, ndr):
    # one ROUTED/FIXED/COVER/NOSHIELD block, up to the next + keyword that is not part of it
    layer = None
    width = None
    last = (0, 0)
    points = []
    count = len(tokens)

    def default_width(name):
        if ndr and name in ndr:
            return ndr[name]
        item = lib.layers.get(name)
        if item is None or item.width is None:
            raise InputError(f"net {net.name}: layer {name} has no width in the LEF")
        return int(round(item.width * design.units))

    def close_path():
        for first, second in zip(points, points[1:]):
            net.wires.append((layer, first[0], first[1], second[0], second[1], width,
                              first[2], second[2], special))

    def start(name, at):
        nonlocal layer, width, points
        close_path()
        layer = name
        points = []
        if layer not in lib.layers:
            raise InputError(f"net {net.name}: unknown layer {layer}")
        if special:
            width = int(float(tokens[at]))
            return at + 1
        width = default_width(layer)
        return at

    position = start(tokens[position], position + 1)
    while position < count:
        word = tokens[position]
        if word == "NEW":
            position = start(tokens[position + 1], position + 2)
            continue
        if word == "+":
            key = tokens[position + 1] if position + 1 < count else ""
            if special and key in ("SHAPE", "STYLE", "MASK"):
                position += 3
                continue
            break
        if word in ("TAPER",):
            position += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            position += 2
            continue
        if word == "(":
            point, position = parse_point(tokens, position, last)
            last = point[:2]
            points.append(point)
            continue
        if word == "RECT":
            values = tokens[position + 2:position + 6]
            dx1, dy1, dx2, dy2 = (int(float(value)) for value in values)
            x, y = last
            net.wires.append((layer, x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2),
                              y + max(dy1, dy2), 0, "rect", None, special))
            position += 7
            continue
        if word == "VIRTUAL":
            point, position = parse_point(tokens, position + 1, last)
            close_path()
            points = [point]
            last = point[:2]
            continue
        # a via at the last point
        name = word
        position += 1
        if position < count and tokens[position] in ORIENTS:
            position += 1
        repeat = (1, 1, 0, 0)
        if position < count and tokens[position] == "DO":
            repeat = (int(tokens[position + 1]), int(tokens[position + 3]),
                      int(float(tokens[position + 5])), int(float(tokens[position + 6])))
            position += 7
        shapes = design.vias.get(name)
        if shapes is None:
            shapes = lib.vias.get(name)
            if shapes is None:
                raise InputError(f"net {net.name}: via {name} is defined neither in the DEF nor the LEF")
            shapes = [(item[0], round(item[1] * design.units), round(item[2] * design.units),
                       round(item[3] * design.units), round(item[4] * design.units)) for item in shapes]
            design.vias[name] = shapes
        x, y = last
        for column in range(repeat[0]):
            for row in range(repeat[1]):
                net.vias.append((name, x + column * repeat[2], y + row * repeat[3], special))
        # the path goes on from the via on its other metal
        metals = [shape[0] for shape in shapes if lib.layers.get(shape[0]) and lib.layers[shape[0]].kind == "ROUTING"]
        others = [metal for metal in dict.fromkeys(metals) if metal != layer]
        if others and not special:
            close_path()
            layer = others[0]
            width = default_width(layer)
            points = [(x, y, None)]
    close_path()
    return position


def read_def(path, lib):
    design = Design()
    for section, tokens in def_statements(path):
        if not tokens:
            continue
        head = tokens[0]
        if section is None:
            if head == "UNITS":
                design.units = int(float(tokens[3]))
            elif head == "DIEAREA":
                values = [int(float(token)) for token in tokens if token.lstrip("-").replace(".", "").isdigit()]
                xs, ys = values[0::2], values[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "TRACKS":
                # TRACKS X start DO count STEP step [MASK ...] LAYER name ...
                axis = tokens[1]
                first = int(float(tokens[2]))
                number = int(tokens[4])
                step = int(float(tokens[6]))
                layers = tokens[tokens.index("LAYER") + 1:]
                for name in layers:
                    design.tracks.append((name, axis, first, number, step))
            elif head == "ROW":
                site = tokens[2]
                x, y = int(float(tokens[3])), int(float(tokens[4]))
                number = int(tokens[7]) if len(tokens) > 7 and tokens[6] == "DO" else 1
                step = int(float(tokens[11])) if "STEP" in tokens else 0
                design.rows.append((site, x, y, number, step))
            continue
        if design.units is None:
            raise InputError(f"{path}: no UNITS DISTANCE MICRONS before the sections")
        if head != "-":
            continue
        if section == "VIAS":
            name = tokens[1]
            params = {}
            shapes = []
            position = 2
            while position < len(tokens):
                if tokens[position] != "+":
                    position += 1
                    continue
                key = tokens[position + 1]
                position += 2
                values = []
                while position < len(tokens) and tokens[position] != "+":
                    values.append(tokens[position])
                    position += 1
                if key == "RECT":
                    layer = values[0]
                    rest = [value for value in values[1:] if value not in ("(", ")")]
                    if rest and rest[0] == "MASK":
                        rest = rest[2:]
                    x1, y1, x2, y2 = (int(float(value)) for value in rest[:4])
                    shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif key == "LAYERS":
                    params[key] = tuple(values[:3])
                elif key == "ROWCOL":
                    params[key] = (int(values[0]), int(values[1]))
                elif key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ORIGIN", "OFFSET"):
                    params[key] = tuple(float(value) for value in values)
            if not shapes and "CUTSIZE" in params:
                shapes = [(item[0], round(item[1]), round(item[2]), round(item[3]), round(item[4]))
                          for item in via_from_rule(params)]
            if not shapes:
                raise InputError(f"{path}: via {name} has no shapes that this script reads")
            design.vias[name] = shapes
        elif section == "NONDEFAULTRULES":
            name = tokens[1]
            widths = {}
            for position, token in enumerate(tokens):
                if token == "LAYER" and position + 3 < len(tokens) and tokens[position + 2] == "WIDTH":
                    widths[tokens[position + 1]] = int(float(tokens[position + 3]))
            design.ndr_widths[name] = widths
        elif section == "COMPONENTS":
            component = Component(tokens[1], tokens[2])
            for position, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and tokens[position + 1] == "(":
                    component.x = int(float(tokens[position + 2]))
                    component.y = int(float(tokens[position + 3]))
                    component.orient = tokens[position + 5]
                    component.placed = True
            design.components[component.name] = component
        elif section == "PINS":
            name = tokens[1]
            net_name = tokens[tokens.index("NET") + 1] if "NET" in tokens else name
            rects = []
            layer_rects = []
            place = None
            orient = "N"
            for position, token in enumerate(tokens):
                if token == "LAYER" and position + 1 < len(tokens):
                    values = [value for value in tokens[position + 2:position + 12] if value not in ("(", ")")]
                    if values and values[0] == "MASK":
                        values = values[2:]
                    if values and values[0] == "SPACING":
                        values = values[2:]
                    if values and values[0] == "DESIGNRULEWIDTH":
                        values = values[2:]
                    x1, y1, x2, y2 = (int(float(value)) for value in values[:4])
                    layer_rects.append((tokens[position + 1], x1, y1, x2, y2))
                if token in ("PLACED", "FIXED", "COVER") and tokens[position + 1] == "(":
                    place = (int(float(tokens[position + 2])), int(float(tokens[position + 3])))
                    orient = tokens[position + 5]
            if place is not None:
                for layer, x1, y1, x2, y2 in layer_rects:
                    points = [rotate(x, y, orient) for x, y in ((x1, y1), (x2, y2))]
                    xs = [point[0] + place[0] for point in points]
                    ys = [point[1] + place[1] for point in points]
                    rects.append((layer, min(xs), min(ys), max(xs), max(ys)))
            design.ports.setdefault(net_name, []).extend(rects)
        elif section in ("NETS", "SPECIALNETS"):
            special = section == "SPECIALNETS"
            net = Net(tokens[1], special)
            position = 2
            count = len(tokens)
            while position < count and tokens[position] == "(":
                end = tokens.index(")", position)
                if end - position >= 3:
                    net.pins.append((tokens[position + 1], tokens[position + 2]))
                position = end + 1
            ndr = None
            if "NONDEFAULTRULE" in tokens:
                rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
                ndr = design.ndr_widths.get(rule)
            while position < count:
                if tokens[position] != "+":
                    position += 1
                    continue
                key = tokens[position + 1]
                if key == "USE":
                    net.use = tokens[position + 2]
                    position += 3
                elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    position = parse_routing(net, tokens, position + 2, design, lib, special, ndr)
                elif special and key == "RECT":
                    layer = tokens[position + 2]
                    rest = [value for value in tokens[position + 3:position + 12] if value not in ("(", ")")]
                    if rest and rest[0] == "MASK":
                        rest = rest[2:]
                    x1, y1, x2, y2 = (int(float(value)) for value in rest[:4])
                    net.wires.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), 0, "rect",
                                      None, True))
                    position += 3
                else:
                    position += 2
            design.nets.append(net)
    if design.units is None or design.die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    return design


def rotate(x, y, orient):
    # DEF pin geometry orientation about the pin origin
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def place_rect(component, master, rect, units):
    # a LEF rect of the master into DEF coordinates of the placed instance
    w = master.width
    h = master.height
    corners = []
    for px, py in ((rect[0], rect[1]), (rect[2], rect[3])):
        orient = component.orient
        if orient == "N":
            qx, qy = px, py
        elif orient == "S":
            qx, qy = w - px, h - py
        elif orient == "FN":
            qx, qy = w - px, py
        elif orient == "FS":
            qx, qy = px, h - py
        elif orient == "W":
            qx, qy = h - py, px
        elif orient == "E":
            qx, qy = py, w - px
        elif orient == "FW":
            qx, qy = py, px
        else:
            qx, qy = h - py, w - px
        corners.append((component.x + round(qx * units), component.y + round(qy * units)))
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def wire_rect(wire):
    layer, x1, y1, x2, y2, width, ext1, ext2, special = wire
    if ext1 == "rect":
        return (x1, y1, x2, y2)
    half = width // 2
    if special:
        first = ext1 if ext1 is not None else 0
        second = ext2 if ext2 is not None else 0
    else:
        first = ext1 if ext1 is not None else half
        second = ext2 if ext2 is not None else half
    if x1 == x2:
        low, high = (y1, y2) if y1 <= y2 else (y2, y1)
        low_ext, high_ext = (first, second) if y1 <= y2 else (second, first)
        return (x1 - half, low - low_ext, x1 + half, high + high_ext)
    if y1 == y2:
        low, high = (x1, x2) if x1 <= x2 else (x2, x1)
        low_ext, high_ext = (first, second) if x1 <= x2 else (second, first)
        return (low - low_ext, y1 - half, high + high_ext, y1 + half)
    return (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def subtract(rect, cut):
    # parts of rect outside cut, where a point rect is kept whole or dropped
    if cut[0] > rect[2] or cut[2] < rect[0] or cut[1] > rect[3] or cut[3] < rect[1]:
        return [rect]
    if rect[0] == rect[2] or rect[1] == rect[3]:
        if cut[0] <= rect[0] and rect[2] <= cut[2] and cut[1] <= rect[1] and rect[3] <= cut[3]:
            return []
    pieces = []
    x1, y1, x2, y2 = rect
    if cut[0] > x1:
        pieces.append((x1, y1, cut[0], y2))
        x1 = cut[0]
    if cut[2] < x2:
        pieces.append((cut[2], y1, x2, y2))
        x2 = cut[2]
    if cut[1] > y1:
        pieces.append((x1, y1, x2, cut[1]))
    if cut[3] < y2:
        pieces.append((x1, cut[3], x2, y2))
    return [piece for piece in pieces if piece[0] < piece[2] or piece[1] < piece[3]]


def um(value, units):
    return f"{value / units:.3f}"


# rule: reserved tracks

def reserved_tracks(design, lib, layer_name):
    layer = lib.layers.get(layer_name)
    if layer is None or layer.pitch is None:
        raise InputError(f"the LEF gives no pitch for {layer_name}")
    axis = "X" if layer.direction == "VERTICAL" else "Y"
    pitch = round(layer.pitch * design.units)
    patterns = [track for track in design.tracks if track[0] == layer_name and track[1] == axis]
    if not patterns:
        raise InputError(f"the DEF has no {layer_name} TRACKS {axis} statement")
    phases = {pattern[2] % pitch for pattern in patterns}
    notes = []
    if len(phases) != 1:
        raise InputError(f"the {layer_name} track patterns do not share one grid of pitch {layer.pitch}")
    for pattern in patterns:
        if pattern[4] % pitch:
            raise InputError(f"a {layer_name} track step of {pattern[4]} is no multiple of the pitch {pitch}")
    phase = phases.pop()
    if layer.offset is not None and round(layer.offset * design.units) % pitch != phase:
        notes.append(f"the block grid's phase {um(phase, design.units)} differs from the LEF offset {layer.offset}")
    block = set()
    for _, _, first, number, step in patterns:
        block.update(first + index * step for index in range(number))
    low = design.die[0] if axis == "X" else design.die[1]
    high = design.die[2] if axis == "X" else design.die[3]
    start = low + (phase - low) % pitch
    full = list(range(start, high + 1, pitch))
    stray = sorted(block - set(full))
    if stray:
        raise InputError(f"{len(stray)} {layer_name} block tracks lie off the full grid, first {um(stray[0], design.units)}")
    reserved = [position for position in full if position not in block]
    return axis, pitch, full, reserved, notes


def check_reserved(design, lib, layer_name, limit):
    axis, pitch, full, reserved, notes = reserved_tracks(design, lib, layer_name)
    problems = []
    # one in three, evenly: between the outermost block tracks, every third grid position and no other
    index = {position: number for number, position in enumerate(full)}
    block = sorted(set(full) - set(reserved))
    inner = [index[position] for position in reserved if block[0] < position < block[-1]]
    if not inner:
        problems.append(("grid", f"no {layer_name} track is reserved: the block grid holds all {len(full)}"))
    else:
        first, last = index[block[0]], index[block[-1]]
        wanted = [number for number in range(first, last + 1) if number % 3 == inner[0] % 3]
        if inner != wanted:
            problems.append(("grid", f"reserved {layer_name} tracks are not every third track "
                                     f"({len(reserved)} of {len(full)})"))
    offenders = []
    checked = 0
    for net in design.nets:
        shapes = []
        for wire in net.wires:
            if wire[0] == layer_name:
                shapes.append(("wire", wire_rect(wire)))
        for name, x, y, _ in net.vias:
            for shape in design.vias[name]:
                if shape[0] == layer_name:
                    shapes.append((f"via {name}", (x + shape[1], y + shape[2], x + shape[3], y + shape[4])))
        for kind, rect in shapes:
            checked += 1
            low, high = (rect[0], rect[2]) if axis == "X" else (rect[1], rect[3])
            first = bisect.bisect_right(reserved, low)
            if first < len(reserved) and reserved[first] < high:
                offenders.append((net.name, kind, reserved[first], rect))
    lines = []
    for _, text in problems:
        lines.append(text)
    for name, kind, track, rect in offenders[:limit]:
        lines.append(f"{name}: {kind} at ({um(rect[0], design.units)} {um(rect[1], design.units)}) "
                     f"({um(rect[2], design.units)} {um(rect[3], design.units)}) covers the reserved track at "
                     f"{axis.lower()} = {um(track, design.units)}")
    summary = (f"{len(reserved)} of {len(full)} {layer_name} tracks reserved, {checked} {layer_name} shapes checked")
    return len(offenders) + len(problems), summary, lines, notes


# rule: clock trunks

def clock_pin(master, pin_name, macro_clock_pins):
    pin = master.pins.get(pin_name)
    if pin is None:
        return False
    if pin.use == "CLOCK":
        return True
    return master.kind.startswith("BLOCK") and pin_name in macro_clock_pins


def passes_clock(master):
    # buffers and inverters: one signal input, one output, no clock pin
    inputs = [pin for pin in master.pins.values() if pin.direction == "INPUT" and pin.use not in ("POWER", "GROUND")]
    outputs = [pin for pin in master.pins.values() if pin.direction == "OUTPUT"]
    if len(inputs) != 1 or len(outputs) != 1 or inputs[0].use == "CLOCK":
        return None
    return outputs[0].name


def gate_output(master, pin_name, gates):
    # the kit's gates mark their output USE SIGNAL in the LEF, so the Liberty names them
    gate = gates.get(master.name)
    if gate is not None:
        return gate[1] if pin_name == gate[0] else None
    clocks = [pin for pin in master.pins.values() if pin.use == "CLOCK" and pin.direction == "INPUT"]
    outputs = [pin for pin in master.pins.values() if pin.direction == "OUTPUT"]
    if clocks and len(outputs) == 1 and outputs[0].use == "CLOCK":
        return outputs[0].name
    return None


def check_trunks(design, lib, cells, clock_ports, macro_clock_pins, trunk_layers, reach, limit):
    units = design.units
    by_name = {net.name: net for net in design.nets if not net.special}
    drivers = {}
    loads = {}
    for net in by_name.values():
        for inst, pin in net.pins:
            if inst == "PIN":
                continue
            component = design.components.get(inst)
            if component is None:
                raise InputError(f"net {net.name} names the unknown instance {inst}")
            master = lib.masters.get(component.master)
            if master is None:
                raise InputError(f"instance {inst} is of master {component.master}, which no LEF defines")
            item = master.pins.get(pin)
            if item is None:
                raise InputError(f"master {master.name} has no pin {pin} (net {net.name})")
            if item.direction == "OUTPUT":
                drivers[(inst, pin)] = net.name
            else:
                loads.setdefault(net.name, []).append((inst, pin))
    output_net = {}
    for net in by_name.values():
        for inst, pin in net.pins:
            output_net.setdefault(inst, {})[pin] = net.name

    roots = []
    for port in clock_ports:
        found = [net.name for net in by_name.values() if ("PIN", port) in net.pins]
        if not found:
            raise InputError(f"no net connects the clock port {port}")
        roots.extend(found)
    clock_nets = []
    gated = set()
    seen = set()
    queue = list(roots)
    while queue:
        name = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        clock_nets.append(name)
        for inst, pin in loads.get(name, []):
            component = design.components[inst]
            master = lib.masters[component.master]
            if clock_pin(master, pin, macro_clock_pins):
                if not master.kind.startswith("BLOCK") and master.name not in cells.names:
                    raise InputError(f"no Liberty file describes {master.name}, whose clock pin {inst}/{pin} "
                                     f"is on net {name}, so it cannot be told from a clock gate")
                out = gate_output(master, pin, cells.gates)
                if out and master.name in cells.gates:
                    gated.add(inst)
            else:
                out = passes_clock(master)
            if out and out in output_net.get(inst, {}):
                queue.append(output_net[inst][out])
    trunks = []
    for name in clock_nets:
        sinks = [item for item in loads.get(name, [])
                 if clock_pin(lib.masters[design.components[item[0]].master], item[1], macro_clock_pins)]
        if not sinks:
            trunks.append(name)

    allowed = set(trunk_layers)
    margin = round(reach * units)
    offenders = []
    lower_length = 0
    unrouted = []
    for name in trunks:
        net = by_name[name]
        if not net.wires and not net.vias:
            unrouted.append(name)
            continue
        regions = []
        for inst, pin in net.pins:
            if inst == "PIN":
                for rect in design.ports.get(name, []):
                    regions.append((rect[1] - margin, rect[2] - margin, rect[3] + margin, rect[4] + margin))
                continue
            component = design.components[inst]
            master = lib.masters[component.master]
            rects = [place_rect(component, master, rect[1:], units) for rect in master.pins[pin].rects]
            if rects:
                box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects),
                       max(r[3] for r in rects))
                regions.append((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin))

        def inside(rect):
            # the rect less every pin region leaves nothing
            pieces = [rect]
            for region in regions:
                pieces = [piece for item in pieces for piece in subtract(item, region)]
                if not pieces:
                    return True
            return False

        for wire in net.wires:
            if wire[0] in allowed:
                continue
            rect = wire_rect(wire)
            if not inside(rect):
                length = max(rect[2] - rect[0], rect[3] - rect[1])
                lower_length += length
                offenders.append((name, f"{wire[0]} wire", rect, length))
        for via, x, y, _ in net.vias:
            shapes = design.vias[via]
            metals = {shape[0] for shape in shapes if lib.layers[shape[0]].kind == "ROUTING"}
            if metals <= allowed:
                continue
            rect = (x, y, x, y)
            if not inside(rect):
                offenders.append((name, f"via {via}", rect, 0))
    lines = []
    for name in unrouted[:limit]:
        lines.append(f"{name}: clock trunk net without routing")
    for name, kind, rect, length in offenders[:limit]:
        lines.append(f"{name}: {kind} at ({um(rect[0], units)} {um(rect[1], units)}) "
                     f"({um(rect[2], units)} {um(rect[3], units)}) lies outside {'/'.join(trunk_layers)} "
                     f"and farther than {reach} um from the net's pins")
    summary = (f"{len(clock_nets)} clock nets from {' '.join(clock_ports)}, {len(trunks)} trunk nets, "
               f"{len(gated)} clock gates followed, {um(lower_length, units)} um of trunk wire on lower layers "
               f"away from pins")
    return len(offenders) + len(unrouted), summary, lines, len(trunks)


# rule: padding of pin-dense cells

def read_dense(path):
    patterns = []
    with open_text(path) as handle:
        for line in handle:
            patterns.extend(line.split("#", 1)[0].split())
    if not patterns:
        raise InputError(f"{path} lists no master")
    return patterns


def check_padding(design, lib, patterns, limit):
    units = design.units
    if not design.rows:
        raise InputError("the DEF has no ROW")
    sites = {row[0] for row in design.rows}
    widths = set()
    for site in sites:
        if site in lib.sites:
            widths.add(round(lib.sites[site][0] * units))
    steps = {row[4] for row in design.rows if row[4]}
    site_width = min(widths | steps) if (widths | steps) else None
    if not site_width:
        raise InputError("no site width in the LEF or the rows")
    row_spans = {}
    for site, x, y, number, step in design.rows:
        row_spans.setdefault(y, []).append((x, x + max(number, 1) * (step or site_width)))
    row_ys = sorted(row_spans)

    occupied = {}
    dense = []
    for component in design.components.values():
        master = lib.masters.get(component.master)
        if master is None:
            raise InputError(f"instance {component.name} is of master {component.master}, which no LEF defines")
        if not component.placed:
            raise InputError(f"instance {component.name} is not placed")
        # fill and decap cells go in after placement and have no signal pin, so their sites count as free
        if master.kind.startswith("CORE SPACER"):
            continue
        box = place_rect(component, master, (0, 0, master.width, master.height), units)
        first = bisect.bisect_left(row_ys, box[1])
        for row_y in row_ys[first:]:
            if row_y >= box[3]:
                break
            occupied.setdefault(row_y, []).append((box[0], box[2], component.name))
        if any(fnmatch.fnmatchcase(component.master, pattern) for pattern in patterns):
            dense.append((component, box))
    for items in occupied.values():
        items.sort()
    starts = {row_y: [item[0] for item in items] for row_y, items in occupied.items()}

    def busy(row_y, low, high, own):
        items = occupied.get(row_y, [])
        keys = starts.get(row_y, [])
        # intervals are sorted by start and do not overlap in a legal placement
        index = bisect.bisect_left(keys, high)
        for item in reversed(items[max(0, index - 3):index]):
            if item[2] != own and item[0] < high and item[1] > low:
                return item[2]
        return None

    offenders = []
    for component, box in dense:
        first = bisect.bisect_left(row_ys, box[1])
        for row_y in row_ys[first:]:
            if row_y >= box[3]:
                break
            for side, low, high in (("west", box[0] - site_width, box[0]), ("east", box[2], box[2] + site_width)):
                other = busy(row_y, low, high, component.name)
                if other:
                    offenders.append((component.name, component.master, side, other))
    lines = [f"{name} ({master}) abuts {other} on its {side} side" for name, master, side, other in offenders[:limit]]
    masters = sorted({component.master for component, _ in dense})
    summary = (f"{len(dense)} instances of {len(masters)} listed masters, site {um(site_width, units)} um")
    return len(offenders), summary, lines, len(dense)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty of the cells with clock pins, for the clock gates (repeat)")
    parser.add_argument("--dense", required=True, help="list of pin-dense masters, one or more a line")
    parser.add_argument("--clock-port", action="append", default=[], help="clock root port (repeat)")
    parser.add_argument("--macro-clock-pin", action="append", default=[], help="clock pin name of macros (repeat)")
    parser.add_argument("--reserved-layer", default="M7")
    parser.add_argument("--trunk-layers", default="M6,M7")
    parser.add_argument("--pin-reach", type=float, default=1.0, help="pin access distance in um")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--show", type=int, default=10, help="offenders printed per rule")
    args = parser.parse_args()

    results = []
    try:
        if not args.lef:
            raise InputError("no LEF given")
        if not args.clock_port:
            raise InputError("no clock port given")
        if not args.liberty:
            raise InputError("no Liberty given")
        lib = Library()
        for path in args.lef:
            read_lef(path, lib)
        cells = Cells()
        for path in args.liberty:
            read_liberty(path, cells)
        patterns = read_dense(args.dense)
        design = read_def(args.def_file, lib)
        results.append(("reserved_m7",) + check_reserved(design, lib, args.reserved_layer, args.show))
        count, summary, lines, trunks = check_trunks(design, lib, cells, args.clock_port, set(args.macro_clock_pin),
                                                     args.trunk_layers.split(","), args.pin_reach, args.show)
        notes = [] if trunks else ["no trunk net was found: the clock has no tree"]
        results.append(("clock_trunks", count + (0 if trunks else 1), summary, lines, notes))
        count, summary, lines, listed = check_padding(design, lib, patterns, args.show)
        notes = [] if listed else ["no instance of a listed master was found"]
        results.append(("dense_padding", count + (0 if listed else 1), summary, lines, notes))
    except (InputError, ValueError, IndexError, KeyError) as error:
        text = f"check_rules: cannot check: {type(error).__name__ if not isinstance(error, InputError) else 'input'}: {error}"
        print(text)
        if args.report:
            with open(args.report, "w") as handle:
                handle.write(text + "\nRULES ERROR\n")
        return 2

    out = []
    failed = 0
    for name, count, summary, lines, notes in results:
        verdict = "pass" if count == 0 else "FAIL"
        out.append(f"{name}: {verdict} {count} violations; {summary}")
        out.extend(f"  {line}" for line in lines)
        out.extend(f"  note: {note}" for note in notes)
        failed += count != 0
    out.append(f"layout {args.def_file}")
    out.append("RULES PASS" if not failed else f"RULES FAIL ({failed} of {len(results)} rules)")
    print("\n".join(out))
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(out) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
