#!/usr/bin/env python3
"""Reach of the logic cells of one layout to the spare islands of another on the same floorplan."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_spares  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--islands", required=True, help="layout holding the spare islands")
    parser.add_argument("--cells", required=True, help="placed or routed layout whose logic cells are measured")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True)
    args = parser.parse_args()

    try:
        settings = check_spares.read_settings(args.settings)
        masters = check_spares.read_lef(args.lef)
        with_islands = check_spares.read_def(args.islands)
        cells = check_spares.read_def(args.cells)
    except (check_spares.InputError, OSError, ValueError) as error:
        print(f"spare_reach: cannot measure: {error}")
        return 2
    spares, _ = check_spares.spares_of(with_islands)
    islands = {}
    for name, (island, _, _) in spares.items():
        islands.setdefault(island, []).append(name)
    if not islands:
        print(f"spare_reach: {args.islands} holds no spare island")
        return 2
    if any(name.startswith("spare_") for name in cells.components):
        print(f"spare_reach: {args.cells} holds spares of its own")
        return 2
    centres = check_spares.island_centres(with_islands, islands, masters)
    report = check_spares.Report()
    check_spares.check_reach(cells, centres, settings, masters, report)
    flops = sum(1 for island, kind, _ in spares.values() if kind == check_spares.SPARE_FLOP)
    ties = sum(1 for island, kind, _ in spares.values() if kind in (check_spares.TIE_LOW, check_spares.TIE_HIGH))
    print(f"{len(islands)} islands, {len(spares) - ties} spares ({flops} flops) and {ties} tie cells")
    print("\n".join(report.lines))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
