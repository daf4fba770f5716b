"""Picture of a placed layout: cells grey, SRAMs blue, spare cells red, spare flops yellow.

With a gate table (--used) its spares are drawn green, and with the edits of a metal-only change
(--nets) the wires of the nets it routed again are drawn magenta. Cells whose names match --mark
are drawn green and framed, as used spares are.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes


def read_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"- (\S+) (\S+)(?: \+ \w+)*? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    components = []
    for match in pattern.finditer(section):
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x) / units, int(y) / units, orient))
    if not components:
        raise SystemExit(f"{path}: no placed component")
    return die, components


def read_used(path):
    used = set()
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) > 1 and fields[0] in ("gate", "flop"):
            used.add(fields[1])
    if not used:
        raise SystemExit(f"{path}: no spare in use")
    return used


def read_touched(path):
    nets = set(re.findall(r"^lappend eco_touched \{(.*)\}$", open(path).read(), re.M))
    if not nets:
        raise SystemExit(f"{path}: no touched net")
    return nets


def read_wires(path, nets):
    # centre lines of the routed segments of the given nets
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS"):text.index("END NETS")]
    segments = {}
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or match.group(1).replace("\\", "") not in nets:
            continue
        name = match.group(1).replace("\\", "")
        lines = segments.setdefault(name, [])
        for part in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                if previous is None:
                    point = (int(x), int(y))
                else:
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                if previous is not None and point != previous:
                    lines.append((previous[0] / units, previous[1] / units, point[0] / units, point[1] / units))
                previous = point
    missing = sorted(nets - set(segments))
    if missing:
        raise SystemExit(f"{path}: no net {missing[0]}")
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--used", help="gate table whose spares are drawn as in use")
    parser.add_argument("--nets", help="edits of a metal-only change, whose touched nets are drawn")
    parser.add_argument("--mark", help="pattern of instance names drawn green and framed")
    args = parser.parse_args()
    mark = re.compile(args.mark) if args.mark else None
    used = read_used(args.used) if args.used else set()
    wires = read_wires(args.def_path, read_touched(args.nets)) if args.nets else {}

    sizes = read_sizes(args.lef)
    die, components = read_components(args.def_path)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    kinds = ("die", "cell", "sram", "spare", "flop", "used", "wire", "mark")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds)}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    missing = set()
    counts = {"spare": 0, "flop": 0, "used": 0}
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("fakeregfile"):
            kind = "sram"
        elif name.startswith("spare_"):
            kind = "used" if name in used else "flop" if master.startswith("SDF") else "spare"
            counts[kind] += 1
        elif mark and mark.search(name):
            kind = "used"
            counts[kind] += 1
        elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
        if kind == "used":
            top.shapes(layers["mark"]).insert(db.DBox(x - 2, y - 2, x + width + 2, y + height + 2))
    if missing:
        sys.exit(f"no size for masters {sorted(missing)[:5]}")
    if mark and counts["used"] == 0:
        sys.exit(f"no instance matches {args.mark}")
    if used - {name for name, *_ in components}:
        sys.exit(f"spares in use but not in the layout: {sorted(used - {name for name, *_ in components})[:5]}")
    half = 0.15
    for segments in wires.values():
        for x1, y1, x2, y2 in segments:
            box = db.DBox(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            top.shapes(layers["wire"]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "placement"
    styles = {"die": ("#000000", 1), "cell": ("#b0b0b0", 0), "sram": ("#3060c0", 0), "spare": ("#d00000", 0),
              "flop": ("#e0a000", 0), "used": ("#00a000", 0), "wire": ("#d000d0", 0), "mark": ("#00a000", 1)}
    for kind, layer in layers.items():
        colour, frame_only = styles[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@{index + 1}"
        properties.source_layer_index = layer
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 1 if frame_only else 0
        properties.width = 3 if kind in ("spare", "flop", "used", "mark") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.output, args.width, height)
    print(f"{args.output}: {counts['spare']} spare cells and ties, {counts['flop']} spare flops, "
          f"{counts['used']} spares in use or marked cells and {len(wires)} routed nets drawn")


main()
