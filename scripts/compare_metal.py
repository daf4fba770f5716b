#!/usr/bin/env python3
"""Check that a changed layout differs from its start in metal and vias alone.

Both DEFs must have the same die, rows, components (name, master, place, orientation and status),
pins and special nets (the supply grid); nets may change. The report lists the nets whose
connections changed and the nets whose routing changed, and ends with METAL PASS or METAL FAIL.
A file that can't be read, or a section that is missing from either DEF, fails the check.
"""
import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    parts = {}
    for section in SECTIONS:
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s\b" % (section, section), text, re.S | re.M)
        if match is None:
            raise ValueError(f"{path}: section {section} is missing")
        body = match.group(1)
        entries = {}
        for chunk in body.split(";"):
            chunk = " ".join(chunk.split())
            if not chunk:
                continue
            if not chunk.startswith("- "):
                raise ValueError(f"{path}: {section}: entry not read: {chunk[:80]}")
            name = chunk.split()[1]
            if name in entries:
                raise ValueError(f"{path}: {section}: {name} appears twice")
            entries[name] = chunk
        parts[section] = entries
    header = {}
    for key in ("DIEAREA", "UNITS DISTANCE MICRONS"):
        match = re.search(r"^%s\b[^;]*;" % key, text, re.M)
        if match is None:
            raise ValueError(f"{path}: {key} is missing")
        header[key] = " ".join(match.group(0).split())
    header["ROW"] = sorted(" ".join(r.split()) for r in re.findall(r"^ROW\b[^;]*;", text, re.M))
    if not header["ROW"]:
        raise ValueError(f"{path}: no ROW")
    return header, parts


def connections(entry):
    """The '( INST PIN )' pairs of a net entry, before any routing."""
    head = entry.split(" + ", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="released layout (DEF)")
    parser.add_argument("--changed", required=True, help="layout after the change (DEF)")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = 0
    try:
        start_header, start = read_def(args.start)
        changed_header, changed = read_def(args.changed)
    except (OSError, ValueError) as error:
        lines.append(f"METAL ERROR: {error}")
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 2

    for key in start_header:
        if start_header[key] != changed_header[key]:
            lines.append(f"FAIL {key.lower()}: differs")
            failed += 1
    if not failed:
        lines.append(f"pass die and rows: {len(start_header['ROW'])} rows")

    for section, label in (("COMPONENTS", "cells"), ("PINS", "pins"), ("SPECIALNETS", "supply nets")):
        a, b = start[section], changed[section]
        removed = sorted(set(a) - set(b))
        added = sorted(set(b) - set(a))
        differ = sorted(n for n in set(a) & set(b) if a[n] != b[n])
        if removed or added or differ:
            failed += 1
            first = (removed + added + differ)[0]
            lines.append(
                f"FAIL {label}: {len(added)} added, {len(removed)} removed, {len(differ)} changed "
                f"(first {first})"
            )
        else:
            lines.append(f"pass {label}: {len(a)} equal in name, master or layer, place and orientation")

    a, b = start["NETS"], changed["NETS"]
    new_nets = sorted(set(b) - set(a))
    gone_nets = sorted(set(a) - set(b))
    joined = sorted(n for n in set(a) & set(b) if connections(a[n]) != connections(b[n]))
    rerouted = sorted(n for n in set(a) & set(b) if a[n] != b[n] and n not in joined)
    lines.append(
        f"note nets: {len(new_nets)} new ({', '.join(new_nets) or 'none'}), "
        f"{len(gone_nets)} removed ({', '.join(gone_nets) or 'none'}), "
        f"{len(joined)} with changed connections ({', '.join(joined) or 'none'}), "
        f"{len(rerouted)} routed again with the same connections"
    )
    if not (new_nets or gone_nets or joined):
        lines.append("FAIL change: no connection changed")
        failed += 1

    lines.append(f"start {args.start}, changed {args.changed}")
    lines.append("METAL PASS" if failed == 0 else f"METAL FAIL: {failed} problems")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
