#!/usr/bin/env python3
"""Spare islands of a layout whose nearest logic cell lies farther than a bound, and what they hold."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_spares  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed layout with spares")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bound", type=float, default=15.0, help="um, Manhattan from the island's centre")
    parser.add_argument("--none", action="store_true", help="fail if any island lies beyond the bound")
    args = parser.parse_args()

    try:
        masters = check_spares.read_lef(args.lef)
        design = check_spares.read_def(args.def_file)
    except (check_spares.InputError, OSError, ValueError) as error:
        print(f"far_islands: cannot measure: {error}")
        return 2
    spares, _ = check_spares.spares_of(design)
    islands = {}
    for name, (island, _, _) in spares.items():
        islands.setdefault(island, []).append(name)
    if not islands:
        print(f"far_islands: {args.def_file} holds no spare island")
        return 2
    centres = check_spares.island_centres(design, islands, masters)

    cells = []
    for name, component in design.components.items():
        master = masters[component[0]]
        if name.startswith("spare_") or check_spares.NOT_LOGIC.match(component[0]) or component[2] is None \
                or master.kind.startswith("BLOCK") or master.kind in ("CORE SPACER", "CORE WELLTAP"):
            continue
        cells.append((name, check_spares.centre(component, masters, design.units)))

    far = []
    within = {}
    for island, (x, y) in sorted(centres.items()):
        distance, nearest = min((abs(x - p[0]) + abs(y - p[1]), n) for n, p in cells)
        within[island] = sum(1 for _, p in cells if abs(x - p[0]) + abs(y - p[1]) <= args.bound)
        if distance > args.bound:
            kinds = [spares[n][1] for n in islands[island]]
            logic = sum(1 for k in kinds if k not in (check_spares.TIE_LOW, check_spares.TIE_HIGH, check_spares.SPARE_FLOP))
            flops = kinds.count(check_spares.SPARE_FLOP)
            far.append((island, x, y, distance, nearest, logic, flops))
    print(f"{len(islands)} islands, {len(cells)} logic cells; islands whose nearest logic cell is over {args.bound:g} um:")
    for island, x, y, distance, nearest, logic, flops in far:
        print(f"  {island} at ({x:.2f}, {y:.2f}): {distance:.2f} um to {nearest}; {logic} logic spares, {flops} flops")
    print(f"{len(far)} islands, {sum(f[5] for f in far)} logic spares and {sum(f[6] for f in far)} spare flops")
    fewest = sorted(within.items(), key=lambda item: (item[1], item[0]))[:6]
    print(f"fewest logic cells within {args.bound:g} um: " + ", ".join(f"{island} {count}" for island, count in fewest))
    if args.none and far:
        print(f"FAIL: {len(far)} islands with no logic cell within {args.bound:g} um")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
