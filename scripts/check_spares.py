#!/usr/bin/env python3
"""Spare cells of a placed or routed layout against the flow's spare settings."""

import argparse
import collections
import gzip
import os
import re
import sys

SPARE = re.compile(r"^spare_([a-z]+[0-9]+)_([A-Za-z0-9]+)_([0-9]+)$")
ISLAND = re.compile(r"^([a-z]+)([0-9]+)$")
RVT = "_ASAP7_75t_R"
TIE_LOW = "TIELOx1"
TIE_HIGH = "TIEHIx1"
SPARE_FLOP = "SDFHx1"
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_PORTS = ("clk", "hclk")
BORDER = 1.0
SCAN_ENABLE = "scan_en"
SHOWN = 10


class InputError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.failed = []

    def check(self, name, problems, summary, notes=()):
        status = "FAIL" if problems else "pass"
        self.lines.append(f"{status:4} {name}: {summary}")
        for problem in problems[:SHOWN]:
            self.lines.append(f"       {problem}")
        if len(problems) > SHOWN:
            self.lines.append(f"       and {len(problems) - SHOWN} more")
        for note in notes:
            self.lines.append(f"       note: {note}")
        if problems:
            self.failed.append(name)


def open_text(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# settings

def tcl_value(text, position, path):
    if text.startswith("{", position):
        depth = 0
        for end in range(position, len(text)):
            if text[end] == "{" and text[end - 1] != "\\":
                depth += 1
            elif text[end] == "}" and text[end - 1] != "\\":
                depth -= 1
                if depth == 0:
                    return text[position + 1:end]
        raise InputError(f"{path}: unbalanced braces after offset {position}")
    if text.startswith('"', position):
        end = text.find('"', position + 1)
        if end < 0:
            raise InputError(f"{path}: unterminated quote after offset {position}")
        return text[position + 1:end]
    return re.match(r"[^\s;]*", text[position:])[0]


def read_settings(paths):
    values = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^[ \t]*set[ \t]+(\w+)[ \t]+", text, re.M):
            values[match[1]] = (tcl_value(text, match.end(), path), path)
    settings = {}
    for name in ("spare_islands", "spare_mix", "spare_reach", "scan_chains"):
        if name not in values:
            raise InputError(f"no settings file sets {name} ({', '.join(paths)})")
        value, path = values[name]
        if "$" in value or "[" in value:
            raise InputError(f"{path}: {name} is not a plain value: {value}")
        settings[name] = value.strip()
    try:
        islands = settings["spare_islands"]
        settings["spare_islands"] = int(islands) if islands else 0
        settings["spare_reach"] = float(settings["spare_reach"])
        settings["scan_chains"] = int(settings["scan_chains"])
        words = settings["spare_mix"].split()
        if len(words) % 2:
            raise ValueError("spare_mix needs pairs of type and count")
        mix = {}
        for kind, count in zip(words[0::2], words[1::2]):
            if not re.match(r"^[A-Za-z0-9]+$", kind) or kind in mix or kind in (TIE_LOW, TIE_HIGH):
                raise ValueError(f"spare_mix: type {kind} is repeated, a tie cell or not a bare type")
            mix[kind] = int(count)
        settings["spare_mix"] = mix
    except ValueError as error:
        raise InputError(f"settings: {error}")
    return settings


# lef

class Master:
    __slots__ = ("name", "kind", "width", "height", "pins")

    def __init__(self, name):
        self.name = name
        self.kind = "CORE"
        self.width = None
        self.height = None
        self.pins = {}


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = skipped = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if skipped:
                    skipped = None if words == ["END", skipped] else skipped
                elif macro is None:
                    if words[0] == "PROPERTYDEFINITIONS":
                        skipped = words[0]
                    elif words[0] == "MACRO" and len(words) == 2:
                        macro = Master(words[1])
                elif pin is not None:
                    if words[0] == "DIRECTION":
                        pin[0] = words[1]
                    elif words[0] == "USE":
                        pin[1] = words[1]
                    elif words == ["END", pin[2]]:
                        pin = None
                elif words[0] == "CLASS":
                    macro.kind = " ".join(words[1:]).rstrip(";").strip()
                elif words[0] == "SIZE" and len(words) >= 4:
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif words[0] == "PIN" and len(words) == 2:
                    pin = macro.pins[words[1]] = ["INPUT", "SIGNAL", words[1]]
                elif words == ["END", macro.name]:
                    if macro.width is None:
                        raise InputError(f"{path}: {macro.name} has no SIZE")
                    masters[macro.name] = macro
                    macro = None
        if macro is not None:
            raise InputError(f"{path}: MACRO {macro.name} has no END")
    if not masters:
        raise InputError("the LEF files define no cell")
    return masters


# def

class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}
        self.duplicates = []
        self.nets = {}
        self.pins = collections.defaultdict(dict)
        self.ports = {}
        self.port_nets = collections.defaultdict(list)


