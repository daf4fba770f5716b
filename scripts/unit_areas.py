#!/usr/bin/env python3
"""Standard-cell area of a placed or routed layout by unit and by floorplan region."""

import argparse
import collections
import importlib.machinery
import importlib.util
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from check_spares import (BUFFER, CLOCK_GATE, INVERTER, REGISTER, Design, InputError, Netlist, box,  # noqa: E402
                          centre, read_def, read_lef)
from scan_shift import read_netlist  # noqa: E402

SITE_WIDTH, ROW_HEIGHT = 0.054, 0.27
PADDING = 2 * SITE_WIDTH * ROW_HEIGHT
SRAM = "fakeregfile_128x64"
SRAM_COLUMNS = 4
# SRAMs this far apart or less, one on another, stand as one stack (um)
STACK_GAP = 0.5
EXCLUDED = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
PORT_BUFFER = re.compile(r"^(input|output)\d+$|_port_buffer")

SLAVE = "register slave and crossings"
PIPELINES = [f"update pipeline {index}" for index in range(8)]
UNITS = ["intake", "merge", "allocator"] + PIPELINES + ["readout", SLAVE]
PIPELINE_SUM = "update pipelines, sum"
ROWS = UNITS[:-2] + [PIPELINE_SUM] + UNITS[-2:] + ["port buffers", "clock tree", "hold buffers", "spares",
                                                   "taps and end caps", "total"]
PREFIXES = {"u_intake": "intake", "u_merge": "merge", "u_alloc": "allocator", "u_readout": "readout",
            "u_regs": SLAVE, "u_ctrl": SLAVE, "u_cdc": SLAVE, "u_core_reset": SLAVE}
PREFIXES.update({f"u_pipe_{index}": PIPELINES[index] for index in range(8)})
PORTS = [(re.compile(r"^vec_"), "intake"), (re.compile(r"^m_axis_"), "readout"), (re.compile(r"^h"), SLAVE)]


def load_pin_dense():
    loader = importlib.machinery.SourceFileLoader("check_floorplan", os.path.join(HERE, "check_floorplan"))
    module = importlib.util.module_from_spec(importlib.util.spec_from_loader(loader.name, loader))
    loader.exec_module(module)
    return module.pin_dense


def read_rows(path, units):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            match = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", line)
            if match:
                x, y, count, step = (int(value) for value in match.groups())
                rows.append((x / units, y / units, (x + count * step) / units))
    return rows


def read_pin_points(path, units):
    """Placed point of each port's pin."""
    points = {}
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no PINS section")
    for item in re.split(r"^\s*-\s", section[1], flags=re.M)[1:]:
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if placed:
            points[item.split()[0].replace("\\", "")] = (int(placed[1]) / units, int(placed[2]) / units)
    return points


def core_box(path, units):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            match = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", line)
            if match:
                x, y, count, step = (int(value) for value in match.groups())
                rows.append((x / units, y / units, (x + count * step) / units))
    if not rows:
        raise InputError(f"{path}: no ROW statements before COMPONENTS")
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + ROW_HEIGHT)


def netlist_design(path, top):
    """A flat Verilog netlist as a design without places, for the unit table alone."""
    ports, instances, aliases = read_netlist(path, top)
    if aliases:
        raise InputError(f"{path}: {len(aliases)} assign statements, which this script does not follow")
    design = Design(path)
    design.units = 1000
    for name, (direction, width) in ports.items():
        bits = [name] if width is None else [f"{name}[{index}]" for index in range(min(width), max(width) + 1)]
        for bit in bits:
            design.ports[bit] = (bit, direction.upper())
            design.port_nets[bit].append(bit)
            design.nets.setdefault(bit, []).append(("PIN", bit))
    for name, master, pins in instances:
        design.components[name] = (master, "UNPLACED", None, None)
        for pin, net in pins.items():
            if net is None or net.startswith("const:"):
                continue
            design.pins[name][pin] = net
            design.nets.setdefault(net, []).append((name, pin))
    if not design.components:
        raise InputError(f"{path}: no instances in {top}")
    return design


