"""Port arcs of a block's Liberty timing model against its netlist: every port that the netlist uses
has late and early arcs, and every clock pin states its insertion delay."""

import argparse
import fnmatch
import os
import re
import sys

from check_abstract import InputError, open_text, statements


# liberty

class ModelPin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.clock = False
        self.arcs = []


def read_model(path):
    with open_text(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    cell = None
    unit = ""
    pins = {}
    stack = []
    arc = None
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;')
    for match in pattern.finditer(text):
        if match.group(5):
            if match.group(5) == "values" and arc is not None:
                numbers = re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", match.group(6))
                arc.setdefault("values", []).extend(float(number) for number in numbers)
        elif match.group(1):
            group, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((group, name))
            if group == "cell":
                if cell is not None:
                    raise InputError(f"{path} holds more than one cell")
                cell = name
            elif group == "pin" and cell is not None:
                pins.setdefault(name, ModelPin(name))
            elif group == "timing":
                arc = {}
        elif match.group(0) == "}":
            if not stack:
                raise InputError(f"{path} closes more groups than it opens")
            group, name = stack.pop()
            if group == "timing" and arc is not None:
                owner = [entry for entry in stack if entry[0] == "pin"]
                if owner:
                    pins[owner[-1][1]].arcs.append(arc)
                arc = None
        else:
            attribute, value = match.group(3), match.group(4).strip().strip('"')
            owner = stack[-1] if stack else None
            if owner and owner[0] == "library" and attribute == "time_unit":
                unit = value.lstrip("0123456789.")
            if owner and owner[0] == "pin":
                if attribute == "direction":
                    pins[owner[1]].direction = value
                elif attribute == "clock":
                    pins[owner[1]].clock = value == "true"
            elif owner and owner[0] == "timing" and arc is not None:
                arc[attribute] = value
    if cell is None or not pins:
        raise InputError(f"{path} has no cell with pins")
    return cell, unit, pins


# netlist

def read_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        for tokens in statements(path):
            if tokens[0] == "MACRO":
                master = tokens[1]
                directions[master] = {}
            elif tokens[0] == "PIN" and master:
                pin = tokens[1]
            elif tokens[0] == "DIRECTION" and master and pin:
                directions[master][pin] = tokens[1]
            elif tokens[0] == "USE" and master and pin and tokens[1] in ("POWER", "GROUND"):
                directions[master].pop(pin, None)
            elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] == pin:
                pin = None
    return directions


def read_netlist(path, top, directions):
    with open_text(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise InputError(f"{path} has no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    instances = {}
    drivers = {}
    readers = {}
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if declaration:
            for name in declaration.group(5).split(","):
                name = name.strip()
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(low, high), max(low, high) + 1):
                        ports[f"{name}[{bit}]"] = declaration.group(1)
                else:
                    ports[name] = declaration.group(1)
            continue
        if statement.startswith("assign"):
            target, source = [side.strip() for side in statement[len("assign"):].split("=", 1)]
            drivers[target] = None
            readers.setdefault(source, []).append(None)
            continue
        instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance or instance.group(1) in ("wire", "module"):
            continue
        master, name = instance.group(1), instance.group(2).strip()
        if master not in directions:
            raise InputError(f"no LEF gives the pins of {master}")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", instance.group(3)):
            net = net.strip()
            if not net:
                continue
            connections[pin] = net
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = name
            elif pin in directions[master]:
                readers.setdefault(net, []).append(name)
        instances[name] = (master, connections)
    if not ports:
        raise InputError(f"{path} declares no ports of {top}")
    return ports, instances, drivers, readers


def constant_net(net, instances, drivers, directions):
    # through buffers and inverters back to a cell without inputs
    for _ in range(16):
        name = drivers.get(net)
        if name is None:
            return False
        master, connections = instances[name]
        inputs = [pin for pin, direction in directions[master].items() if direction == "INPUT"]
        if not inputs:
            return True
        if len(inputs) != 1 or inputs[0] not in connections:
            return False
        net = connections[inputs[0]]
    return False


def read_case_ports(path):
    ports = []
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_case_analysis\s+\S+\s+\[get_ports\s+(\{[^}]*\}|\S+)\]", line)
            if match:
                ports.extend(match.group(1).strip("{}").split())
    return ports


CLOCK_TYPES = {"min_clock_tree_path", "max_clock_tree_path", "min_pulse_width", "minimum_period"}


