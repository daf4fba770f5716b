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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose track grid the block keeps")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--layer", default="M7", help="layer with reserved tracks")
    parser.add_argument("--reference", help="abstract of the release whose pins and size this one must keep")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--show", type=int, default=10, help="offenders printed")
    args = parser.parse_args()

    try:
        layer = read_tech(args.tech_lef, args.layer)
        layout = read_tracks(args.def_file, layer)
        abstract = read_abstract(args.lef, args.layer)
        count, summary, lines, notes = check(layer, layout, abstract, args.show)
        if args.reference:
            differences, compared = compare(read_outline(args.lef), read_outline(args.reference))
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
