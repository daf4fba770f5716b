"""Reserved routing tracks in a block abstract: no obstruction or pin shape may take a track that the
block leaves to the routing above it."""

import argparse
import bisect
import collections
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


# lines that open or close a block and carry no semicolon
OPENERS = {"LAYER", "MACRO", "PIN", "PORT", "OBS", "VIA", "VIARULE", "SITE", "UNITS", "END", "NONDEFAULTRULE",
           "PROPERTYDEFINITIONS"}


def statements(path):
    # LEF and DEF statements as token lists; quoted strings stay whole, comments are dropped
    tokens = []
    chunk = ""
    with open_text(path) as handle:
        for line in handle:
            chunk += line
            if chunk.count('"') % 2:
                continue
            words = [word for word in re.findall(r'"[^"]*"|#[^\n]*|[^\s"#;]+|;', chunk) if word[0] != "#"]
            chunk = ""
            if not tokens and words and words[0] in OPENERS and ";" not in words:
                yield words
                continue
            for word in words:
                if word == ";":
                    if tokens:
                        yield tokens
                    tokens = []
                else:
                    tokens.append(word)
    if tokens:
        yield tokens


# technology

class Layer:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.direction = None
        self.pitch = None
        self.width = None
        self.spacing = None
        self.run_lengths = []
        self.width_rows = []

    def spacing_for(self, width, run_length):
        # the wider object's width picks the row, the parallel run length the column
        if not self.width_rows:
            return self.spacing
        row = self.width_rows[0][1]
        for threshold, values in self.width_rows[1:]:
            if width > threshold + 1e-9:
                row = values
        column = 0
        for index, length in enumerate(self.run_lengths):
            if index == 0 or run_length > length + 1e-9:
                column = index
        return row[column]


def read_tech(path, wanted):
    layer = None
    opened = False
    for tokens in statements(path):
        keyword = tokens[0]
        if layer is None:
            # a layer's definition opens with its type; vias name layers too
            if opened and keyword == "TYPE":
                layer = Layer(wanted)
                layer.kind = tokens[1]
            opened = tokens == ["LAYER", wanted]
            continue
        elif keyword == "END" and len(tokens) >= 2 and tokens[1] == wanted:
            break
        elif keyword == "TYPE":
            layer.kind = tokens[1]
        elif keyword == "DIRECTION":
            layer.direction = tokens[1]
        elif keyword == "PITCH":
            layer.pitch = float(tokens[1])
        elif keyword == "WIDTH" and len(tokens) == 2:
            layer.width = float(tokens[1])
        elif keyword == "SPACING" and len(tokens) == 2:
            value = float(tokens[1])
            layer.spacing = value if layer.spacing is None else min(layer.spacing, value)
        elif keyword == "SPACINGTABLE" and len(tokens) > 2 and tokens[1] == "PARALLELRUNLENGTH":
            position = 2
            while position < len(tokens) and tokens[position] != "WIDTH":
                layer.run_lengths.append(float(tokens[position]))
                position += 1
            columns = len(layer.run_lengths)
            while position < len(tokens) and tokens[position] == "WIDTH":
                threshold = float(tokens[position + 1])
                values = [float(value) for value in tokens[position + 2:position + 2 + columns]]
                layer.width_rows.append((threshold, values))
                position += 2 + columns
    if layer is None or layer.kind is None:
        raise InputError(f"{path} has no layer {wanted}")
    if layer.kind != "ROUTING" or layer.direction not in ("HORIZONTAL", "VERTICAL"):
        raise InputError(f"{wanted} is no routing layer with a direction")
    if layer.pitch is None or layer.width is None or (layer.spacing is None and not layer.width_rows):
        raise InputError(f"{path} gives {wanted} no pitch, width or spacing")
    return layer


# layout: die and track grid

