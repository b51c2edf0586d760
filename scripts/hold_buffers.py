#!/usr/bin/env python3
"""Hold buffers of a netlist, by what they feed.

A hold buffer is an instance whose name starts with 'hold', as the resizer's hold repair names
them. Each is followed through any further hold buffers on its output to the pins that end
there: a buffer feeds scan inputs only, logic only, or both, where a scan input is the SI pin of
a scan flip-flop (SDF*). The scan inputs reached through any cell, rather than straight from a
flip-flop's output or a port, are counted too.

    hold_buffers.py NETLIST [--max-hold N] [--max-scan-only N]

prints one 'key value' line for each figure and exits 1 when a figure is over its bound, or when
the netlist holds no scan flip-flop, or a statement can't be read.
"""
import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
SKIP = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
# The macros' output buses (fakeram and fakeregfile models).
MACRO_OUTPUTS = {"rd_out", "rdata", "dout", "Q"}
OUTPUT_PORT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.MULTILINE)


def read(path):
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.find(");") + 2:] if "module" in text else text
    instances = {}
    for cell, name, pins in STATEMENT.findall(body):
        if cell in SKIP:
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            if net.startswith("{"):
                # a bus pin joined to a concatenation: each bit's net is a load or a driver of it
                for bit, part in enumerate(reversed(net.strip("{}").split(","))):
                    connections[f"{pin}[{bit}]"] = part.strip()
            else:
                connections[pin] = net.strip()
        if not connections and pins.strip():
            raise ValueError(f"instance {name} of {cell}: pins not read: {pins.strip()[:60]}")
        instances[name.strip()] = (cell, connections)
    ports = set()
    for high, low, names in OUTPUT_PORT.findall(text):
        for port in names.split(","):
            port = port.strip()
            if high:
                ports.update(f"{port}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
            else:
                ports.add(port)
    return instances, ports


def main():
    parser = argparse.ArgumentParser(description="hold buffers by what they feed")
    parser.add_argument("netlist")
    parser.add_argument("--max-hold", type=int)
    parser.add_argument("--max-scan-only", type=int)
    args = parser.parse_args()

    try:
        instances, ports = read(args.netlist)
    except (OSError, ValueError) as error:
        sys.exit(f"hold_buffers: FAIL, {error}")
    if not any(cell.startswith("SDF") for cell, _ in instances.values()):
        sys.exit(f"hold_buffers: FAIL, no scan flip-flop (SDF*) in {args.netlist}")

    loads = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS or pin.split("[")[0] in MACRO_OUTPUTS:
                drivers[net] = (name, cell, pin)
            else:
                loads.setdefault(net, []).append((name, cell, pin))

    # An output port is a load of its net; a scan output counts with the scan inputs.
    for port in ports:
        loads.setdefault(port, []).append((port, "port", "scan" if port.startswith("scan_out") else "logic"))

    holds = [name for name in instances if name.startswith("hold")]
    for name in holds:
        cell, pins = instances[name]
        if not cell.startswith("BUF") or "Y" not in pins or "A" not in pins:
            sys.exit(f"hold_buffers: FAIL, hold buffer {name} is a {cell} with pins {sorted(pins)}")

    kinds = {}

    def ends(name, seen):
        scan = logic = False
        for load, cell, pin in loads.get(instances[name][1]["Y"], []):
            if cell.startswith("BUF") and load not in seen:
                seen.add(load)
                sub_scan, sub_logic = ends(load, seen)
                scan, logic = scan or sub_scan, logic or sub_logic
            elif (cell.startswith("SDF") and pin == "SI") or (cell == "port" and pin == "scan"):
                scan = True
            else:
                logic = True
        return scan, logic

    sys.setrecursionlimit(100000)
    for name in holds:
        scan, logic = ends(name, {name})
        kinds[name] = "scan_only" if scan and not logic else "scan_and_logic" if scan else "logic_only" if logic else "unloaded"

    scan_inputs = 0
    through_cells = 0
    for name, (cell, pins) in instances.items():
        if not cell.startswith("SDF"):
            continue
        scan_inputs += 1
        driver = drivers.get(pins.get("SI", ""))
        if driver is not None and not driver[1].startswith("SDF"):
            through_cells += 1

    figures = {
        "hold_buffers": len(holds),
        "hold_buffers_scan_only": sum(kind == "scan_only" for kind in kinds.values()),
        "hold_buffers_scan_and_logic": sum(kind == "scan_and_logic" for kind in kinds.values()),
        "hold_buffers_logic_only": sum(kind == "logic_only" for kind in kinds.values()),
        "hold_buffers_unloaded": sum(kind == "unloaded" for kind in kinds.values()),
        "scan_inputs": scan_inputs,
        "scan_inputs_through_cells": through_cells,
    }
    for key, value in figures.items():
        print(f"{key} {value}")

    failed = False
    for key, bound in (("hold_buffers", args.max_hold), ("hold_buffers_scan_only", args.max_scan_only)):
        if bound is not None and figures[key] > bound:
            print(f"hold_buffers: FAIL, {key} {figures[key]} is over {bound}")
            failed = True
    if figures["hold_buffers_unloaded"]:
        print(f"hold_buffers: FAIL, {figures['hold_buffers_unloaded']} hold buffers drive nothing")
        failed = True
    if failed:
        sys.exit(1)
    print("hold_buffers: PASS")


if __name__ == "__main__":
    main()
