#!/usr/bin/env python3
"""Group violating timing endpoints by pipeline stage and write RST tables."""

import argparse
import re
import sys

PIPE = r"u_pipe_\d+\."
SRAM = PIPE + r"u_sram\.u_macro/"

# group, endpoint pattern, startpoint pattern (None: any); the first match wins, so scan inputs,
# clock-gate enables and SRAM pins come before the units whose names they share
GROUPS = [
    ("scan inputs", r"/SI$", None),
    ("clock-gate enables", r"\.u_icg/(ENA|SE)$", None),
    ("SRAM inputs", "^" + SRAM, None),
    ("intake", r"^(u_intake\.|vec_ready$)", None),
    ("merge stage 1", r"^u_merge\.(s1_|dropped)", None),
    ("merge stage 2", r"^u_merge\.s2_", None),
    ("merge stage 3", r"^u_merge\.s3_", None),
    ("allocator head", r"^u_alloc\.(head_|queue_|g_entry\[\d+\]\.)", None),
    ("slot and transit", r"^u_alloc\.(slot5_valid|slot_valid|g_slot\[\d+\]\.(slot5_|transit_))", None),
    ("issue", "^" + PIPE + r"(issue_|sweep_issue_|sweep_address|read_|select_)", None),
    ("SRAM to write data", "^" + PIPE + r"(write_count|saturated)", "^" + SRAM),
    ("forwarding loop", "^" + PIPE + r"(write_|previous_count|saturated)", None),
    ("SRAM to replica sum", r"^u_readout\.(sum_data|saturated)", None),
    ("readout FIFO and slice", r"^(u_readout\.|m_axis_)", None),
    ("control", r"^(u_ctrl\.|u_core_reset\.)", None),
    ("crossings, core side",
     r"^u_cdc\.(core_link_(request|release|up)|fabric_link_(ack|down)"
     r"|message_(ack|valid|command|readout|keep|saturate|bin_count)|events|status_(request|bits)"
     r"|core_busy_level|command_busy_level|u_fabric_reset_seen\."
     r"|u_(message_request|fabric_link_request|core_link_ack|fabric_link_up|status_ack)_sync\.)",
     None),
]
OTHER = "other"
HEADER_KEYS = ("corner", "mode", "check", "endpoints", "violating", "tns_ps")

COMPILED = [(name, re.compile(end), re.compile(start) if start else None) for name, end, start in GROUPS]


class InputError(Exception):
    pass


def group_of(end, start):
    for name, end_pattern, start_pattern in COMPILED:
        if end_pattern.search(end) and (start_pattern is None or start_pattern.search(start)):
            return name
    return OTHER


def read_endpoints(path):
    header = {}
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if text.startswith("#"):
                fields = text[1:].split()
                if len(fields) != 2 or fields[0] not in HEADER_KEYS:
                    raise InputError(f"{path}:{number}: unknown header line: {text}")
                header[fields[0]] = fields[1]
                continue
            fields = text.split()
            if len(fields) != 3:
                raise InputError(f"{path}:{number}: expected 'endpoint startpoint slack_ps': {text}")
            try:
                slack = float(fields[2])
            except ValueError:
                raise InputError(f"{path}:{number}: slack is not a number: {fields[2]}") from None
            if slack >= 0:
                raise InputError(f"{path}:{number}: endpoint does not violate: {text}")
            rows.append((fields[0], fields[1], slack))

    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        raise InputError(f"{path}: header lacks {', '.join(missing)}")
    if int(header["violating"]) != len(rows):
        raise InputError(f"{path}: header gives {header['violating']} endpoints, file holds {len(rows)}")
    ends = [row[0] for row in rows]
    if len(set(ends)) != len(ends):
        raise InputError(f"{path}: an endpoint is listed twice")

    # each slack is rounded to 0.01 ps
    total = sum(row[2] for row in rows)
    if abs(total - float(header["tns_ps"])) > 0.005 * len(rows) + 0.1:
        raise InputError(f"{path}: slacks sum to {total:.1f} ps, header gives {header['tns_ps']}")
    return header, rows


def summarize(rows):
    summary = {}
    for end, start, slack in rows:
        entry = summary.setdefault(group_of(end, start), {"count": 0, "tns": 0.0, "worst": None, "rows": []})
        entry["count"] += 1
        entry["tns"] += slack
        entry["rows"].append((end, start, slack))
        if entry["worst"] is None or slack < entry["worst"][2]:
            entry["worst"] = (end, start, slack)
    return summary


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def section(header, rows):
    title = f"{header['corner']}, {header['mode']}, {header['check']}"
    lines = [title, "-" * len(title), ""]
    if not rows:
        lines.append(f"No endpoint violates {header['check']} (of {header['endpoints']} timed).")
        return lines + [""]

    summary = summarize(rows)
    order = [name for name, _, _ in GROUPS] + [OTHER]
    table = []
    for name in order:
        if name not in summary:
            continue
        entry = summary[name]
        end, start, slack = entry["worst"]
        table.append((name, entry["count"], f"{slack:.1f}", f"{entry['tns']:.1f}", f"{start} -> {end}"))
    total = sum(row[2] for row in rows)
    table.append(("all", len(rows), f"{min(row[2] for row in rows):.1f}", f"{total:.1f}", ""))

    lines.append(f"{len(rows)} of {header['endpoints']} endpoints violate {header['check']}. "
                 "Slacks are in ps, and each endpoint counts once, with its worst path.")
    lines.append("")
    lines += rst_table(("group", "endpoints", "WNS", "TNS", "worst path"), table)
    lines.append("")
    if OTHER in summary:
        lines.append("Endpoints that no group matches:")
        lines.append("")
        for end, start, slack in sorted(summary[OTHER]["rows"], key=lambda row: row[2]):
            lines.append(f"- ``{end}`` from ``{start}``, {slack:.1f} ps")
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", nargs="+", help="endpoint files written by timing_groups.tcl")
    parser.add_argument("--output", help="RST file (default: standard output)")
    parser.add_argument("--worst", help="write 'check endpoint' of each group's worst path, for GROUPS_PATHS")
    arguments = parser.parse_args()

    document = []
    worst = []
    try:
        for path in arguments.endpoints:
            header, rows = read_endpoints(path)
            document += section(header, rows)
            for entry in summarize(rows).values():
                worst.append((entry["worst"][2], header["check"], entry["worst"][0]))
    except (OSError, InputError) as error:
        print(f"timing_groups: {error}", file=sys.stderr)
        return 2

    text = "\n".join(document).rstrip() + "\n"
    if arguments.output:
        with open(arguments.output, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    if arguments.worst:
        with open(arguments.worst, "w") as stream:
            for _, check, end in sorted(worst):
                stream.write(f"{check} {end}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