def read_tracks(path, layer):
    units = None
    die = None
    patterns = []
    for tokens in statements(path):
        keyword = tokens[0]
        if keyword == "UNITS" and len(tokens) >= 4:
            units = int(tokens[3])
        elif keyword == "DIEAREA":
            numbers = [int(token) for token in tokens[1:] if token not in ("(", ")")]
            xs, ys = numbers[0::2], numbers[1::2]
            die = (min(xs), min(ys), max(xs), max(ys))
        elif keyword == "TRACKS" and tokens[-1] == layer.name:
            patterns.append((tokens[1], int(tokens[2]), int(tokens[4]), int(tokens[6])))
        elif keyword in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
            break
    if units is None or die is None:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    axis = "X" if layer.direction == "VERTICAL" else "Y"
    patterns = [pattern for pattern in patterns if pattern[0] == axis]
    if not patterns:
        raise InputError(f"{path} has no {layer.name} TRACKS {axis} statement")
    pitch = round(layer.pitch * units)
    phases = {first % pitch for _, first, _, _ in patterns}
    if len(phases) != 1 or any(step % pitch for _, _, _, step in patterns):
        raise InputError(f"the {layer.name} tracks of {path} do not lie on one grid of pitch {layer.pitch}")
    block = set()
    for _, first, number, step in patterns:
        block.update(first + index * step for index in range(number))
    low, high = (die[0], die[2]) if axis == "X" else (die[1], die[3])
    start = low + (phases.pop() - low) % pitch
    full = list(range(start, high + 1, pitch))
    reserved = [position for position in full if position not in block]
    return units, die, axis, full, reserved


# abstract

class Abstract:
    def __init__(self):
        self.name = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.shapes = []


def read_abstract(path, layer_name):
    abstract = Abstract()
    section = None
    pin = None
    layer = None
    rule_width = None
    rule_spacing = None
    for tokens in statements(path):
        keyword = tokens[0]
        if keyword == "MACRO":
            if abstract.name is not None:
                raise InputError(f"{path} holds more than one macro")
            abstract.name = tokens[1]
        elif keyword == "SIZE" and section is None:
            abstract.size = (float(tokens[1]), float(tokens[3]))
        elif keyword == "ORIGIN" and section is None:
            abstract.origin = (float(tokens[1]), float(tokens[2]))
        elif keyword == "PIN":
            section = "pin"
            pin = tokens[1]
            abstract.pins[pin] = {"use": "SIGNAL", "layers": set()}
        elif keyword == "USE" and section == "pin":
            abstract.pins[pin]["use"] = tokens[1]
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER" and section in ("pin", "obs"):
            layer = tokens[1]
            rule_width = float(tokens[tokens.index("DESIGNRULEWIDTH") + 1]) if "DESIGNRULEWIDTH" in tokens else None
            rule_spacing = float(tokens[tokens.index("SPACING") + 1]) if "SPACING" in tokens else None
            if section == "pin":
                abstract.pins[pin]["layers"].add(layer)
        elif keyword in ("RECT", "POLYGON") and section in ("pin", "obs"):
            if "ITERATE" in tokens:
                raise InputError(f"{path} repeats a shape with ITERATE, which this check does not read")
            numbers = [float(token) for token in tokens[1:] if token not in ("MASK",) and not token.isalpha()]
            if tokens[1] == "MASK":
                numbers = numbers[1:]
            xs, ys = numbers[0::2], numbers[1::2]
            if layer == layer_name:
                owner = f"pin {pin}" if section == "pin" else "obstruction"
                box = (min(xs), min(ys), max(xs), max(ys))
                abstract.shapes.append((owner, keyword.lower(), box, rule_width, rule_spacing))
        elif keyword == "END" and len(tokens) >= 2:
            if section == "pin" and tokens[1] == pin:
                section = None
            elif tokens[1] == abstract.name:
                section = None
        elif keyword == "END" and section == "obs":
            section = None
    if abstract.name is None or abstract.size is None:
        raise InputError(f"{path} has no macro with a SIZE")
    return abstract


# pins and outline against a reference

class Outline:
    def __init__(self):
        self.name = None
        self.kind = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}


def read_shape(path, tokens, layer):
    keyword = tokens[0]
    if "ITERATE" in tokens:
        raise InputError(f"{path} repeats a shape with ITERATE, which this check does not read")
    if layer is None and keyword != "VIA":
        raise InputError(f"{path} has a {keyword} with no LAYER before it")
    words = [token for token in tokens[1:] if token not in ("(", ")")]
    mask = None
    if words and words[0] == "MASK":
        mask = int(words[1])
        words = words[2:]
    if keyword == "VIA":
        layer, words = words[-1], words[:-1]
    numbers = tuple(float(word) for word in words)
    if keyword == "RECT":
        if len(numbers) != 4:
            raise InputError(f"{path} has a RECT with {len(numbers)} numbers")
        numbers = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    elif keyword == "POLYGON" and (len(numbers) < 6 or len(numbers) % 2):
        raise InputError(f"{path} has a POLYGON with {len(numbers)} numbers")
    elif keyword == "VIA" and len(numbers) != 2:
        raise InputError(f"{path} has a VIA with {len(numbers)} numbers")
    return (layer, keyword.lower(), mask, numbers)


