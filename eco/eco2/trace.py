#!/usr/bin/env python3
"""Nets of a metal-only change, found in a routed netlist from its gate table.

Each term of the table is a Boolean function of named registers (their RTL names) and ports. The
script finds the nets of the released netlist that carry exactly that function, searching forward
from the registers and ports and proving each candidate over every input combination of its
support; a port itself is never taken, only what its input buffer drives. Where several nets
qualify, the one whose driver lies nearest to the spares that read it is taken. The table's gates
are then applied to a copy of the netlist with the Liberty functions of their cells, and each check
row is proved over the support of its function. The result is a Tcl file of the edits for the
layout stage and a report with the distance from each spare to its drivers and loads.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import cones  # noqa: E402

MAX_DEPTH = 8
MAX_SUPPORT = 16
NAME = re.compile(r"[A-Za-z_][\w.$]*(?:\[\d+\])?")
OPERATORS = {"&": " & ", "|": " | ", "^": " ^ ", "!": " ~ ", "(": "(", ")": ")"}


class TableError(Exception):
    pass


class Row:
    def __init__(self, number, fields):
        self.number = number
        self.kind, self.name, self.cell, self.function, self.pins, self.note = fields
        self.connections = {}
        if self.pins != "-" and self.kind in ("gate", "flop", "move"):
            for item in self.pins.split():
                pin, sep, net = item.partition("=")
                if not sep:
                    raise TableError(f"row {number}: {item!r} is not PIN=NET")
                self.connections[pin] = net


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) != 6:
                raise TableError(f"{path} row {number}: {len(fields)} fields, expected 6")
            row = Row(number, fields)
            if row.kind not in ("term", "gate", "flop", "move", "check"):
                raise TableError(f"{path} row {number}: unknown kind {row.kind}")
            rows.append(row)
    if not rows:
        raise TableError(f"{path} holds no rows")
    return rows


# boolean expressions over names, evaluated bit-parallel

def names_in(expression):
    return [name for name in NAME.findall(expression)]


def evaluate(expression, values, mask):
    code = []
    position = 0
    while position < len(expression):
        char = expression[position]
        if char.isspace():
            position += 1
            continue
        match = NAME.match(expression, position)
        if match:
            name = match.group(0)
            if name not in values:
                raise TableError(f"{name} has no value in {expression!r}")
            code.append(f"v[{name!r}]")
            position = match.end()
            continue
        if char in OPERATORS:
            code.append(OPERATORS[char])
            position += 1
            continue
        if char in "01":
            code.append(str(mask if char == "1" else 0))
            position += 1
            continue
        raise TableError(f"cannot read {expression!r} at {expression[position:]!r}")
    return eval("".join(code), {}, {"v": values}) & mask


def columns(support):
    count = 1 << len(support)
    mask = (1 << count) - 1
    values = {}
    for index, name in enumerate(support):
        bits = 0
        for row in range(count):
            if row >> index & 1:
                bits |= 1 << row
        values[name] = bits
    return values, mask


# the routed netlist

class Design:
    def __init__(self, netlist, aliases=None):
        self.netlist = netlist
        self.aliases = aliases or {}
        self.registers = {}
        for name, inst in netlist.insts.items():
            if inst.cell.kind == "flop":
                self.registers.setdefault(name.split("$")[0], []).append(name)

    def register(self, rtl_name):
        if rtl_name in self.aliases:
            return self.netlist.insts[self.aliases[rtl_name]]
        if rtl_name in self.netlist.insts:
            return self.netlist.insts[rtl_name]
        found = self.registers.get(rtl_name, [])
        if len(found) != 1:
            raise TableError(f"register {rtl_name}: {len(found)} instances in the netlist")
        return self.netlist.insts[found[0]]

    def leaves(self, support):
        # net -> (name, inverted) for each register output and port of the support
        leaves = {}
        for name in support:
            if name in self.netlist.ports:
                if self.netlist.ports[name] != "input":
                    raise TableError(f"{name} is no input port")
                leaves[self.netlist.port_net[name]] = (name, False)
                continue
            inst = self.register(name)
            for pin in inst.cell.outputs:
                net = inst.pins.get(pin)
                if net is None:
                    continue
                leaves[net] = (name, pin.startswith("QN"))
        return leaves

    def net_value(self, net, leaves, values, mask, memo, depth=0):
        if net in memo:
            return memo[net]
        if net in leaves:
            name, inverted = leaves[net]
            value = values[name] ^ mask if inverted else values[name]
            memo[net] = value
            return value
        source = self.netlist.driver.get(net)
        if source is None or source[0] == "port" or depth > 4 * MAX_DEPTH:
            memo[net] = None
            return None
        if source[0] == "const":
            memo[net] = mask if source[1] else 0
            return memo[net]
        inst = self.netlist.insts[source[1]]
        cell = inst.cell
        if cell.is_cut():
            memo[net] = None
            return None
        if source[2] in cell.constant:
            memo[net] = mask if cell.constant[source[2]] else 0
            return memo[net]
        arguments = []
        for pin in cell.inputs:
            item = inst.pins.get(pin)
            value = None if item is None else self.net_value(item, leaves, values, mask, memo, depth + 1)
            if value is None:
                memo[net] = None
                return None
            arguments.append(value)
        memo[net] = cell.functions[source[2]](tuple(arguments), mask)
        return memo[net]

    def candidates(self, support, expected, values, mask):
        leaves = self.leaves(support)
        memo = {}
        found = []
        frontier = list(leaves)
        seen = set(frontier)
        for _ in range(MAX_DEPTH):
            following = []
            for net in frontier:
                for inst_name, _ in self.netlist.loads.get(net, []):
                    inst = self.netlist.insts[inst_name]
                    if inst.cell.is_cut():
                        continue
                    for pin in inst.cell.outputs:
                        out = inst.pins.get(pin)
                        if out is None or out in seen:
                            continue
                        seen.add(out)
                        following.append(out)
                        if self.net_value(out, leaves, values, mask, memo) == expected:
                            found.append(out)
            frontier = following
        return found


# placement from the released DEF

def read_places(path):
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        raise TableError(f"{path}: no placed components")
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="released routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="released routed DEF")
    parser.add_argument("--table", required=True, help="gate table")
    parser.add_argument("--top", default="henan_hist")
    parser.add_argument("--liberty-dir")
    parser.add_argument("--reach", type=float, default=15.0, help="largest spare to driver or load distance, um")
    parser.add_argument("--tcl", help="edits for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    try:
        rows = read_table(args.table)
        netlist = cones.read_netlist(args.netlist, args.top, "released")
        masters = {master for _, master, _ in netlist.raw_instances}
        library = cones.read_liberty(cones.liberty_files(args.liberty_dir, masters), masters)
        cones.bind(netlist, library)
        design = Design(netlist)
        places = read_places(args.def_file)
        status = run(rows, design, netlist, library, places, args, lines)
    except (TableError, cones.InputError, OSError) as error:
        lines.append(f"TRACE ERROR: {error}")
        status = 2
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


def run(rows, design, netlist, library, places, args, lines):
    failed = []
    nets = {}
    spares = {row.name: row for row in rows if row.kind in ("gate", "flop")}
    readers = {}
    for row in rows:
        if row.kind in ("gate", "flop", "move"):
            for pin, net in row.connections.items():
                readers.setdefault(net, []).append(row.name)

    def place_of(name):
        if name not in places:
            raise TableError(f"instance {name} is not placed in the DEF")
        return places[name]

    # terms
    for row in [row for row in rows if row.kind == "term"]:
        if row.pins != "-":
            register, _, pin = row.pins.partition("/")
            inst = design.register(register)
            net = inst.pins.get(pin)
            if net is None:
                raise TableError(f"term {row.name}: {register}/{pin} is not connected")
            how = f"the net on {inst.name}/{pin}"
            if row.function != "-":
                support = sorted(set(names_in(row.function)))
                values, mask = columns(support)
                found = design.net_value(net, design.leaves(support), values, mask, {})
                if found != evaluate(row.function, values, mask):
                    failed.append(f"term {row.name}: {net} does not carry {row.function}")
                    continue
                how += ", which carries the function"
        else:
            support = sorted(set(names_in(row.function)))
            if len(support) > MAX_SUPPORT:
                raise TableError(f"term {row.name}: support of {len(support)} names")
            values, mask = columns(support)
            expected = evaluate(row.function, values, mask)
            found = design.candidates(support, expected, values, mask)
            if not found:
                failed.append(f"term {row.name}: no net carries {row.function}")
                continue
            users = [place_of(netlist_name(design, name)) for name in readers.get(row.name, [])]

            def spread(net):
                source = netlist.driver[net]
                where = place_of(source[1])
                return sum(distance(where, user) for user in users), net

            found.sort(key=spread)
            net = found[0]
            source = netlist.driver[net]
            how = f"{len(found)} nets carry it; taken: driven by {source[1]}/{source[2]} ({netlist.insts[source[1]].master})"
        nets[row.name] = net
        lines.append(f"term {row.name} = {net}: {how}")

    if failed:
        lines += [f"FAIL {item}" for item in failed]
        lines.append("TRACE FAIL")
        return 1

    # the change applied to a copy of the netlist, proved row by row
    changed = netlist.copy("changed")
    cells = {row.name: changed.insts.get(row.name) for row in spares.values()}
    for name, inst in cells.items():
        if inst is None:
            raise TableError(f"spare {name} is not in the netlist")
        if not inst.master.startswith(spares[name].cell + "_"):
            raise TableError(f"spare {name} is a {inst.master}, the table says {spares[name].cell}")
    for row in rows:
        if row.kind in ("gate", "flop"):
            inst = changed.insts[row.name]
            for pin in inst.cell.inputs:
                if pin in row.connections:
                    continue
                if row.kind == "gate":
                    raise TableError(f"{row.name}: input {pin} is left on its tie")
            for pin, name in row.connections.items():
                inst.pins[pin] = nets.setdefault(name, name)
        elif row.kind == "move":
            inst = design.register(row.name)
            twin = changed.insts[inst.name]
            for pin, name in row.connections.items():
                twin.pins[pin] = nets.setdefault(name, name)
    conflicts = changed.index()
    if conflicts:
        raise TableError(f"the change gives net {conflicts[0][0]} two drivers")

    # every check row over its support, with the new register's state as a name of its own
    changed_design = Design(changed, {row.function: row.name for row in rows if row.kind == "flop"})
    for row in [row for row in rows if row.kind == "check"]:
        target = nets.get(row.name)
        if target is None:
            raise TableError(f"check {row.name}: no such net in the change")
        support = sorted(set(names_in(row.function)))
        values, mask = columns(support)
        expected = evaluate(row.function, values, mask)
        leaves = changed_design.leaves(support)
        found = changed_design.net_value(target, leaves, values, mask, {})
        if found is None:
            failed.append(f"check {row.name}: the net's cone leaves the support {', '.join(support)}")
        elif found != expected:
            failed.append(f"check {row.name}: the net differs from {row.function}")
        else:
            lines.append(f"pass check {row.name}: equals {row.function} over {len(support)} inputs")

    # reach of each spare: for an input, the net's driver and its nearest pin; for an output, its loads
    lines.append("")
    lines.append("spare distances (um, Manhattan between cell origins): input pin driver/nearest, output pin farthest load")
    for row in rows:
        if row.kind not in ("gate", "flop"):
            continue
        where = place_of(row.name)
        inst = changed.insts[row.name]
        parts = []
        worst = 0.0
        for pin, name in row.connections.items():
            net = nets[name]
            if pin in inst.cell.inputs:
                source = changed.driver.get(net)
                if source is None or source[0] != "inst":
                    raise TableError(f"{row.name}/{pin}: net {net} has no cell driver")
                pins = [source[1]] + [load for load, _ in changed.loads.get(net, []) if load != row.name]
                driver = distance(where, place_of(source[1]))
                nearest = min(distance(where, place_of(end)) for end in pins)
                worst = max(worst, nearest)
                parts.append(f"{pin} {driver:.1f}/{nearest:.1f}")
            else:
                loads = [load for load, _ in changed.loads.get(net, [])]
                if not loads:
                    raise TableError(f"{row.name}/{pin}: net {net} has no load")
                far = max(distance(where, place_of(end)) for end in loads)
                worst = max(worst, far)
                parts.append(f"{pin} {far:.1f}")
        verdict = "pass" if worst <= args.reach else "FAIL"
        if verdict == "FAIL":
            failed.append(f"spare {row.name}: {worst:.1f} um from a driver or load, over {args.reach} um")
        lines.append(f"{verdict} {row.name} at ({where[0]:.2f}, {where[1]:.2f}): {', '.join(parts)}")

    touched = sorted(set(nets.values()) | tie_nets(rows, netlist))
    lines.append("")
    lines.append(f"nets touched: {len(touched)}")
    for net in touched:
        lines.append(f"  {net}")
    if args.tcl:
        write_tcl(args.tcl, rows, nets, design, netlist, touched)
    if failed:
        lines += [f"FAIL {item}" for item in failed]
        lines.append("TRACE FAIL")
        return 1
    lines.append("TRACE PASS")
    return 0


def netlist_name(design, name):
    if name in design.netlist.insts:
        return name
    return design.register(name).name


def tie_nets(rows, netlist):
    # the tie nets that used spares leave
    ties = set()
    for row in rows:
        if row.kind not in ("gate", "flop"):
            continue
        inst = netlist.insts[row.name]
        for pin in row.connections:
            net = inst.pins.get(pin)
            if net is not None and pin in inst.cell.inputs:
                ties.add(net)
    return ties


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(path, rows, nets, design, netlist, touched):
    out = ["# written by eco/eco2/trace.py from the gate table"]
    out.append("set eco_new_nets {}")
    out.append("set eco_edits {}")
    existing = set(netlist.nets)
    for name, net in sorted(nets.items()):
        if net not in existing:
            out.append(f"lappend eco_new_nets {tcl_word(net)}")
        else:
            out.append(f"set eco_terms({name}) {tcl_word(net)}")
    for row in rows:
        if row.kind in ("gate", "flop"):
            inst = row.name
        elif row.kind == "move":
            inst = design.register(row.name).name
        else:
            continue
        for pin, name in row.connections.items():
            out.append(f"lappend eco_edits [list {tcl_word(inst)} {pin} {tcl_word(nets[name])}]")
    out.append("set eco_touched {}")
    for net in touched:
        out.append(f"lappend eco_touched {tcl_word(net)}")
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    sys.exit(main())
