"""Picture of a placed layout: cells grey, SRAMs blue, spare cells red, spare flops yellow."""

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=700)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components = read_components(args.def_path)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(("die", "cell", "sram", "spare", "flop"))}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    missing = set()
    counts = {"spare": 0, "flop": 0}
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
            kind = "flop" if master.startswith("SDF") else "spare"
            counts[kind] += 1
        elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
    if missing:
        sys.exit(f"no size for masters {sorted(missing)[:5]}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "placement"
    styles = {"die": ("#000000", 1), "cell": ("#b0b0b0", 0), "sram": ("#3060c0", 0), "spare": ("#d00000", 0), "flop": ("#e0a000", 0)}
    for kind, layer in layers.items():
        colour, frame_only = styles[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@{index + 1}"
        properties.source_layer_index = layer
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 1 if frame_only else 0
        properties.width = 3 if kind in ("spare", "flop") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.output, args.width, height)
    print(f"{args.output}: {counts['spare']} spare cells and ties, {counts['flop']} spare flops drawn")


main()