def unit_of_name(name):
    prefix = name.split(".", 1)[0]
    if prefix in PREFIXES:
        return PREFIXES[prefix]
    if "." in name and "reset" in prefix:
        return SLAVE
    if "." in name:
        raise InputError(f"instance {name}: hierarchy {prefix} belongs to no unit")
    return None


def clock_drivers(netlist, masters):
    queue = [net for net, loads in netlist.loads.items() for instance, pin in loads
             if masters[netlist.kind(instance)].pins[pin][1] == "CLOCK"
             or (masters[netlist.kind(instance)].kind.startswith("BLOCK") and pin.lower().endswith("clk"))]
    found = set()
    while queue:
        driver = netlist.drivers.get(queue.pop())
        if driver is None or driver[0] in found:
            continue
        master = netlist.kind(driver[0])
        if BUFFER.match(master) or INVERTER.match(master) or CLOCK_GATE.match(master):
            found.add(driver[0])
            queue.append(netlist.net(driver[0], "CLK" if CLOCK_GATE.match(master) else "A"))
    return found


def majority(votes):
    return max(votes, key=lambda unit: (votes[unit], -UNITS.index(unit)))


def attribute(netlist, masters, owner, open_cells):
    loads = {}
    for name in open_cells:
        nets = [netlist.net(name, pin) for pin, item in masters[netlist.kind(name)].pins.items() if item[0] == "OUTPUT"]
        loads[name] = [load for net in nets for load, _ in netlist.loads.get(net, ())]
        loads[name] += [f"port {port}" for net in nets for port in netlist.design.port_nets.get(net, ())]

    # owned cells first reached by each output cone, sinks first
    reach = {}
    for start in open_cells:
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                ends = ({load} if load in owner else reach.get(load, set()) for load in loads[name])
                reach[name] = set().union(*ends)
            elif name not in reach:
                reach[name] = set()
                stack.append((name, True))
                stack.extend((load, False) for load in loads[name] if load in open_cells and load not in reach)
    labels = {name: majority(collections.Counter(owner[end] for end in ends)) for name, ends in reach.items() if ends}
    by_cone = set(labels)

    # a cell that reaches no owned cell takes the unit of its drivers
    changed = True
    while changed:
        changed = False
        for name in sorted(open_cells - set(labels)):
            pins = masters[netlist.kind(name)].pins
            drivers = [netlist.drivers.get(net) for pin, net in netlist.design.pins.get(name, {}).items()
                       if pins[pin][0] != "OUTPUT"]
            votes = collections.Counter(owner.get(d[0]) or labels.get(d[0]) for d in drivers if d)
            votes.pop(None, None)
            if votes:
                labels[name] = majority(votes)
                changed = True
    return labels, by_cone


def by_unit(design, masters, netlist):
    owner = {name: unit for name in design.components if (unit := unit_of_name(name))}
    for port in design.ports:
        owner.update({f"port {port}": unit for pattern, unit in PORTS if pattern.match(port)})
    clocks = clock_drivers(netlist, masters)
    rows, unnamed, excluded = {}, set(), []
    for name, component in design.components.items():
        master = masters[component[0]]
        if master.kind.startswith("BLOCK"):
            continue
        if EXCLUDED.match(master.name):
            excluded.append(master.width * master.height)
        elif TAP.match(master.name):
            rows[name] = "taps and end caps"
        elif name.startswith("spare_"):
            rows[name] = "spares"
        elif name.startswith("hold"):
            rows[name] = "hold buffers"
        elif PORT_BUFFER.search(name):
            rows[name] = "port buffers"
        elif name in clocks:
            rows[name] = "clock tree"
        elif name in owner:
            rows[name] = owner[name]
        else:
            unnamed.add(name)
    if not rows and not unnamed:
        raise InputError(f"{design.path}: no standard cells")

    # hold buffers, port buffers and spares pass a cone on, the clock tree ends it
    passing = unnamed | {name for name, row in rows.items() if row in ("hold buffers", "port buffers", "spares")}
    labels, by_cone = attribute(netlist, masters, owner, passing)
    orphans = sorted(unnamed - set(labels))
    if orphans:
        raise InputError(f"{len(orphans)} unnamed cells reach no unit and have no driver in one, such as {orphans[0]}")
    rows.update({name: labels[name] for name in unnamed})
    sys.stderr.write(f"unit_areas: {len(unnamed)} unnamed cells, {len(unnamed & by_cone)} attributed by their "
                     f"output cone and {len(unnamed - by_cone)} by their drivers\n"
                     f"unit_areas: left out {len(excluded)} fillers and decaps ({sum(excluded):.1f} um2)\n")
    return rows