SECTIONS = {"COMPONENTS", "NETS", "PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS",
            "GROUPS", "FILLS", "SCANCHAINS", "PROPERTYDEFINITIONS", "PINPROPERTIES", "STYLES", "SLOTS"}


def read_def(path):
    design = Design(path)
    section = None
    statement = []
    routing = False
    depth = 0
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            # routing takes most of a routed DEF and is not read
            if routing and ";" not in line:
                continue
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not statement:
                if section is None:
                    if words[0] in SECTIONS:
                        section = words[0]
                    elif words[0] == "UNITS" and len(words) >= 4:
                        design.units = int(float(words[3]))
                    continue
                if words == ["END", section]:
                    section = None
                    continue
            if section not in ("COMPONENTS", "NETS", "PINS"):
                continue
            for word in line.replace(";", " ; ").split():
                if word == ";":
                    store(design, section, statement, path, number)
                    statement = []
                    routing = False
                    depth = 0
                elif routing:
                    continue
                elif section == "NETS" and word == "+" and depth == 0:
                    routing = True
                else:
                    depth += (word == "(") - (word == ")")
                    statement.append(word)
    if statement or section is not None:
        raise InputError(f"{path}: ends inside the {section} section")
    if design.units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if not design.components:
        raise InputError(f"{path}: no components")
    return design


def store(design, section, tokens, path, number):
    if not tokens or tokens[0] != "-" or len(tokens) < 2:
        raise InputError(f"{path}:{number}: unreadable {section} statement")
    name = tokens[1]
    if section == "COMPONENTS":
        if len(tokens) < 3:
            raise InputError(f"{path}:{number}: component {name} has no master")
        status, at, orient = "UNPLACED", None, None
        for position, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and position + 5 < len(tokens) and tokens[position + 1] == "(":
                status = token
                at = (int(float(tokens[position + 2])), int(float(tokens[position + 3])))
                orient = tokens[position + 5]
        if name in design.components:
            design.duplicates.append(name)
        design.components[name] = (tokens[2], status, at, orient)
    elif section == "PINS":
        net = tokens[tokens.index("NET") + 1] if "NET" in tokens else name
        direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else "INPUT"
        design.ports[name.replace("\\", "")] = (net, direction)
    else:
        connections = []
        position = 2
        while position < len(tokens) and tokens[position] == "(":
            end = tokens.index(")", position)
            if end - position >= 3:
                connections.append((tokens[position + 1], tokens[position + 2]))
            position = end + 1
        design.nets[name] = connections
        for instance, pin in connections:
            if instance == "PIN":
                design.port_nets[name].append(pin.replace("\\", ""))
            else:
                design.pins[instance][pin] = name


def um(value, units):
    return value / units


def point(component, units):
    if component[2] is None:
        return "no point"
    return f"({um(component[2][0], units):.3f}, {um(component[2][1], units):.3f}) {component[3]}"


