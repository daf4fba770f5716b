"""Idle power of a routed layout from the power report and the activity of the idle window."""

import argparse
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


class InputError(Exception):
    pass


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read the power report: {error}")
    result = {"groups": {}, "macros": {}}

    match = re.search(r"^parasitics: .*, (\d+) drivers unannotated, (\d+) of them with loads$", text, re.M)
    if not match:
        raise InputError(f"no parasitics line in {path}")
    result["unannotated_drivers"] = int(match.group(1))
    result["unannotated_loaded"] = int(match.group(2))

    counts = dict((name, int(value)) for name, value in re.findall(r"^(vcd|saif|input|unannotated)\s+(\d+)$", text, re.M))
    if "unannotated" not in counts:
        raise InputError(f"no activity annotation counts in {path}")
    result["annotated_pins"] = sum(value for name, value in counts.items() if name != "unannotated")
    result["unannotated_pins"] = counts["unannotated"]

    for group in GROUPS:
        match = re.search(rf"^{group}\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%$", text, re.M)
        if not match:
            raise InputError(f"no {group} row in the power table of {path}")
        result["groups"][group] = [float(value) for value in match.groups()]

    for match in re.finditer(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)$", text, re.M):
        result["macros"][match.group(5)] = [float(value) for value in match.groups()[:4]]
    if not result["macros"]:
        raise InputError(f"no macro rows in {path}")
    return result


def read_pin_table(path):
    pins = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read the pin activity table: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                raise InputError(f"{path} line {number}: unread line: {line.strip()}")
            try:
                pins[fields[0]] = (float(fields[1]), fields[3])
            except ValueError:
                raise InputError(f"{path} line {number}: unread line: {line.strip()}")
    if not pins:
        raise InputError(f"{path} lists no pins")
    return pins