def stacks(placed):
    """SRAMs that stand one on another in a column, abutted or nearly, as one box."""
    merged = []
    for item in sorted(placed, key=lambda item: (item[0][0], item[0][1])):
        if merged:
            (x1, y1, x2, y2), orient = merged[-1]
            box_, own = item
            if abs(box_[0] - x1) < 1e-6 and abs(box_[2] - x2) < 1e-6 and own == orient and \
                    0 <= box_[1] - y2 <= STACK_GAP:
                merged[-1] = ((x1, y1, x2, box_[3]), orient)
                continue
        merged.append(item)
    return merged


def column_regions(design, columns, core):
    """Full-height columns of stacked SRAMs: bands above and below, bank channels where pins face, and
    the central channel between the pairs."""
    row = sorted(columns, key=lambda item: item[0][0])
    if any(abs(item[0][1] - row[0][0][1]) > 1e-6 or abs(item[0][3] - row[0][0][3]) > 1e-6 for item in row):
        raise InputError(f"{design.path}: the {len(row)} columns of {SRAM} do not span the same rows")
    west, south, east, north = core
    bottom, top = row[0][0][1], row[0][0][3]
    found = [("south band", west, south, east, bottom), ("west strip", west, bottom, row[0][0][0], top)]
    channels = 0
    for index in range(1, len(row)):
        facing = row[index - 1][1] in ("FN", "MY") and row[index][1] in ("N", "R0")
        if facing:
            channels += 1
        label = f"bank channel {channels}" if facing else "central channel"
        found.append((label, row[index - 1][0][2], bottom, row[index][0][0], top))
    found += [("east strip", row[-1][0][2], bottom, east, top), ("north band", west, top, east, north)]
    return found


def regions(design, masters, core):
    placed = [(box(c, masters, design.units), c[3]) for c in design.components.values() if c[0] == SRAM and c[2]]
    columns = stacks(placed)
    if len(columns) == SRAM_COLUMNS and len(placed) > SRAM_COLUMNS:
        return column_regions(design, columns, core), [item[0] for item in placed]
    srams = sorted(placed, key=lambda item: (item[0][1], item[0][0]))
    if len(srams) != 2 * SRAM_COLUMNS or max(b[3] for b, _ in srams[:SRAM_COLUMNS]) > srams[SRAM_COLUMNS][0][1]:
        raise InputError(f"{design.path}: {len(srams)} placed {SRAM}, not in two rows of {SRAM_COLUMNS}")
    lower = sorted(srams[:SRAM_COLUMNS], key=lambda item: item[0][0])
    upper = sorted(srams[SRAM_COLUMNS:], key=lambda item: item[0][0])
    west, south, east, north = core
    found = [("south band", west, south, east, lower[0][0][1])]
    for label, row in (("lower", lower), ("upper", upper)):
        bottom, top = row[0][0][1], row[0][0][3]
        found.append((f"{label} west strip", west, bottom, row[0][0][0], top))
        for index in range(1, SRAM_COLUMNS):
            # a flipped SRAM west of an unflipped one has its pins facing it, so the space is a bank channel
            facing = row[index - 1][1] in ("FN", "MY") and row[index][1] in ("N", "R0")
            kind = "channel" if facing else "gap"
            found.append((f"{label} {kind} {index}", row[index - 1][0][2], bottom, row[index][0][0], top))
        found.append((f"{label} east strip", row[-1][0][2], bottom, east, top))
        if label == "lower":
            found.append(("middle band", west, top, east, upper[0][0][1]))
    found.append(("north band", west, upper[0][0][3], east, north))
    return found, [item[0] for item in srams]


