#!/usr/bin/env python3
"""Derives bad abstracts from a good one, each by one edit, and checks that the abstract check's own mode
passes the good case and fails each bad one on the expected items."""

import argparse
import os
import re
import subprocess
import sys

FOLDER = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.normpath(os.path.join(FOLDER, "..", "..", "..", "scripts", "check_abstract.py"))
sys.path.insert(0, os.path.dirname(CHECK))
import check_abstract  # noqa: E402

SWAPPED = ("haddr[10]", "haddr[11]")
MOVED = "vec_valid"
SHIFTED = "vec_index[0]"
BIT = "m_axis_tdata[0]"


class CaseError(Exception):
    pass


def only(pattern, text, what, flags=re.M):
    matches = list(re.finditer(pattern, text, flags))
    if len(matches) != 1:
        raise CaseError(f"{what}: {len(matches)} matches, one expected")
    return matches[0]


def lef_pin(lef, name):
    return only(rf"^\s*PIN {re.escape(name)}\n.*?^\s*END {re.escape(name)}\n", lef, f"pin {name} in the abstract",
                re.M | re.S)


def pin_box(lef, name):
    block = lef_pin(lef, name).group(0)
    layer = only(r"LAYER (\S+) ;", block, f"layer of pin {name}").group(1)
    numbers = only(r"RECT\s+([-\d. ]+?) ;", block, f"shape of pin {name}").group(1).split()
    return layer, [float(value) for value in numbers]


def set_abstract_pin(lef, name, layer, box):
    match = lef_pin(lef, name)
    block = re.sub(r"LAYER \S+ ;", f"LAYER {layer} ;", match.group(0))
    block = re.sub(r"RECT\s+[-\d. ]+? ;", "RECT  " + " ".join(f"{value:.3f}" for value in box) + " ;", block)
    return lef[:match.start()] + block + lef[match.end():]


def set_pin(lef, layout, name, layer, box):
    lef = set_abstract_pin(lef, name, layer, box)

    # layout pins are placed at their lower left corner, unrotated
    units = int(only(r"^UNITS DISTANCE MICRONS (\d+) ;", layout, "layout units").group(1))
    die = only(r"^DIEAREA \( (-?\d+) (-?\d+) \)", layout, "die area")
    x1, y1, x2, y2 = (round(value * units) for value in box)
    x1, x2 = x1 + int(die.group(1)), x2 + int(die.group(1))
    y1, y2 = y1 + int(die.group(2)), y2 + int(die.group(2))
    match = only(rf"^\s*- {re.escape(name)} \+[^;]*;", layout, f"pin {name} in the layout")
    entry = match.group(0)
    only(r"\+ LAYER ", entry, f"layer of pin {name} in the layout")
    entry = re.sub(r"\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)",
                   f"+ LAYER {layer} ( 0 0 ) ( {x2 - x1} {y2 - y1} )", entry)
    entry = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \S+", rf"+ \1 ( {x1} {y1} ) N", entry)
    return lef, layout[:match.start()] + entry + layout[match.end():]


def size(lef):
    match = only(r"SIZE ([\d.]+) BY ([\d.]+) ;", lef, "SIZE")
    return float(match.group(1)), float(match.group(2))


# one edit each

def wrong_size(case):
    width, _ = size(case["lef"])
    case["lef"] = re.sub(r"SIZE [\d.]+ BY", f"SIZE {width + 0.054:.3f} BY", case["lef"], count=1)


def pin_off_layout(case):
    layer, box = pin_box(case["lef"], SHIFTED)
    case["lef"] = set_abstract_pin(case["lef"], SHIFTED, layer, [box[0], box[1] + 0.048, box[2], box[3] + 0.048])


def wrong_edge(case):
    width, _ = size(case["lef"])
    centre = round(width / 2, 3)
    box = [centre - 0.012, 0, centre + 0.012, 0.084]
    case["lef"], case["def"] = set_pin(case["lef"], case["def"], MOVED, "M5", box)


def swapped_south(case):
    first, second = (pin_box(case["lef"], name) for name in SWAPPED)
    case["lef"], case["def"] = set_pin(case["lef"], case["def"], SWAPPED[0], *second)
    case["lef"], case["def"] = set_pin(case["lef"], case["def"], SWAPPED[1], *first)


def wrong_quarter(case):
    _, height = size(case["lef"])
    layer, box = pin_box(case["lef"], BIT)
    shift = round(height / 2, 3)
    box = [box[0], box[1] + shift, box[2], box[3] + shift]
    case["lef"], case["def"] = set_pin(case["lef"], case["def"], BIT, layer, box)