def read_outline(path):
    outline = Outline()
    section = None
    pin = None
    port = None
    layer = None
    closed = False
    for tokens in statements(path):
        keyword = tokens[0]
        if keyword == "MACRO":
            if outline.name is not None:
                raise InputError(f"{path} holds more than one macro")
            outline.name = tokens[1]
            section = "macro"
        elif section == "macro":
            if keyword == "CLASS":
                outline.kind = " ".join(tokens[1:])
            elif keyword == "SIZE":
                if len(tokens) != 4 or tokens[2] != "BY":
                    raise InputError(f"{path} has a malformed SIZE")
                outline.size = (float(tokens[1]), float(tokens[3]))
            elif keyword == "ORIGIN":
                outline.origin = (float(tokens[1]), float(tokens[2]))
            elif keyword == "PIN":
                pin = tokens[1]
                if pin in outline.pins:
                    raise InputError(f"{path} defines pin {pin} twice")
                outline.pins[pin] = {"direction": None, "use": "SIGNAL", "ports": []}
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and tokens[1:] == [outline.name]:
                section = None
                closed = True
        elif section == "pin":
            if keyword == "DIRECTION":
                outline.pins[pin]["direction"] = " ".join(tokens[1:])
            elif keyword == "USE":
                outline.pins[pin]["use"] = " ".join(tokens[1:])
            elif keyword == "PORT":
                port = []
                layer = None
                section = "port"
            elif keyword == "END" and tokens[1:] == [pin]:
                section = "macro"
            elif keyword == "END":
                raise InputError(f"{path} closes pin {pin} with {' '.join(tokens)}")
        elif section == "port":
            if keyword == "LAYER":
                layer = tokens[1]
            elif keyword in ("RECT", "POLYGON", "VIA"):
                port.append(read_shape(path, tokens, layer))
            elif keyword == "END":
                outline.pins[pin]["ports"].append(tuple(sorted(port, key=repr)))
                section = "pin"
        elif section == "obs" and keyword == "END":
            section = "macro"
    if outline.name is None or outline.size is None or not closed:
        raise InputError(f"{path} has no complete macro with a SIZE")
    return outline


def number(value):
    text = repr(value)
    return text[:-2] if text.endswith(".0") else text


def show_shape(shape):
    layer, kind, mask, numbers = shape
    points = " ".join(f"({number(numbers[index])} {number(numbers[index + 1])})"
                      for index in range(0, len(numbers), 2))
    return f"{layer} {kind} {'' if mask is None else f'mask {mask} '}{points}"


def compare(outline, reference):
    differences = []
    if outline.name != reference.name:
        differences.append(f"macro {outline.name}, reference {reference.name}")
    if outline.size != reference.size:
        differences.append(f"size {number(outline.size[0])} x {number(outline.size[1])} um, reference "
                           f"{number(reference.size[0])} x {number(reference.size[1])} um")
    if outline.kind != reference.kind:
        differences.append(f"class {outline.kind}, reference {reference.kind}")
    if outline.origin != reference.origin:
        differences.append(f"origin {number(outline.origin[0])} {number(outline.origin[1])}, reference "
                           f"{number(reference.origin[0])} {number(reference.origin[1])}")
    for name in reference.pins:
        if name not in outline.pins:
            differences.append(f"pin {name} is missing")
    for name in outline.pins:
        if name not in reference.pins:
            differences.append(f"pin {name} is not in the reference")

    shapes = 0
    for name, expected in reference.pins.items():
        pin = outline.pins.get(name)
        shapes += sum(len(port) for port in expected["ports"])
        if pin is None:
            continue
        for field in ("direction", "use"):
            if pin[field] != expected[field]:
                differences.append(f"pin {name}: {field} {pin[field]}, reference {expected[field]}")
        found = collections.Counter(shape for port in pin["ports"] for shape in port)
        wanted = collections.Counter(shape for port in expected["ports"] for shape in port)
        for shape in sorted(wanted - found, key=repr):
            differences.append(f"pin {name}: {show_shape(shape)} is missing")
        for shape in sorted(found - wanted, key=repr):
            differences.append(f"pin {name}: {show_shape(shape)} is not in the reference")
        if found == wanted and sorted(pin["ports"], key=repr) != sorted(expected["ports"], key=repr):
            differences.append(f"pin {name}: the shapes are grouped into ports differently")
    summary = f"{len(reference.pins)} pins, {shapes} shapes compared"
    return differences, summary