def list_table(title, header, rows, note):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines + ["", note, ""])


def row_area(rows, x1, y1, x2, y2):
    return sum(max(0.0, min(x2, right) - max(x1, left)) * max(0.0, min(y2, y + ROW_HEIGHT) - max(y1, y))
               for left, y, right in rows)


def output_registers(design, masters, netlist, pattern, found):
    """The register behind each output port that the pattern names, through buffers and inverters, and its
    distance to the pin."""
    points = read_pin_points(design.path, design.units)
    found_in = collections.Counter()
    distances, logic = [], []
    for port, (net, direction) in sorted(design.ports.items()):
        if direction != "OUTPUT" or not re.match(pattern, port):
            continue
        driver = None
        for _ in range(16):
            driver = netlist.drivers.get(net)
            if driver is None or not (BUFFER.match(netlist.kind(driver[0])) or INVERTER.match(netlist.kind(driver[0]))):
                break
            net = netlist.net(driver[0], "A")
        if driver is None or not REGISTER.match(netlist.kind(driver[0])):
            logic.append(port)
            continue
        if port not in points:
            raise InputError(f"{design.path}: the port {port} has no placed pin")
        x, y = centre(design.components[driver[0]], masters, design.units)
        distances.append((abs(x - points[port][0]) + abs(y - points[port][1]), port, driver[0]))
        found_in[next((item[0] for item in found if item[1] <= x < item[3] and item[2] <= y < item[4]), "none")] += 1
    if not distances:
        raise InputError(f"no output port matching {pattern} is driven by a register")
    distances.sort()
    far, port, register = distances[-1]
    mean = sum(item[0] for item in distances) / len(distances)
    where = ", ".join(f"{region} {count}" for region, count in found_in.most_common())
    return (f"Output registers of the ports matching ``{pattern}``: {len(distances)} ports driven by a register "
            f"through buffers and inverters at most, {len(logic)} by logic. Distance from the register's centre to its pin, "
            f"Manhattan: mean {mean:.1f} um, farthest {far:.1f} um ({register} to {port}). Registers by region: "
            f"{where}.\n")