# connectivity

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        unknown = sorted({c[0] for c in design.components.values() if c[0] not in masters})
        if unknown:
            raise InputError(f"{design.path}: masters that no LEF defines: {', '.join(unknown[:5])}")
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN" or instance == "*":
                    continue
                component = design.components.get(instance)
                if component is None:
                    raise InputError(f"net {net} names the unknown instance {instance}")
                item = masters[component[0]].pins.get(pin)
                if item is None:
                    raise InputError(f"net {net}: {component[0]} has no pin {pin}")
                if item[1] in ("POWER", "GROUND"):
                    continue
                if item[0] == "OUTPUT":
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def kind(self, instance):
        return self.design.components[instance][0]

    def net(self, instance, pin):
        return self.design.pins.get(instance, {}).get(pin)

    def source(self, net, gates):
        """The port a net traces back to, the inversions on the way, and what stopped the trace."""
        inversions = 0
        for _ in range(256):
            if net is None:
                return None, inversions, "an unconnected pin"
            ports = [p for p in self.design.port_nets.get(net, []) if self.design.ports.get(p, (0, "INPUT"))[1] != "OUTPUT"]
            if ports:
                return ports[0], inversions, None
            driver = self.drivers.get(net)
            if driver is None:
                return None, inversions, f"undriven net {net}"
            master = self.kind(driver[0])
            if BUFFER.match(master):
                net = self.net(driver[0], "A")
            elif INVERTER.match(master):
                inversions += 1
                net = self.net(driver[0], "A")
            elif gates and CLOCK_GATE.match(master):
                net = self.net(driver[0], "CLK")
            else:
                return None, inversions, f"{driver[0]} ({master})"
        return None, inversions, "a loop"

    def scan_inputs(self, net, end):
        """Scan inputs and lockup latches a net reaches through buffers and inverters, and whether it reaches end."""
        found, reached, queue, visited = [], False, [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            reached |= current == end
            for instance, pin in self.loads.get(current, ()):
                master = self.kind(instance)
                if (pin == "SI" and SCAN_FLOP.match(master)) or (pin == "D" and LOCKUP.match(master)):
                    found.append(instance)
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and len(visited) < 32:
                    queue.append(self.net(instance, "Y"))
        return found, reached

    def functional_loads(self, net):
        """Loads a net reaches through buffers and inverters that are neither scan inputs nor lockup latches."""
        found, queue, visited = [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for instance, pin in self.loads.get(current, ()):
                master = self.kind(instance)
                if (pin == "SI" and SCAN_FLOP.match(master)) or (pin == "D" and LOCKUP.match(master)):
                    continue
                if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    queue.append(self.net(instance, "Y"))
                else:
                    found.append(f"{instance}/{pin}")
        return found


def box(component, masters, units):
    master = masters[component[0]]
    width, height = master.width, master.height
    if component[3] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = um(component[2][0], units), um(component[2][1], units)
    return x, y, x + width, y + height


def centre(component, masters, units):
    x1, y1, x2, y2 = box(component, masters, units)
    return (x1 + x2) / 2, (y1 + y2) / 2


def signal_pins(master, direction):
    return sorted(name for name, (kind, use, _) in master.pins.items()
                  if kind == direction and use not in ("POWER", "GROUND"))


# items

def spares_of(design):
    spares, unparsed = {}, []
    for name in design.components:
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if match:
            spares[name] = (match[1], match[2], int(match[3]))
        else:
            unparsed.append(name)
    return spares, unparsed


def check_islands(design, start, spares, unparsed, settings, masters, report):
    units = design.units
    islands = collections.defaultdict(list)
    for name, (island, _, _) in spares.items():
        islands[island].append(name)
    start_islands = {island for island, _, _ in spares_of(start)[0].values()}
    problems = [f"{name}: not named spare_<island>_<type>_<index>" for name in sorted(unparsed)]
    wanted = settings["spare_islands"]
    if len(islands) != wanted:
        problems.append(f"{len(islands)} islands, spare_islands {wanted}")
    for island in sorted(start_islands - set(islands)):
        problems.append(f"island {island} of the start database is missing")
    largest, where = (0.0, 0.0), "-"
    for island, names in islands.items():
        boxes = [box(design.components[n], masters, units) for n in names if design.components[n][2] is not None]
        if boxes:
            size = (max(b[2] for b in boxes) - min(b[0] for b in boxes), max(b[3] for b in boxes) - min(b[1] for b in boxes))
            if size[0] * size[1] > largest[0] * largest[1]:
                largest, where = size, island
    report.check("islands", problems, f"{len(islands)} islands, spare_islands {wanted}; "
                 f"largest {largest[0]:.2f} x {largest[1]:.2f} um ({where})")
    return islands


def check_mix(design, spares, islands, settings, report):
    wanted = dict(settings["spare_mix"], **{TIE_LOW: 1, TIE_HIGH: 1})
    problems = [f"{name}: named twice in the DEF" for name in sorted(set(design.duplicates)) if name.startswith("spare_")]
    for island in sorted(islands):
        counts = collections.Counter(spares[name][1] for name in islands[island])
        for kind in sorted(set(counts) | set(wanted)):
            if counts[kind] != wanted.get(kind, 0):
                problems.append(f"{island}: {counts[kind]} {kind}, the mix has {wanted.get(kind, 0)}")
            indices = sorted(spares[name][2] for name in islands[island] if spares[name][1] == kind)
            if indices != list(range(len(indices))):
                problems.append(f"{island}: {kind} indices {indices}, wanted 0 to {len(indices) - 1}")
    for name in sorted(spares):
        master = design.components[name][0]
        if master != spares[name][1] + RVT:
            problems.append(f"{name}: master {master}, wanted {spares[name][1] + RVT}")
    if not spares:
        problems.append("no spare cells")
    per_island = sum(wanted.values())
    report.check("mix", problems, f"{len(spares)} spare and tie cells, {per_island} an island "
                 f"({' '.join(f'{k} {v}' for k, v in wanted.items())}), RVT")


def check_ties(netlist, spares, islands, masters, report, used=()):
    tie_nets, problems, tied = {}, [], 0
    for island in sorted(islands):
        lows = [name for name in islands[island] if spares[name][1] == TIE_LOW]
        if len(lows) != 1:
            problems.append(f"{island}: {len(lows)} tie-low cells")
            continue
        tie_nets[island] = netlist.net(lows[0], "L")
        if tie_nets[island] is None:
            problems.append(f"{island}: {lows[0]} output L is unconnected")
    for name in sorted(spares):
        island, kind, _ = spares[name]
        if kind in (TIE_LOW, TIE_HIGH) or name in used:
            continue
        master = masters[netlist.kind(name)]
        pins = ["D"] if kind == SPARE_FLOP else signal_pins(master, "INPUT")
        for pin in pins:
            net = netlist.net(name, pin)
            if net is not None and net == tie_nets.get(island):
                tied += 1
            else:
                problems.append(f"{name}/{pin} on {net or 'no net'}, not the tie-low net of {island}")
    if not tied and not problems:
        problems.append("no spare input to check")
    unused = f" of the {len(spares) - len(used)} spares not in use" if used else ""
    report.check("tied inputs", problems, f"{tied} spare inputs (logic inputs and flop D){unused} on their own island's "
                 f"tie-low net, {len(tie_nets)} tie-low nets")
    return tie_nets


def check_outputs(netlist, spares, tie_nets, masters, report, used=()):
    problems, open_count = [], 0
    for name in sorted(spares):
        island, kind, _ = spares[name]
        if kind in (TIE_LOW, SPARE_FLOP) or name in used:
            continue
        for pin in signal_pins(masters[netlist.kind(name)], "OUTPUT"):
            net = netlist.net(name, pin)
            others = [c for c in netlist.design.nets.get(net, []) if c != (name, pin)] if net else []
            if others:
                problems.append(f"{name}/{pin} drives {net} ({len(others)} connections)")
            else:
                open_count += 1
    for island, net in sorted(tie_nets.items()):
        if net is None:
            continue
        for instance, pin in netlist.design.nets.get(net, []):
            if instance == "PIN":
                problems.append(f"{island}: the tie-low net {net} reaches port {pin}")
                continue
            owner = spares.get(instance)
            if owner and owner[1] == TIE_LOW and pin == "L":
                continue
            if instance in used:
                problems.append(f"{island}: the tie-low net {net} still reaches {instance}/{pin}, a spare in use")
            elif owner is None or owner[0] != island:
                problems.append(f"{island}: the tie-low net {net} reaches {instance}/{pin}, not a spare of the island")
            elif owner[1] == SPARE_FLOP and pin != "D":
                problems.append(f"{island}: the tie-low net {net} reaches the flop pin {instance}/{pin}")
            elif owner[1] == TIE_HIGH:
                problems.append(f"{island}: the tie-low net {net} reaches the tie-high cell {instance}")
    if not open_count and not problems:
        problems.append("no spare output to check")
    report.check("open outputs", problems, f"{open_count} logic and tie-high outputs open, "
                 f"{len(tie_nets)} tie-low nets reaching only their own island's spare inputs")


def read_used(path):
    # spares of a gate table: rows of kind gate or flop, the spare's name in the second column
    used = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2:
                raise InputError(f"{path} row {number}: fewer than two columns")
            if fields[0] in ("gate", "flop"):
                used.append(fields[1])
    if not used:
        raise InputError(f"{path} names no spare in use")
    return used


def check_used(netlist, spares, used, tie_nets, masters, report):
    problems = []
    for name in used:
        if name not in spares:
            problems.append(f"{name}: in the gate table but no spare of the layout")
            continue
        island, kind, _ = spares[name]
        master = masters[netlist.kind(name)]
        inputs = ["D"] if kind == SPARE_FLOP else signal_pins(master, "INPUT")
        for pin in inputs:
            net = netlist.net(name, pin)
            if net is None:
                problems.append(f"{name}/{pin} is unconnected")
            elif net in tie_nets.values():
                problems.append(f"{name}/{pin} is still on the tie-low net {net}")
        outputs = ["QN"] if kind == SPARE_FLOP else signal_pins(master, "OUTPUT")
        for pin in outputs:
            net = netlist.net(name, pin)
            others = [c for c in netlist.design.nets.get(net, []) if c != (name, pin)] if net else []
            if not others:
                problems.append(f"{name}/{pin} drives nothing")
    report.check("used", problems, f"{len(used)} spares of the gate table in use, inputs off the tie-low nets "
                 f"and outputs driving loads")


def check_points(design, start, spares, report):
    start_spares, _ = spares_of(start)
    problems, held = [], 0
    for name in sorted(set(start_spares) | set(spares)):
        now, then = design.components.get(name), start.components.get(name)
        if now is None:
            problems.append(f"{name}: in the start database, missing here")
            continue
        if then is None:
            problems.append(f"{name}: not in the start database")
            continue
        wrong = []
        if now[0] != then[0]:
            wrong.append(f"master {now[0]}, start {then[0]}")
        if now[2] != then[2] or now[3] != then[3]:
            wrong.append(f"at {point(now, design.units)}, start {point(then, start.units)}")
        if now[1] != "FIXED" or then[1] != "FIXED":
            wrong.append(f"{now[1]} here, {then[1]} at the start")
        if wrong:
            problems.append(f"{name}: {', '.join(wrong)}")
        else:
            held += 1
    if not start_spares:
        problems.append(f"the start database {start.path} holds no spare cells")
    report.check("points", problems, f"{held} of {len(start_spares)} spare and tie cells of the start database "
                 f"at their points, masters and orientations, FIXED")


def register_points(netlist, masters, units):
    """Centres of non-spare registers whose clock traces to port hclk, and the count of registers."""
    points, registers, unplaced = [], 0, []
    for name, component in netlist.design.components.items():
        if name.startswith("spare_") or not REGISTER.match(component[0]):
            continue
        registers += 1
        port, _, _ = netlist.source(netlist.net(name, "CLK"), gates=True)
        if port != "hclk":
            continue
        if component[2] is None:
            unplaced.append(name)
        else:
            points.append((name, centre(component, masters, units)))
    return points, registers, unplaced


def island_centres(design, islands, masters):
    centres = {}
    for island, names in islands.items():
        boxes = [box(design.components[n], masters, design.units) for n in names if design.components[n][2] is not None]
        if boxes:
            centres[island] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                               (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    return centres


def check_flops(netlist, spares, islands, centres, settings, masters, report, used=()):
    reach = settings["spare_reach"]
    design = netlist.design
    hclk_points, registers, unplaced = register_points(netlist, masters, design.units)
    problems = [f"{name}: an hclk register that is not placed, so island clocks cannot be set" for name in unplaced[:3]]
    clocks, notes, counts, hclk_islands = {}, [], collections.Counter(), []
    for island in sorted(islands):
        if island not in centres:
            continue
        x, y = centres[island]
        nearest = min(((abs(x - p[0]) + abs(y - p[1]), n) for n, p in hclk_points), default=(float("inf"), None))
        near_hclk = nearest[0] <= reach
        if near_hclk:
            hclk_islands.append(island)
        # the flow sets island clocks on the global placement, and legalization moves registers by
        # up to a micron, so an island that close to the bound may hold either clock
        either = abs(nearest[0] - reach) < BORDER
        if either:
            notes.append(f"{island}: nearest hclk register {nearest[1]} at {nearest[0]:.2f} um, "
                         f"within {BORDER:g} um of the bound, either clock taken")
        flops = sorted(name for name in islands[island] if spares[name][1] == SPARE_FLOP)
        for name in flops:
            first = name.endswith("_0")
            wanted = "hclk" if near_hclk and first else "clk"
            master = netlist.kind(name)
            if master != SPARE_FLOP + RVT:
                problems.append(f"{name}: master {master}, wanted {SPARE_FLOP + RVT}")
            port, inversions, stop = netlist.source(netlist.net(name, "CLK"), gates=False)
            clocks[name] = port or "none"
            if port not in CLOCK_PORTS:
                problems.append(f"{name}: CLK does not trace to clk or hclk through buffers and inverters, "
                                f"it stops at {stop}")
            elif port != wanted and not (either and first):
                near = f"{nearest[0]:.2f} um" if nearest[1] else "none"
                problems.append(f"{name}: on {port}, island {island} is on {wanted} "
                                f"(nearest hclk register {near}, reach {reach:g} um)")
            elif inversions % 2:
                problems.append(f"{name}: CLK reaches {port} through {inversions} inversions")
            else:
                counts[port] += 1
            port, inversions, stop = netlist.source(netlist.net(name, "SE"), gates=False)
            if port != SCAN_ENABLE or inversions % 2:
                problems.append(f"{name}: SE traces to {port or stop}, with {inversions} inversions, not {SCAN_ENABLE}")
            stray = netlist.functional_loads(netlist.net(name, "QN"))
            if stray and name not in used:
                problems.append(f"{name}: QN reaches {stray[0]}, which is not a scan input"
                                + (f", and {len(stray) - 1} more" if len(stray) > 1 else ""))
    total = sum(1 for s in spares.values() if s[1] == SPARE_FLOP)
    if not total:
        problems.append("no spare flop to check")

    # every hclk register has an hclk spare flop within reach, as every register has a clk one
    hclk_centres = [centres[i] for i in sorted(set(hclk_islands)) if i in centres]
    hclk_worst = (0.0, None)
    for name, (x, y) in hclk_points:
        distance = min((abs(x - p[0]) + abs(y - p[1]) for p in hclk_centres), default=float("inf"))
        hclk_worst = max(hclk_worst, (distance, name))
        if distance > reach + 1e-9:
            problems.append(f"{name}: an hclk register {distance:.2f} um from the nearest hclk spare flop's island")
    hclk_reach = f"{hclk_worst[0]:.2f} um ({hclk_worst[1]})" if hclk_worst[1] else "no hclk register"
    report.check("flops", problems, f"{total} spare flops, {counts['clk']} on clk and {counts['hclk']} on hclk as their "
                 f"islands' rule gives ({len(hclk_points)} of {registers} registers on hclk); "
                 f"islands with an hclk flop: {' '.join(hclk_islands) or 'none'}; hclk registers to those islands "
                 f"at most {hclk_reach}", notes)
    return clocks


def check_chains(netlist, spares, settings, report):
    design = netlist.design
    count = settings["scan_chains"]
    scan_flops = {name for name, c in design.components.items() if SCAN_FLOP.match(c[0])}
    clock_of = {}

    def clock(name):
        if name not in clock_of:
            clock_of[name] = netlist.source(netlist.net(name, "CLK"), gates=True)[0]
        return clock_of[name]

    problems, lengths, spare_counts, seen, places = [], [], [], set(), {}
    for chain in range(count):
        net = design.ports.get(f"scan_in[{chain}]", (None,))[0]
        end = design.ports.get(f"scan_out[{chain}]", (None,))[0]
        if net is None or end is None:
            problems.append(f"chain {chain}: no port scan_in[{chain}] or scan_out[{chain}]")
            lengths.append(0)
            spare_counts.append(0)
            continue
        length, spare_count, previous, finished = 0, 0, None, False
        while length <= len(scan_flops):
            following, finished = netlist.scan_inputs(net, end)
            if finished and not following:
                break
            if len(following) != 1:
                problems.append(f"chain {chain}: net {net} leads to {len(following)} scan inputs")
                finished = False
                break
            instance = following[0]
            if instance in scan_flops:
                if instance in seen:
                    problems.append(f"chain {chain}: {instance} is reached twice")
                    finished = False
                    break
                seen.add(instance)
                places[instance] = (chain, length)
                length += 1
                spare_count += instance in spares
                own = clock(instance)
                if previous is not None and own != previous[1]:
                    problems.append(f"chain {chain}: {previous[0]} on {previous[1]} to {instance} on {own} "
                                    f"without a lockup latch")
                previous = (instance, own)
                net = netlist.net(instance, "QN")
            else:
                previous = None
                net = netlist.net(instance, "Q")
        if not finished:
            problems.append(f"chain {chain}: does not reach scan_out[{chain}]")
        lengths.append(length)
        spare_counts.append(spare_count)
    missing = sorted(scan_flops - seen)
    for name in [n for n in missing if n in spares] + [n for n in missing if n not in spares][:3]:
        problems.append(f"{name}: {'spare' if name in spares else 'scan'} flop in no chain")
    if len(missing) > 3:
        problems.append(f"{len(missing)} scan flops in no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chains are not balanced within 1: {min(lengths)} to {max(lengths)} flops")
    report.check("chains", problems, f"{count} chains of {' '.join(map(str, lengths))} flops, spare flops "
                 f"{' '.join(map(str, spare_counts))}; {len(seen)} of {len(scan_flops)} scan flops")
    return places


def check_reach(design, centres, settings, masters, report):
    reach = settings["spare_reach"]
    units = design.units
    points = list(centres.items())
    worst, cells, unplaced, beyond = (-1.0, None, None), 0, [], []
    for name, component in design.components.items():
        master = masters[component[0]]
        if name.startswith("spare_") or NOT_LOGIC.match(component[0]) or master.kind.startswith("BLOCK") \
                or master.kind in ("CORE SPACER", "CORE WELLTAP"):
            continue
        if component[2] is None:
            unplaced.append(name)
            continue
        cells += 1
        if not points:
            continue
        x, y = centre(component, masters, units)
        distance, island = min((abs(x - p[0]) + abs(y - p[1]), i) for i, p in points)
        if distance > worst[0]:
            worst = (distance, name, island, (x, y))
        if distance > reach + 1e-9:
            beyond.append((distance, name, island))
    problems = []
    if not points:
        problems.append("no placed island")
    if unplaced:
        problems.append(f"{len(unplaced)} logic cells are not placed, such as {unplaced[0]}")
    for distance, name, island in sorted(beyond, reverse=True):
        problems.append(f"{name}: {distance:.2f} um from the nearest island, {island}")
    regions = collections.Counter(ISLAND.match(i)[1] for i in centres)
    where = f"{worst[1]} at ({worst[3][0]:.2f}, {worst[3][1]:.2f}), nearest island {worst[2]}" if worst[1] else "no cell"
    report.check("reach", problems, f"worst {max(worst[0], 0.0):.2f} um, bound {reach:g} um ({where}); {cells} logic "
                 f"cells, {len(beyond)} beyond; islands by region: "
                 f"{', '.join(f'{r} {n}' for r, n in sorted(regions.items())) or 'none'}")


def read_arrivals(entries, spares):
    # CORNER=FILE, each file a line 'name late_ps early_ps' for every spare flop
    arrivals = []
    flops = {name for name, (_, kind, _) in spares.items() if kind == SPARE_FLOP}
    for entry in entries:
        corner, sep, path = entry.partition("=")
        if not sep:
            raise InputError(f"--arrival {entry}: not CORNER=FILE")
        values = {}
        with open_text(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 3:
                    raise InputError(f"{path} line {number}: not 'name late_ps early_ps'")
                values[words[0]] = (float(words[1]), float(words[2]))
        missing = sorted(flops - set(values))
        if missing:
            raise InputError(f"{path}: no clock arrival for {len(missing)} spare flops, such as {missing[0]}")
        arrivals.append((corner, values))
    return arrivals


def write_table(path, layout, netlist, spares, clocks, places, used=None, arrivals=()):
    design = netlist.design
    extra = ""
    if used is not None:
        extra += "\tuse"
    extra += "".join(f"\tclock_{corner}_late_ps\tclock_{corner}_early_ps" for corner, _ in arrivals)
    lines = [f"# spare cells of {layout}, written by scripts/check_spares.py; x and y in um at the cell's origin,",
             "# and for spare flops (SDFHx1, output QN only) the clock pin's net, chain and position (from scan_in, 0 first)"
             + (", and the rising clock's latest and earliest arrival at the clock pin" if arrivals else ""),
             "name\ttype\tclock\tisland\tx\ty\torientation\tclock_net\tchain\tposition" + extra]
    for name in sorted(spares, key=lambda n: (spares[n][0], spares[n][1], spares[n][2])):
        island, kind, _ = spares[name]
        at = design.components[name][2]
        x, y = (f"{um(v, design.units):.3f}" for v in at) if at else ("-", "-")
        chain, position = places.get(name, ("-", "-"))
        clock_net = (netlist.net(name, "CLK") or "-") if kind == SPARE_FLOP else "-"
        row = (f"{name}\t{kind}\t{clocks.get(name, '-')}\t{island}\t{x}\t{y}\t"
               f"{design.components[name][3]}\t{clock_net}\t{chain}\t{position}")
        if used is not None:
            row += "\tused" if name in used else "\tfree"
        for _, values in arrivals:
            row += "\t%.1f\t%.1f" % values[name] if name in values else "\t-\t-"
        lines.append(row)
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(args, report):
    settings = read_settings(args.settings)
    if settings["spare_islands"] == 0:
        return "spares are off (spare_islands is 0 or empty); this check runs only on a layout with spares"
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    start = read_def(args.start)
    netlist = Netlist(design, masters)
    for name, component in start.components.items():
        if name.startswith("spare_") and component[0] not in masters:
            raise InputError(f"{args.start}: {name} is of master {component[0]}, which no LEF defines")

    spares, unparsed = spares_of(design)
    used = read_used(args.used) if args.used else []
    arrivals = read_arrivals(args.arrival, spares) if args.arrival else []
    islands = check_islands(design, start, spares, unparsed, settings, masters, report)
    check_mix(design, spares, islands, settings, report)
    tie_nets = check_ties(netlist, spares, islands, masters, report, used)
    check_outputs(netlist, spares, tie_nets, masters, report, used)
    if args.used:
        check_used(netlist, spares, used, tie_nets, masters, report)
    check_points(design, start, spares, report)
    centres = island_centres(design, islands, masters)
    clocks = check_flops(netlist, spares, islands, centres, settings, masters, report, used)
    places = check_chains(netlist, spares, settings, report)
    check_reach(design, centres, settings, masters, report)
    if args.table:
        write_table(args.table, args.def_file, netlist, spares, clocks, places,
                    used if args.used else None, arrivals)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed layout")
    parser.add_argument("--start", required=True, help="layout of the stage that fixed the spares")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and SRAM LEF (repeat)")
    parser.add_argument("--settings", action="append", required=True, help="Tcl settings file (repeat, later wins)")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--table", help="spare table to write (tab-separated)")
    parser.add_argument("--used", help="gate table of a metal-only change: its gate and flop rows name the spares in use")
    parser.add_argument("--arrival", action="append", metavar="CORNER=FILE",
                        help="clock arrival of every spare flop at a corner, for the table (repeat)")
    args = parser.parse_args()

    report = Report()
    try:
        off = run(args, report)
    except (InputError, OSError, ValueError, IndexError, KeyError) as error:
        kind = "input" if isinstance(error, InputError) else type(error).__name__
        text = f"check_spares: cannot check: {kind}: {error}\nSPARES ERROR\n"
        sys.stdout.write(text)
        if args.report:
            with open(args.report, "w") as handle:
                handle.write(text)
        return 2
    if off:
        report.check("spares", [off], "spare_islands 0")
    verdict = f"SPARES FAIL ({', '.join(report.failed)})" if report.failed else "SPARES PASS"
    text = "\n".join(report.lines + [f"layout {args.def_file}", verdict]) + "\n"
    sys.stdout.write(text)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