def um(value, units):
    return f"{value / units:.3f}"


def check(layer, layout, abstract, show):
    units, die, axis, full, reserved = layout
    problems = []
    notes = []

    # the abstract must stand for this layout
    size = (round(abstract.size[0] * units), round(abstract.size[1] * units))
    if size != (die[2] - die[0], die[3] - die[1]):
        problems.append(f"the abstract's size {abstract.size[0]} x {abstract.size[1]} um differs from the die "
                        f"{um(die[2] - die[0], units)} x {um(die[3] - die[1], units)} um")
    bare = [name for name, pin in abstract.pins.items() if pin["use"] not in ("POWER", "GROUND") and not pin["layers"]]
    for name in bare[:show]:
        problems.append(f"pin {name} has no shape")
    if len(bare) > show:
        problems.append(f"{len(bare) - show} more pins have no shape")
    if not reserved:
        problems.append(f"the layout reserves no {layer.name} track")

    # each shape keeps a minimum-width wire on every reserved track at its spacing
    width = round(layer.width * units)
    offenders = []
    for owner, kind, box, rule_width, rule_spacing in abstract.shapes:
        x1 = round((box[0] - abstract.origin[0]) * units) + die[0]
        y1 = round((box[1] - abstract.origin[1]) * units) + die[1]
        x2 = round((box[2] - abstract.origin[0]) * units) + die[0]
        y2 = round((box[3] - abstract.origin[1]) * units) + die[1]
        across, along = (x2 - x1, y2 - y1) if axis == "X" else (y2 - y1, x2 - x1)
        shape_width = round(rule_width * units) if rule_width is not None else min(across, along)
        if rule_spacing is not None:
            spacing = round(rule_spacing * units)
        else:
            spacing = round(layer.spacing_for(max(shape_width, width) / units, along / units) * units)
        reach = width // 2 + spacing
        low, high = (x1, x2) if axis == "X" else (y1, y2)
        first = bisect.bisect_right(reserved, low - reach)
        if first < len(reserved) and reserved[first] < high + reach:
            offenders.append((owner, kind, (x1, y1, x2, y2), reserved[first], spacing))

    lines = list(problems)
    for owner, kind, box, track, spacing in offenders[:show]:
        lines.append(f"{owner}: {kind} ({um(box[0], units)} {um(box[1], units)}) ({um(box[2], units)} "
                     f"{um(box[3], units)}) is closer than {um(spacing, units)} um to a wire on the reserved "
                     f"track at {axis.lower()} = {um(track, units)}")
    if len(offenders) > show:
        lines.append(f"{len(offenders) - show} more shapes take reserved tracks")
    pin_layers = {}
    for pin in abstract.pins.values():
        for name in pin["layers"]:
            pin_layers[name] = pin_layers.get(name, 0) + 1
    notes.append("pins by layer: " + ", ".join(f"{name} {count}" for name, count in sorted(pin_layers.items())))
    notes.append("end-of-line and corner rules are not checked")
    summary = (f"{len(reserved)} of {len(full)} {layer.name} tracks reserved, "
               f"{len(abstract.shapes)} {layer.name} shapes checked, wire {layer.width} um")
    return len(offenders) + len(problems), summary, lines, notes


# own footprint: the abstract against its own layout, pin table and strap grid

STRAP_LAYER = "M9"
EDGES = ("south", "west", "east")
READOUT_BIT = re.compile(r"m_axis_tdata\[(\d+)\]$")