def reserved_obstruction(case):
    layer = check_abstract.read_tech(case["tech_lef"], "M7")
    units, die, _, _, reserved = check_abstract.read_tracks(case["def_path"], layer)
    x = (reserved[len(reserved) // 2] - die[0]) / units
    y = round((die[3] - die[1]) / units / 2, 3)
    rect = f"    LAYER M7 ;\n     RECT  {x - layer.width / 2:.3f} {y:.3f} {x + layer.width / 2:.3f} {y + 1:.3f} ;\n"
    match = only(r"^\s*OBS\s*\n", case["lef"], "OBS")
    case["lef"] = case["lef"][:match.end()] + rect + case["lef"][match.end():]


def strap_edit(case, net, shift):
    match = lef_pin(case["lef"], net)
    block = match.group(0)
    rect = re.search(r"^\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;\n", block, re.M)
    if rect is None:
        raise CaseError(f"pin {net} has no RECT")
    if shift is None:
        new = ""
    else:
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        new = f"        RECT  {x1 + shift:.3f} {y1:.3f} {x2 + shift:.3f} {y2:.3f} ;\n"
    block = block[:rect.start()] + new + block[rect.end():]
    case["lef"] = case["lef"][:match.start()] + block + case["lef"][match.end():]


def strap_off_grid(case):
    strap_edit(case, "VSS", 0.064)


def strap_missing(case):
    strap_edit(case, "VDD", None)


def broken_table(case):
    case["table"] += "clk M5 43.536 0.000\n"


# name, edit, exit code, items that must fail, line that must be in the report
CASES = [
    ("good", None, 0, set(), r"^ABSTRACT PASS$"),
    ("wrong_size", wrong_size, 1, {"size", "reserved_tracks"}, r"^  SIZE .* differs from the die"),
    ("pin_off_layout", pin_off_layout, 1, {"pins"}, rf"^  pin {re.escape(SHIFTED)}: .* is not in the layout"),
    ("wrong_edge", wrong_edge, 1, {"pin_edges", "pin_order"},
     rf"^  pin {re.escape(MOVED)} must touch the west edge"),
    ("swapped_south", swapped_south, 1, {"pin_order"},
     r"^  south edge, pin \d+ from the west: (" + "|".join(re.escape(name) for name in SWAPPED) + "), where"),
    ("wrong_quarter", wrong_quarter, 1, {"readout_quarters", "pin_order"},
     rf"^  {re.escape(BIT)} of bank 0 spans .* outside its quarter"),
    ("reserved_obstruction", reserved_obstruction, 1, {"reserved_tracks"},
     r"^  obstruction: rect .* to a wire on the reserved track"),
    ("strap_off_grid", strap_off_grid, 1, {"straps"}, r"^  VSS strap at x = .* is off the grid"),
    ("strap_missing", strap_missing, 1, {"straps"}, r"^  no VDD strap at x = "),
    ("broken_table", broken_table, 2, set(), r"^check_abstract: cannot check: .*line \d+ is not"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--out", required=True, help="folder for the derived cases and their reports")
    parser.add_argument("--lef", default=os.path.relpath(os.path.join(FOLDER, "good.lef")), help="good abstract")
    parser.add_argument("--def", dest="def_file", default=os.path.relpath(os.path.join(FOLDER, "good.def")),
                        help="its layout")
    parser.add_argument("--pin-order", default=os.path.relpath(os.path.join(FOLDER, "pins.txt")),
                        help="its pin table")
    parser.add_argument("--strap-origin", default="8.912")
    parser.add_argument("--strap-pitch", default="6.144")
    parser.add_argument("--strap-width", default="0.544")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    texts = {key: open(path).read() for key, path in (("lef", args.lef), ("def", args.def_file),
                                                      ("table", args.pin_order))}

    wrong = 0
    for name, edit, code, failing, line in CASES:
        case = dict(texts, tech_lef=args.tech_lef, def_path=args.def_file)
        paths = {"lef": args.lef, "def": args.def_file, "table": args.pin_order}
        try:
            if edit:
                edit(case)
        except (CaseError, check_abstract.InputError) as error:
            print(f"{name}: cannot derive the case: {error}")
            wrong += 1
            continue
        for key, suffix in (("lef", ".lef"), ("def", ".def"), ("table", "_pins.txt")):
            if case[key] != texts[key]:
                paths[key] = os.path.join(args.out, name + suffix)
                with open(paths[key], "w") as handle:
                    handle.write(case[key])

        report = os.path.join(args.out, name + ".rpt")
        if os.path.exists(report):
            os.remove(report)
        result = subprocess.run([sys.executable, CHECK, "--tech-lef", args.tech_lef, "--def", paths["def"],
                                 "--lef", paths["lef"], "--pin-order", paths["table"],
                                 "--strap-origin", args.strap_origin, "--strap-pitch", args.strap_pitch,
                                 "--strap-width", args.strap_width, "--report", report],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        text = open(report).read() if os.path.exists(report) else result.stdout
        failed = {match.group(1) for match in re.finditer(r"^(\w+): FAIL", text, re.M)}
        found = re.search(line, text, re.M)
        if result.returncode != code or failed != failing or not found:
            print(f"{name}: WRONG, exit {result.returncode} (expected {code}), failing items "
                  f"{', '.join(sorted(failed)) or 'none'} (expected {', '.join(sorted(failing)) or 'none'})")
            print(text, end="")
            wrong += 1
            continue
        shown = text[found.start():].split("\n")[0].strip()
        if failing:
            print(f"{name}: fails as expected on {', '.join(sorted(failing))}: {shown}")
        else:
            print(f"{name}: exit {code} as expected: {shown}")

    print(f"abstract own cases: {len(CASES) - wrong} of {len(CASES)} as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