def read_vcd(path, scope):
    """Toggles of every port of the scope and of every pin of the instances directly below it."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read the activity file: {error}")
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    wanted = scope.split("/")
    stack = []
    names = {}
    with handle:
        text = handle.read()
    header, separator, body = text.partition("$enddefinitions")
    if not separator:
        raise InputError(f"{path} has no $enddefinitions")
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if not match:
        raise InputError(f"{path} has no timescale")
    unit_ns = int(match.group(1)) * scale[match.group(2)]

    for command in re.finditer(r"\$(scope|upscope|var)\b(.*?)\$end", header, re.S):
        kind, words = command.group(1), command.group(2).split()
        if kind == "scope":
            stack.append(words[1])
        elif kind == "upscope":
            stack.pop()
        else:
            if stack[: len(wanted)] != wanted or len(stack) > len(wanted) + 1:
                continue
            width, code, name = int(words[1]), words[2], words[3]
            prefix = "/".join(stack[len(wanted):] + [""])
            if width == 1:
                bits = [prefix + name]
            else:
                match = re.match(r"\[(\d+):(\d+)\]", words[4] if len(words) > 4 else "")
                if not match:
                    raise InputError(f"{path}: no range for the vector {name}")
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                bits = [f"{prefix}{name}[{index}]" for index in range(high, low + step, step)]
            names.setdefault(code, []).append(bits)
    if not names:
        raise InputError(f"{path} holds no signal of the scope {scope}")

    # Toggles count only between 0 and 1. A pin that holds an unknown level is reported, because its
    # edges are unknown.
    values = {}
    toggles = {}
    unknown = set()
    times = []
    for line in body.splitlines():
        line = line.strip()
        if not line or line[0] == "$":
            continue
        if line[0] == "#":
            times.append(int(line[1:]))
            continue
        if line[0] in "01xzXZ":
            code, value = line[1:], line[0].lower()
        elif line[0] in "bB":
            value, code = line[1:].split()
            value = value.lower()
        elif line[0] in "rR":
            continue
        else:
            raise InputError(f"{path}: unread value change: {line}")
        if code not in names:
            continue
        width = len(names[code][0])
        if len(value) < width:
            value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
        previous = values.get(code)
        if previous is not None:
            count = toggles.setdefault(code, [0] * width)
            for index, (old, new) in enumerate(zip(previous, value)):
                if old != new and old in "01" and new in "01":
                    count[index] += 1
        if "x" in value or "z" in value:
            unknown.add(code)
        values[code] = value
    if len(times) < 2:
        raise InputError(f"{path} has no time span")
    window_ns = (times[-1] - times[0]) * unit_ns

    pins = {}
    unknown_pins = set()
    for code, aliases in names.items():
        count = toggles.get(code, [0] * len(aliases[0]))
        for bits in aliases:
            for index, bit in enumerate(bits):
                pins[bit] = count[index]
                if code in unknown:
                    unknown_pins.add(bit)
    return window_ns, pins, unknown_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="power report of scripts/idle_power.tcl")
    parser.add_argument("--pins", required=True, help="activity that the power engine used on each pin")
    parser.add_argument("--vcd", required=True, help="activity of the idle window")
    parser.add_argument("--scope", required=True, help="the design's scope in the activity file (tb/dut)")
    parser.add_argument("--window-ns", type=float, required=True, help="length of the idle window")
    parser.add_argument("--clock-port", action="append", default=[], help="clock ports that must toggle")
    parser.add_argument("--macro-clock-pin", action="append", default=[], help="clock pin name of the macros")
    parser.add_argument("--limit-mw", type=float, required=True)
    parser.add_argument("--sram-assumed-mw", type=float, required=True, help="power per SRAM assumed for IR drop")
    parser.add_argument("--sram-count", type=int, help="SRAMs that the design has, where the report must hold all")
    args = parser.parse_args()

    try:
        report = read_report(args.report)
        engine = read_pin_table(args.pins)
        window_ns, toggles, unknown = read_vcd(args.vcd, args.scope)
    except InputError as error:
        print(f"IDLE ERROR: {error}")
        return 2

    errors = []
    if abs(window_ns - args.window_ns) > 1.0:
        errors.append(f"the activity file spans {window_ns:.1f} ns, not the {args.window_ns:.1f} ns window")
    if report["unannotated_loaded"]:
        errors.append(f"{report['unannotated_loaded']} loaded nets have no parasitics")
    total_pins = report["annotated_pins"] + report["unannotated_pins"]
    if report["unannotated_pins"]:
        errors.append(f"{report['unannotated_pins']} of {total_pins} pins have no activity from the simulation")
    if args.sram_count is not None and len(report["macros"]) != args.sram_count:
        errors.append(f"the power report holds {len(report['macros'])} SRAMs, where the design has {args.sram_count}")
    if unknown:
        errors.append(f"{len(unknown)} pins hold an unknown level in the window, first {sorted(unknown)[0]}")

    # the simulation's own clocks
    seconds = window_ns * 1e-9
    for port in args.clock_port:
        if port not in toggles:
            errors.append(f"the clock port {port} is not in the activity file")
        elif toggles[port] == 0:
            errors.append(f"the clock port {port} never toggles in the activity file")

    # the power engine must have charged every pin at the simulated rate
    missing = [name for name in engine if name not in toggles]
    if missing:
        errors.append(f"{len(missing)} pins of the layout are not in the activity file, first {missing[0]}")
    differing = []
    for name, (density, origin) in engine.items():
        if name not in toggles:
            continue
        simulated = toggles[name] / seconds
        if abs(density - simulated) * seconds > 2 + 0.002 * toggles[name]:
            differing.append((name, density * seconds, toggles[name], origin))
    if differing:
        name, charged, counted, origin = differing[0]
        errors.append(f"the power engine used other activity than the simulation on {len(differing)} pins, "
                      f"first {name} ({charged:.0f} toggles from {origin} against {counted} simulated)")

    macro_clock_pins = [f"{macro}/{pin}" for macro in report["macros"] for pin in args.macro_clock_pin]
    absent = [name for name in macro_clock_pins if name not in toggles]
    if not macro_clock_pins or absent:
        errors.append(f"macro clock pins missing from the activity file: {', '.join(absent[:4]) or 'all'}")

    print(f"idle window: {window_ns:.1f} ns, {report['annotated_pins']} of {total_pins} pins annotated, "
          f"{report['unannotated_drivers']} drivers without parasitics ({report['unannotated_loaded']} loaded)")
    for port in args.clock_port:
        if port in toggles:
            print(f"clock port {port}: {toggles[port]} toggles ({toggles[port] / window_ns:.3f} per ns)")
    sram_toggles = sum(toggles.get(name, 0) for name in macro_clock_pins)
    print(f"macro clock pins: {len(macro_clock_pins)}, {sram_toggles} toggles in the window")

    print(f"{'group':<14} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} (mW)")
    for group in GROUPS[:-2] + GROUPS[-1:]:
        figures = report["groups"][group]
        print(f"{group.lower():<14} " + " ".join(f"{value * 1e3:9.3f}" for value in figures))
    total_mw = report["groups"]["Total"][3] * 1e3
    macro_mw = report["groups"]["Macro"][3] * 1e3
    share = macro_mw / total_mw * 100 if total_mw > 0 else 0.0
    print(f"macros: {len(report['macros'])}, {macro_mw:.3f} mW, {share:.1f}% of the total")

    if errors:
        for error in errors:
            print(f"cannot measure: {error}")
        print("IDLE ERROR")
        return 2
    if total_mw <= 0:
        print("IDLE ERROR: the power report gives no power")
        return 2

    srams = len(report["macros"])
    assumed_mw = total_mw + srams * args.sram_assumed_mw
    print(f"idle power: {total_mw:.3f} mW ({assumed_mw:.3f} mW with the {srams} x {args.sram_assumed_mw} mW "
          f"assumed for the SRAMs)")
    if total_mw > args.limit_mw:
        print(f"IDLE FAIL: {total_mw:.3f} mW against {args.limit_mw} mW")
        return 1
    print(f"IDLE PASS: {total_mw:.3f} mW against {args.limit_mw} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