def early_arcs(pin):
    # hold checks on inputs; on outputs a min_delay_flag, or early times in a second group of the same arc
    if pin.direction == "input":
        return any(arc.get("timing_type", "").startswith(("hold", "removal")) for arc in pin.arcs)
    if any(arc.get("min_delay_flag") == "true" for arc in pin.arcs):
        return True
    keys = [(arc.get("related_pin"), arc.get("timing_type", "combinational")) for arc in pin.arcs]
    return len(set(keys)) < len(keys)


def check(path, netlist, directions, held, show):
    cell, unit, pins = read_model(path)
    ports, instances, drivers, readers = netlist
    problems = []
    exempt = {"unread by the netlist": [], "held by case analysis": [], "tied in the netlist": []}
    insertion = []
    for port in sorted(set(ports) - set(pins)):
        problems.append(f"port {port} of the netlist is no pin of the model")
    for name in sorted(set(pins) - set(ports)):
        problems.append(f"pin {name} of the model is no port of the netlist")
    timed = 0
    for port in sorted(set(ports) & set(pins)):
        pin = pins[port]
        types = {arc.get("timing_type") for arc in pin.arcs}
        if pin.clock:
            if not {"min_clock_tree_path", "max_clock_tree_path"} <= types:
                problems.append(f"clock pin {port} states no insertion delay")
                continue
            early = [value for arc in pin.arcs if arc.get("timing_type") == "min_clock_tree_path"
                     for value in arc.get("values", [])]
            late = [value for arc in pin.arcs if arc.get("timing_type") == "max_clock_tree_path"
                    for value in arc.get("values", [])]
            if not early or not late:
                problems.append(f"clock pin {port} has an empty insertion delay table")
                continue
            insertion.append(f"{port} insertion delay {min(early):g} to {max(late):g} {unit}")
            continue
        arcs = [arc for arc in pin.arcs if arc.get("timing_type") not in CLOCK_TYPES]
        if not arcs:
            if ports[port] == "input" and port not in readers:
                exempt["unread by the netlist"].append(port)
            elif ports[port] == "input" and any(fnmatch.fnmatchcase(port, pattern) for pattern in held):
                exempt["held by case analysis"].append(port)
            elif ports[port] == "output" and constant_net(port, instances, drivers, directions):
                exempt["tied in the netlist"].append(port)
            else:
                problems.append(f"port {port} is used by the netlist and has no arc")
            continue
        pin.arcs = arcs
        if not early_arcs(pin):
            problems.append(f"port {port} has no early arc")
            continue
        timed += 1
    lines = problems[:show]
    if len(problems) > show:
        lines.append(f"{len(problems) - show} more problems")
    notes = insertion[:]
    for reason, names in exempt.items():
        if names:
            notes.append(f"no arc, {reason}: {len(names)} ({', '.join(names[:6])}"
                         f"{', ...' if len(names) > 6 else ''})")
    summary = f"cell {cell}, {len(pins)} pins, {timed} ports with late and early arcs"
    return len(problems), summary, lines, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", default=[], help="timing model (repeat)")
    parser.add_argument("--netlist", required=True, help="netlist of the block")
    parser.add_argument("--top", required=True, help="module of the block")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF for pin directions (repeat)")
    parser.add_argument("--sdc", help="constraints of the model's mode, for ports held by case analysis")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--show", type=int, default=10, help="problems printed per model")
    args = parser.parse_args()

    results = []
    try:
        if not args.liberty or not args.lef:
            raise InputError("no model or no LEF given")
        directions = read_directions(args.lef)
        netlist = read_netlist(args.netlist, args.top, directions)
        held = read_case_ports(args.sdc) if args.sdc else []
        for path in args.liberty:
            results.append((path,) + check(path, netlist, directions, held, args.show))
    except (InputError, ValueError, IndexError, KeyError) as error:
        kind = "input" if isinstance(error, InputError) else type(error).__name__
        text = f"check_model: cannot check: {kind}: {error}"
        print(text)
        if args.report:
            with open(args.report, "w") as handle:
                handle.write(text + "\nMODEL ERROR\n")
        return 2

    out = []
    failed = 0
    for path, count, summary, lines, notes in results:
        out.append(f"{os.path.basename(path)}: {'pass' if count == 0 else 'FAIL'} {count} problems; {summary}")
        out.extend(f"  {line}" for line in lines)
        out.extend(f"  note: {note}" for note in notes)
        failed += count != 0
    out.append(f"netlist {args.netlist}")
    out.append("MODEL PASS" if not failed else f"MODEL FAIL ({failed} of {len(results)} models)")
    print("\n".join(out))
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(out) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