def run(args):
    global SRAM
    SRAM = args.sram_cell
    masters = read_lef(args.lef)
    design = netlist_design(args.netlist, args.top) if args.netlist else read_def(args.def_file)
    netlist = Netlist(design, masters)
    rows = by_unit(design, masters, netlist)
    pin_dense = load_pin_dense()
    sizes = {}
    for name, master in masters.items():
        pins = {pin: (item[0], item[1].rstrip(";")) for pin, item in master.pins.items()}
        sizes[name] = (master.width * master.height, PADDING if pin_dense(name, {"pins": pins}) else 0.0)

    # by unit
    totals = {row: [0, 0.0, 0.0] for row in ROWS}
    for name, row in rows.items():
        area, padding = sizes[design.components[name][0]]
        for key in (row, PIPELINE_SUM, "total") if row in PIPELINES else (row, "total"):
            totals[key] = [totals[key][0] + 1, totals[key][1] + area, totals[key][2] + padding]
    table = [[row, count, f"{area:.1f}", f"{padding:.1f}", f"{area / totals['total'][1]:.1%}"]
             for row, (count, area, padding) in totals.items()]
    text = list_table(f"{args.title}, standard-cell area by unit",
                      ["Unit", "Cells", "Area (um2)", "Padding (um2)", "Share of area"], table,
                      "Unnamed cells go to the unit owning most of the registers, SRAMs, clock gates and ports that "
                      "their output cone reaches first, else to the majority unit of their drivers, a tie to the "
                      "earlier row. Padding is one site each side of the masters that pin_dense() of "
                      "scripts/check_floorplan selects.")
    if args.netlist:
        return text, 0

    # by region
    core = core_box(args.def_file, design.units)
    found, sram_boxes = regions(design, masters, core)
    sums = {item[0]: [0, 0.0, 0.0] for item in found}
    for name in rows:
        component = design.components[name]
        if component[2] is None:
            raise InputError(f"{design.path}: {name} is not placed")
        x, y = centre(component, masters, design.units)
        if any(b[0] < x < b[2] and b[1] < y < b[3] for b in sram_boxes):
            raise InputError(f"{name}: centre ({x:.3f}, {y:.3f}) lies over an SRAM")
        region = next((item[0] for item in found if item[1] <= x < item[3] and item[2] <= y < item[4]), None)
        if region is None:
            raise InputError(f"{name}: centre ({x:.3f}, {y:.3f}) lies in no region of the core")
        area, padding = sizes[component[0]]
        sums[region] = [sums[region][0] + 1, sums[region][1] + area, sums[region][2] + padding]
    table = []
    placeable = read_rows(args.def_file, design.units) if args.rows else []
    densities = []
    for region, x1, y1, x2, y2 in found:
        size = (x2 - x1) * (y2 - y1)
        count, area, padding = sums[region]
        table.append([region, f"{x1:.3f} to {x2:.3f}", f"{y1:.3f} to {y2:.3f}", f"{size:.1f}", count,
                      f"{area:.1f}", f"{padding:.1f}", f"{(area + padding) / size:.1%}" if size > 0 else "-"])
        if args.rows:
            on_rows = row_area(placeable, x1, y1, x2, y2)
            table[-1] += [f"{on_rows:.1f}", f"{(area + padding) / on_rows:.1%}" if on_rows > 0 else "-"]
            if on_rows > 0:
                densities.append(((area + padding) / on_rows, region))
            elif count:
                densities.append((float("inf"), region))
    header = ["Region", "x (um)", "y (um)", "Area (um2)", "Cells", "Cell area (um2)", "Padding (um2)", "Density"]
    note = ("Extents run between core and SRAM edges without the halos, and a cell counts in the region that holds "
            "its centre. Density is cell area and padding over region area.")
    if args.rows:
        header += ["Row area (um2)", "Density on rows"]
        note += " Density on rows takes the area of the rows inside the region instead, which the keep-outs cut."
    text += "\n" + list_table(f"{args.title}, standard-cell area by floorplan region", header, table, note)

    failed = 0
    if args.max_density is not None:
        high, where = max(densities)
        low = min(value for value, _ in densities)
        over = [f"{region} {value:.1%}" for value, region in sorted(densities, reverse=True) if value > args.max_density]
        text += (f"\nDensity on rows: {low:.1%} to {high:.1%} over {len(densities)} regions with rows or cells, "
                 f"highest in the {where}; at most {args.max_density:.0%}: "
                 f"{'PLAN FAIL (' + ', '.join(over) + ')' if over else 'PLAN PASS'}\n")
        failed = 1 if over else 0
    if args.output_ports:
        text += "\n" + output_registers(design, masters, netlist, args.output_ports, found)
    return text, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    source.add_argument("--netlist", help="flat Verilog netlist, for the table by unit alone")
    parser.add_argument("--top", default="henan_hist", help="top module of the netlist")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and SRAM LEF (repeat)")
    parser.add_argument("--sram-cell", default=SRAM, help="the SRAMs' master")
    parser.add_argument("--rows", action="store_true", help="density on the rows of each region as well")
    parser.add_argument("--max-density", type=float, help="bound on the density on rows of every region")
    parser.add_argument("--output-ports", help="pattern of the output ports whose registers are measured to the pins")
    parser.add_argument("--output", help="reStructuredText file to write")
    parser.add_argument("--title", help="caption of the tables (default: the input's file name)")
    args = parser.parse_args()
    if args.max_density is not None and not args.rows:
        parser.error("--max-density needs --rows")
    if args.netlist and (args.rows or args.output_ports):
        parser.error("a netlist has no regions")
    args.title = args.title or os.path.basename(args.def_file or args.netlist)
    try:
        text, failed = run(args)
    except (InputError, OSError, ValueError, IndexError, KeyError) as error:
        kind = "" if isinstance(error, InputError) else f"{type(error).__name__}: "
        sys.stderr.write(f"unit_areas: {kind}{' '.join(str(error).split())}\n")
        return 2
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return failed


if __name__ == "__main__":
    sys.exit(main())
