#!/usr/bin/env python3
"""Sign-off's per-instance power of a routed layout by cell class and by unit, with SRAM port duty on the workload."""

import argparse
import collections
import math
import os
import re
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from check_spares import BUFFER, CLOCK_GATE, INVERTER, REGISTER, InputError, Netlist, read_def, read_lef  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAM = "fakeregfile_128x64"
SRAM_PORTS = (("ren_in", "rclk"), ("wen_in", "wclk"))
LATCH = re.compile(r"^(DHL|DLL)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TREE = re.compile(r"^clkbuf_")
SRAM_CLOCK_BUFFER = re.compile(r"_clock_buffer$")
FLATTENED = re.compile(r"^(_\d+_|(rebuffer|remap|fanout|load_slew)\d+)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MILLIWATTS = 1e3

PIPELINES = [f"update pipeline {index}" for index in range(8)]
PIPELINE_SUM = "update pipelines, sum"
GLUE = "top-level glue"
UNITS = (["intake", "merge", "allocator"] + PIPELINES
         + ["readout", "control", "register slave", "crossings", "port buffers", "clock tree", "hold buffers",
            "spares", "other", GLUE])

# class rules, first match wins
CLASS_RULES = [
    ("SRAM macros", "macro", lambda name, cell, kind: kind.startswith("BLOCK")),
    ("SRAM clock buffers", "clock", lambda name, cell, kind: SRAM_CLOCK_BUFFER.search(name) and BUFFER.match(cell)),
    ("tree buffers and inverters", "clock",
     lambda name, cell, kind: TREE.match(name) and (BUFFER.match(cell) or INVERTER.match(cell))),
    ("clock gates", "clock", lambda name, cell, kind: CLOCK_GATE.match(cell)),
    ("flops", "sequential", lambda name, cell, kind: REGISTER.match(cell)),
    ("latches and lockup latches", "sequential", lambda name, cell, kind: LATCH.match(cell)),
    ("fill, tap and decap", "physical", lambda name, cell, kind: PHYSICAL.match(cell)),
    ("logic, ties and buffers", "combinational", lambda name, cell, kind: kind.startswith("CORE")),
]
CLASSES = ["clock", "sequential", "combinational", "macro", "physical"]

# unit rules on instance names, first match wins
UNIT_RULES = [
    (r"^u_pipe_(\d)\.u_sram\.u_macro$", "update pipeline {0}", "SRAM of the pipeline"),
    (r"^u_pipe_(\d)\.", "update pipeline {0}", "hist_bank_pipe"),
    (r"^u_merge\.", "merge", "hist_merge"),
    (r"^u_alloc\.", "allocator", "hist_alloc"),
    (r"^u_intake\.", "intake", "hist_intake"),
    (r"^u_readout\.", "readout", "hist_readout"),
    (r"^u_ctrl\.", "control", "hist_ctrl"),
    (r"^u_regs\.", "register slave", "hist_regs"),
    (r"^u_cdc\.", "crossings", "hist_cdc and its synchronizers"),
    (r"^u_core_reset\.", "crossings", "core reset synchronizer"),
    (r"^clkbuf_", "clock tree", "tree builder's buffers"),
    (r"_clock_buffer$", "clock tree", "buffer beside each SRAM's clock pins"),
    (r"^hold\d+$", "hold buffers", "hold repair (tree, global route and ECO stages)"),
    (r"^spare_", "spares", "spare islands"),
    (r"^(input|output)\d+$|_port_buffer\d*$", "port buffers", "port buffers"),
    (r"^scan_lockup_", "other", "scan lockup latches"),
    (r"^(FILLER|TAP|PHY_EDGE|DECAP)", "other", "fill, taps and end caps"),
]
UNIT_RULES = [(re.compile(pattern), unit, note) for pattern, unit, note in UNIT_RULES]
# a wrapper of two files, by word-address bit 6, in place of the first rule
HALF = re.compile(r"\.u_sram\.u_macro_(lo|hi)$")
HALF_RULE = (re.compile(r"^u_pipe_(\d)\.u_sram\.u_macro_(lo|hi)$"), "update pipeline {0}",
             "SRAM halves of the pipeline (words 0 to 63 and 64 to 127)")
FLATTENED_SOURCE = ("no hierarchy (synthesis _N_, repair rebuffer, remap, fanout, load_slew): the unit owning most "
                  "of the named cells and ports that its output cone reaches first, else the majority unit of its "
                  "drivers, a tie to the earlier row, else top-level glue")
PORT_UNITS = [(re.compile(r"^vec_"), "intake"), (re.compile(r"^m_axis_"), "readout"),
              (re.compile(r"^h"), "register slave"), (re.compile(r"^(scan_|test_)"), "other")]
PASSING = ("hold buffers", "port buffers")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def open_text(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    return open(path)


def plural(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def mw(value):
    return f"{value * MILLIWATTS:.3f}"


def uw(value):
    return f"{value * 1e6:.2f}"


# inputs

def read_instances(path):
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        unknown = [name for name in header if name not in COLUMNS]
        missing = [name for name in COLUMNS if name not in header]
        if unknown or missing:
            raise InputError(f"{path}: unknown columns {unknown or 'none'}, missing columns {missing or 'none'}")
        order = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            name, cell = fields[order[0]], fields[order[1]]
            try:
                values = [float(fields[index]) for index in order[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed power figure in {line.strip()!r}")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise InputError(f"{path}:{number}: negative or non-finite power for {name}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * values[3] + 1e-15:
                raise InputError(f"{path}:{number}: total_w of {name} is not internal, switching and leakage")
            if name in rows:
                raise InputError(f"{path}:{number}: {name} appears twice")
            rows[name] = (cell, values)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_power_log(path):
    found = {"warnings": 0, "pins": None, "finished": False}
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("[ERROR"):
                raise InputError(f"{path}:{number}: {line}")
            if re.match(r"^\[WARNING [A-Z]+-\d+\] ", line):
                found["warnings"] += 1
            elif match := re.match(r"^PINS (\d+)$", line):
                found["pins"] = int(match[1])
            elif line == "SCRIPT FINISHED":
                found["finished"] = True
            else:
                raise InputError(f"{path}:{number}: unparsed line {line!r}")
    if not found["finished"]:
        raise InputError(f"{path}: no SCRIPT FINISHED, so the power run did not end")
    return found


def read_activity(path):
    activity = {}
    block = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            # the trailing foreach block applies the settings in the timer and holds no figure
            if block:
                block = line != "}"
                continue
            if line.startswith("foreach {objects setter}"):
                block = True
                continue
            match = re.match(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', line)
            if not match:
                raise InputError(f"{path}:{number}: unparsed line {line[:80]!r}")
            try:
                rate, duty = float(match[2]), float(match[3])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed figures in {line[:80]!r}")
            if rate < 0 or not 0 <= duty <= 1:
                raise InputError(f"{path}:{number}: toggle rate {rate} or duty {duty} out of range")
            activity[unescape(match[1])] = (rate, duty)
    if block:
        raise InputError(f"{path}: the foreach block has no end")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def liberty_group(text, start, path):
    opening = text.find("{", start)
    depth = 0
    for position in range(opening, len(text)):
        depth += (text[position] == "{") - (text[position] == "}")
        if depth == 0:
            return text[opening + 1:position]
    raise InputError(f"{path}: unbalanced braces after offset {start}")


def read_clock_energy(path, pins):
    with open_text(path) as handle:
        text = handle.read()
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"1V"', text)
    if not capacitance or capacitance[2].lower() != "pf" or float(capacitance[1]) != 1 or not voltage:
        raise InputError(f"{path}: energy is read in pJ, which needs a 1 pF load unit and a 1 V voltage unit")
    energy = {}
    for pin in pins:
        match = re.search(r"\bpin\s*\(\s*" + pin + r"\s*\)", text)
        if not match:
            raise InputError(f"{path}: no pin {pin}")
        body = liberty_group(text, match.end(), path)
        edges = []
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r"\s*\([^)]*\)", body)
            if not table:
                raise InputError(f"{path}: pin {pin} has no {edge}")
            values = re.search(r'values\s*\(\s*"([^"]*)"', liberty_group(body, table.end(), path))
            numbers = {float(value) for value in values[1].split(",")} if values else set()
            if len(numbers) != 1:
                raise InputError(f"{path}: {edge} of {pin} varies with slew, which this script does not look up")
            edges.append(numbers.pop() * 1e-12)
        energy[pin] = tuple(edges)
    return energy


def liberty_cell(path):
    with open_text(path) as handle:
        cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.M)
    if len(cells) != 1:
        raise InputError(f"{path}: {len(cells)} cells, where the SRAM's Liberty has one")
    return cells[0]


def sram_label(name):
    """u_pipe_N, with the half where the wrapper holds two files."""
    half = HALF.search(name)
    return name.split(".")[0] + (f" {half[1]}" if half else "")


def sram_order(name):
    return re.sub(HALF, "", name), name.endswith("_hi")


def read_assumed(path, cell):
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    with open(path, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}")
    value = limits.get("power", {}).get("macro_mw", {}).get(cell)
    if value is None:
        raise InputError(f"{path}: no [power] macro_mw.{cell}")
    return float(value) / MILLIWATTS


def read_components(path):
    names = set()
    with open_text(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside and (match := re.match(r"^\s*-\s+(\S+)\s", line)):
                names.add(unescape(match[1]))
    raise InputError(f"{path}: no COMPONENTS section")


def read_netlist_pins(path, cell, pins):
    with open_text(path) as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r"^\s*" + cell + r"\s+(\\\S+|\S+)\s*\(", text, re.M):
        body = text[match.end():text.index(");", match.end())]
        name = unescape(match[1].lstrip("\\"))
        found[name] = {}
        for pin in pins:
            connection = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^\s)]+)\s*\)", body)
            if not connection:
                raise InputError(f"{path}: {name} has no connection on {pin}")
            found[name][pin] = unescape(connection[1].strip().lstrip("\\"))
    if not found:
        raise InputError(f"{path}: no instance of {cell}")
    return found


# layout

class Layout:
    def __init__(self, def_path, lef_paths):
        self.masters = read_lef(lef_paths)
        self.design = read_def(def_path)
        self.netlist = Netlist(self.design, self.masters)
        self.cells = {unescape(name): component[0] for name, component in self.design.components.items()}
        self.raw = {unescape(name): name for name in self.design.components}
        self.port_nets = self.design.port_nets

    def kind(self, name):
        return self.masters[self.cells[name]].kind

    def net(self, name, pin):
        return self.netlist.net(self.raw[name], pin)

    def loads(self, net):
        return [(unescape(instance), pin) for instance, pin in self.netlist.loads.get(net, ())]

    def driver(self, net):
        found = self.netlist.drivers.get(net)
        return (unescape(found[0]), found[1]) if found else None

    def outputs(self, name):
        pins = self.masters[self.cells[name]].pins
        nets = self.design.pins.get(self.raw[name], {})
        return [net for pin, net in nets.items() if pins[pin][0] == "OUTPUT"]

    def inputs(self, name):
        pins = self.masters[self.cells[name]].pins
        nets = self.design.pins.get(self.raw[name], {})
        return [net for pin, net in nets.items()
                if pins[pin][0] != "OUTPUT" and pins[pin][1] not in ("POWER", "GROUND")]


def trace_clocks(layout, roots):
    """Cells of the clock network from the clock ports down, and the gate above every clocked register."""
    network, gate_of, strays = set(), {}, []
    stack = []
    for port in roots:
        net = layout.design.ports.get(port, (None,))[0]
        if net is None:
            raise InputError(f"{layout.design.path}: no clock port {port}")
        stack.append((net, None, port))
    seen = set()
    while stack:
        net, gate, root = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in layout.loads(net):
            cell = layout.cells[name]
            use = layout.masters[cell].pins[pin][1]
            if BUFFER.match(cell) or INVERTER.match(cell):
                network.add(name)
                stack.extend((output, gate, root) for output in layout.outputs(name))
            elif CLOCK_GATE.match(cell) and pin == "CLK":
                network.add(name)
                stack.extend((output, name, root) for output in layout.outputs(name))
            elif use == "CLOCK" or (layout.kind(name).startswith("BLOCK") and pin.lower().endswith("clk")):
                gate_of[name] = (gate, root)
            else:
                strays.append(f"{name} pin {pin} ({cell}) on clock net {net}")
    return network, gate_of, strays


# class table

def by_class(instances, layout):
    rows = {}
    unassigned = []
    for name, (cell, _) in instances.items():
        kind = layout.kind(name)
        rule = next((rule for rule in CLASS_RULES if rule[2](name, cell, kind)), None)
        if rule is None:
            unassigned.append(f"{name} ({cell}, LEF class {kind})")
        else:
            rows[name] = rule
    if unassigned:
        raise InputError(f"no class rule matches {plural(len(unassigned), 'instance')}, such as {unassigned[0]}")
    return rows


# unit table

def owner_of(name):
    for pattern, unit, _ in UNIT_RULES:
        match = pattern.search(name)
        if match:
            return unit.format(*match.groups())
    return None


def majority(votes):
    return max(votes, key=lambda unit: (votes[unit], -UNITS.index(unit)))


def by_unit(instances, layout, clock_cells):
    units, flattened, unnamed = {}, set(), []
    for name in instances:
        unit = owner_of(name)
        if unit is not None:
            units[name] = unit
        elif FLATTENED.match(name):
            flattened.add(name)
        else:
            unnamed.append(name)
    port_owner = {}
    for port in layout.design.ports:
        port_owner[port] = next((unit for pattern, unit in PORT_UNITS if pattern.match(port)), "other")

    # ends of each flattened cell's output cone
    passing = flattened | {name for name, unit in units.items() if unit in PASSING}
    reach = {}

    def ends(name):
        found = set()
        for net in layout.outputs(name):
            found.update(f"port {port}" for port in layout.port_nets.get(net, ())
                         if layout.design.ports[port][1] == "OUTPUT")
            found.update(load for load, _ in layout.loads(net) if load not in clock_cells)
        return found

    for start in sorted(flattened):
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                collected = set()
                for end in ends(name):
                    collected |= reach.get(end, set()) if end in passing else {end}
                reach[name] = collected
            elif name not in reach:
                reach[name] = set()
                stack.append((name, True))
                stack.extend((end, False) for end in ends(name) if end in passing and end not in reach)

    def unit_of_end(end):
        if end.startswith("port "):
            return port_owner[end[5:]]
        return units.get(end)

    labels, how = {}, {}
    for name in flattened:
        votes = collections.Counter(unit_of_end(end) for end in reach[name])
        votes.pop(None, None)
        if votes:
            labels[name] = majority(votes)
            how[name] = "cone"

    # a cell whose cone reaches no named cell takes its drivers' unit
    changed = True
    while changed:
        changed = False
        for name in sorted(flattened - set(labels)):
            votes = collections.Counter()
            for net in layout.inputs(name):
                driver = layout.driver(net)
                if driver:
                    votes[units.get(driver[0]) or labels.get(driver[0])] += 1
                votes.update(port_owner[port] for port in layout.port_nets.get(net, ())
                             if layout.design.ports[port][1] != "OUTPUT")
            for unit in (None, "clock tree") + PASSING:
                votes.pop(unit, None)
            if votes:
                labels[name] = majority(votes)
                how[name] = "drivers"
                changed = True
    for name in flattened:
        units[name] = labels.get(name, GLUE)
        how.setdefault(name, "glue")
    return units, how, unnamed


# tables

def list_table(title, header, rows, note=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    if note:
        lines += [note, ""]
    return "\n".join(lines)


def add(total, values):
    for index, value in enumerate(values):
        total[index] += value


def power_of(instances, names, column=3):
    return sum(instances[name][1][column] for name in names)


def class_table(args, instances, classes, assumed):
    sums = collections.defaultdict(lambda: [0, [0.0] * 4])
    for name, rule in classes.items():
        for key in (rule[0], rule[1], "total"):
            sums[key][0] += 1
            add(sums[key][1], instances[name][1])
    total = sums["total"][1][3]
    rows = []
    for group in CLASSES:
        members = [rule[0] for rule in CLASS_RULES if rule[1] == group]
        if group == "physical" and sums[group][1][3] == 0:
            rows.append([f"{members[0]} (no power)", sums[group][0], "0", "0", "0", "0", "0.0%"])
            continue
        keys = [(f"{group}: {member}", member) for member in members] if len(members) > 1 else []
        keys.append((f"**{group}**" if len(members) > 1 else f"**{group}** ({members[0]})", group))
        for label, key in keys:
            cells, values = sums[key]
            rows.append([label, cells] + [mw(value) for value in values] + [f"{values[3] / total:.1%}"])
    cells, values = sums["total"]
    rows.append(["**instances, total**", cells] + [mw(value) for value in values] + ["100.0%"])

    # the assumed SRAM power is not activity, so it is tested both inside and on top of the rows
    srams = [name for name, rule in classes.items() if rule[1] == "macro"]
    added = assumed * len(srams)
    rows.append([f"assumed SRAM power, {len(srams)} x {mw(assumed)} mW", "", "", "", "", mw(added), ""])
    rows.append(["**sign-off's power**", "", "", "", "", mw(total + added), ""])
    tolerance = 0.5 * 10 ** -len(args.signoff_mw.partition(".")[2]) + 1e-9
    reported = float(args.signoff_mw) / MILLIWATTS
    if abs(total + added - reported) * MILLIWATTS <= tolerance:
        where = "added on top of the instance rows"
    elif abs(total - reported) * MILLIWATTS <= tolerance:
        where = "already inside the instance rows"
    else:
        raise ValueError(f"the classes add to {total * MILLIWATTS:.4f} mW, {(total + added) * MILLIWATTS:.4f} mW "
                         f"with the assumed SRAM power, and neither is sign-off's {args.signoff_mw} mW within "
                         f"{tolerance:.4f} mW")
    note = (f"The instance rows add to {total * MILLIWATTS:.4f} mW and sign-off reports {args.signoff_mw} mW, so "
            f"the assumed {mw(assumed)} mW per SRAM ({mw(added)} mW) is {where}. Hold buffers, port buffers, tie "
            f"cells and spare logic count as combinational, spare flops as sequential.")
    return list_table(f"{args.title}, power by cell class (mW)",
                      ["Class", "Cells", "Internal", "Switching", "Leakage", "Total", "Share of instances"],
                      rows, note), total


def unit_tables(args, instances, units, how, unnamed, total, assumed):
    lost = [name for name in unnamed if instances[name][1][3] > 0]
    if lost:
        raise ValueError(f"no unit rule matches {plural(len(lost), 'instance')} with power, such as {lost[0]} "
                         f"({instances[lost[0]][0]}, {mw(instances[lost[0]][1][3])} mW)")

    # rule table
    matched = collections.defaultdict(list)
    for name in units:
        key = how.get(name) or next(index for index, rule in enumerate(UNIT_RULES) if rule[0].search(name))
        matched[key].append(name)
    rows = []
    for index, (pattern, unit, source) in enumerate(UNIT_RULES):
        rows.append([index + 1, f"``{pattern.pattern}``", unit.replace("{0}", "N"), source,
                     len(matched[index]), mw(power_of(instances, matched[index]))])
    for key, label in (("cone", "by output cone"), ("drivers", "by drivers"), ("glue", GLUE)):
        rows.append([len(rows) + 1, f"``{FLATTENED.pattern}``", label, FLATTENED_SOURCE if key == "cone" else "",
                     len(matched[key]), mw(power_of(instances, matched[key]))])
    rows.append(["", "none", "unassigned", "no rule matches, allowed only without power", len(unnamed),
                 mw(power_of(instances, unnamed))])
    text = list_table(
        f"{args.title}, rules that assign instances to units",
        ["Rule", "Name pattern", "Unit", "Source", "Instances", "Power (mW)"], rows,
        "Rules are tried in order and the first match assigns the instance. Output ports belong to the intake "
        "(vec_*), the readout (m_axis_*), the register slave (h*) and other (scan_*, test_*). Hold and port "
        "buffers pass a cone on, and the clock tree ends it.")

    # unit table
    table = {unit: [0, 0, 0.0, 0.0, 0.0] for unit in UNITS + [PIPELINE_SUM, "total"]}
    for name, unit in units.items():
        cell, values = instances[name]
        attributed = how.get(name) in ("cone", "drivers")
        for key in (unit, PIPELINE_SUM, "total") if unit in PIPELINES else (unit, "total"):
            row = table[key]
            row[0] += 1
            row[1] += attributed
            if cell == SRAM:
                row[4] += values[3]
            else:
                row[2] += values[3]
                row[3] += values[3] if attributed else 0.0
    rows = []
    order = UNITS[:3] + PIPELINES + [PIPELINE_SUM] + UNITS[3 + len(PIPELINES):] + ["total"]
    for unit in order:
        cells, attributed, logic, share, sram = table[unit]
        label = f"**{unit}**" if unit in (PIPELINE_SUM, "total") else unit
        rows.append([label, cells, attributed, mw(logic), mw(share), mw(sram) if sram else "",
                     mw(logic + sram), f"{(logic + sram) / total:.1%}"])
    glue = table[GLUE]
    text += "\n" + list_table(
        f"{args.title}, power by unit (mW)",
        ["Unit", "Cells", "Attributed cells", "Logic", "Attributed logic", "SRAM", "Total", "Share"], rows,
        f"Attributed cells have no hierarchy in their names and are placed by the cone rule. Their power is part "
        f"of the logic column. Top-level glue holds {glue[0]} cells and {mw(glue[2])} mW. The SRAM column is the "
        f"macro row of sign-off's report, without the assumed {mw(assumed)} mW. The sum of the update pipelines "
        f"is not counted again in the total.")
    return text


def gating_tables(args, instances, classes, units, gate_of, activity, figures):
    registers = [name for name, rule in classes.items() if rule[1] == "sequential"]
    unclocked = [name for name in registers if name not in gate_of]
    if unclocked:
        raise ValueError(f"{plural(len(unclocked), 'register')} without a clock from {', '.join(args.clock)}, "
                         f"such as {unclocked[0]}")
    flops = [name for name in registers if classes[name][0] == "flops"]

    # gated and free-running flops by unit
    gating = {}
    for name in flops:
        gate, root = gate_of[name]
        row = gating.setdefault((units[name], root), [0, 0.0, 0, 0.0])
        offset = 0 if gate else 2
        row[offset] += 1
        row[offset + 1] += instances[name][1][3]
    rows = []
    total = [0, 0.0, 0, 0.0]
    for unit in UNITS:
        for root in args.clock:
            if (unit, root) in gating:
                row = gating[(unit, root)]
                add(total, row)
                rows.append([unit, root, row[0], mw(row[1]), row[2], mw(row[3])])
    rows.append(["**total**", "", total[0], mw(total[1]), total[2], mw(total[3])])

    # spare flops have D tied low, so their internal power is that of an idle flop
    idle = collections.defaultdict(list)
    for name in flops:
        if units[name] == "spares":
            idle[gate_of[name][1]].append(instances[name][1][0])
    idle = {root: sum(values) / len(values) for root, values in idle.items()}
    spare_cells = sorted({instances[name][0] for name in flops if units[name] == "spares"})
    idle_note = ", ".join(f"{uw(value)} uW on {root}" for root, value in idle.items()) or "not known"
    text = list_table(
        f"{args.title}, flops behind a clock gate and free-running (power in mW)",
        ["Unit", "Clock", "Gated", "Gated power", "Free-running", "Free-running power"], rows,
        f"A flop is gated when a clock gate lies on its clock path from the port, traced through the tree's "
        f"buffers and inverters. Latches ({len(registers) - len(flops)}) are left out. The internal power of an "
        f"idle flop ({', '.join(spare_cells) or 'no spare flops'}, from the spare flops) is {idle_note}.")
    figures.append(("flops gated, free-running", f"{total[0]}, {total[2]}"))
    figures.extend((f"idle spare flop on {root}, internal (uW)", uw(value)) for root, value in idle.items())

    # free-running registers, the eight pipelines merged
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in flops:
        gate, root = gate_of[name]
        if gate or units[name] == "spares":
            continue
        clock = activity.get(root, (0.0, 0.0))[0]
        if clock == 0:
            raise InputError(f"{args.activity}: no toggle rate for the clock port {root}")
        stem = re.sub(r"\[\d+\]", "[]", re.sub(r"^u_pipe_\d\.", "u_pipe_*.", re.sub(r"\$_\w+$", "", name)))
        changes = max(activity.get(f"{name}.{pin}", (0.0, 0.0))[0] for pin in ("Q", "QN"))
        group = groups[(stem, root)]
        group[0] += 1
        group[1] += instances[name][1][3]
        group[2] = max(group[2], changes / clock * 2)
    rows = []
    rest = [0, 0.0, 0.0]
    for (stem, root), (flops_in, power, busiest) in sorted(groups.items(), key=lambda item: -item[1][1]):
        ceiling = flops_in * idle.get(root, 0.0) * (1 - min(busiest, 1.0))
        if flops_in < 4:
            add(rest, [flops_in, power, ceiling])
        else:
            rows.append([f"``{stem}``", root, flops_in, mw(power), f"{busiest:.1%}", mw(ceiling)])
    rows.append(["registers of fewer than 4 flops", "", rest[0], mw(rest[1]), "", mw(rest[2])])
    text += "\n" + list_table(
        f"{args.title}, free-running registers outside the spares (power in mW)",
        ["Register", "Clock", "Flops", "Power", "Busiest bit changes in", "Idle-cycle clock power"], rows,
        "A bit changes in at most the share of cycles given by its output's toggle rate over the clock's cycle "
        "rate, so the register loads at least as often as its busiest bit. Idle-cycle clock power is the flops "
        "times an idle flop's internal power times the share of cycles in which the busiest bit holds. It is "
        "the most that a clock gate could save, before the gate's own power.")
    return text


def sram_table(args, instances, layout, activity, energy, figures):
    srams = sorted((name for name, (cell, _) in instances.items() if cell == SRAM), key=sram_order)
    netlist_pins = read_netlist_pins(args.netlist, SRAM, [pin for pair in SRAM_PORTS for pin in pair])
    clock = activity.get(args.clock[0], (0.0, 0.0))[0]
    if clock == 0:
        raise InputError(f"{args.activity}: no toggle rate for the clock port {args.clock[0]}")

    # the slowest net that toggles (a reset) is taken to toggle once in the window
    slowest = min(rate for rate, _ in activity.values() if rate > 0)
    cycles = clock / 2 / slowest
    rows = []
    total = [0.0, 0.0]
    halves = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name in srams:
        row = [sram_label(name)]
        now = gated = 0.0
        duties = []
        for enable, pin in SRAM_PORTS:
            net = layout.net(name, enable)
            listed = netlist_pins.get(name, {}).get(enable)
            if net is None or listed != unescape(net):
                raise InputError(f"{name}.{enable}: the DEF and the netlist disagree on its net ({net}, {listed})")
            driver = layout.driver(net)
            if driver is None:
                raise InputError(f"{name}.{enable}: net {net} has no driver")
            source = f"{driver[0]}.{driver[1]}"
            for key in (source, f"{name}.{enable}", f"{name}.{pin}"):
                if key not in activity:
                    raise InputError(f"{args.activity}: no activity for {key}")
            duty = activity[source][1]
            duties.append(duty)
            if abs(duty - activity[f"{name}.{enable}"][1]) > 1e-6:
                raise ValueError(f"{name}.{enable}: duty {activity[f'{name}.{enable}'][1]} differs from that of "
                                 f"its driver {source} ({duty})")
            toggles = activity[f"{name}.{pin}"][0]
            power = sum(energy[pin]) * toggles / 2
            now += power
            gated += power * duty
            row += [f"``{unescape(net)}``", f"{duty:.2%}", f"{(1 - duty) * cycles:.0f}", f"{toggles / 1e9:.5f}"]
        add(total, [now, gated])
        rows.append(row + [mw(now), mw(instances[name][1][0]), mw(gated), mw(now - gated)])
        half = HALF.search(name)
        if half:
            add(halves[half[1]], [1] + duties + [now, instances[name][1][0], instances[name][1][2]])
    rows.append(["**total**"] + [""] * 8 + [mw(total[0]), mw(power_of(instances, srams, 0)), mw(total[1]),
                                            mw(total[0] - total[1])])
    energy_note = ", ".join(f"{pin} {rise * 1e12:.3f} pJ rising and {fall * 1e12:.3f} pJ falling"
                            for pin, (rise, fall) in energy.items())
    figures.append(("SRAM clock pins now, gated, saving (mW)",
                    f"{mw(total[0])}, {mw(total[1])}, {mw(total[0] - total[1])}"))
    text = half_table(args, halves, figures) + "\n" if halves else ""
    return text + list_table(
        f"{args.title}, SRAM port duty on the workload",
        ["SRAM", "ren_in net", "Read enabled", "Read idle cycles", "rclk (G toggles/s)", "wen_in net",
         "Write enabled", "Write idle cycles", "wclk (G toggles/s)", "Clock pins now (mW)",
         "Internal in report (mW)", "Clock pins gated (mW)", "Saving (mW)"], rows,
        f"Duty is the share of the activity window in which the enable is high, read at the driver of its net "
        f"and checked against the macro pin. The enables change only after a clock edge, so duty is also the "
        f"share of cycles with the port enabled. Clock-pin energy is the SRAM's Liberty figure ({energy_note}) "
        f"times the toggle rate. Gated assumes each pin gated by its own port's enable, so it toggles only in "
        f"enabled cycles. Idle cycles take the window as {cycles:.0f} cycles of {args.clock[0]}, the slowest "
        f"nonzero toggle rate ({slowest:.0f} per second) being one toggle.")


def half_table(args, halves, figures):
    rows = []
    for half, words in (("lo", "0 to 63"), ("hi", "64 to 127")):
        if half not in halves:
            raise InputError(f"no SRAM holds the {half} half, where others are split")
        files, read, write, now, internal, leakage = halves[half]
        rows.append([f"{half} (words {words})", files, f"{read / files:.2%}", f"{write / files:.2%}", mw(now),
                     mw(internal), mw(leakage)])
        figures.append((f"SRAM {half} halves: mean read and write duty, clock pins (mW)",
                        f"{read / files:.2%}, {write / files:.2%}, {mw(now)}"))
    return list_table(
        f"{args.title}, SRAM port duty by half",
        ["Half", "Files", "Mean read enabled", "Mean write enabled", "Clock pins (mW)", "Internal in report (mW)",
         "Leakage in report (mW)"], rows,
        "Each wrapper holds two files, selected by word-address bit 6. Duty is the mean over the half's files "
        "of the share of the window with the port enabled, and the clock pins' power is the Liberty figure "
        "times the pins' toggle rate, as in the table below.")


def lever_figures(args, instances, classes, units, clock_cells, log, figures):
    gates = [name for name, rule in classes.items() if rule[0] == "clock gates"]
    if gates:
        figures.append(("existing clock gates: cells, mean internal and mean total each (uW)",
                        f"{len(gates)}, {uw(power_of(instances, gates, 0) / len(gates))}, "
                        f"{uw(power_of(instances, gates) / len(gates))}"))

    # hold buffers by the stage that added them
    holds = [name for name, unit in units.items() if unit == "hold buffers"]
    counted = set()
    for label, path in (item.split("=", 1) for item in args.stage):
        names = read_components(path)
        fresh = [name for name in holds if name in names and name not in counted]
        counted.update(fresh)
        figures.append((f"hold buffers first in {label}, power (mW)",
                        f"{len(fresh)}, {mw(power_of(instances, fresh))}"))
    fresh = [name for name in holds if name not in counted]
    figures.append(("hold buffers after the stages named, power (mW)" if args.stage else "hold buffers, power (mW)",
                    f"{len(fresh)}, {mw(power_of(instances, fresh))}"))

    # clock network by cell
    tree = collections.defaultdict(lambda: [0, [0.0] * 4])
    for name in clock_cells:
        cell, values = instances[name]
        key = "clock gates" if CLOCK_GATE.match(cell) else cell
        tree[key][0] += 1
        add(tree[key][1], values)
    for cell, (cells, values) in sorted(tree.items()):
        figures.append((f"clock network, {cell}: cells, internal, switching, leakage (mW), internal each (uW)",
                        f"{cells}, {mw(values[0])}, {mw(values[1])}, {mw(values[2])}, {uw(values[0] / cells)}"))

    # leakage by threshold voltage
    leakage = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, values) in instances.items():
        match = FLAVOUR.search(cell)
        add(leakage[FLAVOURS[match[1]] if match else cell], [1, values[2]])
    for key, (cells, value) in sorted(leakage.items()):
        figures.append((f"leakage of {key} cells (mW)", f"{cells}, {mw(value)}"))
    logic = [name for name, rule in classes.items() if rule[1] == "combinational" and units[name] != "hold buffers"]
    figures.append(("combinational outside hold buffers: internal, switching (mW)",
                    f"{mw(power_of(instances, logic, 0))}, {mw(power_of(instances, logic, 1))}"))
    figures.append(("power run warnings, PINS line of its log", f"{log['warnings']}, {log['pins']}"))
    return list_table(f"{args.title}, figures for the power levers", ["Figure", "Value"],
                      [list(item) for item in figures])


def run(args):
    global SRAM
    SRAM = liberty_cell(args.sram_lib)
    instances = read_instances(args.instances)
    if any(HALF.search(name) for name in instances):
        UNIT_RULES[0] = HALF_RULE
    log = read_power_log(args.power_log)
    activity = read_activity(args.activity)
    layout = Layout(args.def_file, args.lef)
    energy = read_clock_energy(args.sram_lib, [pin for _, pin in SRAM_PORTS])
    assumed = read_assumed(args.limits, SRAM)
    only_layout = sorted(set(layout.cells) - set(instances))
    only_report = sorted(set(instances) - set(layout.cells))
    if only_layout or only_report:
        raise InputError(f"the power report and the DEF differ: {len(only_layout)} instances only in the DEF "
                         f"{only_layout[:2]}, {len(only_report)} only in the report {only_report[:2]}")
    moved = [name for name, (cell, _) in instances.items() if layout.cells[name] != cell]
    if moved:
        raise InputError(f"{plural(len(moved), 'instance')} with another cell in the DEF, such as {moved[0]}")

    # the name rules for clock cells must find exactly the traced clock network
    network, gate_of, strays = trace_clocks(layout, args.clock)
    if strays:
        raise InputError(f"{plural(len(strays), 'non-clock pin')} on clock nets, such as {strays[0]}")
    classes = by_class(instances, layout)
    clock_cells = {name for name, rule in classes.items() if rule[1] == "clock"}
    if clock_cells != network:
        named = sorted(clock_cells - network)
        traced = sorted(network - clock_cells)
        raise ValueError(f"the clock rules and the traced clock network differ: {len(named)} named but off every "
                         f"clock path {named[:2]}, {len(traced)} on a clock path but not named {traced[:2]}")

    figures = []
    text, total = class_table(args, instances, classes, assumed)
    units, how, unnamed = by_unit(instances, layout, clock_cells)
    sections = [text, unit_tables(args, instances, units, how, unnamed, total, assumed),
                gating_tables(args, instances, classes, units, gate_of, activity, figures),
                sram_table(args, instances, layout, activity, energy, figures)]
    sections.append(lever_figures(args, instances, classes, units, clock_cells, log, figures))
    return "\n".join(sections)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="sign-off's per-instance power (tab-separated)")
    parser.add_argument("--power-log", required=True, help="log of that power run")
    parser.add_argument("--activity", required=True, help="workload activity as sign-off applies it (Tcl)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the power run read")
    parser.add_argument("--netlist", required=True, help="routed netlist beside the DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and SRAM LEF (repeat)")
    parser.add_argument("--sram-lib", required=True, help="the SRAM's Liberty, for its clock-pin energy")
    parser.add_argument("--limits", required=True, help="sign-off limits with [power] macro_mw")
    parser.add_argument("--signoff-mw", required=True, help="sign-off's power_mw, as it reports it")
    parser.add_argument("--clock", action="append", help="clock port, the core clock first (default clk, hclk)")
    parser.add_argument("--stage", action="append", default=[], metavar="LABEL=DEF",
                        help="an earlier stage's DEF, in flow order, to date the hold buffers (repeat)")
    parser.add_argument("--title", default="power", help="caption of the tables")
    parser.add_argument("--output", help="reStructuredText file to write")
    args = parser.parse_args()
    args.clock = args.clock or ["clk", "hclk"]
    if not re.match(r"^\d+(\.\d+)?$", args.signoff_mw):
        parser.error(f"--signoff-mw {args.signoff_mw} is not a number")
    if any("=" not in item for item in args.stage):
        parser.error("--stage takes LABEL=DEF")
    try:
        text = run(args)
    except InputError as error:
        sys.stderr.write(f"power_breakdown: input: {' '.join(str(error).split())}\n")
        return 2
    except (ValueError, KeyError, OSError) as error:
        sys.stderr.write(f"power_breakdown: FAIL: {' '.join(str(error).split())}\n")
        return 1
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