# DEF orientations as (a, b, c, d): x' = a x + b y, y' = c x + d y
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.row_ys = set()
        self.core_y = None
        self.pins = {}


def points(path, words):
    found = []
    position = 0
    while position < len(words):
        if words[position] != "(":
            position += 1
            continue
        if position + 3 >= len(words) or words[position + 3] != ")":
            raise InputError(f"{path} has a malformed point in {' '.join(words)}")
        found.append((int(words[position + 1]), int(words[position + 2])))
        position += 4
    return found


def read_layout_pin(path, tokens):
    name = tokens[1]
    pin = {"use": "SIGNAL", "special": False, "shapes": []}
    groups = []
    for token in tokens[2:]:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
    ports = []
    for group in groups:
        if not group:
            continue
        keyword = group[0]
        if keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "USE":
            pin["use"] = group[1]
        elif keyword == "PORT":
            ports.append({"shapes": [], "place": None})
        elif keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
            if not ports:
                ports.append({"shapes": [], "place": None})
            if keyword == "LAYER":
                corners = points(path, group)
                if len(corners) != 2:
                    raise InputError(f"{path}: pin {name} has a LAYER shape with {len(corners)} points")
                ports[-1]["shapes"].append((group[1], corners))
            elif keyword in ("POLYGON", "VIA"):
                if not pin["special"] and pin["use"] not in ("POWER", "GROUND"):
                    raise InputError(f"{path}: pin {name} has a {keyword}, which this check does not read")
            else:
                corners = points(path, group)
                orientation = group[-1]
                if len(corners) != 1 or orientation not in ORIENTATIONS:
                    raise InputError(f"{path}: pin {name} has a malformed {keyword}")
                ports[-1]["place"] = (corners[0], orientation)

    for port in ports:
        if not port["shapes"]:
            continue
        if port["place"] is None:
            raise InputError(f"{path}: pin {name} has shapes but no placement")
        (x0, y0), orientation = port["place"]
        a, b, c, d = ORIENTATIONS[orientation]
        for layer, corners in port["shapes"]:
            xs = [x0 + a * x + b * y for x, y in corners]
            ys = [y0 + c * x + d * y for x, y in corners]
            pin["shapes"].append((layer, "rect", (min(xs), min(ys), max(xs), max(ys))))
    return name, pin


def read_layout(path):
    layout = Layout()
    section = False
    finished = False
    for tokens in statements(path):
        keyword = tokens[0]
        if keyword == "UNITS" and len(tokens) >= 4:
            layout.units = int(tokens[3])
        elif keyword == "DIEAREA":
            corners = points(path, tokens)
            xs, ys = [x for x, _ in corners], [y for _, y in corners]
            layout.die = (min(xs), min(ys), max(xs), max(ys))
        elif keyword == "ROW":
            y = int(tokens[4])
            count = int(tokens[tokens.index("BY") + 1]) if "BY" in tokens else 1
            step = int(tokens[tokens.index("STEP") + 2]) if "STEP" in tokens else 0
            layout.row_ys.update(y + index * step for index in range(count))
        elif keyword == "PINS":
            section = True
        elif keyword == "END" and tokens[1:] == ["PINS"]:
            finished = True
            break
        elif section and keyword == "-":
            name, pin = read_layout_pin(path, tokens)
            if name in layout.pins:
                raise InputError(f"{path} defines pin {name} twice")
            layout.pins[name] = pin
    if layout.units is None or layout.die is None:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    if not finished:
        raise InputError(f"{path} has no complete PINS section")

    # rows abut, so the smallest step between row origins is the row height
    ys = sorted(layout.row_ys)
    steps = [upper - lower for lower, upper in zip(ys, ys[1:])]
    if not steps:
        raise InputError(f"{path} has fewer than two rows, so the core's height is unknown")
    layout.core_y = (ys[0], ys[-1] + min(steps))
    return layout


