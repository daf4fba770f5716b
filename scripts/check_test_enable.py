"""Trace of each SRAM clock gate's test enable to the scan enable port in a flat netlist."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_rules import InputError, Library, read_lef  # noqa: E402
from scan_shift import Netlist, read_netlist  # noqa: E402

HOPS = 256


def single_input(netlist, name):
    cell = netlist.lib.masters[netlist.masters[name]]
    inputs = [pin.name for pin in cell.pins.values()
              if pin.direction == "INPUT" and pin.use not in ("POWER", "GROUND")]
    return inputs[0]


def describe(netlist, net):
    if net.startswith("const:"):
        return f"the constant {net[6:]}"
    if net in netlist.inputs:
        return f"the port {net}"
    driver = netlist.driver.get(net)
    if driver is None:
        return f"the undriven net {net}"
    name, pin = driver
    return f"{name}/{pin} ({netlist.masters[name]})"


def gate_of_clock_pin(netlist, net, gate_output, test_pin):
    # back from a macro clock pin through buffers and inverters to the cell that drives it
    for _ in range(HOPS):
        driver = netlist.driver.get(net)
        if driver is None:
            return None, describe(netlist, net)
        name, pin = driver
        master = netlist.masters[name]
        if netlist.kind(master) in ("buffer", "invert"):
            net = netlist.pins[name].get(single_input(netlist, name))
            if net is None:
                return None, f"{name} ({master}) with its input unconnected"
            continue
        cell = netlist.lib.masters[master]
        if pin == gate_output and test_pin in cell.pins:
            return name, None
        return None, describe(netlist, net)
    return None, f"a loop of more than {HOPS} buffers"


def trace_test_enable(netlist, gate, test_pin, port):
    # back from the gate's test pin through buffers and inverters; the repair step inserts inverter
    # pairs into the scan enable tree, so an even number of inverters is allowed
    net = netlist.pins[gate].get(test_pin)
    if net is None:
        return 0, f"{test_pin} unconnected"
    cells = 0
    inverters = 0
    for _ in range(HOPS):
        if net in netlist.inputs:
            if net != port:
                return cells, f"{test_pin} reaches the port {net}, not {port}"
            if inverters % 2:
                return cells, f"{test_pin} reaches {port} through {inverters} inverters, an odd number"
            return cells, None
        driver = netlist.driver.get(net)
        if driver is None:
            return cells, f"{test_pin} is driven by {describe(netlist, net)} after {cells} buffers or inverters"
        name, _ = driver
        master = netlist.masters[name]
        kind = netlist.kind(master)
        if kind not in ("buffer", "invert"):
            return cells, f"{test_pin} is driven by {describe(netlist, net)} after {cells} buffers or inverters"
        cells += 1
        inverters += kind == "invert"
        net = netlist.pins[name].get(single_input(netlist, name))
        if net is None:
            return cells, f"{test_pin} reaches {name} ({master}) with its input unconnected"
    return cells, f"{test_pin} passes more than {HOPS} buffers or inverters"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat synthesized or routed netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--port", default="scan_en", help="scan enable port")
    parser.add_argument("--macro-clock-pin", action="append", default=[], help="clock pin name of macros (repeat)")
    parser.add_argument("--gate-output", default="GCLK", help="gated clock pin of the clock gate cells")
    parser.add_argument("--gate-test-pin", default="SE", help="test enable pin of the clock gate cells")
    parser.add_argument("--expect", type=int, required=True, help="number of SRAM clock gates")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--show", type=int, default=10, help="faults printed")
    args = parser.parse_args()

    try:
        if not args.lef:
            raise InputError("no LEF given")
        if not args.macro_clock_pin:
            raise InputError("no macro clock pin given")
        lib = Library()
        for path in args.lef:
            read_lef(path, lib)
        netlist = Netlist(lib, *read_netlist(args.netlist, args.top))
        port = netlist.find(args.port)
        if args.port not in netlist.ports:
            raise InputError(f"{args.top} has no port {args.port}")
        macros = sorted(name for name, master in netlist.masters.items()
                        if lib.masters[master].kind.startswith("BLOCK"))
        if not macros:
            raise InputError("the netlist holds no macro")

        faults = []
        gates = {}
        for macro in macros:
            for pin in args.macro_clock_pin:
                if pin not in lib.masters[netlist.masters[macro]].pins:
                    raise InputError(f"macro {macro} ({netlist.masters[macro]}) has no pin {pin}")
                net = netlist.pins[macro].get(pin)
                if net is None:
                    faults.append(f"{macro}/{pin}: unconnected")
                    continue
                gate, problem = gate_of_clock_pin(netlist, net, args.gate_output, args.gate_test_pin)
                if gate is None:
                    faults.append(f"{macro}/{pin}: no clock gate, driven from {problem}")
                else:
                    gates.setdefault(gate, []).append(f"{macro}/{pin}")

        buffer_counts = []
        for gate in sorted(gates):
            buffers, problem = trace_test_enable(netlist, gate, args.gate_test_pin, port)
            if problem:
                faults.append(f"{gate} ({netlist.masters[gate]}) for {', '.join(gates[gate])}: {problem}")
            else:
                buffer_counts.append(buffers)
        if len(gates) != args.expect:
            faults.append(f"{len(gates)} SRAM clock gates found, {args.expect} expected")
    except (InputError, OSError, ValueError, IndexError, KeyError) as error:
        kind = "input" if isinstance(error, InputError) else type(error).__name__
        text = f"check_test_enable: cannot check: {kind}: {error}"
        print(text)
        if args.report:
            os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
            with open(args.report, "w") as handle:
                handle.write(text + "\nTEST ENABLE ERROR\n")
        return 2

    pins = sum(len(items) for items in gates.values())
    out = [f"netlist {args.netlist}",
           f"{len(macros)} macros, {pins} clock pins, {len(gates)} clock gates (expected {args.expect})"]
    if buffer_counts:
        out.append(f"{len(buffer_counts)} test enables reach {args.port} through "
                   f"{min(buffer_counts)} to {max(buffer_counts)} buffers and inverters")
    out.extend(f"  {line}" for line in faults[:args.show])
    if len(faults) > args.show:
        out.append(f"  and {len(faults) - args.show} more")
    out.append("TEST ENABLE PASS" if not faults else
               f"TEST ENABLE FAIL ({len(faults)} fault{'' if len(faults) == 1 else 's'})")
    print("\n".join(out))
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(out) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