def read_pin_table(path):
    table = {}
    with open_text(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            try:
                if len(fields) != 6:
                    raise ValueError
                box = tuple(float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path} line {line_number} is not 'name layer x1 y1 x2 y2': {text}")
            if fields[0] in table:
                raise InputError(f"{path} lists pin {fields[0]} twice")
            table[fields[0]] = (fields[1], box)
    if not table:
        raise InputError(f"{path} lists no pin")
    return table


def edge_of(name):
    if name.startswith("vec_"):
        return "west"
    if name.startswith("m_axis_"):
        return "east"
    return "south"


def touches(box, edge, die):
    if edge == "west":
        return box[0] == die[0]
    if edge == "east":
        return box[2] == die[2]
    return box[1] == die[1]


def along(box, edge):
    # doubled centre along the edge, so that it stays an integer
    return box[0] + box[2] if edge == "south" else box[1] + box[3]


def show_box(box, units):
    return f"({um(box[0], units)} {um(box[1], units)}) ({um(box[2], units)} {um(box[3], units)})"


def abstract_shapes(pin, outline, layout):
    # abstract shapes in layout units and coordinates
    units, die = layout.units, layout.die
    shapes = []
    for port in pin["ports"]:
        for layer, kind, _, numbers in port:
            if kind != "rect":
                shapes.append((layer, kind, numbers))
                continue
            x1, y1, x2, y2 = numbers
            shapes.append((layer, kind, (round((x1 - outline.origin[0]) * units) + die[0],
                                         round((y1 - outline.origin[1]) * units) + die[1],
                                         round((x2 - outline.origin[0]) * units) + die[0],
                                         round((y2 - outline.origin[1]) * units) + die[1])))
    return shapes


def show_any(shape, units):
    layer, kind, numbers = shape
    if kind == "rect":
        return f"{layer} rect {show_box(numbers, units)}"
    return f"{layer} {kind} {' '.join(number(value) for value in numbers)}"


def check_size(outline, layout):
    units, die = layout.units, layout.die
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    offenders = []
    nanometres = (round(outline.size[0] * 1000), round(outline.size[1] * 1000))
    if nanometres != (round(width * 1000), round(height * 1000)):
        offenders.append(f"SIZE {number(outline.size[0])} x {number(outline.size[1])} um differs from the die "
                         f"{width:.3f} x {height:.3f} um")
    if outline.origin != (0.0, 0.0):
        offenders.append(f"ORIGIN {number(outline.origin[0])} {number(outline.origin[1])}, not 0 0")
    summary = f"SIZE {number(outline.size[0])} x {number(outline.size[1])} um against the DIEAREA, to 1 nm"
    return offenders, "differences", summary


def check_pins(outline, layout, shapes):
    units = layout.units
    offenders = []
    compared = 0
    for name, pin in layout.pins.items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        compared += 1
        if name not in shapes:
            offenders.append(f"pin {name} is missing")
            continue
        found = collections.Counter(shapes[name])
        wanted = collections.Counter(pin["shapes"])
        for shape in sorted(wanted - found, key=repr):
            offenders.append(f"pin {name}: the layout's {show_any(shape, units)} is missing")
        for shape in sorted(found - wanted, key=repr):
            offenders.append(f"pin {name}: {show_any(shape, units)} is not in the layout")
    for name in shapes:
        if name not in layout.pins:
            offenders.append(f"pin {name} is not in the layout")
    summary = f"{compared} signal pins of the layout compared, layer and shape"
    return offenders, "differences", summary


def check_edges(layout, shapes):
    units, die = layout.units, layout.die
    offenders = []
    counts = collections.Counter()
    for name, pin_shapes in shapes.items():
        edge = edge_of(name)
        counts[edge] += 1
        boxes = [box for _, kind, box in pin_shapes if kind == "rect"]
        if not any(touches(box, edge, die) for box in boxes):
            where = ", ".join(show_box(box, units) for box in boxes[:2]) or "no shape"
            offenders.append(f"pin {name} must touch the {edge} edge: {where}")
    summary = ", ".join(f"{counts[edge]} {edge}" for edge in EDGES)
    return offenders, "pins off their edge", summary


def check_order(layout, shapes, table, table_path):
    units, die = layout.units, layout.die
    offenders = []
    counts = []
    for edge in EDGES:
        placed = {}
        for name, pin_shapes in shapes.items():
            if edge_of(name) != edge:
                continue
            boxes = [box for _, kind, box in pin_shapes if kind == "rect"]
            boxes = [box for box in boxes if touches(box, edge, die)] or boxes
            if boxes:
                placed[name] = along(boxes[0], edge)
        listed = {name: along(tuple(round(value * units) for value in box), edge)
                  for name, (_, box) in table.items() if edge_of(name) == edge}
        for name in sorted(listed):
            if name not in placed:
                offenders.append(f"{edge} edge: {name} of the order table is not placed in the abstract")
        for name in sorted(placed):
            if name not in listed:
                offenders.append(f"{edge} edge: {name} is not in the order table")

        common = [name for name in placed if name in listed]
        found = sorted(common, key=lambda name: (placed[name], name))
        wanted = sorted(common, key=lambda name: (listed[name], name))
        start = "west" if edge == "south" else "south"
        for index, (name, expected) in enumerate(zip(found, wanted)):
            if name != expected:
                offenders.append(f"{edge} edge, pin {index + 1} from the {start}: {name}, where the table "
                                 f"has {expected}")
        counts.append(f"{len(common)} {edge}")
    summary = f"{', '.join(counts)} in the order of {table_path}"
    return offenders, "pins out of order", summary


def check_quarters(layout, shapes):
    units = layout.units
    bottom, top = layout.core_y
    height = top - bottom
    offenders = []
    bits = 0
    for name, pin_shapes in shapes.items():
        match = READOUT_BIT.match(name)
        if not match:
            continue
        bits += 1
        bank = int(match.group(1)) // 32 % 4
        low, high = bottom + bank * height / 4, bottom + (bank + 1) * height / 4
        for _, kind, box in pin_shapes:
            if kind != "rect":
                continue
            if 4 * (box[1] - bottom) < bank * height or 4 * (box[3] - bottom) > (bank + 1) * height:
                offenders.append(f"{name} of bank {bank} spans y {um(box[1], units)} to {um(box[3], units)} um, "
                                 f"outside its quarter {um(low, units)} to {um(high, units)} um")
    if not bits:
        offenders.append("the abstract has no m_axis_tdata pin")
    summary = (f"{bits} bits, quarters of {um(height / 4, units)} um from the core's bottom at "
               f"y = {um(bottom, units)} um")
    return offenders, "bits outside their quarter", summary


def check_straps(outline, layout, origin, pitch, width):
    units, die = layout.units, layout.die
    bottom, top = layout.core_y
    offenders = []

    # positions in doubled layout units: centre = origin + k * pitch / 2
    step = pitch * units
    if abs(step - round(step)) > 1e-6:
        raise InputError(f"the strap pitch {pitch} um is not a whole number of layout units")
    step = round(step)
    start = 2 * round(origin * units)
    size = round(width * units)
    first = -((start - size - 2 * die[0]) // step)
    last = (2 * die[2] - size - start) // step
    found = {}
    straps = collections.Counter()

    for net, parity in (("VSS", 0), ("VDD", 1)):
        pin = outline.pins.get(net)
        shapes = abstract_shapes(pin, outline, layout) if pin else []
        shapes = [shape for shape in shapes if shape[0] == STRAP_LAYER]
        if not shapes:
            offenders.append(f"pin {net} has no {STRAP_LAYER} shape")
        for _, kind, box in shapes:
            if kind != "rect":
                offenders.append(f"{net}: {STRAP_LAYER} {kind} is no strap")
                continue
            centre = box[0] + box[2]
            where = f"{net} strap at x = {um(centre / 2, units)} um"
            k, rest = divmod(centre - start, step)
            if box[2] - box[0] != size or box[3] - box[1] <= size:
                offenders.append(f"{where} is {um(box[2] - box[0], units)} um wide and "
                                 f"{um(box[3] - box[1], units)} um long, not a vertical strap of {width} um")
            elif rest or k % 2 != parity:
                offenders.append(f"{where} is off the grid of {net} (origin {origin} um, pitch {pitch} um)")
            elif not first <= k <= last:
                offenders.append(f"{where} does not fit inside the die")
            elif box[1] > bottom or box[3] < top:
                offenders.append(f"{where} spans y {um(box[1], units)} to {um(box[3], units)} um, short of the "
                                 f"core's {um(bottom, units)} to {um(top, units)} um")
            elif k in found:
                offenders.append(f"{where} is drawn twice")
            else:
                found[k] = net
                straps[net] += 1

    for k in range(first, last + 1):
        if k not in found:
            net = "VSS" if k % 2 == 0 else "VDD"
            offenders.append(f"no {net} strap at x = {um((start + k * step) / 2, units)} um")
    summary = (f"{last - first + 1} positions from x = {um((start + first * step) / 2, units)} to "
               f"{um((start + last * step) / 2, units)} um, {straps['VSS']} VSS and {straps['VDD']} VDD straps "
               f"of {width} um at pitch {pitch} um, core y {um(bottom, units)} to {um(top, units)} um")
    return offenders, "offenders", summary


def check_own(outline, layout, table, table_path, strap):
    shapes = {name: abstract_shapes(pin, outline, layout) for name, pin in outline.pins.items()
              if pin["use"] not in ("POWER", "GROUND")}
    return [("size", check_size(outline, layout)),
            ("pins", check_pins(outline, layout, shapes)),
            ("pin_edges", check_edges(layout, shapes)),
            ("pin_order", check_order(layout, shapes, table, table_path)),
            ("readout_quarters", check_quarters(layout, shapes)),
            ("straps", check_straps(outline, layout, *strap))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose track grid the block keeps")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--layer", default="M7", help="layer with reserved tracks")
    parser.add_argument("--reference", help="abstract of the release whose pins and size this one must keep")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--show", type=int, default=10, help="offenders printed")
    parser.add_argument("--pin-order", help="pin table whose order along each edge the abstract keeps")
    parser.add_argument("--strap-origin", type=float, help="centre of the first M9 VSS strap in um")
    parser.add_argument("--strap-pitch", type=float, help="M9 strap pitch of each net in um")
    parser.add_argument("--strap-width", type=float, help="M9 strap width in um")
    args = parser.parse_args()

    # with no release to compare, a new footprint is held to its own layout, pin table and strap grid
    own_options = (args.pin_order, args.strap_origin, args.strap_pitch, args.strap_width)
    own = any(option is not None for option in own_options)
    if own and args.reference:
        parser.error("--reference and the own check's options exclude each other")
    if own and None in own_options:
        parser.error("the own check needs --pin-order, --strap-origin, --strap-pitch and --strap-width")

    try:
        layer = read_tech(args.tech_lef, args.layer)
        layout = read_tracks(args.def_file, layer)
        abstract = read_abstract(args.lef, args.layer)
        count, summary, lines, notes = check(layer, layout, abstract, args.show)
        if args.reference:
            differences, compared = compare(read_outline(args.lef), read_outline(args.reference))
        if own:
            strap = (args.strap_origin, args.strap_pitch, args.strap_width)
            items = check_own(read_outline(args.lef), read_layout(args.def_file), read_pin_table(args.pin_order),
                              args.pin_order, strap)
    except (InputError, OSError, ValueError, IndexError, KeyError) as error:
        kind = "input" if isinstance(error, InputError) else type(error).__name__
        text = f"check_abstract: cannot check: {kind}: {error}"
        print(text)
        if args.report:
            with open(args.report, "w") as handle:
                handle.write(text + "\nABSTRACT ERROR\n")
        return 2

    out = [f"reserved_tracks: {'pass' if count == 0 else 'FAIL'} {count} violations; {summary}"]
    out.extend(f"  {line}" for line in lines)
    out.extend(f"  note: {note}" for note in notes)
    if own:
        for name, (offenders, noun, item_summary) in items:
            out.append(f"{name}: {'pass' if not offenders else 'FAIL'} {len(offenders)} {noun}; {item_summary}")
            out.extend(f"  {line}" for line in offenders[:args.show])
            if len(offenders) > args.show:
                out.append(f"  {len(offenders) - args.show} more {noun}")
            count += len(offenders)
    if args.reference:
        out.append(f"reference: {'pass' if not differences else 'FAIL'} {len(differences)} differences; "
                   f"{compared} against {args.reference}")
        out.extend(f"  {line}" for line in differences[:args.show])
        if len(differences) > args.show:
            out.append(f"  {len(differences) - args.show} more differences")
        out.append("  note: obstructions are not compared, since a new placement changes them")
        count += len(differences)
    out.append(f"abstract {args.lef}, layout {args.def_file}")
    out.append("ABSTRACT PASS" if count == 0 else "ABSTRACT FAIL")
    print("\n".join(out))
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(out) + "\n")
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
